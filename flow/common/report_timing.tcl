# Placed timing at the slow corner, with every library at SS
#
# Reads RESULTS (the flow's results folder), PLATFORM_DIR, SDC_PATH, SLOW_LIBS
# and SIGNOFF_MODE (the mode that the SDC sets up) from the environment.

foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(RESULTS)/3_place.odb
read_sdc $::env(SDC_PATH)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

puts "mode $::env(SIGNOFF_MODE)"
puts "clock clk period [get_property [get_clocks clk] period]"
puts "wns [format %.1f [sta::worst_slack -max]]"
puts "tns [format %.1f [sta::total_negative_slack -max]]"
puts "hold_wns [format %.1f [sta::worst_slack -min]]"
set failing [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]
puts "setup_endpoints_failing [llength $failing]"

# Worst paths: slack, logic levels (cells on the path), start and end
puts "worst paths: slack_ps levels startpoint endpoint"
set paths [find_timing_paths -path_delay max -group_path_count 25 -endpoint_path_count 1 -unique_paths_to_endpoint]
foreach path $paths {
  set levels [expr {([llength [get_property $path points]] - 1) / 2}]
  puts [format "path %7.1f %3d %s %s" [get_property $path slack] $levels \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -unique_paths_to_endpoint \
  -fields {fanout capacitance slew} -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
