# Anchored registers for global placement
#
# The registers of the units that the plan puts in one place stand there, fixed, while global
# placement runs, so that the placer gathers their logic around them. Fences would do it more
# firmly, but they keep out every cell that is not named after the unit, which here means the
# port buffers and the gates that synthesis moved across the unit's border.
# post_global_place.tcl frees them again for repair and legalization.
source $::env(TOP_PLAN)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]

# Free stretches of the rows inside a box, as {y orientation x0 x1} in database units
proc free_rows { block box } {
  set micron [$block getDbUnitsPerMicron]
  lassign [lmap value $box { expr { round($value * $micron) } }] bx0 by0 bx1 by1
  set taken {}
  foreach inst [$block getInsts] {
    if { [$inst isFixed] } {
      set b [$inst getBBox]
      lappend taken [list [$b yMin] [$b xMin] [$b xMax]]
    }
  }
  set stretches {}
  foreach row [$block getRows] {
    set b [$row getBBox]
    if { [$b yMin] < $by0 || [$b yMax] > $by1 || [$b xMax] <= $bx0 || [$b xMin] >= $bx1 } {
      continue
    }
    set x0 [expr { max([$b xMin], $bx0) }]
    set x1 [expr { min([$b xMax], $bx1) }]
    set cuts {}
    foreach cell $taken {
      lassign $cell y cx0 cx1
      if { $y == [$b yMin] && $cx1 > $x0 && $cx0 < $x1 } {
        lappend cuts [list $cx0 $cx1]
      }
    }
    set start $x0
    foreach cut [lsort -integer -index 0 $cuts] {
      lassign $cut cx0 cx1
      if { $cx0 > $start } {
        lappend stretches [list [$b yMin] [$row getOrient] $start $cx0]
      }
      set start [expr { max($start, $cx1) }]
    }
    if { $x1 > $start } {
      lappend stretches [list [$b yMin] [$row getOrient] $start $x1]
    }
  }
  return $stretches
}

set anchors [list \
  ingress $::plan(ingress) {^u_ingress\.} \
  merge_output $::plan(merge_output) {^u_delete_merge\.(del_data|del_valid|skid_data|skid_valid)\\?[\[$]} \
  timebase $::plan(timebase) {^u_(tick_gen|reset_ctrl)\.}]

foreach {name box pattern} $anchors {
  set registers {}
  foreach inst [$block getInsts] {
    if { [regexp {^(SDF|DFF)} [[$inst getMaster] getName]] && [regexp $pattern [$inst getName]] } {
      lappend registers [list [$inst getName] $inst]
    }
  }
  set stretches [free_rows $block $box]
  if { [llength $registers] == 0 || [llength $stretches] == 0 } {
    error "anchors: $name has [llength $registers] registers and [llength $stretches] free rows"
  }

  # One register to each row in turn, so that the unit spreads over the whole height of its
  # box, with two sites left free after each one for its logic
  set cursor [lmap stretch $stretches { lindex $stretch 2 }]
  set index 0
  set placed 0
  foreach entry [lsort -dictionary -index 0 $registers] {
    set inst [lindex $entry 1]
    set width [[$inst getMaster] getWidth]
    for { set tries 0 } { $tries < [llength $stretches] } { incr tries } {
      set k [expr { $index % [llength $stretches] }]
      incr index
      lassign [lindex $stretches $k] y orientation x0 x1
      set x [lindex $cursor $k]
      if { $x + $width <= $x1 } {
        $inst setOrient $orientation
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        lset cursor $k [expr { $x + $width + 2 * $site_width }]
        incr placed
        break
      }
    }
  }
  if { $placed != [llength $registers] } {
    error "anchors: $name has room for $placed of [llength $registers] registers in $box"
  }
  puts "anchors: $name, $placed registers in $box"
}
