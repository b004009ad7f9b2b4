# Rows, end caps and taps
source $::env(TOP_PLAN)
lassign $::plan(row_halo) halo_x halo_y

tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) -halo_width_x $halo_x -halo_width_y $halo_y

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Keep-outs along the shards' pin edges. Every shard pin is reached by a vertical wire across
# these strips, and the long east-west wires need their M2 to M6 tracks there, so no cell but
# the taps may stand in them. They are made after the taps, since tapcell cuts the rows under
# any blockage, and soft, since a hard one may not cover the fixed end caps. Global placement
# only thins them, so post_global_place.tcl adds hard pieces between the taps. The ingress keeps
# the whole height of the spine, since its command wires all run east-west.
set strip 2.16
set ingress_end [lindex $::plan(ingress) 2]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != "twe_shard" } {
    continue
  }
  set box [$inst getBBox]
  set x0 [expr { max([$box xMin] / double($micron), $ingress_end) }]
  set x1 [expr { [$box xMax] / double($micron) }]
  if { [$inst getOrient] == "MX" } {
    set y1 [expr { [$box yMin] / double($micron) - $halo_y }]
    set y0 [expr { $y1 - $strip }]
  } else {
    set y0 [expr { [$box yMax] / double($micron) + $halo_y }]
    set y1 [expr { $y0 + $strip }]
  }
  create_blockage -region [list $x0 $y0 $x1 $y1] -soft
}
