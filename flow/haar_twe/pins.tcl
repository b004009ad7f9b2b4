# Top pins, placed from the floorplan plan
source $::env(TOP_PLAN)

# Ports that stand in a row along one edge, centred on a point, at a fixed step
proc place_pin_row { ports layer edge centre step } {
  lassign $::plan(die) x0 y0 x1 y1
  set first [expr { $centre - $step * ([llength $ports] - 1) / 2.0 }]
  set index 0
  foreach port $ports {
    set along [expr { $first + $index * $step }]
    switch $edge {
      west { set location [list $x0 $along] }
      north { set location [list $along $y1] }
      south { set location [list $along $y0] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

proc port_names { pattern } {
  return [lsort -dictionary [lmap port [get_ports $pattern] { get_property $port name }]]
}

# Command port and clock at the west end of the spine, clock at its centre line
set command_low [lrange [port_names cmd_data*] 0 31]
set command_high [lrange [port_names cmd_data*] 32 63]
set west [concat $command_low cmd_valid clk cmd_ready $command_high]
lassign $::plan(spine) spine_x0 spine_y0 spine_x1 spine_y1
place_pin_row $west M4 west [expr { ($spine_y0 + $spine_y1) / 2 }] 0.144

# Delete port over the middle channel of the north row
set delete [port_names del_data*]
set north [concat [lrange $delete 0 23] del_valid del_ready [lrange $delete 24 47]]
lassign $::plan(north_middle) channel_x0 channel_y0 channel_x1 channel_y1
place_pin_row $north M5 north [expr { ($channel_x0 + $channel_x1) / 2 }] 0.192

# Timebase, resets and test ports under the middle channel of the south row
set south [concat [port_names scan_in*] scan_en test_mode tb_clk rst_n tb_rst_n [port_names scan_out*]]
lassign $::plan(south_middle) channel_x0 channel_y0 channel_x1 channel_y1
place_pin_row $south M5 south [expr { ($channel_x0 + $channel_x1) / 2 }] 0.192

# Every port must have a place
set placed [llength [concat $west $north $south]]
set ports [llength [get_ports *]]
if { $placed != $ports } {
  error "pins: $placed of $ports ports placed"
}
