# Scan chains stitched by location, run after the first global placement
#
# SCAN_CHAINS lists each chain as CLOCK:SCAN_IN:SCAN_OUT, where CLOCK is the
# clock port that reaches the chain's flops through buffers and clock gates.
# Each chain starts at the free flop nearest its scan input and ends at the
# one nearest its scan output. The other flops of a clock are parted among its
# chains in sectors of equal count by their angle about the centre of the
# chain pins. A chain runs outward through one half of its sector and back
# through the other, in rings SCAN_BAND um wide about that centre, and is then
# shortened by 2-opt. SCAN_ENABLE names the port that drives every SE pin. The
# scan outputs come from synthesis tied low, and their tie cells go.

set ::stitch_block [ord::get_db_block]
set ::stitch_map $::env(SCAN_FLOP_MAP)

proc stitch_is_scan_flop {inst} {
  set master_name [[$inst getMaster] getName]
  foreach {plain twin} $::stitch_map {
    if {[string first $twin $master_name] == 0} {
      return 1
    }
  }
  return 0
}

proc stitch_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc stitch_is_buffer {inst} {
  set master [$inst getMaster]
  return [expr {[string match BUF* [$master getName]] && [$inst findITerm A] ne "NULL"}]
}

# The clock port behind a flop's clock pin, through buffers, inverters and clock gates
proc stitch_clock_port {flop} {
  set net [[$flop findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [stitch_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set next "NULL"
    foreach pin {CLK A} {
      set input [$inst findITerm $pin]
      if {$input ne "NULL"} {
        set next [$input getNet]
        break
      }
    }
    set net $next
  }
  utl::error FLW 911 "scan_stitch: no clock port found behind [$flop getName]"
}

# The net that an input port's loads hang on, past the port buffers
proc stitch_input_net {port} {
  set bterm [$::stitch_block findBTerm $port]
  if {$bterm eq "NULL"} {
    utl::error FLW 912 "scan_stitch: no port $port"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::stitch_block $port]
    $bterm connect $net
  }
  set buffered 0
  while {1} {
    set loads [$net getITerms]
    if {[llength $loads] != 1} {
      break
    }
    set inst [[lindex $loads 0] getInst]
    if {![stitch_is_buffer $inst]} {
      break
    }
    set net [[$inst findITerm Y] getNet]
    set buffered 1
  }
  if {!$buffered && [llength [$net getITerms]] == 0} {
    set net [stitch_port_buffer $net $port]
  }
  return $net
}

# A buffer from net to a new net, placed inside the core at a port
proc stitch_port_buffer {net port} {
  set master [[ord::get_db] findMaster $::env(SCAN_PORT_BUFFER)]
  if {$master eq "NULL"} {
    utl::error FLW 919 "scan_stitch: no buffer $::env(SCAN_PORT_BUFFER)"
  }
  set name [string map {[ _ ] {}} $port]
  set buffer [odb::dbInst_create $::stitch_block $master "${name}_port_buffer"]
  set out [odb::dbNet_create $::stitch_block "${name}_buffered"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out

  set pin [lindex [[$::stitch_block findBTerm $port] getBPins] 0]
  set box [$pin getBBox]
  set core [$::stitch_block getCoreArea]
  set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], [$box xMin]))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], [$box yMin]))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $out
}

proc stitch_output_net {flop} {
  set iterm [$flop findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::stitch_block "[$flop getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# Hand the tied-low scan output, past its port buffers, to the chain's last flop
proc stitch_output_port {port net} {
  set bterm [$::stitch_block findBTerm $port]
  if {$bterm eq "NULL"} {
    utl::error FLW 913 "scan_stitch: no port $port"
  }
  set tied [$bterm getNet]
  while {$tied ne "NULL"} {
    set driver [stitch_driver $tied]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[stitch_is_buffer $inst]} {
      set tied [[$inst findITerm A] getNet]
      continue
    }
    if {![string match TIE* [[$inst getMaster] getName]]} {
      utl::error FLW 914 "scan_stitch: $port is driven by [$inst getName], not by a tie cell"
    }
    if {$tied eq [$bterm getNet]} {
      set net [stitch_port_buffer $net $port]
    }
    set sinks {}
    foreach iterm [$tied getITerms] {
      if {$iterm ne $driver} {
        lappend sinks $iterm
      }
    }
    set ports [$tied getBTerms]
    odb::dbInst_destroy $inst
    foreach iterm $sinks {
      $iterm disconnect
      $iterm connect $net
    }
    foreach other $ports {
      $other disconnect
      $other connect $net
    }
    odb::dbNet_destroy $tied
    return
  }
  utl::error FLW 915 "scan_stitch: $port has no tie cell to replace"
}

proc stitch_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Scan flops by clock. Synchronizer stages keep their plain flops (SCAN_EXCLUDE
# in scan_swap.tcl), so no chain can pass through or end on one.
set flops_by_clock [dict create]
foreach inst [$::stitch_block getInsts] {
  if {![stitch_is_scan_flop $inst]} {
    continue
  }
  set clock [stitch_clock_port $inst]
  lassign [stitch_centre $inst] x y
  dict lappend flops_by_clock $clock [list $x $y $inst]
}

# Chains by clock
set chains_by_clock [dict create]
foreach chain $::env(SCAN_CHAINS) {
  lassign [split $chain :] clock scan_in scan_out
  dict lappend chains_by_clock $clock [list $scan_in $scan_out]
}
foreach clock [dict keys $flops_by_clock] {
  if {![dict exists $chains_by_clock $clock]} {
    utl::error FLW 916 "scan_stitch: flops on clock $clock but no chain for it in SCAN_CHAINS"
  }
}

set enable_net [stitch_input_net $::env(SCAN_ENABLE)]

proc stitch_pin_centre {port} {
  set box [[lindex [[$::stitch_block findBTerm $port] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc stitch_distance {from to} {
  return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

# Half a sector, ring by ring outward or inward, each ring by angle and the
# next one back. The outward half ends and the inward half starts at the high
# angle edge, where the two halves meet.
proc stitch_rings {entries inward} {
  set rings [dict create]
  foreach entry $entries {
    dict lappend rings [lindex $entry 4] $entry
  }
  set keys [lsort -integer [dict keys $rings]]
  if {$inward} {
    set keys [lreverse $keys]
  }
  set order {}
  set count [llength $keys]
  for {set index 0} {$index < $count} {incr index} {
    set ring [lsort -real -index 3 [dict get $rings [lindex $keys $index]]]
    set rising [expr {$inward ? $index % 2 == 0 : ($count - 1 - $index) % 2 == 0}]
    lappend order {*}[expr {$rising ? $ring : [lreverse $ring]}]
  }
  return $order
}

# Rings cross over where a sector wraps round a macro, so any run of flops
# whose reversal shortens the chain is reversed, until none is left. Both
# chain ends stay where they are.
proc stitch_untangle {entries} {
  set count [llength $entries]
  set xs [lmap entry $entries {lindex $entry 0}]
  set ys [lmap entry $entries {lindex $entry 1}]
  set improved 1
  while {$improved} {
    set improved 0
    for {set i 0} {$i < $count - 3} {incr i} {
      set ax [lindex $xs $i]
      set ay [lindex $ys $i]
      set bx [lindex $xs $i+1]
      set by [lindex $ys $i+1]
      set ab [expr {abs($ax - $bx) + abs($ay - $by)}]
      set cx [lindex $xs $i+2]
      set cy [lindex $ys $i+2]
      for {set j [expr {$i + 2}]} {$j < $count - 1} {incr j} {
        set dx [lindex $xs $j+1]
        set dy [lindex $ys $j+1]
        if {abs($ax - $cx) + abs($ay - $cy) + abs($bx - $dx) + abs($by - $dy)
            < $ab + abs($cx - $dx) + abs($cy - $dy)} {
          set from [expr {$i + 1}]
          set xs [lreplace $xs $from $j {*}[lreverse [lrange $xs $from $j]]]
          set ys [lreplace $ys $from $j {*}[lreverse [lrange $ys $from $j]]]
          set entries [lreplace $entries $from $j {*}[lreverse [lrange $entries $from $j]]]
          set bx [lindex $xs $from]
          set by [lindex $ys $from]
          set ab [expr {abs($ax - $bx) + abs($ay - $by)}]
          set improved 1
        }
        set cx $dx
        set cy $dy
      }
    }
  }
  return $entries
}

set micron [expr {double([$::stitch_block getDbUnitsPerMicron])}]
set band [expr {$::env(SCAN_BAND) * $micron}]
set core [$::stitch_block getCoreArea]
set core_x [expr {([$core xMin] + [$core xMax]) / 2.0}]
set core_y [expr {([$core yMin] + [$core yMax]) / 2.0}]

dict for {clock chains} $chains_by_clock {
  if {![dict exists $flops_by_clock $clock]} {
    utl::error FLW 917 "scan_stitch: chains for clock $clock, but no scan flop on it"
  }
  set count [llength $chains]
  set flops [lsort -index 2 -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
    [dict get $flops_by_clock $clock]]
  if {[llength $flops] < 3 * $count} {
    utl::error FLW 920 "scan_stitch: [llength $flops] flops on $clock for $count chains"
  }

  # Centre of the chain pins
  set pins {}
  set sum_x 0.0
  set sum_y 0.0
  foreach ports $chains {
    foreach port $ports {
      set xy [stitch_pin_centre $port]
      lappend pins $port $xy
      set sum_x [expr {$sum_x + [lindex $xy 0]}]
      set sum_y [expr {$sum_y + [lindex $xy 1]}]
    }
  }
  set centre_x [expr {$sum_x / ([llength $pins] / 2)}]
  set centre_y [expr {$sum_y / ([llength $pins] / 2)}]

  # Chain ends: the nearest pair of pin and free flop goes first
  set pairs {}
  foreach {port xy} $pins {
    foreach entry $flops {
      lappend pairs [list [stitch_distance $xy $entry] $port $entry]
    }
  }
  set ends [dict create]
  set taken [dict create]
  foreach pair [lsort -real -index 0 $pairs] {
    lassign $pair distance port flop
    if {![dict exists $ends $port] && ![dict exists $taken [lindex $flop 2]]} {
      dict set ends $port [list $flop $distance]
      dict set taken [lindex $flop 2] 1
      if {[dict size $ends] == [llength $pins] / 2} {
        break
      }
    }
  }

  # The angle counts from the core centre as seen from the pins, so that the
  # sectors part at the pin edge, where no flop stands.
  set inward [expr {atan2($core_y - $centre_y, $core_x - $centre_x)}]
  set rest {}
  foreach entry $flops {
    lassign $entry x y flop
    if {[dict exists $taken $flop]} {
      continue
    }
    set dx [expr {$x - $centre_x}]
    set dy [expr {$y - $centre_y}]
    set angle [expr {atan2($dy, $dx) - $inward}]
    set angle [expr {atan2(sin($angle), cos($angle))}]
    set ring [expr {int(hypot($dx, $dy) / $band)}]
    lappend rest [list $x $y $flop $angle $ring]
  }
  set rest [lsort -real -index 3 $rest]
  set total [llength $rest]

  for {set chain 0} {$chain < $count} {incr chain} {
    lassign [lindex $chains $chain] scan_in scan_out
    set sector [lrange $rest [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]
    set half [expr {[llength $sector] / 2}]
    lassign [dict get $ends $scan_in] first first_distance
    lassign [dict get $ends $scan_out] last last_distance
    set order [stitch_untangle [list $first \
      {*}[stitch_rings [lrange $sector 0 [expr {$half - 1}]] 0] \
      {*}[stitch_rings [lrange $sector $half end] 1] $last]]

    set net [stitch_input_net $scan_in]
    set links 0
    set previous ""
    foreach entry $order {
      set flop [lindex $entry 2]
      [$flop findITerm SE] connect $enable_net
      [$flop findITerm SI] connect $net
      set net [stitch_output_net $flop]
      if {$previous ne ""} {
        set links [expr {$links + [stitch_distance $previous $entry]}]
      }
      set previous $entry
    }
    stitch_output_port $scan_out $net
    utl::info FLW 918 [format "scan_stitch: chain %s -> %s on %s, %d flops, first %s %.1f um from %s, last %s %.1f um from %s, %.0f um between flops" \
      $scan_in $scan_out $clock [llength $order] [[lindex $first 2] getName] [expr {$first_distance / $micron}] $scan_in \
      [[lindex $last 2] getName] [expr {$last_distance / $micron}] $scan_out [expr {$links / $micron}]]
  }
}

# The port buffers made above join the supplies by the grid's connection rules.
global_connect
