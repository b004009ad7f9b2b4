# After the clock tree: the taps balanced, then the port budgets against the built tree and repair
#
# pre_cts.tcl hung every group of registers on a tap of the trunk, with its clock gates on a tap
# of their own. Here a chain of buffers goes in front of a tap until its registers see the edge
# at their target: the registers that drive a column's shards at those shards' clock pin plus
# the shard's own insertion delay, and the gated and ungated registers of one group together.
# The registers that take the shards' outputs need no such delay, since the shard's register
# launches a full insertion delay after its pin. The port taps start from the early edge they
# have at their node.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if {![info exists ::clock_taps]} {
  utl::error FLW 961 "post_cts: no taps from pre_cts.tcl"
}

set ::clock_corner [lindex [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : ""}] 0]

# Late arrival of the rising edge of clk at a pin, in ps
proc clock_arrival {pin} {
  set options [expr {$::clock_corner eq "" ? {} : [list -scene $::clock_corner]}]
  with_output_to_variable text {report_arrival {*}$options -digits 3 $pin}
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    utl::error FLW 962 "post_cts: no clk arrival at [get_full_name $pin]"
  }
  return $late
}

# Register clock pins below a net, through the tree's buffers and the clock gates
proc clock_sinks {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV)} $master]} {
      set next [[$inst findITerm Y] getNet]
    } elseif {[string match ICG* $master]} {
      set next [[$inst findITerm GCLK] getNet]
    } else {
      lappend pins [get_pins [string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]]
      continue
    }
    if {$next ne "NULL"} {
      lappend pins {*}[clock_sinks $next]
    }
  }
  return $pins
}

# Mean latency of the registers below a cell of the tree: a tap, a clock gate
proc tap_latency {tap} {
  set inst [[ord::get_db_block] findInst $tap]
  set output [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]
  set pins [clock_sinks [[$inst findITerm $output] getNet]]
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [clock_arrival $pin]}]
  }
  return [expr {$total / [llength $pins]}]
}

# The shard's insertion delay from its Liberty: midway between its earliest and latest register,
# at the slew that its clock pin sees
proc liberty_values {text} {
  regexp {values\s*\(\s*"([^"]*)"} $text -> values
  return [split [string map {" " ""} $values] ,]
}

proc insertion_delay {liberty slew} {
  set handle [open $liberty]
  set text [read $handle]
  close $handle
  set start [string first {pin("clk")} $text]
  if {$start < 0} {
    utl::error FLW 963 "post_cts: no clk pin in $liberty"
  }
  set delays {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set at [string first "timing_type : $kind" $text $start]
    if {$at < 0} {
      utl::error FLW 964 "post_cts: no $kind in $liberty"
    }
    set table [string range $text $at [string first "\}" $text [string first "cell_rise" $text $at]]]
    regexp {cell_rise\s*\(\s*(\w+)\s*\)} $table -> template
    set pattern [format {lu_table_template\(%s\)\s*\{[^\}]*index_1\s*\(\s*"([^"]*)"} $template]
    if {![regexp $pattern $text -> index]} {
      utl::error FLW 965 "post_cts: no template $template in $liberty"
    }
    set index [split [string map {" " ""} $index] ,]
    set values [liberty_values $table]
    set delay [lindex $values end]
    for {set k 1} {$k < [llength $index]} {incr k} {
      set x0 [lindex $index [expr {$k - 1}]]
      set x1 [lindex $index $k]
      if {$slew <= $x1} {
        set y0 [lindex $values [expr {$k - 1}]]
        set y1 [lindex $values $k]
        set delay [expr {$y0 + ($y1 - $y0) * (max($slew, $x0) - $x0) / ($x1 - $x0)}]
        break
      }
    }
    lappend delays $delay
  }
  return [expr {([lindex $delays 0] + [lindex $delays 1]) / 2}]
}

# Buffers in front of a tap or a clock gate until its registers' mean latency is within
# TAP_TOLERANCE of the target, or past it by less than half the last buffer's delay
proc delay_tap {tap target} {
  set block [ord::get_db_block]
  set inst [$block findInst $tap]
  set clock_input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
  set latency [tap_latency $tap]
  set added 0
  while {$target - $latency > $::env(TAP_TOLERANCE)} {
    set box [$inst getBBox]
    # By hand, since the trunk net ahead of the tap is held as built and insert_buffer refuses it
    set master [[ord::get_db] findMaster $::env(TAP_DELAY_BUFFER)]
    set name [string map {\\ {} [ _ ] _ . _} $tap]_delay_$added
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    set input [$inst findITerm $clock_input]
    set feed [$input getNet]
    set held [$feed isDoNotTouch]
    $feed setDoNotTouch 0
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $input disconnect
    $input connect $net
    $feed setDoNotTouch $held
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    set_dont_touch $name
    estimate_parasitics -placement
    set before $latency
    set latency [tap_latency $tap]
    incr added
    if {$target - $latency < ($latency - $before) / 2 || $added >= 40} {
      break
    }
  }
  return [list $added $latency]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Targets: the registers that drive a column's shards at those shards' clock pins plus their
# insertion delay, or later if their own trees are later, and every other group at its later tap
set groups {}
foreach entry $::clock_taps {
  lassign $entry tap kind node flavour
  if {[string match port_* $kind]} {
    puts [format "post_cts: %s keeps %.1f ps" $tap [tap_latency $tap]]
    continue
  }
  dict lappend groups [list $node $kind] $tap
}

dict for {group taps} $groups {
  lassign $group node kind
  set target 0.0
  foreach tap $taps {
    set target [expr {max($target, [tap_latency $tap])}]
  }
  if {$kind eq "to_shard"} {
    set node_net [[[$block findInst $node] findITerm Y] getNet]
    foreach iterm [$node_net getITerms] {
      set shard [$iterm getInst]
      if {![[$shard getMaster] isBlock]} {
        continue
      }
      set pin [get_pins [$shard getName]/[[$iterm getMTerm] getName]]
      set slew [get_property $pin slew_max]
      set insertion [insertion_delay $::env(SHARD_LIB) $slew]
      set target [expr {max($target, [clock_arrival $pin] + $insertion)}]
      puts [format "post_cts: %s clock pin at %.1f ps, insertion delay %.1f ps at %.1f ps slew" \
        [$shard getName] [clock_arrival $pin] $insertion $slew]
    }
  }
  foreach tap $taps {
    lassign [delay_tap $tap $target] added latency
    puts [format "post_cts: %s at %.1f ps with %d delay buffers, target %.1f ps" $tap $latency $added $target]
  }
}

# Skew on purpose between groups
#
# After a first setup repair, every group but the registers that drive the shards and the reset
# synchronizer is delayed by half the gap between its two worst sides, up to TAP_SKEW_SHARE of
# the period. One side is the setup slack into the group and the hold slack out of it, which a
# later edge improves, the other the setup slack out of it and the hold slack into it, which a
# later edge takes away. Hold is taken at every corner. The registers that take a western shard's
# records, for example, launch far ahead of the merge that reads them, and go later by about half
# of that.
proc worst_slack_of {delay args} {
  # One path a group comes back, the first group's first
  set worst 1.0e4
  foreach path [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 {*}$args] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

# This repair takes out no buffers. With them taken out it once moved a load of the delete merge
# (u_delete_merge._4276_/B2) from g_buffer[5].g_entry[3].word[35] onto u_dispatch.record_data[87],
# which sign-off's equivalence check and gate-level runs caught.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_buffer_removal
estimate_parasitics -placement

# scan_en is held low while the slacks are read, so that the shift paths of chain 8, stitched
# again below, do not count.
set_case_analysis 0 [get_ports $::env(SCAN_ENABLE)]
set limit [expr {$::env(TAP_SKEW_SHARE) * [get_property [get_clocks clk] period]}]
foreach entry $::clock_taps {
  lassign $entry tap kind node flavour
  if {[string match port_* $kind]} {
    dict lappend groups [list $node $kind] $tap
  }
}
dict for {group taps} $groups {
  lassign $group node kind
  if {$kind in {to_shard port_reset}} {
    continue
  }
  set pins {}
  foreach tap $taps {
    lappend pins {*}[clock_sinks [[[$block findInst $tap] findITerm Y] getNet]]
  }
  set cells [get_cells -of_objects $pins]
  set later [expr {min([worst_slack_of max -to $cells], [worst_slack_of min -from $cells])}]
  set earlier [expr {min([worst_slack_of max -from $cells], [worst_slack_of min -to $cells])}]
  set shift [expr {min(max(($earlier - $later) / 2, 0.0), $limit)}]
  puts [format "post_cts: %s %s slack %.1f ps on the side a later edge helps, %.1f ps on the other, %.1f ps later" \
    $node $kind $later $earlier $shift]
  if {$shift <= $::env(TAP_TOLERANCE)} {
    continue
  }
  foreach tap $taps {
    set target [expr {[tap_latency $tap] + $shift}]
    lassign [delay_tap $tap $target] added latency
    puts [format "post_cts: %s at %.1f ps with %d delay buffers, target %.1f ps" $tap $latency $added $target]
  }
}

unset_case_analysis [get_ports $::env(SCAN_ENABLE)]

source [file join [file dirname [info script]] scan_reorder.tcl]

# Port budgets against the built tree, then repair. Hold is repaired here only at the ends that
# miss CTS_HOLD_MARGIN, and global routing and the routed repair take the ends that routing moves.
# The hold buffers may reach more than the default share of the cells, since every register next
# to a shard sees the edge an insertion delay after the early ports.
set ::clock_tree_built 1
source $::env(SDC_PATH)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper -hold_margin $::env(CTS_HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT) \
  {*}$::env(HOLD_REPAIR_ARGS)

detailed_placement
check_placement -verbose

source $::env(PROJECT_ROOT)/flow/common/corner_slack.tcl
corner_slack 4_cts
