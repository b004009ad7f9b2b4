# After global routing: timing at each corner on the routed estimates
source $::env(PROJECT_ROOT)/flow/common/corner_slack.tcl
corner_slack 5_1_grt
