# Scan chains of the top, stitched by location after global placement:
# chain 8 takes the clk flops, chain 9 the tb_clk flops, and SCAN_ENABLE drives every SE pin
source $::env(TOP_PLAN)
set block [ord::get_db_block]
set micron [expr { double([$block getDbUnitsPerMicron]) }]

# Net that an input port drives, behind the buffer that port buffering put on it
proc port_net { block port } {
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block $port]
    $bterm connect $net
    return $net
  }
  set loads [$net getITerms]
  if { [llength $loads] == 1 } {
    set inst [[lindex $loads 0] getInst]
    if { [string match BUF* [[$inst getMaster] getName]] } {
      foreach iterm [$inst getITerms] {
        if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
          return [$iterm getNet]
        }
      }
    }
  }
  return $net
}

set scan_enable [port_net $block $::env(SCAN_ENABLE)]

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port { iterm } {
  for { set depth 0 } { $depth < 64 } { incr depth } {
    set net [$iterm getNet]
    if { $net == "NULL" } {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver $candidate
      }
    }
    if { $driver == "" } {
      return ""
    }
    set inst [$driver getInst]
    if { [string match ICG* [[$inst getMaster] getName]] } {
      set iterm [$inst findITerm CLK]
      continue
    }
    set inputs {}
    foreach candidate [$inst getITerms] {
      if { [$candidate isInputSignal] } {
        lappend inputs $candidate
      }
    }
    if { [llength $inputs] != 1 } {
      return ""
    }
    set iterm [lindex $inputs 0]
  }
  return ""
}

proc flop_location { inst } {
  set box [$inst getBBox]
  set micron [expr { double([[$inst getBlock] getDbUnitsPerMicron]) }]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 / $micron }] \
    [expr { ([$box yMin] + [$box yMax]) / 2 / $micron }]]
}

set clk_flops {}
set tb_clk_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [string match SDFL* $master] } {
    error "scan_stitch: [$inst getName] is a falling-edge flop, which the chains do not take"
  }
  if { ![string match SDFH* $master] } {
    continue
  }
  [$inst findITerm SE] connect $scan_enable
  set port [clock_port [$inst findITerm CLK]]
  switch $port {
    clk { lappend clk_flops $inst }
    tb_clk { lappend tb_clk_flops $inst }
    default { error "scan_stitch: [$inst getName] is clocked from '$port'" }
  }
}

# Chain 8 leaves the south pins, runs up the middle channel of the south row, serpentines
# through the west half of the spine, up and down the middle channel of the north row,
# through the east half, and comes back down to the south pins.
lassign $::plan(spine) spine_x0 spine_y0 spine_x1 spine_y1
set centre_x [expr { ($spine_x0 + $spine_x1) / 2 }]
set centre_y [expr { ($spine_y0 + $spine_y1) / 2 }]
foreach leg {1 2 3 4 5 6 7 8} {
  set legs($leg) {}
}
foreach inst $clk_flops {
  lassign [flop_location $inst] x y
  set west [expr { $x < $centre_x }]
  if { $y < $spine_y0 } {
    set leg [expr { $west ? 1 : 8 }]
    set key $y
  } elseif { $y > $spine_y1 } {
    set leg [expr { $west ? 4 : 5 }]
    set key $y
  } elseif { $y < $centre_y } {
    set leg [expr { $west ? 2 : 7 }]
    set key $x
  } else {
    set leg [expr { $west ? 3 : 6 }]
    set key $x
  }
  lappend legs($leg) [list $key $inst]
}
set order(8) {}
foreach {leg direction} {1 -increasing 2 -decreasing 3 -increasing 4 -increasing
                         5 -decreasing 6 -increasing 7 -decreasing 8 -decreasing} {
  foreach entry [lsort -real -index 0 $direction $legs($leg)] {
    lappend order(8) [lindex $entry 1]
  }
}

# Chain 9 is short: nearest neighbour from its scan input
set box [[$block findBTerm {scan_in[9]}] getBBox]
set here [list [expr { [$box xMin] / $micron }] [expr { [$box yMin] / $micron }]]
set order(9) {}
set rest $tb_clk_flops
while { [llength $rest] > 0 } {
  set best -1
  set best_distance 1e12
  for { set i 0 } { $i < [llength $rest] } { incr i } {
    lassign [flop_location [lindex $rest $i]] x y
    set distance [expr { abs($x - [lindex $here 0]) + abs($y - [lindex $here 1]) }]
    if { $distance < $best_distance } {
      set best $i
      set best_distance $distance
    }
  }
  set inst [lindex $rest $best]
  lappend order(9) $inst
  set here [flop_location $inst]
  set rest [lreplace $rest $best $best]
}

# The RTL ties the top's scan outputs low. Behind the port, through any buffers, the input
# that the tie cell drives is moved onto the chain's last flop, and an idle tie cell goes.
proc connect_chain_end { block port net } {
  set load [$block findBTerm $port]
  while { 1 } {
    set upstream [$load getNet]
    set source ""
    foreach candidate [$upstream getITerms] {
      if { [$candidate isOutputSignal] } {
        set source $candidate
      }
    }
    if { $source == "" } {
      error "scan_stitch: nothing drives $port"
    }
    set inst [$source getInst]
    if { [string match TIE* [[$inst getMaster] getName]] } {
      break
    }
    set inputs {}
    foreach candidate [$inst getITerms] {
      if { [$candidate isInputSignal] } {
        lappend inputs $candidate
      }
    }
    if { [llength $inputs] != 1 } {
      error "scan_stitch: $port is driven by [$inst getName], not by a tie cell"
    }
    set load [lindex $inputs 0]
  }
  $load disconnect
  $load connect $net
  if { [llength [$upstream getITerms]] == 1 && [llength [$upstream getBTerms]] == 0 } {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $upstream
  }
}

set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
foreach chain {8 9} {
  if { [llength $order($chain)] == 0 } {
    error "scan_stitch: chain $chain has no flops"
  }
  set in_term [$block findBTerm "scan_in\[$chain\]"]
  set previous [port_net $block "scan_in\[$chain\]"]
  set position 0
  set wire 0.0
  set last [list [expr { [[$in_term getBBox] xMin] / $micron }] [expr { [[$in_term getBBox] yMin] / $micron }]]
  foreach inst $order($chain) {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if { $previous == "NULL" } {
      set previous [odb::dbNet_create $block scan_${chain}_$position]
      $output connect $previous
    }
    lassign [flop_location $inst] x y
    set wire [expr { $wire + abs($x - [lindex $last 0]) + abs($y - [lindex $last 1]) }]
    set last [list $x $y]
    puts $report "$chain [incr position] [$inst getName]"
  }
  connect_chain_end $block "scan_out\[$chain\]" $previous
  puts "scan_stitch: chain $chain, [llength $order($chain)] flops, [format %.0f $wire] um between flops"
}
close $report
