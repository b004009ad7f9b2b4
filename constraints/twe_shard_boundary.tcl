# Boundary clock model of the shard, applied by its constraints and again by the routed repair
#
# Flat timing reads the port paths with the top's part of the clock derated,
# without the common path credit that the shard takes against its reference
# register at an output, and with the driver and wire at the pin counted
# beyond the port. The port registers' clock uncertainty takes those parts,
# measured port by port in flat timing (twe_shard_boundary.sdc), so that the
# shard alone is never kinder than the chip. Outputs are checked against the
# reference register, so it carries theirs. The scan inputs are launched
# from a port of the top or from another shard, with no clock path in common
# with the shard's, and their first registers carry theirs. The other inputs
# share a clock path with the top's launching register and need none.

source [file join [file dirname [info script]] twe_shard_boundary.sdc]
if {[info procs mean_clock_arrival] eq ""} {
  source /opt/signoff/sdc.tcl
}
if {[info procs at_corner_mean_arrival] eq ""} {
  source [file join [file dirname [info script]] corner_reference.tcl]
}

# The extra uncertainty of each kind and check at the session's corner. A
# session of several corners, such as the flow's, takes setup from the slow
# corner and hold from the fast one, where each binds; the typical corner
# takes the more of the two.
proc boundary_extra {mode} {
  set corners {setup slow hold fast}
  if {$mode ne "flow" && [info exists ::env(SIGNOFF_CORNER)]} {
    set corners [dict get {SS {setup slow hold slow} FF {setup fast hold fast} TT {setup {slow fast} hold {slow fast}}} \
      $::env(SIGNOFF_CORNER)]
  }
  set extra {}
  foreach kind {output scan_in} {
    foreach check {setup hold} {
      dict set extra $kind $check [tcl::mathfunc::max {*}[lmap corner [dict get $corners $check] {
        dict get $::boundary_uncertainty $corner $kind $check}]]
    }
  }
  return $extra
}

# The chains' first registers, past the buffers and inverters at their ports.
# A port's net carries the port's name; not every timer takes a port in
# get_nets -of_objects.
proc boundary_scan_registers {} {
  set registers {}
  set nets {}
  foreach port [get_ports {scan_in[*]}] {
    set net [get_nets -quiet [get_full_name $port]]
    if {$net eq ""} {
      error "boundary_scan_registers: no net named after [get_full_name $port]"
    }
    lappend nets {*}$net
  }
  for {set depth 0} {$depth < 8 && [llength $nets] > 0} {incr depth} {
    set further {}
    foreach pin [get_pins -of_objects $nets -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      set clocks [get_pins -of_objects $cell -filter "is_register_clock == 1"]
      set outputs [get_pins -of_objects $cell -filter "direction == output"]
      if {[llength $clocks] > 0} {
        lappend registers {*}$clocks
      } elseif {[llength $outputs] == 1 && [llength [get_pins -of_objects $cell -filter "direction == input"]] == 1} {
        lappend further {*}[get_nets -of_objects $outputs]
      }
    }
    set nets $further
  }
  return $registers
}

# ::boundary_applied lists each register clock pin with its extra, for
# flat timing's terms.
proc boundary_clock_model {mode references setup hold} {
  set extra [boundary_extra $mode]
  set groups [list output [lsort -unique $references] scan_in [boundary_scan_registers]]
  foreach {kind pins} $groups {
    if {[llength $pins] == 0} {
      continue
    }
    set_clock_uncertainty -setup [expr {$setup + [dict get $extra $kind setup]}] $pins
    set_clock_uncertainty -hold [expr {$hold + [dict get $extra $kind hold]}] $pins
    foreach pin $pins {
      dict set ::boundary_applied [get_full_name $pin] [dict get $extra $kind]
    }
  }
}

# The registers whose clock arrival lies nearest the corner's mean, the
# nearest first. The routed repair models several of them, since any small
# move of the clock can make another one sign-off's reference.
proc boundary_nearest {clock corner count} {
  set mean [mean_clock_arrival $clock $corner]
  set clock_object [lindex [get_clocks $clock] 0]
  set rise [sta::time_sta_ui [lindex [$clock_object waveform] 0]]
  set head "([get_name $clock_object] ^) r "
  set ranked {}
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
    lappend ranked [list [expr {abs(($early + $late) / 2 - $rise - $mean)}] [get_full_name $pin] $pin]
  }
  lmap entry [lrange [lsort -real -index 0 [lsort -index 1 $ranked]] 0 [expr {$count - 1}]] {lindex $entry 2}
}
