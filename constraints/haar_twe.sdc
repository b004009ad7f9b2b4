# Top level haar_twe, in ps and fF
#
# SIGNOFF_MODE selects func or shift. The flow runs without it: functional
# clocks with scan_en left free, so that the shift paths get their hold
# repair and scan_en its buffer tree.

source /opt/signoff/sdc.tcl

set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {flow func shift}} {
  error "haar_twe.sdc: unknown mode $mode"
}

# Clocks: both ports run at 100 MHz while scan shifts
set core_period 1111
set timebase_period 6400
set shift_period 10000
if {$mode eq "shift"} {
  set core_period $shift_period
  set timebase_period $shift_period
}
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name tb_clk -period $timebase_period [get_ports tb_clk]
set_clock_uncertainty -setup 35 [get_clocks {clk tb_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk tb_clk}]

# Timebase crossing
#
# The Gray-coded timebase counter reaches clk only through two-flop
# synchronizers, and a step counts only when the next sample confirms it. The
# bound keeps every bit's path under one core period, so the bits of one step
# land in the same or the next sample and no sample sees two steps at once.
set_max_delay -ignore_clock_latency -from [get_clocks tb_clk] -to [get_clocks clk] 1000
# The clocks are asynchronous, so a hold check between them means nothing; the bound above stays.
set_false_path -hold -from [get_clocks tb_clk] -to [get_clocks clk]

# Test controls
if {$mode eq "func"} {
  # scan_en is a static test input, low in functional mode. Held so, it keeps the scan muxes on
  # their data inputs and the macros out of their scan hold.
  set_case_analysis 0 [get_ports scan_en]
  # Functional mode runs with the reset bypasses of the synchronizers off.
  set_case_analysis 0 [get_ports test_mode]
}
if {$mode eq "flow"} {
  # The flow holds test_mode low. It only switches the reset bypasses, which shift mode times, and
  # left free it would time the timebase reset's bypass against clk.
  set_case_analysis 0 [get_ports test_mode]
}
if {$mode eq "shift"} {
  # Shift mode drives the resets straight from their pins, past the synchronizers. scan_en stays
  # free here and is timed below at the shift cycle.
  set_case_analysis 1 [get_ports test_mode]
}

# Drivers and loads
set command_in [get_ports {cmd_valid cmd_data[*]}]
set delete_out [get_ports {del_valid del_data[*]}]
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]
set resets [get_ports {rst_n tb_rst_n}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {clk tb_clk}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_load 4.0 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# SRAM macros that stand in the top itself have a typical view only, so they take 10% on each side.
# The shards bring views of every corner.
set typical_only [get_lib_cells -quiet */fakeram*]
if {[llength $typical_only] > 0} {
  set_timing_derate -early 0.90 -cell_delay $typical_only
  set_timing_derate -late 1.10 -cell_delay $typical_only
}

# Reference registers of the port budgets. The flow takes a register of its own for setup and
# for hold, each nearest the mean at the corner that binds, as sign-off does one corner a session.
source [file join [file dirname [info script]] corner_reference.tcl]
if {$mode eq "flow"} {
  set core_late [at_corner_mean_arrival clk slow]
  set core_early [at_corner_mean_arrival clk fast]
  set timebase_late [at_corner_mean_arrival tb_clk slow]
  set timebase_early [at_corner_mean_arrival tb_clk fast]
} else {
  set core_late [at_mean_arrival clk]
  set core_early $core_late
  set timebase_late [at_mean_arrival tb_clk]
  set timebase_early $timebase_late
}

# Command and delete ports
#
# The budgets count from the clk pin, with the clock's latency inside the block included, since
# that is the edge the chip sees, and one clock tree serves both modes. The delays therefore name
# clk without a reference pin, and the port registers sit on early branches of the tree next to
# their pins. Shift mode gives the outside half the shift cycle.
set command_budget 720
set delete_budget 500
if {$mode eq "shift"} {
  set command_budget [expr {0.5 * $core_period}]
  set delete_budget [expr {0.5 * $core_period}]
}

# Command port: the lookup result crosses the die after its hash compare.
set_input_delay -clock clk -max $command_budget $command_in
set_input_delay -clock clk -min 0 $command_in
set_output_delay -clock clk -max $command_budget [get_ports cmd_ready]
set_output_delay -clock clk -min 0 [get_ports cmd_ready]

# Delete port to the flow-table update engine
set_output_delay -clock clk -max $delete_budget $delete_out
set_output_delay -clock clk -min 0 $delete_out
set_input_delay -clock clk -max $delete_budget [get_ports del_ready]
set_input_delay -clock clk -min 0 [get_ports del_ready]

# Resets
if {$mode eq "shift"} {
  set_input_delay {*}$core_late -max [expr {0.5 * $core_period}] [get_ports rst_n]
  set_input_delay {*}$core_early -min 0 [get_ports rst_n]
  set_input_delay {*}$timebase_late -max [expr {0.5 * $timebase_period}] [get_ports tb_rst_n]
  set_input_delay {*}$timebase_early -min 0 [get_ports tb_rst_n]
} else {
  set_input_delay {*}$core_late -max 0 [get_ports rst_n]
  set_input_delay {*}$core_early -min 0 [get_ports rst_n]
  set_input_delay {*}$timebase_late -max 0 [get_ports tb_rst_n]
  set_input_delay {*}$timebase_early -min 0 [get_ports tb_rst_n]
  # Both resets are asynchronous to every clock and meet a synchronizer first. The bound keeps the
  # wire from the pin to the synchronizer short, so that the reset reaches every stage in one cycle.
  set_max_delay -ignore_clock_latency -from $resets 500
  # An asynchronous input has no hold relation to the clock; its bound above stays. The flow keeps
  # the hold check, so that its repair also covers shift mode, where the resets pass the
  # synchronizers and are timed as data.
  if {$mode eq "func"} {
    set_false_path -hold -from $resets
  }
}

# Scan ports: chains 0 to 8 on clk, chain 9 on tb_clk
#
# The tester drives and samples the chains only in shift mode, with half the shift cycle outside.
# The other modes give the outside a fifth of their cycle, since the chain ends of the eastern
# shards lie up to 450 um from the south pins, more wire than half a core cycle leaves room for.
set scan_outside_share 0.2
if {$mode eq "shift"} {
  set scan_outside_share 0.5
}
set_input_delay {*}$core_late -max [expr {$scan_outside_share * $core_period}] $core_scan_in
set_input_delay {*}$core_early -min 0 $core_scan_in
set_output_delay {*}$core_late -max [expr {$scan_outside_share * $core_period}] $core_scan_out
set_output_delay {*}$core_early -min 0 $core_scan_out
set_input_delay {*}$timebase_late -max [expr {$scan_outside_share * $timebase_period}] [get_ports {scan_in[9]}]
set_input_delay {*}$timebase_early -min 0 [get_ports {scan_in[9]}]
set_output_delay {*}$timebase_late -max [expr {$scan_outside_share * $timebase_period}] [get_ports {scan_out[9]}]
set_output_delay {*}$timebase_early -min 0 [get_ports {scan_out[9]}]

# Chain links
#
# Each shard's scan_out[0] to [2] run back over a short top wire into its own scan_in[1] to [3], so
# that a top chain passes all four of the shard's chains.
set link_outputs [get_pins {u_shard_*/scan_out[0] u_shard_*/scan_out[1] u_shard_*/scan_out[2]}]
set link_inputs [get_pins {u_shard_*/scan_in[1] u_shard_*/scan_in[2] u_shard_*/scan_in[3]}]
if {$mode eq "func"} {
  # scan_en is held at 0 here, so no scan flop takes its scan input and the links carry nothing. Shift
  # mode times them at the shift period, with the same hold check as this mode would make. The top
  # bench asserts scan_en low in every cycle of every functional run (functional_scan_off).
  set_false_path -through $link_outputs -through $link_inputs
}
if {$mode eq "flow"} {
  # The links carry data only at the shift period, and the shard's budget views put a link's two
  # ends more than a functional cycle apart, since the shard budgets each end on its own. Setup is
  # bounded by the shift period, and hold stays, so that the flow repairs it.
  set_max_delay -through $link_outputs -through $link_inputs $shift_period
}

# Shard pins in the flow
#
# The flow reads the shards through views whose pin arcs stand where the shard's port budgets put
# them, from its mean register clock (scripts/shard_budget_views.py). Those times are the shard's
# promise with its own variation inside, so the flow takes them without derate.
if {$mode eq "flow"} {
  set_timing_derate -early 1.0 -cell_delay [get_cells {u_shard_*}]
  set_timing_derate -late 1.0 -cell_delay [get_cells {u_shard_*}]
}

# Test controls
#
# scan_en reaches flops and clock gates on both clocks. Its one delay, against clk, times the
# tb_clk sinks too, since in shift mode both clocks run at the shift period. A second delay
# against tb_clk would start paths into the clk flops as well, which the timebase crossing's
# bound above would then judge.
set_input_delay {*}$core_late -max [expr {0.5 * $core_period}] [get_ports {scan_en test_mode}]
set_input_delay {*}$core_early -min 0 [get_ports {scan_en test_mode}]
if {$mode eq "flow"} {
  # The flow runs the functional clocks with scan_en free, so that it buffers scan_en and repairs
  # hold on the shift paths. scan_en changes only while both clocks run at the shift period, so
  # its setup budget here is that period, on every clock and from either launch.
  set_max_delay -from [get_ports scan_en] $shift_period
}
