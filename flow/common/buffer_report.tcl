# Timing of the flow's buffers on the routed layout, one line a buffer, for scripts/buffer_triage.py
#
# The layout comes in as DEF with the sign-off's SPEF and effective SDC of one mode and corner,
# so OpenROAD, its timer or any tool that takes their commands reads the same design.
foreach lef $::env(TRIAGE_LEFS) {
  read_lef $lef
}
foreach liberty $::env(TRIAGE_LIBS) {
  read_liberty $liberty
}
read_def $::env(TRIAGE_DEF)

# The effective SDC was written in ns and fF, while the kit's libraries count in ps
set_cmd_units -time ns -capacitance fF -resistance kohm
read_sdc $::env(TRIAGE_SDC)
read_spef $::env(TRIAGE_SPEF)

# Names that the flow's repair and clock tree steps give their cells
set flow_names {^(hold|load_slew|wire|max_length|rebuffer|split|input|output|remap)[0-9]|^(clkbuf_|clk_tap_|clk_trunk_|macro_clkbuf)|_delay_[0-9]+$|_port_buffer$}

# Delays and slacks in ps. An unconstrained pin reads as "none".
proc picoseconds {value} {
  if {$value eq "" || abs($value) > 1e20} {
    return none
  }
  return [format %.2f [expr {$value * 1e3}]]
}

# Mean of the rising and falling arc delays from A to Y
proc arc_delay {instance side} {
  set edges [get_timing_edges -from [get_pins $instance/A] -to [get_pins $instance/Y]]
  if {[llength $edges] == 0} {
    return none
  }
  set edge [lindex $edges 0]
  set rise [get_property $edge delay_${side}_rise]
  set fall [get_property $edge delay_${side}_fall]
  return [picoseconds [expr {([lindex $rise 0] + [lindex $fall 0]) / 2.0}]]
}

set out [open $::env(TRIAGE_REPORT) w]
puts $out "buffer_report mode $::env(TRIAGE_MODE) corner $::env(TRIAGE_CORNER)"

# Worst slacks of the session, beside the sign-off figures in the tables
proc worst_slack {delay} {
  set worst ""
  foreach path [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return [picoseconds $worst]
}
puts $out "worst setup [worst_slack max] hold [worst_slack min]"

# The same over the data ends at registers and macros. The timers of the router and of
# sign-off read an output's delay against the reference register, and a clock gate's enable,
# differently, so these are the ones that must agree with sign-off.
proc worst_register_slack {delay} {
  set worst ""
  foreach path [find_timing_paths -path_delay $delay -group_path_count 400 -endpoint_path_count 1] {
    set end [get_property $path endpoint]
    if {[get_property $end is_port] || [get_property [get_cells -of_objects $end] is_clock_gate]} {
      continue
    }
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return [picoseconds $worst]
}
puts $out "worst registers setup [worst_register_slack max] hold [worst_register_slack min]"

puts $out "section buffers"
puts $out "fields instance cell delay_min_ps delay_max_ps slack_min_ps slack_max_ps start end"

# Ends of the worst path through a pin: hold at the fast corner, setup at the slow one
set path_delay [expr {$::env(TRIAGE_CORNER) eq "FF" ? "min" : "max"}]
proc path_ends {pin} {
  set paths [find_timing_paths -through $pin -path_delay $::path_delay -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    return {none none}
  }
  set path [lindex $paths 0]
  return [list [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

set count 0
foreach instance [get_cells *] {
  set name [get_full_name $instance]
  if {![regexp $flow_names $name]} {
    continue
  }
  set cell [get_property [get_lib_cells -of_objects $instance] name]
  set output [get_pins -quiet $name/Y]
  if {[llength [get_pins -quiet $name/A]] == 0 || [llength $output] == 0} {
    puts $out [join [list $name $cell none none none none none none] \t]
    incr count
    continue
  }
  set ends [expr {[regexp {^(clk|macro_clkbuf)|_delay_[0-9]+$} $name] ? {none none} : [path_ends $output]}]
  puts $out [join [list $name $cell [arc_delay $name min] [arc_delay $name max] \
    [picoseconds [get_property $output slack_min]] [picoseconds [get_property $output slack_max]] {*}$ends] \t]
  incr count
}
puts $out "end buffers $count"
close $out
puts "buffer_report: $count instances in $::env(TRIAGE_REPORT)"
