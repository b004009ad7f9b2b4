# Setup and hold on the routed wires, after detailed routing and before the filler cells
# (POST_DETAIL_ROUTE_TCL)
#
# The place-and-route tool's own extraction reads the signal nets some 8% heavier than sign-off's
# OpenRCX and the clock trunk 2 to 7% lighter, so at the top it put paths from the early port taps
# to the late taps up to 26 ps above sign-off's hold slack. The routed design is therefore
# extracted by OpenRCX as sign-off does it (flow/common/signoff_extraction.tcl), setup is repaired
# to ROUTED_SETUP_MARGIN and hold to ROUTED_HOLD_MARGIN on those parasitics, only the new and
# resized cells are legalized, and the nets that changed are routed again. The design repair is
# left out: it buffers nets into and over the shards for their edges, which no limit asks for.
source $::env(PROJECT_ROOT)/flow/common/cut_resistance.tcl
source $::env(PROJECT_ROOT)/flow/common/corner_slack.tcl
set_propagated_clock [all_clocks]

# The routing stage sets no cells aside, so the repairs here would take any
# flavour and drive strength (SLVT and the xp cells among them).
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

source $::env(PROJECT_ROOT)/flow/common/signoff_parasitics.tcl

proc net_pins {block} {
  set pins {}
  foreach net [$block getNets] {
    set names {}
    foreach iterm [$net getITerms] {
      lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# Worst slack over every path group and the failing ends at each corner, before and after
write_def $::env(RESULTS_DIR)/5_2_route_before.def
signoff_parasitics $::env(RESULTS_DIR)/5_2_route_before.def $::env(RESULTS_DIR)/5_2_route_before.spef \
  $::env(RESULTS_DIR)/5_2_route_before.extraction.log

corner_slack 5_2_route_before_repair

# Each cell of one threshold flavour takes the same cell of another, where
# every pin of it keeps ROUTED_VT_SWAP_MARGIN of setup slack (ROUTED_VT_SWAP:
# from and to, as the cell names end). Power recovery sizes cells down and seldom
# changes their flavour, so the SLVT cells of synthesis stay on paths that
# have slack to spare. The cells keep their footprint, so no wire moves.
proc swap_threshold {from to margin} {
  set swapped 0
  set kept 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {![string match *$from $name] || [string match {*FILL*} $name] || [string match {*DECAP*} $name] \
        || [string match {*TAP*} $name]} {
      continue
    }
    set other [string range $name 0 end-[string length $from]]$to
    if {[get_lib_cells -quiet */$other] eq ""} {
      continue
    }
    set cell [get_cells [$inst getName]]
    replace_cell $cell $other
    set worst ""
    foreach pin [get_pins -of_objects $cell] {
      set slack [get_property $pin slack_max]
      if {$slack ne "" && $slack ne "INF" && ($worst eq "" || $slack < $worst)} {
        set worst $slack
      }
    }
    if {$worst ne "" && $worst < $margin} {
      replace_cell $cell $name
      incr kept
    } else {
      incr swapped
    }
  }
  puts "routed_repair: $swapped cells from $from to $to, $kept kept for setup"
}

# The flavour swap, then setup, power recovery where the level asks for it
# (ROUTED_RECOVER_PERCENT) down to the setup margin, then hold, then
# legalization of the new and resized cells and routing of the nets that
# changed
proc repair_round {block} {
  if {[info exists ::env(ROUTED_VT_SWAP)]} {
    swap_threshold {*}$::env(ROUTED_VT_SWAP) $::env(ROUTED_VT_SWAP_MARGIN)
  }
  set pins_before [net_pins $block]
  set places {}
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [$inst getLocation] [$inst getPlacementStatus] [[$inst getMaster] getName]]
  }

  repair_timing -setup -setup_margin $::env(ROUTED_SETUP_MARGIN) -skip_cell_moves -skip_pin_swap -skip_buffer_removal
  if {[info exists ::env(ROUTED_RECOVER_PERCENT)]} {
    repair_timing -recover_power $::env(ROUTED_RECOVER_PERCENT) -setup_margin $::env(ROUTED_SETUP_MARGIN)
  }

  repair_timing -hold -hold_margin $::env(ROUTED_HOLD_MARGIN) {*}$::env(HOLD_REPAIR_ARGS) -skip_cell_moves

  # Only new and resized cells move in legalization
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $places $name] && ![$inst isFixed] && [lindex [dict get $places $name] 2] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  set moved {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $places $name]} {
      continue
    }
    lassign [dict get $places $name] location status master
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus $status
    }
    if {[$inst getLocation] ne $location || [[$inst getMaster] getName] ne $master} {
      dict set moved $name 1
    }
  }

  # The nets whose pins changed or moved are routed again
  set pins_after [net_pins $block]
  set rerouted 0
  foreach net [$block getNets] {
    set name [$net getName]
    set redo [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [dict get $pins_after $name]}]
    foreach iterm [$net getITerms] {
      if {[dict exists $moved [[$iterm getInst] getName]]} {
        set redo 1
      }
    }
    if {$redo && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
  puts "routed_repair: [dict size $moved] cells moved or resized, $rerouted nets routed again"
  global_route -start_incremental
  global_route -end_incremental
  detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 0

  write_def $::env(RESULTS_DIR)/5_2_route_after.def
  signoff_parasitics $::env(RESULTS_DIR)/5_2_route_after.def $::env(RESULTS_DIR)/5_2_route_after.spef \
    $::env(RESULTS_DIR)/5_2_route_after.extraction.log
}

repair_round $block
corner_slack 5_2_route_after_repair
