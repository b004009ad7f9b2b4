# Placed top at the slow corner: timing by part of the spine, utilization, Vt mix
# and a trial global route for congestion
#
# Run by the flow's make run, whose variables it reads (RESULTS_DIR, LIB_FILES, SDC_PATH, TOP_PLAN),
# and SIGNOFF_MODE where the SDC is to be read in one of its sign-off modes (func, shift). The trial
# route runs only without it.

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(SDC_PATH)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
source $::env(TOP_PLAN)

# Summary
puts "wns [format %.1f [sta::worst_slack -max]]"
puts "tns [format %.1f [sta::total_negative_slack -max]]"
puts "hold_wns [format %.1f [sta::worst_slack -min]]"
set failing [llength [sta::find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000 \
  -endpoint_path_count 1]]
puts "setup_endpoints_failing $failing"

# Worst path of each part of the spine
proc worst_path { title args } {
  set paths [sta::find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1 {*}$args]
  if { [llength $paths] == 0 } {
    puts "summary $title: no path"
    return
  }
  set path [lindex $paths 0]
  puts "summary $title: slack [format %.1f [get_property $path slack]] from\
    [get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
}

set shard_pins [get_pins -of_objects [get_cells u_shard_*] -filter "direction == input"]
set shard_outputs [get_pins -of_objects [get_cells u_shard_*] -filter "direction == output"]
worst_path "command port to ingress" -from [get_ports {cmd_valid cmd_data*}]
worst_path "ingress to command ready" -to [get_ports cmd_ready]
worst_path "ingress to dispatch" -from [get_cells u_ingress.*] -to [get_cells u_dispatch.*]
worst_path "dispatch to shard pins" -from [get_cells u_dispatch.*] -to $shard_pins
worst_path "shard pins to dispatch" -from [get_cells u_shard_*] -to [get_cells u_dispatch.*]
worst_path "any path to shard pins" -to $shard_pins
worst_path "any path from shard pins" -from [get_cells u_shard_*]
worst_path "dispatch to ingress credits" -from [get_cells u_dispatch.*] -to [get_cells u_ingress.*]
worst_path "dispatch to merge" -from [get_cells u_dispatch.*] -to [get_cells u_delete_merge.*]
worst_path "merge to dispatch credits" -from [get_cells u_delete_merge.*] -to [get_cells u_dispatch.*]
worst_path "inside the merge" -from [get_cells u_delete_merge.*] -to [get_cells u_delete_merge.*]
worst_path "merge to delete port" -to [get_ports {del_valid del_data*}]
worst_path "delete ready to merge" -from [get_ports del_ready]
worst_path "tick and reset to dispatch" -from [get_cells {u_tick_gen.* u_reset_ctrl.*}] \
  -to [get_cells u_dispatch.*]

report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -unique_paths_to_endpoint \
  -fields {fanout capacitance slew} -digits 1
report_checks -path_delay max -to $shard_pins -group_path_count 3 -fields {fanout capacitance slew} \
  -digits 1
report_checks -path_delay max -from [get_cells u_shard_*] -group_path_count 3 \
  -fields {fanout capacitance slew} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Utilization: the top's cells against the rows beside the shards
set block [ord::get_db_block]
set micron [expr { double([$block getDbUnitsPerMicron]) }]
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr { $row_area + [$box dx] * [$box dy] / $micron / $micron }]
}
set cell_area 0.0
set cells 0
set taps 0
foreach flavour {L R SL} {
  set count($flavour) 0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    continue
  }
  set name [$master getName]
  if { [string match TAPCELL* $name] } {
    incr taps
  } else {
    incr cells
    if { [regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavour] } {
      incr count($flavour)
    }
  }
  set cell_area [expr { $cell_area + [$master getWidth] * [$master getHeight] / $micron / $micron }]
}
puts "utilization [format %.1f [expr { 100 * $cell_area / $row_area }]]% of [format %.0f $row_area] um2\
  of rows, [format %.1f $cell_area] um2 in $cells cells and $taps taps"
puts "slvt [format %.1f [expr { 100.0 * $count(SL) / $cells }]]% of cells, lvt\
  [format %.1f [expr { 100.0 * $count(L) / $cells }]]%, rvt [format %.1f [expr { 100.0 * $count(R) / $cells }]]%"

# Trial global route for congestion; the database is not written back
if { [info exists ::env(SIGNOFF_MODE)] } {
  exit
}
global_route -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/placed_congestion.rpt -verbose
