source $::env(PROJECT_ROOT)/flow/common/cut_resistance.tcl

# Before the final report: wire resistance on M8 and M9, which the platform's values leave out, so
# that the power grid analysis does not stop on the mesh there. The values are the extraction
# rules' own, from the first entry of each layer's resistance table.
set rules [open $::env(RCX_RULES)]
set layer ""
while {[gets $rules line] >= 0} {
  if {[regexp {^Metal ([0-9]+) RESOVER 0$} $line -> number]} {
    set layer M$number
    continue
  }
  if {$layer ne "" && [regexp {^[0-9.]+ [0-9.]+ [0-9.]+ ([0-9.eE+-]+)$} $line -> resistance]} {
    if {$layer in {M8 M9}} {
      set_layer_rc -layer $layer -resistance $resistance
      puts "final_layers: $layer at $resistance per um"
    }
    set layer ""
  }
}
close $rules
