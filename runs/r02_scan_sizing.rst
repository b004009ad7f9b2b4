Scan flop sizing, unpowered scan buffers and the top's scan enable
==================================================================

Three faults showed up once both levels had been placed on the 24-entry
shard.

The top's flow view failed on ``scan_en``. Five paths ran from ``scan_en`` to
the SE pins of the ``tb_clk`` flops and were timed against ``clk`` with 1 ps
between the edges, and two more reached the dispatch clock gates::

    flow view WNS -490.2 ps, TNS -2,442 ps, 7 endpoints

``scan_en`` is a static test input. It is now held at 0 by case analysis in
functional mode, and in shift mode it is timed against both clocks at the
shift period, so each sink is checked on its own clock. The scan ports of the
far shards also failed functional timing (``scan_out[7]`` at -268 ps), since
the eastern chain ends lie up to 450 um from the south pins, and they now have
an outside budget of 20% of the cycle.

The new gate after placement failed on the shard: the eight port buffers that
the chain stitching adds had no supply connection. The stitch script now runs
``global_connect`` after it adds them, and the gate passes.

Synthesis keeps scan flops out, since they are swapped in after the
floorplan, but the same dont-use list reached the layout stages, so repair
could not size a single scan flop. The layout stages now have their own list.

=================  ==========  =========  ==========  =========
figure             shard then  shard now  top then    top now
=================  ==========  =========  ==========  =========
WNS at SS (ps)     +61.6       +86.6      +36.0       +124.1
hold at SS (ps)    +17.3       +11.3      +15.1       +16.3
placed cells       21,831      20,724     not read    9,026
SLVT share         9.3%        12.7%      0.8%        1.5%
=================  ==========  =========  ==========  =========

The worst shard path now starts at a node bank's read data and ends in the
pending tick count (21 levels, +86.6 ps), which is the loop the plan expects
to bind. The top's trial global route leaves 9 gcell edges over the adjusted
capacity, all with free tracks. The top's grid reports VSS wires outside the
die (GRT-0041) in that route, which is not yet explained. Nothing here has a
clock tree or routed wires.
