# Shard partition twe_shard, in ps and fF
#
# SIGNOFF_MODE selects func or shift. The flow runs without it: functional
# clocks with scan_en and test_mode left free, so that the shift paths get
# their hold repair and scan_en its buffer tree.

source /opt/signoff/sdc.tcl

set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {flow func shift}} {
  error "twe_shard.sdc: unknown mode $mode"
}

# Core clock
set period 1111
if {$mode eq "shift"} {
  set period 10000
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Test controls
if {$mode eq "func"} {
  # Functional mode holds the scan muxes on their data inputs and the macros out of their scan hold.
  set_case_analysis 0 [get_ports scan_en]
  # Functional mode runs with the test bypasses off.
  set_case_analysis 0 [get_ports test_mode]
}
if {$mode eq "shift"} {
  # Shift mode holds every scan mux on its scan input and the macros idle.
  set_case_analysis 1 [get_ports scan_en]
  # Shift mode runs with the test bypasses on.
  set_case_analysis 1 [get_ports test_mode]
}

# Drivers and loads
set inputs [get_ports {rst_n tick req_valid req_data[*] exp_credit scan_en test_mode scan_in[*]}]
set outputs [get_ports {req_credit exp_valid exp_data[*] init_done scan_out[*]}]
# The block's timing views are written without drivers, since a timing model
# would count the driver of the clock port into every arc.
if {![info exists ::env(SDC_FOR_VIEWS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk]
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $inputs
}

# Once the tree stands, each output carries the top's own wire and pins,
# measured in flat timing (twe_shard_boundary.sdc), the most of them for
# setup and the least for hold, and never less than the 4 fF of its sign-off
# entry. Synthesis keeps 4 fF, so that the netlist, and with it the
# floorplan's size, stays that of the RTL freeze.
source [file join [file dirname [info script]] twe_shard_boundary.tcl]
set_load 4.0 $outputs
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  dict for {pattern loads} $::boundary_load {
    foreach side {max min} {
      if {[dict get $loads $side] > 4.0} {
        set_load -$side [dict get $loads $side] [get_ports $pattern]
      }
    }
  }
}

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they take 10% on each side.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# Boundary budgets
#
# Each shard port has a register inside the shard at the pin and another in
# the spine next to the shard. The delay outside each port is the top's
# measured share of that path in flat timing, with margin, generated into
# twe_shard_ports.sdc by make shard-budgets.
source [file join [file dirname [info script]] corner_reference.tcl]
if {$mode eq "flow"} {
  set late [at_corner_mean_arrival clk slow]
  set early [at_corner_mean_arrival clk fast]
} else {
  set late [at_mean_arrival clk]
  set early $late
}
source [file join [file dirname [info script]] twe_shard_ports.sdc]

# The flow times scan_en and test_mode at the functional clock only to build
# their buffer trees and repair hold on the shift paths. Their real budget is
# that of shift mode, so the flow gives them no outside delay.
if {$mode eq "flow"} {
  set_input_delay {*}$late -max 0 [get_ports {scan_en test_mode}]
}

# Boundary model (twe_shard_boundary.tcl), once the tree stands. The timing
# models of the views read neither port delays nor loads, and come out the
# same with it or without it; the budget views leave it out.
set ::boundary_applied {}
if {[llength $late] == 4 && ![info exists ::env(SDC_FOR_VIEWS)]} {
  boundary_clock_model $mode $late $early
}
