# Reference register for port budgets in a session that times several corners
#
# at_mean_arrival gives one register for all corners loaded, the one that strays least from the
# mean at its worst corner. Sign-off times one corner a session and takes that corner's own,
# which on the top was clocked 9 ps earlier at FF than the flow's. The flow therefore counts setup
# budgets from the register nearest the slow corner's mean and hold budgets from the fast
# corner's, so that its repairs see the references sign-off uses.

proc at_corner_mean_arrival {clock corner} {
  set mean [mean_clock_arrival $clock $corner]
  if {![info exists ::clock_tree_built] || !$::clock_tree_built || $mean == 0.0} {
    return [list -clock $clock]
  }
  set clock_object [lindex [get_clocks $clock] 0]
  set rise [sta::time_sta_ui [lindex [$clock_object waveform] 0]]
  set head "([get_name $clock_object] ^) r "
  set best ""
  set best_gap 0.0
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[get_property $cell is_macro]} {
      continue
    }
    if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] {sta::is_clock $out}]} {
      continue
    }
    with_output_to_variable text {report_arrival -scene $corner -digits 6 $pin}
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
      continue
    }
    set gap [expr {abs(($early + $late) / 2 - $rise - $mean)}]
    set name [get_full_name $pin]
    if {$best eq "" || $gap < $best_gap || ($gap == $best_gap && $name < $best_name)} {
      set best $pin
      set best_gap $gap
      set best_name $name
    }
  }
  if {$best eq ""} {
    error "at_corner_mean_arrival: no register of $clock has a rising arrival at corner $corner"
  }
  return [list -clock $clock -reference_pin $best]
}
