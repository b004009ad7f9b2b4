# A routed DEF extracted as sign-off extracts it: OpenRCX with the platform's rules and the vias'
# resistance, in an OpenROAD session of its own
#
# Reads EXTRACT_LEFS, EXTRACT_DEF, EXTRACT_CUTS (layer and ohms a cut), EXTRACT_RULES and
# EXTRACT_SPEF from the environment.
foreach lef $::env(EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)
foreach {layer ohms} $::env(EXTRACT_CUTS) {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)
