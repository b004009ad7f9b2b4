# After the clock tree: port budgets against the built tree, then repair
#
# The SDC is read again with the tree in place, so that at_mean_arrival
# gives the port delays their reference pin. SDC_PATH carries its path, since
# the flow unsets SDC_FILE after synthesis.

# SRAM clock pins onto the register tree
#
# pre_cts.tcl took the macros' clock pins off the clock net. Each macro now
# gets a buffer of its own (MACRO_CLOCK_BUFFER) beside its clock pin, fed by
# the net that feeds the nearest leaf buffer of the register tree, so that
# it is clocked about as late as the registers beside it. The leaf must be
# reached from the clock port through buffers alone, so that no macro sits
# behind a clock gate. A macro's clock pin loads 25 fF, so on a leaf net
# itself it would slow the edge at every register there.
proc clock_leaf_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {![string match BUF* [[$inst getMaster] getName]] || $input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

if {[info exists ::macro_clock_pins]} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set buffer_master [[ord::get_db] findMaster $::env(MACRO_CLOCK_BUFFER)]
  if {$buffer_master eq "NULL"} {
    utl::error FLW 944 "post_cts: no cell $::env(MACRO_CLOCK_BUFFER)"
  }

  # Leaf buffers of the register tree
  set leaf_nets {}
  foreach inst [$block getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || ![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
      continue
    }
    set net [$clock_pin getNet]
    if {$net ne "NULL"} {
      dict set leaf_nets [$net getName] $net
    }
  }
  set leaves {}
  dict for {name net} $leaf_nets {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set root [clock_leaf_root $net]
      if {$root ne ""} {
        set leaf [$iterm getInst]
        set box [$leaf getBBox]
        lappend leaves [list $leaf $root [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
  }
  if {[llength $leaves] == 0} {
    utl::error FLW 942 "post_cts: no ungated leaf of the clock tree found"
  }

  set count 0
  foreach entry $::macro_clock_pins {
    lassign $entry inst_name pin_name old_net
    set macro [$block findInst $inst_name]
    set iterm [$macro findITerm $pin_name]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_distance 0
    foreach leaf $leaves {
      lassign $leaf leaf_inst root leaf_x leaf_y
      if {$root ne $old_net} {
        continue
      }
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf_inst
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      utl::error FLW 943 "post_cts: no leaf of $old_net for $inst_name/$pin_name"
    }

    # Buffer just above the macro at its pin, legalized with the repair
    set feed [[$best findITerm A] getNet]
    set name macro_clkbuf_$count
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $buffer setLocation $x [expr {[[$macro getBBox] yMax] + round(1.5 * $dbu)}]
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
    puts [format "post_cts: %s/%s by %s from %s, the input of %s (%.1f um away)" $inst_name $pin_name $name \
      [$feed getName] [$best getName] [expr {double($best_distance) / $dbu}]]
    incr count
  }
  global_connect
}

# Port budgets and repair: setup on failing paths alone, hold only at the ends that miss
# HOLD_SLACK_MARGIN
set ::clock_tree_built 1
source $::env(SDC_PATH)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper {*}$::env(CTS_REPAIR_ARGS)

detailed_placement
check_placement -verbose

source $::env(PROJECT_ROOT)/flow/common/corner_slack.tcl
corner_slack 4_cts
