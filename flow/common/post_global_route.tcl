# After global routing: setup, power and hold repaired on the routed estimates, then the timing
# at each corner
#
# The stage's own repair is off (SKIP_INCREMENTAL_REPAIR). Its design repair buffered nets into and
# over the top's shards that broke no limit, and its hold repair padded ends that already met.
# Power recovery gives back the slack above GRT_RECOVER_MARGIN, and hold is repaired last, to
# GRT_HOLD_MARGIN at the ends that miss it, so that neither undoes it.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0 -repair_tns 100 {*}$::env(GRT_SETUP_ARGS)
repair_timing -recover_power $::env(GRT_RECOVER_PERCENT) -setup_margin $::env(GRT_RECOVER_MARGIN)
repair_timing -hold -hold_margin $::env(GRT_HOLD_MARGIN) {*}$::env(HOLD_REPAIR_ARGS)

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
check_placement -verbose
estimate_parasitics -global_routing

source $::env(PROJECT_ROOT)/flow/common/corner_slack.tcl
corner_slack 5_1_grt
