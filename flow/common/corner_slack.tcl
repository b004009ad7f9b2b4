# Setup and hold at each corner, for the stage hooks after the clock tree
#
# Prints one line a corner and check (worst slack, total negative slack and
# failing endpoints, in ps) and writes the same lines to
# REPORTS_DIR/STAGE_corners.rpt, so that the run record reads them in one place.

proc corner_slack {stage} {
  set lines {}
  foreach corner $::env(CORNERS) {
    foreach {check delay} {setup max hold min} {
      set paths [find_timing_paths -corner $corner -path_delay $delay -slack_max 0 \
        -group_path_count 100000 -endpoint_path_count 1]
      set total 0.0
      foreach path $paths {
        set total [expr {$total + [get_property $path slack]}]
      }
      # One path a group comes back, the first group's first, so the worst is taken over all
      set slack none
      foreach path [find_timing_paths -corner $corner -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
        set value [get_property $path slack]
        if {$slack eq "none" || $value < $slack} {
          set slack $value
        }
      }
      lappend lines [format "corner_slack: %s %s %s wns %s tns %.1f failing %d" $stage $corner $check \
        [expr {$slack eq "none" ? $slack : [format %.1f $slack]}] $total [llength $paths]]
    }
  }
  set report [open $::env(REPORTS_DIR)/${stage}_corners.rpt w]
  foreach line $lines {
    puts $line
    puts $report $line
  }
  close $report
}
