# Shard macros: one row along the south edge of the core
#
# The fakeram pins all lie on the macro's west edge, so each pair faces: the
# west macro is mirrored (MY) and the east one is not, and both reach their
# pins from one channel of MACRO_CHANNEL um between them. The pairs stand
# back to back from the core's west edge, in the order of the data flow:
# bucket banks 0 and 1, node banks 0 and 1, fine and coarse heads, node banks
# 2 and 3, bucket banks 2 and 3. The link engine then sits over the middle
# three pairs. The strip east of the row is wide enough for taps.
#
# Rows in the channels and over the coarse heads are too narrow for taps, so
# hard blockages keep cells out of them, and out of a halo of MACRO_HALO um
# above the row. Soft blockages over the channels' mouths keep the placer
# from crowding the wires that leave the channels.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set channel $::env(MACRO_CHANNEL)
set halo $::env(MACRO_HALO)
set mouth $::env(CHANNEL_MOUTH)

proc macros_of {master_name count} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  set found [lsort -dictionary $found]
  if {[llength $found] != $count} {
    utl::error FLW 931 "macro_place: $count of $master_name expected, [llength $found] found"
  }
  return $found
}

set node [macros_of fakeram_256x64 4]
set bucket [macros_of fakeram7_256x34 4]
set fine [macros_of fakeram7_256x32 1]
set coarse [macros_of fakeram7_64x21 1]

set pairs [list \
  [list [lindex $bucket 0] [lindex $bucket 1]] \
  [list [lindex $node 0] [lindex $node 1]] \
  [list $fine $coarse] \
  [list [lindex $node 2] [lindex $node 3]] \
  [list [lindex $bucket 2] [lindex $bucket 3]]]

proc macro_box {name} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [[[ord::get_db_block] findInst $name] getBBox]
  return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

proc macro_width {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  return [expr {[$master getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc blockage {x1 y1 x2 y2 soft} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [odb::dbBlockage_create [ord::get_db_block] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
  if {$soft} {
    $box setSoft
  }
}

# Place the row
set x $core_left
foreach pair $pairs {
  lassign $pair west east
  place_macro -macro_name $west -location [list $x $core_bottom] -orientation MY
  set x [expr {[lindex [macro_box $west] 2] + $channel}]
  place_macro -macro_name $east -location [list $x $core_bottom] -orientation R0
  set x [lindex [macro_box $east] 2]
}

foreach pair $pairs {
  foreach name $pair {
    set inst [$block findInst $name]
    $inst setPlacementStatus FIRM
    lassign [macro_box $name] left bottom right top
    if {abs($bottom - $core_bottom) > 0.001} {
      utl::error FLW 932 "macro_place: $name stands at y $bottom, off the core edge"
    }
  }
}

# Channels, the pocket over the coarse heads and the halo over the row
set row_top 0
foreach pair $pairs {
  foreach name $pair {
    set row_top [expr {max($row_top, [lindex [macro_box $name] 3])}]
  }
}
foreach pair $pairs {
  lassign $pair west east
  set channel_left [lindex [macro_box $west] 2]
  set channel_right [lindex [macro_box $east] 0]
  set east_box [macro_box $east]
  set east_top [lindex $east_box 3]
  blockage $channel_left $core_bottom $channel_right [expr {$row_top + $halo}] 0
  if {$east_top < $row_top} {
    blockage [lindex $east_box 0] $east_top [lindex $east_box 2] [expr {$row_top + $halo}] 0
  }
  blockage [expr {$channel_left - $halo}] [expr {$row_top + $halo}] [expr {$channel_right + $halo}] \
    [expr {$row_top + $halo + $mouth}] 1
}
set row_left [lindex [macro_box [lindex $pairs 0 0]] 0]
set row_right [lindex [macro_box [lindex $pairs end 1]] 2]
blockage $row_left $row_top $row_right [expr {$row_top + $halo}] 0
blockage $row_right $core_bottom [expr {$row_right + $halo}] [expr {$row_top + $halo}] 0

utl::info FLW 933 "macro_place: row of [expr {2 * [llength $pairs]}] macros from x $row_left to $row_right um, top at $row_top um"
