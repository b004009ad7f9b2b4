# After global placement: the anchored registers go free, the pin-edge keep-outs turn hard,
# then the top's chains are stitched
set block [ord::get_db_block]
set freed 0
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] == "FIRM" && ![[$inst getMaster] isBlock] } {
    $inst setPlacementStatus PLACED
    incr freed
  }
}
puts "post_global_place: $freed anchored registers freed"

# The global placer only thins the soft strips along the shards' pin edges, so a hard blockage
# goes over each of them for repair and legalization, which then keep them clear. The pieces
# stop at the fixed taps and end caps, which a hard blockage may not cover.
set fixed {}
foreach inst [$block getInsts] {
  if { [$inst isFixed] && ![[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend fixed [list [$box yMin] [$box xMin] [$box xMax]]
  }
}
set pieces 0
foreach blockage [$block getBlockages] {
  if { ![$blockage isSoft] } {
    continue
  }
  set strip [$blockage getBBox]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if { [$row_box yMin] < [$strip yMin] || [$row_box yMax] > [$strip yMax] } {
      continue
    }
    set x0 [expr { max([$row_box xMin], [$strip xMin]) }]
    set x1 [expr { min([$row_box xMax], [$strip xMax]) }]
    set cuts {}
    foreach cell $fixed {
      lassign $cell y cx0 cx1
      if { $y == [$row_box yMin] && $cx1 > $x0 && $cx0 < $x1 } {
        lappend cuts [list $cx0 $cx1]
      }
    }
    lappend cuts [list $x1 $x1]
    set start $x0
    foreach cut [lsort -integer -index 0 $cuts] {
      lassign $cut cx0 cx1
      if { $cx0 > $start } {
        odb::dbBlockage_create $block $start [$row_box yMin] $cx0 [$row_box yMax]
        incr pieces
      }
      set start [expr { max($start, $cx1) }]
    }
  }
}
puts "post_global_place: $pieces hard pieces over the pin-edge keep-outs"

source [file join [file dirname [info script]] scan_stitch.tcl]

# Repeaters on test_mode
#
# Every mode holds test_mode by case analysis, and the repair leaves the net of such a port alone,
# so the port would drive the eight shards across the die on one wire (670 ps of slew at the far
# shards). A root repeater goes where the port's channel meets the spine, and one more every
# REPEATER_STEP along the spine each way, each driving the loads of its stretch and the next one.
source $::env(TOP_PLAN)
set dbu [$block getDbUnitsPerMicron]
set port_box [[lindex [[$block findBTerm test_mode] getBPins] 0] getBBox]
set root_x [expr { ([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu }]
lassign $::plan(spine) -> spine_bottom -> spine_top
set spine_y [expr { ($spine_bottom + $spine_top) / 2.0 }]
set step $::env(REPEATER_STEP)

set stretches {}
foreach iterm [[$block findNet test_mode] getITerms] {
  if { ![$iterm isInputSignal] } {
    continue
  }
  set box [[$iterm getInst] getBBox]
  lassign [$iterm getAvgXY] found x y
  if { !$found } {
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  }
  set offset [expr { $x / double($dbu) - $root_x }]
  set key [list [expr { $offset < 0 ? -1 : 1 }] [expr { int(abs($offset) / $step) }]]
  dict lappend stretches $key [get_pins [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
}

set root_loads {}
set repeaters 1
foreach side {-1 1} {
  set last 0
  foreach key [dict keys $stretches] {
    if { [lindex $key 0] == $side } {
      set last [expr { max($last, [lindex $key 1]) }]
    }
  }
  set next {}
  for {set index $last} {$index >= 1} {incr index -1} {
    set loads $next
    if { [dict exists $stretches [list $side $index]] } {
      lappend loads {*}[dict get $stretches [list $side $index]]
    }
    if { $loads eq {} } {
      continue
    }
    set name test_mode_repeater_[expr { $side < 0 ? "west" : "east" }]_$index
    set repeater [insert_buffer -buffer_cell $::env(REPEATER_BUFFER) -load_pins $loads -load_pins_on_diff_nets \
      -location [list [expr { $root_x + $side * $index * $step }] $spine_y] -buffer_name $name -net_name ${name}_net]
    if { [catch { get_full_name $repeater } repeater_name] } {
      set repeater_name [$repeater getName]
    }
    set next [get_pins $repeater_name/A]
    incr repeaters
  }
  lappend root_loads {*}$next
  if { [dict exists $stretches [list $side 0]] } {
    lappend root_loads {*}[dict get $stretches [list $side 0]]
  }
}
insert_buffer -buffer_cell $::env(REPEATER_BUFFER) -load_pins $root_loads -load_pins_on_diff_nets \
  -location [list $root_x $spine_y] -buffer_name test_mode_repeater_root -net_name test_mode_repeater_root_net
puts "post_global_place: $repeaters repeaters on test_mode"
