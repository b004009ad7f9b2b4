# Flat timing of the top with each shard's routed netlist and parasitics, one mode and corner a session
#
# Reads FLAT_MODE, FLAT_CORNER, FLAT_LIBS, FLAT_TOP_NETLIST, FLAT_TOP_SPEF,
# FLAT_TOP_PARASITICS (extracted or estimated), FLAT_TOP_TREE (built or
# ideal), FLAT_SHARD_NETLIST, FLAT_SHARD_SPEF, FLAT_SHARDS, FLAT_TOP_SDC,
# FLAT_SHARD_SDC, FLAT_REPORT and FLAT_PATHS from the environment.
# FLAT_ALONE=1 times the shard by itself with its own constraints, for
# comparison. Every figure goes to FLAT_REPORT as a "flat" line, in ps, and
# scripts/flat_verdict.py judges them.

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set alone [expr {[info exists ::env(FLAT_ALONE)] && $::env(FLAT_ALONE) eq "1"}]
set report [open $::env(FLAT_REPORT) w]

proc note {args} {
  puts $::report "flat [join $args]"
  flush $::report
}

proc stop {reason} {
  note fail $reason
  close $::report
  puts "flat_timing: FAIL $reason"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    stop "setting $name missing"
  }
  return $default
}

note session mode $mode corner $corner level [expr {$alone ? "alone" : "flat"}]
set_thread_count [setting FLAT_THREADS 4]

# Inputs
set shard_netlist [setting FLAT_SHARD_NETLIST]
set shard_spef [setting FLAT_SHARD_SPEF]
set inputs [list shard_netlist $shard_netlist shard_spef $shard_spef shard_sdc [setting FLAT_SHARD_SDC]]
if {!$alone} {
  set top_netlist [setting FLAT_TOP_NETLIST]
  set top_spef [setting FLAT_TOP_SPEF]
  set top_parasitics [setting FLAT_TOP_PARASITICS]
  set shards [setting FLAT_SHARDS]
  lappend inputs top_netlist $top_netlist top_spef $top_spef top_sdc [setting FLAT_TOP_SDC]
  if {$top_parasitics ni {extracted estimated}} {
    stop "FLAT_TOP_PARASITICS is $top_parasitics, not extracted or estimated"
  }
  set top_tree [setting FLAT_TOP_TREE]
  if {$top_tree ni {built ideal}} {
    stop "FLAT_TOP_TREE is $top_tree, not built or ideal"
  }
}
set libs [setting FLAT_LIBS]
foreach lib $libs {
  lappend inputs library $lib
}
foreach {kind path} $inputs {
  if {![file readable $path]} {
    stop "input $kind missing: $path"
  }
  note input $kind $path
}

# Libraries and netlists
foreach lib $libs {
  read_liberty $lib
}
read_verilog $shard_netlist
if {$alone} {
  set shards {}
  link_design twe_shard
} else {
  read_verilog $top_netlist
  link_design haar_twe
  foreach shard $shards {
    set cell [get_cells -quiet $shard]
    if {$cell eq "" || ![get_property $cell is_hierarchical] || [get_property $cell ref_name] ne "twe_shard"} {
      stop "instance $shard is not a twe_shard module in the netlist"
    }
  }
}

# Parasitics
#
# A net that crosses a shard's edge takes its wire inside the shard from the
# shard's SPEF and the rest from the top's, and the reader adds the two. They
# are read again after the SDC, because a load that the SDC sets after the
# parasitics is timed wrongly until they are read once more.
proc read_parasitics {} {
  if {$::alone} {
    read_spef $::shard_spef
    return
  }
  read_spef $::top_spef
  foreach shard $::shards {
    read_spef -path $shard $::shard_spef
  }
}
read_parasitics

# Constraints
#
# Once the top has its tree, the SDC is read as for sign-off, with
# propagated clocks and port delays from the registers' mean arrival where
# it asks for them. Before that, the top's clock nets are taken as ideal
# wires with the slew that the shard's own constraints give at its clock
# pin. The shards' own trees are timed from there, and the top's registers
# are clocked at the shards' mean arrival, as a balanced tree would clock
# them.
set top_clock propagated
if {!$alone && $top_tree eq "ideal"} {
  set top_clock ideal
}
set ::env(SIGNOFF_MODE) $mode
if {$top_clock eq "propagated"} {
  set ::clock_tree_built 1
}
read_sdc [expr {$alone ? $::env(FLAT_SHARD_SDC) : $::env(FLAT_TOP_SDC)}]
set_propagated_clock [all_clocks]
read_parasitics

proc owner {name} {
  foreach shard $::shards {
    if {[string first "$shard/" $name] == 0} {
      return $shard
    }
  }
  return top
}

# Drivers and loads of a net across the hierarchy, by name. report_net
# follows a port's net through the shard's assign statements, which a walk
# over hierarchical pins by net name would miss.
proc net_pins {net} {
  with_output_to_variable text {report_net $net}
  set found {"Driver pins" {} "Load pins" {}}
  set section ""
  foreach line [split $text "\n"] {
    if {$line in {"Driver pins" "Load pins" "Hierarchical pins"}} {
      set section $line
    } elseif {[string trim $line] eq ""} {
      set section ""
    } elseif {$section in {"Driver pins" "Load pins"} && [regexp {^\s*(\S+)} $line -> name]} {
      dict lappend found $section $name
    }
  }
  list [dict get $found "Driver pins"] [dict get $found "Load pins"]
}

if {$top_clock eq "ideal"} {
  set slew [setting FLAT_IDEAL_CLOCK_SLEW]
  set top_clock_loads {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set shard_loads {}
      set top_loads {}
      foreach name [lindex [net_pins [get_nets -of_objects $source]] 1] {
        if {[owner $name] eq "top"} {
          lappend top_loads [get_pins $name]
        } else {
          lappend shard_loads [get_pins $name]
        }
      }
      set_assigned_transition $slew [concat [list $source] $shard_loads $top_loads]
      if {[llength $shard_loads] > 0} {
        set_assigned_delay -net -from $source -to $shard_loads 0
      }
      lappend top_clock_loads $source $top_loads
      note top_clock ideal [get_full_name $source] shard_loads [llength $shard_loads] top_loads [llength $top_loads] \
        slew $slew
    }
  }

  # Gated clocks behind the top's own clock gates
  set gated 0
  foreach cell [get_cells -quiet -filter "is_clock_gate == 1" *] {
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      set loads [lmap name [lindex [net_pins [get_nets -of_objects $output]] 1] {get_pins $name}]
      if {[llength $loads] == 0} {
        continue
      }
      set_assigned_transition $slew $loads
      set_assigned_delay -net -from $output -to $loads 0
      incr gated
    }
  }
  note top_clock ideal gated_nets $gated
} else {
  note top_clock propagated
}

# Clock arrival at each shard
#
# A shard's port budgets count from the mean arrival at its registers,
# midway between early and late, as its constraints take it. Macros and
# clock gates are no registers here.
foreach shard $shards {
  set times($shard) {}
}
foreach pin [all_registers -clock_pins -edge_triggered] {
  set name [get_full_name $pin]
  set shard [owner $name]
  if {$shard eq "top"} {
    continue
  }
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_macro] || [get_property $cell is_clock_gate]} {
    continue
  }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq ""} {
    stop "no clock arrival at $name"
  }
  lappend times($shard) [expr {($early + $late) / 2.0}]
}
foreach shard $shards {
  if {[llength $times($shard)] == 0} {
    stop "no registers found in $shard"
  }
  set values [lsort -real $times($shard)]
  set mean($shard) [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  note latency $shard mean [format %.1f $mean($shard)] min [format %.1f [lindex $values 0]] \
    max [format %.1f [lindex $values end]] registers [llength $values]
}

if {$top_clock eq "ideal"} {
  set balanced 0.0
  foreach shard $shards {
    set balanced [expr {$balanced + $mean($shard) / [llength $shards]}]
  }
  foreach {source loads} $top_clock_loads {
    if {[llength $loads] > 0} {
      set_assigned_delay -net -from $source -to $loads $balanced
    }
  }
  note top_clock ideal top_latency [format %.1f $balanced]

  # The SDC is read again so that the port delays count from the mean
  # arrival at the registers, as they will once the top has its tree.
  set ::clock_tree_built 1
  read_sdc $::env(FLAT_TOP_SDC)
  set_propagated_clock [all_clocks]
  read_parasitics
}

# The SDC's mean arrival takes every register of the flat design, the
# shards' too, where the top's own sign-off sees only the top's registers,
# so both means are reported.
if {!$alone} {
  note top_parasitics $top_parasitics
  set sums {top 0.0 shards 0.0}
  set counts {top 0 shards 0}
  foreach pin [all_registers -clock clk -clock_pins -edge_triggered] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || [get_property $cell is_clock_gate]} {
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq ""} {
      continue
    }
    set side [expr {[owner [get_full_name $pin]] eq "top" ? "top" : "shards"}]
    dict set sums $side [expr {[dict get $sums $side] + ($early + $late) / 2.0}]
    dict incr counts $side
  }
  set registers [expr {max(1, [dict get $counts top] + [dict get $counts shards])}]
  set all [expr {([dict get $sums top] + [dict get $sums shards]) / $registers}]
  note clock_mean clk top [format %.1f [expr {[dict get $sums top] / max(1, [dict get $counts top])}]] \
    all [format %.1f $all] top_registers [dict get $counts top] shard_registers [dict get $counts shards]
}

# Planted fault: every clock's period scaled, with its port delays and
# uncertainty kept
set scale [setting FLAT_PERIOD_SCALE 1]
note period_scale $scale
if {$scale != 1} {
  foreach clock [all_clocks] {
    set scaled [expr {[get_property $clock period] * $scale}]
    create_clock -name [get_property $clock name] -period $scaled -waveform [list 0 [expr {$scaled / 2}]] \
      [get_property $clock sources]
  }
  set_propagated_clock [all_clocks]
}

# Annotation
#
# A driver without parasitics counts only where its net has a load. The
# SRAMs' unused read bits are the usual unloaded drivers.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set section ""
set unloaded 0
set loaded {}
set partial {}
foreach line [split $annotation "\n"] {
  if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers} $line -> section]} {
    continue
  }
  set name [string trim $line]
  if {$name eq ""} {
    continue
  }
  if {$section eq ""} {
    stop "annotation report line not understood: $line"
  }
  if {$section eq "partially unannotated"} {
    lappend partial $name
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    stop "unannotated driver $name not found"
  }
  with_output_to_variable net_report {report_net $pin}
  if {![regexp {Number of loads: (\d+)} $net_report -> loads]} {
    stop "no load count for the net of $name"
  }
  if {$loads > 0} {
    lappend loaded $name
  } else {
    incr unloaded
  }
}
note annotation unannotated_loaded [llength $loaded] partial [llength $partial] unannotated_unloaded $unloaded
foreach name [lrange [concat $loaded $partial] 0 19] {
  note unannotated $name
}

# Whole design
#
# The tool keeps every path that a script asks for until the session ends,
# and after some thousands of them it hands out paths whose points have lost
# their pins. The figures below therefore come from its totals and from pins'
# own arrivals and slacks, and only the paths inside the shards, which are
# asked for first, are read point by point.
proc slack_line {check delay} {
  set path ""
  foreach candidate [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
    if {$path eq "" || [get_property $candidate slack] < [get_property $path slack]} {
      set path $candidate
    }
  }
  if {$path eq ""} {
    stop "no $check path found"
  }
  note slack $check wns [format %.1f [sta::worst_slack -$delay]] \
    tns [format %.1f [sta::total_negative_slack -$delay]] \
    failing [sta::endpoint_violation_count $delay] \
    start [get_full_name [get_property $path startpoint]] end [get_full_name [get_property $path endpoint]]
}
slack_line setup max
slack_line hold min

# Paths that stay inside one shard
#
# Paths from a shard's registers to its own registers and macros, without
# those that leave it and come back, for comparison with the shard alone.
proc inside_worst {block cells delay} {
  foreach path [find_timing_paths -from $cells -to $cells -path_delay $delay -group_path_count 10 \
                  -endpoint_path_count 1] {
    set inside 1
    foreach point [get_property $path points] {
      if {[catch {get_full_name [get_property $point pin]} name]} {
        stop "a path point inside $block has lost its pin"
      }
      if {!$::alone && [owner $name] ne $block} {
        set inside 0
        break
      }
    }
    if {$inside} {
      return [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
    }
  }
  return ""
}

set blocks [expr {$alone ? "twe_shard" : $shards}]
foreach block $blocks {
  set cells [expr {$alone ? [get_cells *] : [get_cells $block/*]}]
  foreach {check delay} {setup max hold min} {
    set found [inside_worst $block $cells $delay]
    if {$found eq ""} {
      stop "no $check path found inside $block"
    }
    lassign $found slack start end
    note inside $block $check slack [format %.1f $slack] start $start end $end
  }
}

# Shard port budgets
#
# The shard's SDC is run in an interpreter of its own, in which the SDC
# commands only record what they are given, so that the budgets come from
# the given file for this mode. The sign-off command's SDC procedures,
# which it sources, are left out, and at_mean_arrival and
# at_corner_mean_arrival stand for the mean arrival measured above. Files
# that the SDC sources from its own folder run in the sandbox too, and any
# other source stops it, so that a trial copy of the shard's constraints
# reads its own budgets.
proc shard_budgets {sdc mode} {
  set sandbox [interp create]
  $sandbox eval [list set ::constraints [file dirname [file normalize $sdc]]]
  $sandbox eval {
    namespace eval ::recorded {
      array set delays {}
      array set period {}
      array set uncertainty {}
    }
    proc unknown {args} {
      return ""
    }
    proc reference_stubs {} {
      proc ::at_mean_arrival {clock} {
        list -clock $clock
      }
      proc ::at_corner_mean_arrival {clock corner} {
        list -clock $clock
      }
    }
    reference_stubs
    rename source run_file
    proc source {file} {
      if {[file tail $file] eq "sdc.tcl"} {
        return
      }
      set path [file normalize $file]
      if {[file dirname $path] ne $::constraints || ![file isfile $path]} {
        error "shard constraints source $file"
      }
      uplevel #0 [list run_file $path]

      # A sourced file may define the reference procedures for the flow.
      reference_stubs
    }
    proc get_ports {args} {
      lmap pattern [lindex $args end] {list port $pattern}
    }
    proc get_clocks {args} {
      lindex $args end
    }
    proc get_lib_cells {args} {
      return {}
    }
    proc flags {words} {
      set found {}
      set values {}
      for {set i 0} {$i < [llength $words]} {incr i} {
        set word [lindex $words $i]
        if {$word in {-name -period -clock -reference_pin -setup_value -waveform}} {
          dict set found $word [lindex $words [incr i]]
        } elseif {[string index $word 0] eq "-" && ![string is double $word]} {
          dict set found $word 1
        } else {
          lappend values $word
        }
      }
      list $found $values
    }
    proc create_clock {args} {
      lassign [flags $args] found values
      set ::recorded::period([dict get $found -name]) [dict get $found -period]
    }
    proc set_clock_uncertainty {args} {
      lassign [flags $args] found values
      if {[lindex $values end] ne "clk"} {
        return
      }
      foreach side {setup hold} {
        if {[dict exists $found -$side]} {
          set ::recorded::uncertainty($side) [lindex $values 0]
        }
      }
    }
    proc port_delay {direction words} {
      lassign [flags $words] found values
      set sides {max min}
      if {[dict exists $found -max] && ![dict exists $found -min]} {
        set sides max
      } elseif {[dict exists $found -min] && ![dict exists $found -max]} {
        set sides min
      }
      foreach object [lindex $values end] {
        foreach side $sides {
          lappend ::recorded::delays($direction,$side) [list [lindex $object 1] [lindex $values 0]]
        }
      }
    }
    proc set_input_delay {args} {
      port_delay input $args
    }
    proc set_output_delay {args} {
      port_delay output $args
    }
  }
  $sandbox eval [list set ::env(SIGNOFF_MODE) $mode]
  if {[catch {$sandbox eval [list run_file $sdc]} message]} {
    stop "shard constraints did not run: $message"
  }
  set budgets [dict create period [$sandbox eval {array get ::recorded::period}] \
    uncertainty [$sandbox eval {array get ::recorded::uncertainty}] \
    delays [$sandbox eval {array get ::recorded::delays}]]
  interp delete $sandbox
  return $budgets
}

# The last delay that names a port wins, as in the SDC.
proc port_budget {budgets direction side port} {
  set value ""
  foreach entry [dict get $budgets delays $direction,$side] {
    lassign $entry pattern delay
    set pattern [string map {[ \\[ ] \\]} $pattern]
    if {[string match $pattern $port]} {
      set value $delay
    }
  }
  return $value
}

set budgets [shard_budgets $::env(FLAT_SHARD_SDC) $mode]
if {![dict exists $budgets period clk]} {
  stop "shard constraints define no clk"
}
set period [dict get $budgets period clk]
foreach side {setup hold} {
  if {![dict exists $budgets uncertainty $side]} {
    stop "shard constraints set no $side uncertainty"
  }
  set uncertainty($side) [dict get $budgets uncertainty $side]
}
note budget period $period setup_uncertainty $uncertainty(setup) hold_uncertainty $uncertainty(hold)

# Every delay as recorded, in order, for the port budgets script
foreach key [lsort [dict keys [dict get $budgets delays]]] {
  lassign [split $key ,] direction side
  foreach entry [dict get $budgets delays $key] {
    note budget delay $direction $side {*}$entry
  }
}

# Terms of a port's slack
#
# Each port path's slack is written as a sum of terms, the same way in the
# shard alone and in flat timing, so that scripts/port_gap.py can say where
# the two part. clock is the register's clock arrival against the budget's
# reference (the reference register's arrival alone, the instance's mean
# arrival in flat timing), crpr the common path credit, margin the library's
# setup or hold time, pin the driver and wire at the port (alone only,
# since flat timing counts them outside) and data the shard's own delay from
# its pin to the register or from the register to its pin. The sum must
# give the slack alone and the inside margin in flat timing.
proc clock_pin_arrivals {block} {
  set name [expr {$::alone ? "clk" : "$block/clk"}]
  set object [expr {$::alone ? [get_ports clk] : [get_pins $name]}]
  set early ""
  set late ""
  foreach load [lindex [net_pins [get_nets -of_objects $object]] 1] {
    if {!$::alone && [owner $load] ne $block} {
      continue
    }
    set pin [get_pins $load]
    set pin_early [get_property $pin arrival_min_rise]
    set pin_late [get_property $pin arrival_max_rise]
    if {$early eq "" || $pin_early < $early} {
      set early $pin_early
    }
    if {$late eq "" || $pin_late > $late} {
      set late $pin_late
    }
  }
  if {$early eq ""} {
    stop "no clock load inside $block"
  }
  list $early $late
}

proc register_clock_pin {pin} {
  set cell [get_cells -of_objects $pin]
  foreach candidate [get_pins -of_objects $cell] {
    if {[get_property $candidate is_register_clock]} {
      return $candidate
    }
  }
  stop "no clock pin on [get_full_name $cell]"
}

proc port_terms {path block port direction check budget reference {pin_arrival ""}} {
  set delay [expr {$check eq "setup" ? "max" : "min"}]
  set sign [expr {$check eq "setup" ? 1 : -1}]
  set crpr [expr {[$path check_crpr] * 1e12}]
  set margin [expr {[$path margin] * 1e12}]
  set target [expr {[$path target_clk_delay] * 1e12}]
  set arrival [expr {[$path data_arrival_time] * 1e12}]
  lassign [clock_pin_arrivals $block] pin_early pin_late
  set edge_pin [expr {$direction eq "input" ? "early" : "late"}]
  if {$check eq "hold"} {
    set edge_pin [expr {$edge_pin eq "early" ? "late" : "early"}]
  }
  set clock_pin [expr {$edge_pin eq "early" ? $pin_early : $pin_late}]

  # Alone, the arrival at the port's own pin comes from the path's points.
  # In flat timing the split gives the arrival at the pin inside the shard;
  # the points of a flat path are not read, since after some thousands of
  # searches the tool hands out points without their pins.
  set port_pin ""
  if {$::alone} {
    set ends [lindex [net_pins [get_nets -of_objects [get_ports $port]]] [expr {$direction eq "input" ? 1 : 0}]]
    foreach point [get_property $path points] {
      if {[get_full_name [get_property $point pin]] in $ends} {
        set port_pin [get_property $point arrival]
        if {$direction eq "input"} {
          break
        }
      }
    }
    if {$port_pin eq ""} {
      stop "the $check path through $port passes none of the pins on its net"
    }
  } else {
    set port_pin $pin_arrival
  }

  if {$direction eq "input"} {
    set delay_set [expr {$budget + $sign * [boundary_extra $port $check]}]
    set pin [expr {$::alone ? $sign * -($port_pin - $reference - $delay_set) : 0.0}]
    set register $target
    set clock [expr {$sign * ($register - $reference)}]
    set data [expr {$sign * -($arrival - $port_pin)}]
    set crpr [expr {$sign * $crpr}]
    set margin [expr {-$margin}]
  } else {
    set register [get_property [register_clock_pin [get_property $path startpoint]] arrival_${delay}_rise]
    set data [expr {$sign * -($port_pin - $register)}]
    if {$::alone} {
      set reference $target
      set pin [expr {$sign * -($arrival - $port_pin)}]
      set crpr [expr {$sign * $crpr}]
    } else {
      set pin 0.0
      set crpr 0.0
    }
    set clock [expr {$sign * ($reference - $register)}]
    set margin 0.0
  }
  set constant [expr {$check eq "setup" ? $::period - $::uncertainty(setup) - $budget : $budget - $::uncertainty(hold)}]
  set sum [expr {$constant + $clock + $crpr + $margin + $pin + $data}]
  list sum $sum register $register reference $reference clock_pin $clock_pin clock_pin_early $pin_early \
    clock_pin_late $pin_late clock $clock crpr $crpr margin $margin pin $pin data $data constant $constant
}

# The shard's constraints add to each output's and scan input's delays what
# flat timing sees beyond the shard alone (twe_shard_boundary.tcl), and list
# each port's extra by check in ::boundary_applied. It is the term boundary.
proc boundary_extra {port check} {
  if {!$::alone || ![info exists ::boundary_applied] || ![dict exists $::boundary_applied $port $check]} {
    return 0.0
  }
  return [dict get $::boundary_applied $port $check]
}

proc note_terms {kind block port direction check slack terms path} {
  set pin_name [expr {$::alone ? $port : "$block/$port"}]
  set boundary [expr {-[boundary_extra $port $check]}]
  dict set terms boundary $boundary
  dict set terms sum [expr {[dict get $terms sum] + $boundary}]
  set net [get_nets -of_objects [expr {$::alone ? [get_ports $port] : [get_pins $pin_name]}]]
  set line [list $kind $block $port $direction $check slack [format %.2f $slack]]
  foreach key {sum constant clock crpr margin pin data boundary register reference clock_pin clock_pin_early clock_pin_late} {
    lappend line $key [format %.2f [dict get $terms $key]]
  }
  lappend line net_cap [format %.2f [get_property $net capacitance]] \
    wire_cap [format %.2f [get_property $net wire_capacitance]] \
    start [get_full_name [get_property $path startpoint]] end [get_full_name [get_property $path endpoint]]
  if {abs([dict get $terms sum] - $slack) > 0.05} {
    stop "terms of $check at $pin_name add up to [format %.2f [dict get $terms sum]], not [format %.2f $slack]"
  }
  note {*}$line
}

# Paths across the shards' edges
#
# For every shard port, the worst setup and hold path through it is split at
# the port. "outside" is the margin of the part beyond the port against the
# shard's budget and "inside" the margin of the shard's own part. An input's
# budget is the latest (setup) or earliest (hold) arrival that the shard
# assumed at its pin, an output's the latest or earliest arrival there that
# the shard promised, both from its mean clock arrival. The arrival is read
# at the load inside the shard for an input and at the driver inside the
# shard for an output, so the wire of the port's net counts outside.
proc crossing {shard pin direction check} {
  global mean period uncertainty budgets used
  set port [get_property $pin name]
  set delay [expr {$check eq "setup" ? "max" : "min"}]
  set paths [find_timing_paths -through $pin -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    set excepted [expr {$port in $::excepted_ports ? "false_path" : "none"}]
    note untimed $shard $port $direction $check constant [constant_value $pin] exception $excepted
    return
  }
  if {$port in $::excepted_ports} {
    note excepted_timed $shard $port $direction $check
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]

  lassign [net_pins [get_nets -of_objects $pin]] drivers loads
  set ends [expr {$direction eq "input" ? $loads : $drivers}]
  set arrival ""
  foreach name $ends {
    if {[owner $name] ne $shard} {
      continue
    }
    set time [get_property [get_pins $name] arrival_$delay]
    if {$arrival eq "" || ($delay eq "max" && $time > $arrival) || ($delay eq "min" && $time < $arrival)} {
      set arrival $time
      set arrival_pin $name
    }
  }
  if {$arrival eq ""} {
    stop "no pin inside $shard on the net of its port $port"
  }

  set side [expr {$check eq "setup" ? "max" : "min"}]
  set budget [port_budget $budgets $direction $side $port]
  if {$budget eq ""} {
    stop "shard constraints give $port no $direction $side delay"
  }
  dict set used "$direction $side $budget" 1
  if {$direction eq "input"} {
    set class [expr {[owner $start] eq "top" ? "top_to_shard" : "shard_to_shard"}]
    if {$check eq "setup"} {
      set outside [expr {$mean($shard) + $budget - $arrival}]
    } else {
      set outside [expr {$arrival - $mean($shard) - $budget}]
    }
    set inside [expr {$slack - $outside}]
  } else {
    set class [expr {[owner $end] eq "top" ? "shard_to_top" : "shard_to_shard"}]
    if {$check eq "setup"} {
      set inside [expr {$period + $mean($shard) - $uncertainty(setup) - $budget - $arrival}]
    } else {
      set inside [expr {$arrival - $mean($shard) - $uncertainty(hold) + $budget}]
    }
    set outside [expr {$slack - $inside}]
  }
  note crossing $shard $port $direction $check $class slack [format %.1f $slack] outside [format %.1f $outside] \
    inside [format %.1f $inside] start $start end $end
  note_terms terms $shard $port $direction $check $inside [port_terms $path $shard $port $direction $check \
    $budget $mean($shard) $arrival] $path
  return $slack
}

# A port with no path must be held constant by case analysis.
proc constant_value {pin} {
  with_output_to_variable text {report_constant $pin}
  set value [lindex [split [string trim $text] "\n"] 0 1]
  return [expr {$value in {0 1} ? $value : "none"}]
}

# Shard ports that the top's constraints take out of this mode by a false path (FLAT_EXCEPTED),
# such as the chain links in functional mode. Such a port must have no path, and a port without
# a path must be either listed here or held constant.
set excepted_ports [expr {[info exists ::env(FLAT_EXCEPTED)] ? $::env(FLAT_EXCEPTED) : ""}]
note excepted $mode [llength $excepted_ports] {*}$excepted_ports

set worst_crossing {}
set used {}
foreach shard $shards {
  foreach pin [get_pins $shard/*] {
    set direction [get_property $pin direction]
    if {[get_property $pin is_clock] || [get_property $pin name] eq "clk"} {
      continue
    }
    foreach check {setup hold} {
      set slack [crossing $shard $pin $direction $check]
      if {$slack eq ""} {
        continue
      }
      set key $check,$direction
      if {![dict exists $worst_crossing $key] || $slack < [lindex [dict get $worst_crossing $key] 0]} {
        dict set worst_crossing $key [list $slack $pin]
      }
    }
  }
}

# The shard alone: each port's worst path and its terms, against the
# reference register that the constraints chose
if {$alone} {
  set chosen [at_mean_arrival clk]
  set reference_pin [expr {[llength $chosen] == 4 ? [lindex $chosen 3] : ""}]
  if {$reference_pin eq ""} {
    stop "the shard's constraints name no reference register"
  }
  note reference [get_full_name $reference_pin] early [format %.2f [get_property $reference_pin arrival_min_rise]] \
    late [format %.2f [get_property $reference_pin arrival_max_rise]]
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$name eq "clk"} {
      continue
    }
    foreach check {setup hold} {
      set delay [expr {$check eq "setup" ? "max" : "min"}]
      set side [expr {$direction eq "input" ? "-from" : "-to"}]
      set paths [find_timing_paths $side $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
      if {[llength $paths] == 0} {
        note untimed twe_shard $name $direction $check constant [constant_value $port] exception none
        continue
      }
      set path [lindex $paths 0]
      set budget [port_budget $budgets $direction $delay $name]
      if {$budget eq ""} {
        stop "shard constraints give $name no $direction $delay delay"
      }
      set reference [get_property $reference_pin arrival_${delay}_rise]
      note_terms port twe_shard $name $direction $check [get_property $path slack] \
        [port_terms $path twe_shard $name $direction $check $budget $reference] $path
    }
  }
}

foreach key [lsort [dict keys $used]] {
  note budget_used {*}$key
}

# Path reports
with_output_to_variable paths {
  report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {slew capacitance} -digits 1
  report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -fields {slew capacitance} -digits 1
  dict for {key entry} $worst_crossing {
    set delay [expr {[string match setup,* $key] ? "max" : "min"}]
    report_checks -through [lindex $entry 1] -path_delay $delay -format full_clock_expanded -digits 1
  }
}
set out [open $::env(FLAT_PATHS) w]
puts $out $paths
close $out

note end
close $report
