# Final timing at each corner from the extracted parasitics
#
# The flow's report reads the SPEF once, which left fast-corner hold a few ps
# away from sign-off's. It is read here again for each corner on its own.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

source $::env(PROJECT_ROOT)/flow/common/corner_slack.tcl
corner_slack 6_final

foreach corner $::env(CORNERS) {
  report_checks -corner $corner -path_delay max -group_path_count 5 -endpoint_path_count 1 \
    -fields {fanout capacitance slew} -digits 1 > $::env(REPORTS_DIR)/6_final_setup_$corner.rpt
  report_checks -corner $corner -path_delay min -group_path_count 5 -endpoint_path_count 1 \
    -digits 1 > $::env(REPORTS_DIR)/6_final_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS_DIR)/6_final_electrical.rpt
