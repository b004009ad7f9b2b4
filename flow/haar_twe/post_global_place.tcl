# After global placement: the anchored registers go free, then the top's chains are stitched
set block [ord::get_db_block]
set freed 0
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] == "FIRM" && ![[$inst getMaster] isBlock] } {
    $inst setPlacementStatus PLACED
    incr freed
  }
}
puts "post_global_place: $freed anchored registers freed"

source [file join [file dirname [info script]] scan_stitch.tcl]
