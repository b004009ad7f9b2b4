Haar-TWE integration notes
==========================

Haar-TWE is one hard block of 734.8 x 180.9 um on ASAP7, built for 900 MHz
at SS (0.63 V, 100 C). It holds eight copies of the hardened shard
``twe_shard`` and the spine logic of the top ``haar_twe``. The DPU places
four blocks, one per packet-processing cluster. This note gives what the
chip needs at the block's boundary, and ``interface.rst`` specifies the
behaviour behind every port. The block is not signed off yet.

Ports
-----

Every output is driven straight from a register. The command port is
captured at the west edge, and ``del_ready`` reaches only the enable of the
delete port's output stage.

=============  ===  =====  =====  =====  ===================================================
port           dir  width  edge   layer  use
=============  ===  =====  =====  =====  ===================================================
``clk``        in   1      west   M4     core clock, level with the spine
``cmd_valid``  in   1      west   M4     command port from the flow-cache lookup pipeline
``cmd_ready``  out  1      west   M4
``cmd_data``   in   64     west   M4
``del_valid``  out  1      north  M5     delete port to the flow-table update engine
``del_ready``  in   1      north  M5
``del_data``   out  48     north  M5
``tb_clk``     in   1      south  M5     timebase clock
``rst_n``      in   1      south  M5     core reset, active low
``tb_rst_n``   in   1      south  M5     timebase reset, active low
``scan_en``    in   1      south  M5     scan shift enable
``test_mode``  in   1      south  M5     1 in every test mode
``scan_in``    in   10     south  M5     scan chain inputs
``scan_out``   out  10     south  M5     scan chain outputs
=============  ===  =====  =====  =====  ===================================================

The west pins stand within the spine's height at the west end. The north and
south pins stand centred on the middle channel between shard columns 1 and 2.
The east edge has no pins. Signals inside the block use M2 to M7, and M7 is
the only signal layer over the shards. The supply mesh is on M8 and M9, and
the block's supply pins are its M9 straps.

Clocks and resets
-----------------

=============  ==========  =======================================================
clock          frequency   notes
=============  ==========  =======================================================
``clk``        900 MHz     everything except the timebase counter
``tb_clk``     156.25 MHz  asynchronous to ``clk``, drives only the timebase counter
both, shift    100 MHz     scan shift with ``scan_en`` and ``test_mode`` high
=============  ==========  =======================================================

Both resets are asynchronous to every clock and may be asserted and released
at any time. Each is synchronized on both edges inside the block.

==============  ===================  ==========================================================
reset           minimum low          effect
==============  ===================  ==========================================================
``rst_n``       4 ``clk`` cycles     clears the top and every shard, ports closed until the
                                     shards have initialized, timebase keeps counting
``tb_rst_n``    4 ``tb_clk`` cycles  stops the ticks, wheels and ports keep running
==============  ===================  ==========================================================

After ``rst_n`` rises, ``cmd_ready`` stays low for roughly 270 ``clk`` cycles
while the shards clear their tables (``interface.rst`` gives the window).
``clk`` must run through the reset and after it.

Port budgets
------------

=============================  ======  ===========
port                           kind    budget (ps)
=============================  ======  ===========
``cmd_valid``, ``cmd_data``    input   720
``cmd_ready``                  output  720
``del_valid``, ``del_data``    output  500
``del_ready``                  input   500
=============================  ======  ===========

Budgets are the outside delay at SS in functional mode, with 35 ps of setup
and 8 ps of hold uncertainty. The command port's budget is large because the
lookup result crosses the die after its hash compare. The budgets count from
the mean clock arrival at the block's port registers. A second budget,
counted from the ``clk`` pin with the latency of the port registers
included, is planned (C4 of the design review). It needs the block's clock
tree, which is not built yet, so the block's insertion delay at its port
registers is not known yet. In scan shift the outside delay is half the
100 MHz cycle on every data port.

Scan and test
-------------

In functional mode ``scan_en`` and ``test_mode`` must be 0. In scan shift
both are 1 and both clocks run at 100 MHz. With ``test_mode`` high the reset
synchronizers are bypassed, so ``rst_n`` and ``tb_rst_n`` act directly, and
with ``scan_en`` also high the SRAM macros are held idle.

=====  ============================================  ==========  ======
chain  contents                                      clock       flops
=====  ============================================  ==========  ======
0-7    chain k runs through shard k's four chains    ``clk``     2,976
8      the top's ``clk`` flops                       ``clk``     2,851
9      the top's ``tb_clk`` flops                    ``tb_clk``  5
=====  ============================================  ==========  ======

``scan_in[k]`` enters and ``scan_out[k]`` leaves chain k. The reset and
timebase synchronizers are on no chain. A load of the longest chain takes
about 30 us at 100 MHz.

Node-store banking
------------------

The current ASAP7 memory release withdraws ``fakeram_256x128``, which held
the node store of each shard at two nodes per word. The node store now uses
four ``fakeram_256x64`` per shard: node i lives in bank i[1:0] at word i[9:2].
Latency and throughput are unchanged, since each bank serves one node per
cycle with the macro's own read latency. No netlist, library list or flow
platform of the block names the withdrawn shape, and the flow runs on a copy
of the platform made at build time without it.

Each shard holds ten macros, 80 in the block:

=====================  ================  ============================
macro                  count per shard   use
=====================  ================  ============================
``fakeram_256x64``     4                 node store
``fakeram7_256x34``    4                 bucket records
``fakeram7_256x32``    1                 fine slot heads
``fakeram7_64x21``     1                 coarse slot heads
=====================  ================  ============================

The kit's simulation models of these shapes OR the write data into the
array. Simulations of the block must use our own models in ``sim/``, which
overwrite.

Hand-off views
--------------

The GDS, LEF, Liberty, netlist, SPEF and SDC of the block are not built yet.
Both levels have reached placement, and routing is the next stage. The
constraints of each level are in ``constraints/``, and the views will be
written from the routed and signed-off databases.
