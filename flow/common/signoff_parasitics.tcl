# Parasitics of a routed DEF as sign-off extracts them: OpenRCX in an OpenROAD session of its own
# (signoff_extraction.tcl), with the platform's rules and the vias' resistance that
# cut_resistance.tcl set on the technology, read back at every corner
proc signoff_parasitics {def spef log} {
  set cuts {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "CUT" && [$layer getResistance] > 0} {
      lappend cuts [$layer getName] [$layer getResistance]
    }
  }
  if {[llength $cuts] == 0} {
    utl::error FLW 931 "signoff_parasitics: no via resistance is set"
  }
  set ::env(EXTRACT_LEFS) [concat $::env(TECH_LEF) $::env(SC_LEF) \
    [expr {[info exists ::env(ADDITIONAL_LEFS)] ? $::env(ADDITIONAL_LEFS) : ""}]]
  set ::env(EXTRACT_DEF) $def
  set ::env(EXTRACT_CUTS) $cuts
  set ::env(EXTRACT_RULES) $::env(RCX_RULES)
  set ::env(EXTRACT_SPEF) $spef
  file delete $spef
  exec openroad -no_splash -no_init -threads $::env(NUM_CORES) -exit \
    $::env(PROJECT_ROOT)/flow/common/signoff_extraction.tcl > $log 2>@1
  if {![file exists $spef]} {
    utl::error FLW 932 "signoff_parasitics: no SPEF from $def, see $log"
  }
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}
