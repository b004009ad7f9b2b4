# Scan flop swap, run after the floorplan
#
# SCAN_FLOP_MAP pairs the start of a plain flop's name with that of its scan
# twin (DFFHQN SDFH). The twin keeps the name, nets and place of the flop.
# Its SE and SI pins stay open until the chains are stitched after the first
# global placement. Flops that SCAN_EXCLUDE names (regular expressions on
# instance names, for synchronizers) keep their cell. A flop left without a
# twin stops the run, since every other flop must be on a chain.

set ::scan_block [ord::get_db_block]
set ::scan_db [ord::get_db]
set ::scan_map $::env(SCAN_FLOP_MAP)
set ::scan_exclude {}
if {[info exists ::env(SCAN_EXCLUDE)]} {
  set ::scan_exclude $::env(SCAN_EXCLUDE)
}

proc scan_excluded {name} {
  foreach pattern $::scan_exclude {
    if {[regexp -- $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc scan_twin {master_name} {
  foreach {plain twin} $::scan_map {
    if {[string first $plain $master_name] == 0} {
      return $twin[string range $master_name [string length $plain] end]
    }
  }
  return ""
}

proc scan_is_twin {master_name} {
  foreach {plain twin} $::scan_map {
    if {[string first $twin $master_name] == 0} {
      return 1
    }
  }
  return 0
}

# Replace each flop by its twin
set swapped 0
set kept 0
foreach inst [$::scan_block getInsts] {
  set master [$inst getMaster]
  set twin_name [scan_twin [$master getName]]
  if {$twin_name eq ""} {
    continue
  }
  set name [$inst getName]
  if {[scan_excluded $name]} {
    incr kept
    continue
  }
  set twin [$::scan_db findMaster $twin_name]
  if {$twin eq "NULL"} {
    utl::error FLW 901 "scan_swap: no master $twin_name for $name"
  }

  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend nets [[$iterm getMTerm] getName] $net
    }
  }
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  set group [$inst getGroup]
  set module [$inst getModule]

  odb::dbInst_destroy $inst
  set new [odb::dbInst_create $::scan_block $twin $name]
  if {$new eq "NULL"} {
    utl::error FLW 902 "scan_swap: could not create $twin_name as $name"
  }
  foreach {pin net} $nets {
    set iterm [$new findITerm $pin]
    if {$iterm eq "NULL"} {
      utl::error FLW 903 "scan_swap: $twin_name has no pin $pin for $name"
    }
    $iterm connect $net
  }
  if {$status ne "NONE" && $status ne "UNPLACED"} {
    $new setOrient $orient
    $new setLocation [lindex $location 0] [lindex $location 1]
    $new setPlacementStatus $status
  }
  if {$group ne "NULL"} {
    $group addInst $new
  }
  if {$module ne "NULL" && $module ne [$::scan_block getTopModule]} {
    $module addInst $new
  }
  incr swapped
}

# Every edge-triggered register that is left must be excluded on purpose
set missed {}
foreach cell [all_registers -edge_triggered -cells] {
  set inst [sta::sta_to_db_inst $cell]
  set master_name [[$inst getMaster] getName]
  if {[scan_twin $master_name] ne "" && [scan_excluded [$inst getName]]} {
    continue
  }
  # Macros and integrated clock gates hold state but are no flops of a chain.
  if {[[$inst getMaster] isBlock] || [string match ICG* $master_name] || [scan_is_twin $master_name]} {
    continue
  }
  lappend missed "[$inst getName] ($master_name)"
}
if {[llength $missed] > 0} {
  utl::error FLW 904 "scan_swap: [llength $missed] flops have no scan twin: [lrange $missed 0 9]"
}
utl::info FLW 905 "scan_swap: $swapped flops swapped to scan twins, $kept excluded"
