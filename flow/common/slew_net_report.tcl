# Nets of the slew repair's buffers as the repair at global routing saw them, for scripts/buffer_triage.py
#
# The global route is run again on the stage's database as the level's FASTROUTE_TCL sets it up, and
# the parasitics estimated from it, since the database keeps the routes' guides but not the estimate.
read_db $::env(TRIAGE_DB)
source $::env(TRIAGE_RC)
source $::env(TRIAGE_FASTROUTE)

set nets {}
set out [open $::env(TRIAGE_REPORT) w]
puts $out "slew_net_report database [file tail $::env(TRIAGE_DB)]"
puts $out "section nets"
puts $out "fields net buffer pin"
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {^(load_slew|wire|max_length)[0-9]} [$inst getName]]} {
    continue
  }
  foreach pin {A Y} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      puts $out [join [list [$net getName] [$inst getName] $pin] \t]
      lappend nets [$net getName]
    }
  }
}
set nets [lsort -unique $nets]
puts $out "end nets [llength $nets]"
close $out

# Global route as the flow runs it, then the estimate and each net's length by layer
pin_access
global_route -congestion_iterations 30 -verbose
estimate_parasitics -global_routing -spef_file $::env(TRIAGE_SPEF)
report_wire_length -net [get_nets [lmap net $nets {string map {[ \\[ ] \\]} $net}]] -global_route -verbose -file $::env(TRIAGE_LENGTHS)
puts "slew_net_report: [llength $nets] nets in $::env(TRIAGE_REPORT)"
