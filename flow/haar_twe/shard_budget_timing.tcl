# The routed shard at one corner, for its budget views: clock arrival, port wires and port delays
#
# Reads BUDGET_LIBS, BUDGET_DB, BUDGET_SPEF, BUDGET_SDC, BUDGET_CORNER, BUDGET_REPORT and
# BUDGET_MODE_SDC from the environment. The shard is timed as its views were written, in
# functional mode without driving cells, so that the figures line up with the views' first rows.

set report [open $::env(BUDGET_REPORT) w]

proc note {args} {
  puts $::report "budget [join $args]"
  flush $::report
}

proc stop {reason} {
  note fail $reason
  close $::report
  puts "shard_budget_timing: FAIL $reason"
  exit 1
}

note session corner $::env(BUDGET_CORNER)
foreach name {BUDGET_DB BUDGET_SPEF BUDGET_SDC} {
  if {![file readable $::env($name)]} {
    stop "input $name missing: $::env($name)"
  }
}

foreach lib $::env(BUDGET_LIBS) {
  read_liberty $lib
}
read_db $::env(BUDGET_DB)
read_spef $::env(BUDGET_SPEF)

set ::env(SIGNOFF_MODE) func
set ::env(SDC_FOR_VIEWS) 1
set ::clock_tree_built 1
source $::env(BUDGET_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(BUDGET_SPEF)
write_sdc -digits 3 $::env(BUDGET_MODE_SDC)

# Mean clock arrival at the registers, midway between early and late, as flat timing takes it.
# Macros and clock gates are no registers here.
set clock_port [get_ports clk]
if {[get_property $clock_port arrival_max_rise] != 0} {
  stop "the clock port has an arrival of its own"
}
set times {}
foreach pin [all_registers -clock_pins -edge_triggered] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_macro] || [get_property $cell is_clock_gate]} {
    continue
  }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq ""} {
    stop "no clock arrival at [get_full_name $pin]"
  }
  lappend times [expr {($early + $late) / 2.0}]
}
if {[llength $times] == 0} {
  stop "no registers"
}
set times [lsort -real $times]
note mean clk [format %.3f [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]] \
  min [format %.3f [lindex $times 0]] max [format %.3f [lindex $times end]] registers [llength $times]

# Wire of each port's net inside the shard
#
# Flat timing reads an input's arrival at its load inside the shard and an output's at its driver,
# so the wire between that pin and the port belongs to the top's share. The latest and earliest
# delay over that wire are reported for each port.
proc arrival {object side} {
  set times {}
  foreach edge {rise fall} {
    set time [get_property $object arrival_${side}_$edge]
    if {$time ne "" && ![string match *INF* $time]} {
      lappend times $time
    }
  }
  if {[llength $times] == 0} {
    return ""
  }
  return [tcl::mathfunc::[expr {$side eq "max" ? "max" : "min"}] {*}$times]
}

proc far_ends {port} {
  set net [get_nets -of_objects $port]
  with_output_to_variable text {report_net [get_full_name $net]}
  set section ""
  set names {}
  foreach line [split $text "\n"] {
    if {$line in {"Driver pins" "Load pins"}} {
      set section $line
    } elseif {[string trim $line] eq ""} {
      set section ""
    } elseif {$section ne "" && [regexp {^\s*(\S+)} $line -> name] && $name ne [get_full_name $port]} {
      lappend names $name
    }
  }
  return $names
}

set ports [lsort [lmap port [concat [all_inputs -no_clocks] [all_outputs]] {get_full_name $port}]]
foreach name $ports {
  set port [get_ports $name]
  set direction [get_property $port direction]
  set ends [far_ends $port]
  if {[llength $ends] == 0} {
    stop "port $name has no pin on its net"
  }
  set late ""
  set early ""
  foreach end $ends {
    set pin [get_pins $end]
    foreach side {max min} {
      set at_pin [arrival $pin $side]
      set at_port [arrival $port $side]
      if {$at_pin eq "" || $at_port eq ""} {
        break
      }
      set wire [expr {$direction eq "input" ? $at_pin - $at_port : $at_port - $at_pin}]
      if {$side eq "max"} {
        set late [expr {$late eq "" ? $wire : max($late, $wire)}]
      } else {
        set early [expr {$early eq "" ? $wire : min($early, $wire)}]
      }
    }
  }
  if {$late eq "" || $early eq ""} {
    note port $name $direction untimed
    continue
  }
  note port $name $direction wire_max [format %.3f $late] wire_min [format %.3f $early]
}

# Slew at each input as the shard's own sign-off sees it, with the driving cells of its SDC
unset ::env(SDC_FOR_VIEWS)
source $::env(BUDGET_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(BUDGET_SPEF)
foreach name $ports {
  set port [get_ports $name]
  if {[get_property $port direction] eq "input"} {
    note slew $name [format %.3f [get_property $port slew_max]]
  }
}

note end
close $report
