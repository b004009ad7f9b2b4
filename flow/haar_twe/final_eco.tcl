# Before the final report: the grid layers' resistance, then the ECO on the routed top
source $::env(PROJECT_ROOT)/flow/haar_twe/final_layers.tcl

# Hold repair before routing put chains of buffers on del_ready, which at the routed SS corner leave
# its paths to the delete skid register short of setup while hold at FF keeps some 90 ps. Each hold
# buffer on a path that misses setup at SS goes to the SLVT cell of the same footprint, whose pins
# and wires stay where they are, and goes back where hold at FF would drop below the margin.
set eco_hold_margin 10.0
set eco_spef $::env(RESULTS_DIR)/6_eco.spef

set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $eco_spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $eco_spef
}

proc eco_slack {args} {
  set paths [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    return 1e9
  }
  return [get_property [lindex $paths 0] slack]
}

set setup_corner [lindex $::env(CORNERS) 0]
set hold_corner [lindex $::env(CORNERS) end]
puts [format "eco: before, setup at %s %.1f ps, hold at %s %.1f ps" $setup_corner \
  [eco_slack -path_delay max -corner $setup_corner] $hold_corner [eco_slack -path_delay min -corner $hold_corner]]

set swapped 0
set kept 0
set failing [find_timing_paths -path_delay max -corner $setup_corner -slack_max 0 \
  -group_path_count 1000 -endpoint_path_count 1]
foreach path $failing {
  foreach point [get_property $path points] {
    set pin_name [get_full_name [get_property $point pin]]
    set cut [string last / $pin_name]
    if {$cut < 0} {
      continue
    }
    set name [string range $pin_name 0 [expr {$cut - 1}]]
    set cell [get_cells $name]
    set master [file tail [get_full_name [get_lib_cells -of_objects $cell]]]
    if {![string match hold* $name] || ![regexp {^(BUF[^_]*_ASAP7_75t)_[LR]$} $master -> base]} {
      continue
    }
    replace_cell $cell ${base}_SL
    if {[eco_slack -through [get_pins $name/Y] -path_delay min -corner $hold_corner] < $eco_hold_margin} {
      replace_cell $cell $master
      incr kept
    } else {
      incr swapped
    }
  }
}

puts [format "eco: %d hold buffers to SLVT, %d kept for hold, setup at %s %.1f ps, hold at %s %.1f ps" \
  $swapped $kept $setup_corner [eco_slack -path_delay max -corner $setup_corner] \
  $hold_corner [eco_slack -path_delay min -corner $hold_corner]]
