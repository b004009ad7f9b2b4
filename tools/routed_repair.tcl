# Hold on the routed wires, after detailed routing and before the filler cells (POST_DETAIL_ROUTE_TCL)
#
# Global routing repairs hold to GRT_HOLD_MARGIN on its estimates, and routing still moves a few
# ends past it, most of them on clock paths whose taps route later than estimated. This repairs the
# ends under ROUTED_HOLD_MARGIN on extracted wires, with the vias' resistance as the final report
# extracts them, and routes the changes. The design repair is left out: it buffers nets into and
# over the shards for their edges, which no limit asks for and which took setup from the top's
# late paths.
source $::env(PROJECT_ROOT)/flow/common/cut_resistance.tcl
source $::env(PROJECT_ROOT)/flow/common/corner_slack.tcl
set_propagated_clock [all_clocks]

# Worst slack over every path group and the failing ends at each corner, before and after
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
corner_slack 5_2_route_before_repair
repair_routed_timing -setup_margin 0 -hold_margin $::env(ROUTED_HOLD_MARGIN) -skip_design \
  -extract_args "-ext_model_file $::env(RCX_RULES)" -hold_args $::env(HOLD_REPAIR_ARGS)
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
corner_slack 5_2_route_after_repair
