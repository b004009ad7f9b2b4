# Verilog netlist of a stage's database, from NETLIST_DB to NETLIST_FILE
#
# Where NETLIST_COPY is set, a second netlist goes there without the ports
# that NETLIST_DROP_PORTS names (glob patterns), for an equivalence check
# against an RTL that has no such outputs. The database is not written back.
read_db $::env(NETLIST_DB)
write_verilog $::env(NETLIST_FILE)

if {[info exists ::env(NETLIST_COPY)]} {
  set dropped 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $::env(NETLIST_DROP_PORTS) {
      if {[string match $pattern [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
        incr dropped
        break
      }
    }
  }
  if {$dropped == 0} {
    utl::error FLW 951 "write_netlist: no port matches $::env(NETLIST_DROP_PORTS)"
  }
  utl::info FLW 952 "write_netlist: $dropped ports left out of $::env(NETLIST_COPY)"
  write_verilog $::env(NETLIST_COPY)
}
