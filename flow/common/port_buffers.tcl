# Port buffers at their pins, ahead of legalisation
#
# The placer leaves a port's buffer wherever its other net pulls it, up to
# 40 um inside, and the wire between it and the pin then lies on the far
# side of the buffer from the shard's logic. The buffers move onto their
# pins, so that the wire at the port is short and the rest is driven from
# inside. Clock ports keep their tree's root.

set block [ord::get_db_block]
set core [$block getCoreArea]
set moved 0

foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in $::env(PORT_BUFFER_SKIP)} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    continue
  }
  set inst [[lindex $iterms 0] getInst]
  set master [$inst getMaster]
  if {![string match BUF* [$master getName]] || [$inst isFixed]} {
    continue
  }

  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2 - [$master getWidth] / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2 - [$master getHeight] / 2}]
  set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], $x))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], $y))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr moved
}
utl::info FLW 930 "port_buffers: $moved port buffers moved onto their pins"
