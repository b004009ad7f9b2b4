# Via resistance for the extraction
#
# The technology LEF gives the cut layers no resistance, so the extracted SPEF held none, and the
# flow's final report at FF timed the clock tree up to 12 ps faster than sign-off, which sets them.
# Each cut takes the platform's own value from its wire RC settings, which are in kilohms.
set settings [open $::env(SET_RC_TCL)]
set found 0
while {[gets $settings line] >= 0} {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> name kilohms]} {
    set layer [[ord::get_db_tech] findLayer $name]
    if {$layer eq "NULL"} {
      utl::error FLW 981 "cut_resistance: no layer $name in the technology"
    }
    $layer setResistance [expr {$kilohms * 1000.0}]
    puts [format "cut_resistance: %s at %.1f ohm a cut" $name [expr {$kilohms * 1000.0}]]
    incr found
  }
}
close $settings
if {$found == 0} {
  utl::error FLW 982 "cut_resistance: no via resistance in $::env(SET_RC_TCL)"
}
