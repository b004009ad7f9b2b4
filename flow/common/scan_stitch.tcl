# Scan chains stitched by location, run after the first global placement
#
# SCAN_CHAINS lists each chain as CLOCK:SCAN_IN:SCAN_OUT, where CLOCK is the
# clock port that reaches the chain's flops through buffers and clock gates.
# The scan flops of one clock are parted among its chains in vertical stripes
# of equal count. Each chain runs down the west half of its stripe and back up
# the east half, so that it starts and ends near the pins on the north edge.
# SCAN_ENABLE names the port that drives every SE pin. The scan outputs come
# from synthesis tied low, and their tie cells go.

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

# Scan flops by clock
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

dict for {clock chains} $chains_by_clock {
  if {![dict exists $flops_by_clock $clock]} {
    utl::error FLW 917 "scan_stitch: chains for clock $clock, but no scan flop on it"
  }
  set flops [lsort -integer -index 0 [dict get $flops_by_clock $clock]]
  set total [llength $flops]
  set count [llength $chains]

  for {set chain 0} {$chain < $count} {incr chain} {
    lassign [lindex $chains $chain] scan_in scan_out
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    set stripe [lrange $flops $first $last]
    set half [expr {[llength $stripe] / 2}]
    set down [lsort -integer -decreasing -index 1 [lrange $stripe 0 [expr {$half - 1}]]]
    set up [lsort -integer -index 1 [lrange $stripe $half end]]

    set net [stitch_input_net $scan_in]
    foreach entry [concat $down $up] {
      set flop [lindex $entry 2]
      [$flop findITerm SE] connect $enable_net
      [$flop findITerm SI] connect $net
      set net [stitch_output_net $flop]
    }
    stitch_output_port $scan_out $net
    utl::info FLW 918 "scan_stitch: chain $scan_in -> $scan_out on $clock, [llength $stripe] flops"
  }
}

# The port buffers made above join the supplies by the grid's connection rules.
global_connect
