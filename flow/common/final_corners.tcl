# Final timing at each corner from the extracted parasitics
#
# The report's own extraction is replaced by sign-off's (OpenRCX), so that the
# final figures, the views written from 6_final.spef and flat timing read the
# parasitics that sign-off reads, and each corner reads them on its own.
source $::env(PROJECT_ROOT)/flow/common/signoff_parasitics.tcl
signoff_parasitics $::env(RESULTS_DIR)/6_final.def $::env(RESULTS_DIR)/6_final.spef \
  $::env(RESULTS_DIR)/6_final.extraction.log

source $::env(PROJECT_ROOT)/flow/common/corner_slack.tcl
corner_slack 6_final

foreach corner $::env(CORNERS) {
  report_checks -corner $corner -path_delay max -group_path_count 5 -endpoint_path_count 1 \
    -fields {fanout capacitance slew} -digits 1 > $::env(REPORTS_DIR)/6_final_setup_$corner.rpt
  report_checks -corner $corner -path_delay min -group_path_count 5 -endpoint_path_count 1 \
    -digits 1 > $::env(REPORTS_DIR)/6_final_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS_DIR)/6_final_electrical.rpt
