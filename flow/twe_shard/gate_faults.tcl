# Planted faults for the placement gate, each in a copy of the placed shard
#
# FAULT names the fault. A constraint fault writes a copy of GATE_SDC to
# FAULT_SDC, a layout fault a copy of GATE_DB to FAULT_DB.

set fault $::env(FAULT)

proc sdc_copy {from to} {
  set handle [open $::env(GATE_SDC)]
  set text [read $handle]
  close $handle
  set at [string first $from $text]
  if {$at < 0} {
    utl::error FLW 961 "gate_faults: \"$from\" not found in $::env(GATE_SDC)"
  }
  set text [string replace $text $at [expr {$at + [string length $from] - 1}] $to]
  set handle [open $::env(FAULT_SDC) w]
  puts -nonewline $handle $text
  close $handle
}

# Constraints
if {$fault eq "sdc_unmatched"} {
  sdc_copy "set_load 4.0 \$outputs" "set_load 4.0 \$outputs\nset_load 4.0 \[get_ports exp_ready\]"
  exit
}
# The port delays stand in a file of their own, so leaving it out unconstrains every output.
if {$fault eq "unconstrained_output"} {
  sdc_copy "source \[file join \[file dirname \[info script\]\] twe_shard_ports.sdc\]" "# port delays left out"
  exit
}

# Layout
read_db $::env(GATE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Macros from west to east
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [list [[$inst getBBox] xMin] $inst]
  }
}
set macros [lmap entry [lsort -integer -index 0 $macros] {lindex $entry 1}]

proc move_macro {inst dx dy} {
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + $dx}] [expr {$y + $dy}]
  $inst setPlacementStatus FIRM
  utl::info FLW 962 "gate_faults: [$inst getName] moved by $dx $dy dbu"
}

switch $fault {
  macro_overlap {
    # The second macro of the row onto the first
    set first [lindex $macros 0]
    set second [lindex $macros 1]
    move_macro $second [expr {[[$first getBBox] xMin] + 4 * $dbu - [[$second getBBox] xMin]}] 0
  }
  macro_off_grid {
    # One nanometre up takes every pin off its M4 track.
    move_macro [lindex $macros 4] 0 1
  }
  macro_outside_core {
    # 20 M4 tracks down keeps the pins on their tracks and puts the macro below the core.
    set tracks [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
    set pitch [lindex [$tracks getGridPatternY 0] 2]
    move_macro [lindex $macros end] 0 [expr {-20 * $pitch}]
  }
  cell_unsupplied {
    foreach inst [$block getInsts] {
      if {[string match SDFH* [[$inst getMaster] getName]]} {
        set iterm [$inst findITerm VDD]
        $iterm disconnect
        utl::info FLW 963 "gate_faults: [$inst getName]/VDD disconnected"
        break
      }
    }
  }
  grid_floating {
    # A short M5 piece of VDD halfway between two straps, touching nothing
    set net [$block findNet VDD]
    set layer [[ord::get_db_tech] findLayer M5]
    set x [expr {([$core xMin] + [$core xMax]) / 2}]
    set y [expr {([$core yMin] + [$core yMax]) / 2}]
    set strap_x {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] eq $layer && abs([$box xMin] - $x) < 5400 && $strap_x eq ""} {
          set strap_x [$box xMin]
        }
      }
    }
    if {$strap_x eq ""} {
      utl::error FLW 964 "gate_faults: no M5 strap of VDD near the core's middle"
    }
    set left [expr {$strap_x + 2700}]
    set wire [odb::dbSWire_create $net ROUTED]
    odb::dbSBox_create $wire $layer $left $y [expr {$left + 120}] [expr {$y + 2000}] STRIPE
    utl::info FLW 965 "gate_faults: floating M5 piece of VDD at x [expr {$left / double($dbu)}] um"
  }
  default {
    utl::error FLW 966 "gate_faults: unknown fault $fault"
  }
}

write_db $::env(FAULT_DB)
