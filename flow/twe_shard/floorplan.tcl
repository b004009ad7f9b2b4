# Shard floorplan: pins on the north edge, then scan flops
#
# Every pin sits on the north edge, the long edge that faces the spine. The
# clock pin is in the middle. The request side (reset, tick, request and its
# credit) takes the west half, since the command queue sits on that side. The
# expiry records, their credits, init_done and the test ports take the east
# half. Each group is spread evenly over its half on the pin layer's tracks.

set ::pin_block [ord::get_db_block]
set ::pin_layer $::env(PIN_LAYER)
set dbu [$::pin_block getDbUnitsPerMicron]
set die [$::pin_block getDieArea]
set die_left [expr {[$die xMin] / double($dbu)}]
set die_right [expr {[$die xMax] / double($dbu)}]
set ::pin_y [expr {[$die yMax] / double($dbu)}]

set layer [[ord::get_db_tech] findLayer $::pin_layer]
set tracks [$::pin_block findTrackGrid $layer]
lassign [$tracks getGridPatternX 0] origin count step
set ::track_origin [expr {$origin / double($dbu)}]
set ::track_step [expr {$step / double($dbu)}]

proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

proc place_pin_row {names from to} {
  set spacing [expr {($to - $from) / [llength $names]}]
  set x [expr {$from + $spacing / 2}]
  foreach name $names {
    if {[$::pin_block findBTerm $name] eq "NULL"} {
      utl::error FLW 921 "floorplan: no port $name"
    }
    set track [expr {round(($x - $::track_origin) / $::track_step)}]
    set on_track [expr {$::track_origin + $track * $::track_step}]
    place_pin -pin_name $name -layer $::pin_layer -location [list $on_track $::pin_y] -force_to_die_boundary
    set x [expr {$x + $spacing}]
  }
}

# Corners and the clock keep 2 um to themselves
set middle [expr {($die_left + $die_right) / 2}]
set corner 2.0
set clock_gap 2.0

set request [concat rst_n tick req_valid [bus req_data 60] req_credit]
set expiry [concat exp_credit exp_valid [bus exp_data 45] init_done \
  scan_en test_mode [bus scan_in 4] [bus scan_out 4]]

place_pin_row $request [expr {$die_left + $corner}] [expr {$middle - $clock_gap}]
place_pin_row clk [expr {$middle - $clock_gap}] [expr {$middle + $clock_gap}]
place_pin_row $expiry [expr {$middle + $clock_gap}] [expr {$die_right - $corner}]

set placed 0
foreach bterm [$::pin_block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] ne "NONE"} {
    incr placed
  }
}
if {$placed != [llength [$::pin_block getBTerms]]} {
  utl::error FLW 922 "floorplan: $placed of [llength [$::pin_block getBTerms]] ports placed"
}

source $::env(PROJECT_ROOT)/flow/common/scan_swap.tcl
