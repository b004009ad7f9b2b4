# Synthesis with gatesyn at the slow corner, for any level of the design
#
# Read from the environment (tools/flow.mk sets them):
#   DESIGN         top module
#   SYNTH_FILES    RTL files, packages first
#   SYNTH_SDC      constraints
#   SYNTH_OUT      output folder
#   SYNTH_LIBS     Liberty files, standard cells first and macros last
#   SYNTH_LEFS     technology LEF first, then cell and macro LEFs
#   SYNTH_DONT_USE cell patterns that synthesis must not pick
#   SYNTH_BLACKBOXES modules kept as instances (hardened blocks)
#   SYNTH_PARAMS   name=value pairs for the top
#   SYNTH_THREADS  thread count

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set design $::env(DESIGN)
set out $::env(SYNTH_OUT)
file mkdir $out

set_thread_count [env_or SYNTH_THREADS 4]

# Libraries
read_liberty {*}$::env(SYNTH_LIBS)
read_lef {*}$::env(SYNTH_LEFS)
set_dont_use -quiet [env_or SYNTH_DONT_USE {}]

# Registers keep their RTL names and polarity, so that sign-off pairs them with the RTL.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Units stay modules while optimised across their borders, so that cells carry
# their unit's path and can be counted and placed by unit.
set_keep_hierarchy -all -across

# Sources
set rtl_args [list -top $design]
foreach module [env_or SYNTH_BLACKBOXES {}] {
  lappend rtl_args -blackbox $module
}
foreach pair [env_or SYNTH_PARAMS {}] {
  lappend rtl_args -parameter $pair
}
read_rtl {*}$rtl_args {*}$::env(SYNTH_FILES)

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -effort [env_or SYNTH_EFFORT medium] -stages $out/stages

# Results
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 -group_path_count 20 > $out/paths.txt
write_register_record $out/registers.txt
write_netlist -flat -paths $out/$design.v
