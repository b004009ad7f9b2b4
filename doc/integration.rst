Haar-TWE integration notes
==========================

Haar-TWE is one hard block of 743.472 x 183.060 um on ASAP7, built for
900 MHz at SS (0.63 V, 100 C). It holds eight copies of the hardened shard
``twe_shard`` and the spine logic of the top ``haar_twe``. The DPU places
four blocks, one per packet-processing cluster. These notes give what the
chip needs at the block's boundary. The behaviour behind every port is
specified in the Haar-TWE interface, and every pin's edge, layer, position,
budget and clock latency is listed in the generated pin orders (``haar_twe``
pin order and ``twe_shard`` pin order). Both levels are routed and streamed
to GDS, but the block is not signed off (Haar-TWE README, section Status).
Figures below name their run in the table of runs.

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

The west pins stand within the spine's height at the west end (y from
73.020 to 82.524 um), at a 0.144 um step with ``clk`` between ``cmd_valid``
and ``cmd_ready``. The north and south pins stand centred on the middle
channel between shard columns 1 and 2 (x near 361.6 um), at a 0.192 um step.
The east edge has no pins. Signals inside the block use M2 to M7, and M7 is
the only signal layer over the shards.

Clocks
------

=============  ==========  =======================================================
clock          frequency   notes
=============  ==========  =======================================================
``clk``        900 MHz     everything except the timebase counter
``tb_clk``     156.25 MHz  asynchronous to ``clk``, drives only the timebase counter
both, shift    100 MHz     scan shift with ``scan_en`` and ``test_mode`` high
=============  ==========  =======================================================

``clk`` must run through a reset and after it. Setup uncertainty is 35 ps
and hold uncertainty 8 ps, with 5% OCV on cells and nets.

Port budgets and clock latency
------------------------------

In functional mode the command and delete budgets count from the ``clk``
pin, with the clock's latency inside the block included, since that is the
edge the chip sees. The inside share is the 1,111 ps period less the outside
delay and 35 ps of setup uncertainty. For an output the latency to its
register comes out of that share, and for an input it is added to it. The
port registers therefore hang on early taps of the top's clock trunk, the
command port's at the root beside the ``clk`` pin and the delete port's at
the trunk node under the north middle channel. The latencies come from our
own clock figures and the slacks from the sign-off command's slack check,
both on the routed top of run 8 with extracted parasitics, on release 1.1's
outline. They were not measured again for release 2.0, whose routed top
(run 23) meets every port budget in the sign-off slack check with at least
27.7 ps of setup at SS and 8.8 ps of hold at FF over all its paths.

=============================  ========  ========  =================  ============  ==========
port                           outside   inside    latency at the     setup slack   hold slack
                               (ps)      from the  port registers,    from the pin  at FF (ps)
                                         pin (ps)  SS / FF (ps)       at SS (ps)
=============================  ========  ========  =================  ============  ==========
``cmd_valid``, ``cmd_data``    720 in    356       132.3 to 136.6     +58.9         +34.3
                                                   / 72.4 to 76.1
``cmd_ready``                  720 out   356       136.6              +85.6         +114.3
                                                   / 72.4 to 76.1
``del_valid``, ``del_data``    500 out   576       277.1 to 279.5     +54.6         +231.9
                                                   / 177.4 to 180.0
``del_ready``                  500 in    576       277.1 to 279.5     +48.3         +72.3
                                                   / 177.4 to 180.0
=============================  ========  ========  =================  ============  ==========

At FF the latency is that of the port's whole register group. The minimum
outside delay is 0 on every port. For comparison, the top's 2,870 registers
see the edge 385.1 ps after the pin on average at SS (233.3 at FF), and
``del_ready`` has the thinnest setup margin of the four.

In scan shift the tester gets half the 100 MHz cycle outside on every data
port, counted from the mean clock arrival at the registers, as the locked
limits ask for that mode. ``cmd_ready``'s register launches early for its
functional budget, so its output can change before that mean arrival, and
its output hold in shift mode misses by 115.5 ps at SS (98.8 ps at FF). This
is listed as open in the sign-off configuration.

Inside each shard every port is registered. The shard's own budgets count
from the mean clock arrival at its registers, with 65% of the cycle outside
an input and 35% outside an output. The table gives the late arrival of the
rising edge at each group's registers, counted from the shard's ``clk`` pin,
and the sign-off slacks, all on the routed shard of run 6 in functional mode.

===========================  ================  ==============  ============  ==========
shard ports                  register          latency at SS   setup slack   hold slack
                                               (ps)            at SS (ps)    at FF (ps)
===========================  ================  ==============  ============  ==========
``req_valid``, ``req_data``  input register    192.4 to 196.9  +151.9        +16.6
``tick``, ``rst_n``,         input register    190.2 to 196.3  +172.7        +17.4
``exp_credit``
``scan_in``                  first chain flop  191.6 to 201.1  +163.6        +9.1
``exp_valid``, ``exp_data``  output register   190.2 to 205.4  +361.0        +56.3
``req_credit``,              output register   191.4 to 193.1  +474.4        +59.0
``init_done``
``scan_out``                 last chain flop   190.9 to 199.7  +409.1        +44.2
===========================  ================  ==============  ============  ==========

The top clocks the registers that drive a shard column at that shard's
``clk`` pin plus the shard's insertion delay, read from the shard's timing
model, so that both ends of a crossing see the edge together (Haar-TWE plan,
section Clocking). In scan shift the shard's ports keep their 65% and 35%
shares of the 100 MHz cycle.

Resets
------

Both resets are asynchronous to every clock and may be asserted and
released at any time. Each is synchronized on both edges inside the block,
and the path from each reset pin to its synchronizer is bounded to 500 ps.

==============  ===================  ==========================================================
reset           minimum low          effect
==============  ===================  ==========================================================
``rst_n``       4 ``clk`` cycles     clears the top and every shard, ports closed until the
                                     shards have initialized, timebase keeps counting
``tb_rst_n``    4 ``tb_clk`` cycles  stops the ticks, wheels and ports keep running
==============  ===================  ==========================================================

``cmd_ready`` and ``del_valid`` fall at the third ``clk`` edge that samples
``rst_n`` low, and ``cmd_ready`` rises again 256 to 320 ``clk`` cycles after
the release, once all eight shards have initialized (Haar-TWE interface,
section Port closing and initialization). A record that was offered and not
taken when the reset came is abandoned. Our four-state reset check of the
RTL found every port known from the third edge and the shard outputs from
the seventh. With ``test_mode`` high the reset synchronizers are bypassed,
so both resets act directly.

Scan and test
-------------

In functional mode ``scan_en`` and ``test_mode`` must be 0. In scan shift
both are 1 and both clocks run at 100 MHz. With ``scan_en`` and ``test_mode``
high the SRAM macros are held idle. ``scan_en`` drives flops and clock gates
on both clocks and is timed against each.

=====  ============================================  ==========  ======  ============
chain  contents                                      clock       flops   pattern out
=====  ============================================  ==========  ======  ============
0-7    chain k runs through shard k's four chains    ``clk``     1,816   not inverted
       of 454
8      the top's ``clk`` flops                       ``clk``     2,851   inverted
9      the top's ``tb_clk`` flops                    ``tb_clk``  5       inverted
=====  ============================================  ==========  ======  ============

``scan_in[k]`` enters and ``scan_out[k]`` leaves chain k. The lengths were
traced pin to pin on the routed top of run 8, and our scan shift simulation
shifted a pattern through every chain. The reset and timebase synchronizers
(14 flops in the top) are on no chain. A load of the longest chain takes
about 29 us at 100 MHz. The tester's budget in shift mode is 5,000 ps in and
out on every scan port.

Power
-----

The block has one supply, VDD at 0.63 V at SS, and one ground, VSS. The top's
mesh is on M8 and M9, and the block's supply pins are its M9 straps. The
abstract also marks short pieces of M1, M2, M7 and M8 where rails and straps
end at the die edge, and the chip should connect to the M9 straps only. The
3% static drop budget of each rail is split as 1% in the shard and 2% at
the top, since the drops of the two levels add.

=====  ===================================  ======================================  ==================  ==================
level  supply pins                          fed from                                drop, VDD           drop, VSS
=====  ===================================  ======================================  ==================  ==================
shard  16 M6 straps of VDD and 16 of VSS,   the top's M7 straps, every 2.7 um for   0.37% (2.61 mV)     0.47% (3.31 mV)
       0.288 um wide at a 5.4 um pitch      each supply, 990 points a supply
       for each supply, across the core
top    134 M9 straps of VDD and 134 of      the parent's bumps: 16 um pads 43.2 um  1.81% (12.7 mV)     1.78% (12.4 mV)
       VSS, 1.6 um wide at a 5.4 um pitch   apart for each supply in four rows, 68
       for each supply, across the die      of VDD and 64 of VSS
=====  ===================================  ======================================  ==================  ==================

Both figures come from the sign-off command's static drop check on the
routed layouts of release 2.0: the shard fed at the points where the top's
M7 straps land on its M6 pins (990 a supply, written by ``make
shard-sources`` from the top of run 23), and the top with every shard's power
(49.0 mW each, 396.1 mW in all). The macro power is the specification's
estimate (2.5 mW a 256x64, 1.6 a 256x34, 1.5 a 256x32, 0.6 a 64x21), so both
drops are estimates. The percentages are the check's own, taken of 0.7 V.
Added, the two levels drop 15.3 mV on VDD and 15.7 mV on VSS, 2.4% and 2.5%
of 0.63 V. The top's VDD drop alone is 2.0% of 0.63 V, at its 2% share.

Shards in the top
-----------------

The shards stand flush with the die edges in two rows of four about the
11.88 um spine, with channels of 2.160, 11.664 and 2.160 um between the
columns. The north row is mirrored about the x axis (DEF orientation FS), so
that its pins face south to the spine like those of the south row (N). Each
shard's ``clk`` pin lies at the middle of its spine edge, and the last column
gives the late arrival of the edge there, counted from the block's ``clk``
pin, at SS after the clock tree of run 23 (estimated wires).

===========  =====  =========  ======  ===========  ====================
instance     row    x (um)     y (um)  orientation  ``clk`` pin at SS
                                                    (ps)
===========  =====  =========  ======  ===========  ====================
u_shard_0    north  0          97.470  FS           80.5
u_shard_1    north  184.032    97.470  FS           178.2
u_shard_2    north  377.568    97.470  FS           281.2
u_shard_3    north  561.600    97.470  FS           370.6
u_shard_4    south  0          0       N            80.3
u_shard_5    south  184.032    0       N            177.9
u_shard_6    south  377.568    0       N            281.1
u_shard_7    south  561.600    0       N            370.6
===========  =====  =========  ======  ===========  ====================

The positions are the placement origins of the top's floorplan (DEF
``FIXED``), and each shard is 181.872 x 85.590 um.

Timing models
-------------

Each level's timing model is one Liberty cell written from its routed
database with ``write_timing_model``, at SS, TT and FF. Each corner is
written in a session of its own with only that corner's libraries loaded,
since with several corners loaded a model takes the slow corner's
clock-to-output. The constraints that the models are written from are a copy
of the level's SDC without its ``set_driving_cell`` lines, because a model
would count the clock port's driver into every arc. The models hold the
level's own clock tree (source latency 0), in functional mode. Path
exceptions given with ``-to`` or ``-through`` are left out of a model. In
the top's constraints these are only the timebase crossing's bound and its
hold exception, which lie between the block's own registers.

The top was placed, routed and timed on the shard's models from its
routed database (run 6), and the chip reads the top's model the same way.
For flat timing, read each level's netlist and SPEF, the shard's with
``read_spef -path u_shard_k``. Flat timing of run 8 in functional mode meets
setup by +21.8 ps at SS and hold by +3.7 ps at FF. It still fails as a check,
because some paths through the shard ports use more of the cycle on the top's
side than the shard's 65% and 35% split leaves (``req_credit`` of shard 3 at
-355.4 ps beyond the port, on a path with +125.5 ps of slack), and on
``cmd_ready``'s hold in shift mode. Every path that runs through an SRAM
rests on the kit's typical-only view with a 10% derate, so it is an estimate
at SS and FF alike.

Hand-off views
--------------

``make views`` writes the views of each level from its routed final
database into ``build/views/LEVEL/``, the shard's first, since the top's
timing model reads the shard's. The GDS of each level is checked to hold the
level's own cell and the layout of every hardened block in it, so a top
streamed without the shards' GDS is refused.

===================================  ===========================================================
file                                 contents
===================================  ===========================================================
``LEVEL.gds``                        GDS of the routed layout, the top's with the shards merged
``LEVEL.lef``                        abstract, with each used layer blocked over the die
``LEVEL_SS.lib``, ``_TT``, ``_FF``   timing model at each corner, functional mode
``LEVEL.v``                          netlist without taps, fill and decap cells
``LEVEL_physical.v``                 netlist with every cell and the supply connections
``LEVEL_SS.spef``, ``_TT``, ``_FF``  parasitics of the flow's extraction, the same in all three, since
                                     ASAP7's extraction rules hold one process corner
``LEVEL_func.sdc``, ``_shift.sdc``   constraints of each mode as the timer read them at SS
``LEVEL.def``                        routed DEF
``pin_order_LEVEL.rst``              pin order, also kept as the level's pin order document
``LEVEL_ports_SS.txt``               port registers and their clock latency at SS
``manifest.txt``                     digest of every file, the database and the commit
===================================  ===========================================================

The views of both levels have been built, the shard's from the routed
database of run 6 and the top's from that of run 8. The kit has no layout
for the SRAM macros, so they are empty cells in both GDS files.

Node store
----------

The current ASAP7 memory release withdraws ``fakeram_256x128``, which held
the node store of each shard at two nodes per word. Each shard now uses four
``fakeram_256x64``, node i in bank i[1:0] at word i[9:2], at unchanged
latency and throughput (Haar-TWE node-store banking). No netlist, library
list or flow platform of the block names the withdrawn shape, and the flow
runs on a copy of the platform made at build time without it.

=====================  ================  ============================
macro                  count per shard   use
=====================  ================  ============================
``fakeram_256x64``     4                 node store
``fakeram7_256x34``    4                 bucket records
``fakeram7_256x32``    1                 fine slot heads
``fakeram7_64x21``     1                 coarse slot heads
=====================  ================  ============================

The kit's simulation models of these shapes OR the write data into the
array. Simulations of the block must use our own models, which overwrite.
