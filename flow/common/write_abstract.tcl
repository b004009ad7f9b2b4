# Abstract views of a placed block: its LEF and one corner's Liberty
#
# Reads from the environment: ABSTRACT_DB (the database), ABSTRACT_LIBS (the
# corner's libraries), ABSTRACT_SDC, ABSTRACT_CORNER, PLATFORM_DIR, and the
# outputs ABSTRACT_LIB and, where set, ABSTRACT_LEF. One session writes one
# corner, since with several loaded every view gets the slow corner's
# clock-to-output.

foreach lib $::env(ABSTRACT_LIBS) {
  read_liberty $lib
}
read_db $::env(ABSTRACT_DB)
set ::clock_tree_built 1
set ::env(SDC_FOR_VIEWS) 1
set ::env(SIGNOFF_MODE) func
source $::env(ABSTRACT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The model holds the tree's own delay, so the clock's source latency stays out.
set_clock_latency -source 0 [all_clocks]
set design [[ord::get_db_block] getName]
write_timing_model -library_name ${design}_$::env(ABSTRACT_CORNER) $::env(ABSTRACT_LIB)
if {[info exists ::env(ABSTRACT_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)
}
