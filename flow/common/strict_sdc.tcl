# Object queries that record every pattern matching nothing
#
# OpenSTA only warns when a pattern of get_ports, get_pins and the like finds
# no object, so a constraint on a renamed port or instance drops out without
# an error. Sourced ahead of an SDC, this wraps each query: every pattern is
# looked up on its own and one that finds nothing goes into
# ::strict_sdc::misses, which the reader then fails on. A query with -quiet
# or -of_objects passes through unchecked.

namespace eval ::strict_sdc {
  variable misses {}
  variable keys {-filter -of_objects -hsc}
}

proc ::strict_sdc::check {command arguments} {
  variable keys
  variable misses
  set options {}
  set patterns {}
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    if {$word in {-quiet -of_objects}} {
      return
    }
    if {$word in $keys} {
      lappend options $word [lindex $arguments [incr index]]
    } elseif {[string match -* $word]} {
      lappend options $word
    } else {
      lappend patterns {*}$word
    }
  }
  foreach pattern $patterns {
    if {[llength [::unchecked_$command -quiet {*}$options $pattern]] == 0} {
      lappend misses "$command $pattern"
    }
  }
}

# The original keeps a global name, since its body expects to run there.
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins get_libs} {
  if {[info commands ::unchecked_$command] ne "" || [info commands ::$command] eq ""} {
    continue
  }
  rename ::$command ::unchecked_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    ::strict_sdc::check COMMAND $args
    ::unchecked_COMMAND {*}$args
  }]
}
