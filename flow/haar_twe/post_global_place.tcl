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
