# Scan chains of the placed top, traced from each scan input to its scan output
#
# Chains 0 to 7 must pass through the four chains of their shard in order, chains 8 and 9 through
# the top's own scan flops, and every top scan flop must stand on exactly one chain with its SE on
# scan_en. Buffers and inverters that repair put on the way are followed. Any fault stops with an
# error. Run by the flow's make run; reads SCAN_ENABLE and the placed database, or DATABASE where set.

if { [info exists ::env(DATABASE)] } {
  read_db $::env(DATABASE)
} else {
  read_db $::env(RESULTS_DIR)/3_place.odb
}
set block [ord::get_db_block]

proc loads_of { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  return $loads
}

proc output_of { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

# Next scan stop after a net: a scan input pin, a shard pin or the scan output port, searched
# through single-input repeaters (repair may split a net over several)
proc next_stop { block net port } {
  set front [list $net]
  for { set depth 0 } { $depth < 32 && [llength $front] > 0 } { incr depth } {
    set stops {}
    set next {}
    foreach net $front {
      foreach bterm [$net getBTerms] {
        if { [$bterm getName] == $port } {
          lappend stops [list port $port]
        }
      }
      foreach load [loads_of $net] {
        set inst [$load getInst]
        set master [[$inst getMaster] getName]
        set pin [[$load getMTerm] getName]
        if { [string match SDF* $master] && $pin == "SI" } {
          lappend stops [list flop $inst]
        } elseif { $master == "twe_shard" && [string match scan_in* $pin] } {
          lappend stops [list shard $inst $pin]
        } elseif { [regexp {^(BUF|INV|HB)} $master] } {
          lappend next [[output_of $inst] getNet]
        }
      }
    }
    if { [llength $stops] > 1 } {
      return [list many $stops]
    }
    if { [llength $stops] == 1 } {
      return [lindex $stops 0]
    }
    set front $next
  }
  return [list none]
}

set scan_enable $::env(SCAN_ENABLE)
set on_chain [dict create]
foreach chain {0 1 2 3 4 5 6 7 8 9} {
  set port "scan_out\[$chain\]"
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops 0
  set shard_pins {}
  while { 1 } {
    set stop [next_stop $block $net $port]
    switch [lindex $stop 0] {
      port {
        break
      }
      flop {
        set inst [lindex $stop 1]
        if { [dict exists $on_chain [$inst getName]] } {
          error "check_chains: [$inst getName] is on chains [dict get $on_chain [$inst getName]] and $chain"
        }
        dict set on_chain [$inst getName] $chain
        incr flops
        set net [[$inst findITerm QN] getNet]
      }
      shard {
        lassign $stop kind inst pin
        lappend shard_pins "[$inst getName]/$pin"
        regexp {\[(\d)\]} $pin -> index
        set net [[$inst findITerm "scan_out\[$index\]"] getNet]
      }
      many {
        error "check_chains: chain $chain forks after $flops flops"
      }
      default {
        error "check_chains: chain $chain stops after $flops flops and [llength $shard_pins] shard chains"
      }
    }
    if { $net == "NULL" } {
      error "check_chains: chain $chain has an open output after $flops flops"
    }
  }
  if { $chain < 8 } {
    set expected [lmap c {0 1 2 3} { string cat "u_shard_$chain/scan_in\[$c\]" }]
    if { $shard_pins != $expected || $flops != 0 } {
      error "check_chains: chain $chain runs through $shard_pins and $flops top flops"
    }
  } elseif { $flops == 0 || [llength $shard_pins] != 0 } {
    error "check_chains: chain $chain has $flops top flops and [llength $shard_pins] shard chains"
  }
  puts "check_chains: chain $chain, $flops top flops, [llength $shard_pins] shard chains"
}

# Every top scan flop is on a chain and shifts with scan_en
set missing 0
foreach inst [$block getInsts] {
  if { ![string match SDF* [[$inst getMaster] getName]] } {
    continue
  }
  if { ![dict exists $on_chain [$inst getName]] } {
    incr missing
    puts "check_chains: [$inst getName] is on no chain"
  }
  set source [[$inst findITerm SE] getNet]
  set inversions 0
  for { set depth 0 } { $source != "NULL" && $depth < 32 } { incr depth } {
    if { [llength [$source getBTerms]] > 0 } {
      break
    }
    set driver ""
    foreach iterm [$source getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]] } {
      set source "NULL"
      break
    }
    if { [string match INV* [[$driver getMaster] getName]] } {
      incr inversions
    }
    foreach iterm [$driver getITerms] {
      if { [$iterm isInputSignal] } {
        set source [$iterm getNet]
      }
    }
  }
  if { $source == "NULL" || [[lindex [$source getBTerms] 0] getName] != $scan_enable
       || $inversions % 2 != 0 } {
    incr missing
    puts "check_chains: [$inst getName] has SE off $scan_enable"
  }
}
if { $missing > 0 } {
  error "check_chains: $missing scan flops off their chain or enable"
}
puts "check_chains: PASS, [dict size $on_chain] top scan flops on chains 8 and 9"
