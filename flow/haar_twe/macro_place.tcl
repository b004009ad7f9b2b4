# Shard placement: two rows of four about the spine, all pins facing it
source $::env(TOP_PLAN)

set shards [get_cells -filter "ref_name == twe_shard" *]
if { [llength $shards] != 8 } {
  error "macro_place: [llength $shards] shards found, 8 expected"
}

foreach shard $shards {
  set name [get_property $shard name]
  if { ![regexp {^u_shard_([0-7])$} $name -> index] } {
    error "macro_place: unexpected shard instance $name"
  }
  lassign $::plan(shard_$index) x y orientation
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
}

# Check that each shard landed where the plan put it
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
foreach shard $shards {
  set name [get_property $shard name]
  regexp {([0-7])$} $name -> index
  set inst [$block findInst $name]
  set box [$inst getBBox]
  lassign $::plan(shard_$index) x y orientation
  if { abs([$box xMin] - round($x * $micron)) > 0 || abs([$box yMin] - round($y * $micron)) > 0
       || [$inst getOrient] != $orientation } {
    error "macro_place: $name at [$box xMin] [$box yMin] [$inst getOrient], plan $x $y $orientation"
  }
  puts "macro_place: $name at $x $y $orientation"
}
