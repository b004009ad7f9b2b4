# Picture of a placed DEF with the metal hidden, so that cells and shards show. Reads LEFS, DEF,
# IMAGE and WIDTH (pixels) from the environment; with TOP_PLAN as well, it shows the spine's
# centre and both middle channels only.
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8 Pad} {
  lappend options -display_option [list Layers/$layer false]
}
if { [info exists ::env(TOP_PLAN)] } {
  source $::env(TOP_PLAN)
  lassign $::plan(north_middle) x0 y0 x1 y1
  lassign $::plan(spine) spine_x0 spine_y0 spine_x1 spine_y1
  lappend options -area [list [expr { $x0 - 60 }] [expr { $spine_y0 - 40 }] [expr { $x1 + 60 }] \
    [expr { $spine_y1 + 40 }]]
}
save_image -width $::env(WIDTH) {*}$options $::env(IMAGE)
