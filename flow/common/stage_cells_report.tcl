# The flow's cells in one stage's database, one line each, for scripts/buffer_triage.py
read_db $::env(TRIAGE_DB)

set flow_names {^(hold|load_slew|wire|max_length|rebuffer|split|input|output|remap)[0-9]|^(clkbuf_|clk_tap_|clk_trunk_|macro_clkbuf)|_delay_[0-9]+$|_port_buffer$}
set out [open $::env(TRIAGE_REPORT) w]
puts $out "stage_cells_report database [file tail $::env(TRIAGE_DB)]"
puts $out "section cells"
puts $out "fields instance master"
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp $flow_names [$inst getName]]} {
    puts $out "[$inst getName]\t[[$inst getMaster] getName]"
    incr count
  }
}
puts $out "end cells $count"
close $out
puts "stage_cells_report: $count cells in $::env(TRIAGE_REPORT)"
