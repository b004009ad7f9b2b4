# Boundary clock model of the shard
#
# Flat timing reads the port paths with the top's part of the clock derated,
# with the common path credit that the shard alone takes against its
# reference register at an output, and with the driver and wire at the pin
# counted beyond the port. The model adds those parts, measured port by port
# in flat timing (twe_shard_boundary.sdc), to each output's delays and to the
# scan inputs' delays, so that the shard alone is never kinder than the chip.
# They go in as a second delay on each port, beside its budget, so that the
# budgets stay those of make shard-budgets and no register's own paths carry
# them. The top launches the scan inputs from its ports or from another
# shard, with no clock path in common; the other inputs share one with the
# top's launching register and already read worse alone.

source [file join [file dirname [info script]] twe_shard_boundary.sdc]
set ::boundary_budgets [file join [file dirname [info script]] twe_shard_ports.sdc]

# The extra of each kind and check at the session's corner. A session of
# several corners, such as the flow's, takes setup from the slow corner and
# hold from the fast one, where each binds; the typical corner takes the more
# of the two.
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
        dict get $::boundary_delay $corner $kind $check}]]
    }
  }
  return $extra
}

# The budgets of the mode as twe_shard_ports.sdc sets them: direction, side,
# value and port pattern, read in an interpreter of its own
proc boundary_port_budgets {mode} {
  set reader [interp create]
  $reader eval [list set mode $mode]
  $reader eval {
    set late {}
    set early {}
    set ::found {}
    proc get_ports {pattern} {
      return $pattern
    }
    proc record {direction words} {
      set side [expr {"-max" in $words ? "max" : ("-min" in $words ? "min" : "")}]
      set numbers [lsearch -all -inline -regexp $words {^-?[0-9.]+$}]
      if {$side eq "" || [llength $numbers] != 1} {
        error "twe_shard_boundary: port delay not understood: $words"
      }
      lappend ::found [list $direction $side [lindex $numbers 0] [lindex $words end]]
    }
    proc set_input_delay {args} {
      record input $args
    }
    proc set_output_delay {args} {
      record output $args
    }
  }
  set channel [open $::boundary_budgets]
  set text [read $channel]
  close $channel
  $reader eval $text
  set found [$reader eval {set ::found}]
  interp delete $reader
  return $found
}

# The extra goes on every output and scan input, beside its budget, against
# the same reference. ::boundary_applied gives each port's extra by check,
# for flat timing's terms.
proc boundary_clock_model {mode late early} {
  set extra [boundary_extra $mode]
  set ::boundary_applied {}
  foreach entry [boundary_port_budgets $mode] {
    lassign $entry direction side value pattern
    set kind [expr {$direction eq "output" ? "output" : ([string match scan_in* $pattern] ? "scan_in" : "")}]
    if {$kind eq ""} {
      continue
    }
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    set amount [dict get $extra $kind $check]
    set value [expr {$side eq "max" ? $value + $amount : $value - $amount}]
    set reference [expr {$side eq "max" ? $late : $early}]
    set_${direction}_delay {*}$reference -$side $value -add_delay [get_ports $pattern]
    foreach port [get_ports $pattern] {
      dict set ::boundary_applied [get_full_name $port] $check $amount
    }
  }
}
