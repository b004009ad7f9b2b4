# Placement gate: constraints, macros and supplies of a placed database
#
# Reads GATE_DB, GATE_SDC, GATE_MODE (a mode of the SDC, or "flow" for the
# flow's own view) and GATE_LIBS from the environment. Every check runs and
# prints "gate: PASS name (what it checks)" or "gate: FAIL name ..." with the
# faults below it, and the session ends in an error if any failed.

foreach lib $::env(GATE_LIBS) {
  read_liberty $lib
}
read_db $::env(GATE_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set mode $::env(GATE_MODE)
set failed {}

proc result {check faults detail} {
  global failed
  if {[llength $faults] == 0} {
    puts "gate: PASS $check ($detail)"
    return
  }
  lappend failed $check
  puts "gate: FAIL $check ($detail): [llength $faults] found"
  foreach fault [lrange $faults 0 19] {
    puts "gate:   $fault"
  }
}

proc microns {value} {
  global dbu
  return [format %.3f [expr {$value / double($dbu)}]]
}

# Constraints, read strictly
source $::env(PROJECT_ROOT)/flow/common/strict_sdc.tcl
if {$mode eq "flow"} {
  unset -nocomplain ::env(SIGNOFF_MODE)
} else {
  set ::env(SIGNOFF_MODE) $mode
}
set sdc_faults {}
if {[catch {read_sdc $::env(GATE_SDC)} message]} {
  lappend sdc_faults "read_sdc stopped: $message"
}
set sdc_faults [concat $sdc_faults $::strict_sdc::misses]
result sdc $sdc_faults "patterns of [file tail $::env(GATE_SDC)] that match nothing, mode $mode"

# An empty report is the only pass: it also catches loops, unclocked
# registers and ports without a delay.
with_output_to_variable setup_report {check_setup -verbose}
set setup_faults {}
foreach line [split [string trim $setup_report] "\n"] {
  if {[string trim $line] ne ""} {
    lappend setup_faults [string trim $line]
  }
}
if {[llength [all_clocks]] == 0} {
  lappend setup_faults "no clock defined"
}
result constrained $setup_faults "lines reported by check_setup, mode $mode"

# Macros placed inside the core, apart, with every signal pin on a track
set core [$block getCoreArea]
set grid [$tech getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set macro_faults {}
if {[llength $macros] == 0} {
  lappend macro_faults "no macro found"
}

proc on_track {layer box} {
  global block
  set tracks [$block findTrackGrid $layer]
  if {$tracks eq "NULL"} {
    return 0
  }
  if {[$layer getDirection] eq "HORIZONTAL"} {
    return [expr {(([$box yMin] + [$box yMax]) / 2) in [$tracks getGridY]}]
  }
  return [expr {(([$box xMin] + [$box xMax]) / 2) in [$tracks getGridX]}]
}

foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set status [$inst getPlacementStatus]
  if {$status ni {PLACED FIRM LOCKED COVER}} {
    lappend macro_faults "$name is $status"
    continue
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend macro_faults "$name at ([microns [$box xMin]] [microns [$box yMin]]) ([microns [$box xMax]] [microns [$box yMax]]) reaches outside the core"
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    lappend macro_faults "$name at ([microns [$box xMin]] [microns [$box yMin]]) is off the manufacturing grid"
  }
  set transform [$inst getTransform]
  set off_track {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        set layer [$shape getTechLayer]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
          continue
        }
        set rect [$shape getBox]
        $transform apply $rect
        if {![on_track $layer $rect]} {
          lappend off_track "[$mterm getName] ([$layer getName])"
        }
      }
    }
  }
  if {[llength $off_track] > 0} {
    lappend macro_faults "$name has [llength $off_track] pin shapes off their tracks: [lrange $off_track 0 3]"
  }
}

for {set first 0} {$first < [llength $macros]} {incr first} {
  set one [[lindex $macros $first] getBBox]
  for {set second [expr {$first + 1}]} {$second < [llength $macros]} {incr second} {
    set other [[lindex $macros $second] getBBox]
    if {[$one xMin] < [$other xMax] && [$other xMin] < [$one xMax] && [$one yMin] < [$other yMax] && [$other yMin] < [$one yMax]} {
      lappend macro_faults "[[lindex $macros $first] getName] overlaps [[lindex $macros $second] getName]"
    }
  }
}
result macros $macro_faults "placement, core, overlap, grid and tracks of [llength $macros] macros"

set placement_faults {}
if {[catch {check_placement -verbose} message]} {
  lappend placement_faults "$message, with the faults listed above it"
}
result placement $placement_faults "check_placement"

# Every power and ground pin on a supply net of its kind
set supply_faults {}
set supply_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    incr supply_pins
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      lappend supply_faults "[$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    } elseif {[$net getSigType] ne $kind} {
      lappend supply_faults "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName] ([$net getSigType])"
    }
  }
}
if {$supply_pins == 0} {
  lappend supply_faults "no supply pin found"
}
result supply $supply_faults "nets on $supply_pins power and ground pins"

foreach net {VDD VSS} {
  set grid_faults {}
  if {[$block findNet $net] eq "NULL"} {
    lappend grid_faults "no net $net"
  } elseif {[catch {check_power_grid -net $net} message]} {
    lappend grid_faults "$message, with the faults listed above it"
  }
  result power_grid_$net $grid_faults "check_power_grid -net $net"
}

if {[llength $failed] > 0} {
  utl::error FLW 941 "gate: failed in mode $mode: $failed"
}
puts "gate: all checks passed in mode $mode"
