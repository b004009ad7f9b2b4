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
to GDS. The shard passed sign-off in run 45 (SIGNOFF PASS, 28 checks) and
the top in run 46 (SIGNOFF PASS, 29 checks).

Everything here comes from the final layouts of release 2.2. Both levels
were laid out in run 44 (commit d4bc1b0) and signed off in runs 45 (the
shard) and 46 (the top). Run 44 also wrote the views of both levels and ran
our own checks of both levels and flat timing. Runs are numbered as in the
table of runs.

Release 2.2 laid out both levels again with fewer of the buffers that the
layout flow adds, since the flow now repairs hold only at the ends that miss
and setup only on failing paths (Haar-TWE plan, section Size). After routing
it repairs hold and setup once more on the parasitics that sign-off
extracts, and its final report reads those parasitics too, so the views and
flat timing see what sign-off sees. The outlines, pins, power grids, clock
trunk and scan chains are those of release 2.1.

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
86.796 to 96.300 um), at a 0.144 um step with ``clk`` between ``cmd_valid``
and ``cmd_ready``. The north and south pins stand centred on the middle
channel between shard columns 1 and 2 (x near 371.7 um), at a 0.192 um
step, the north row from 367.020 to 376.428 um and the south row from
369.420 to 374.028 um. The east edge has no pins. Signals inside the block
use M2 to M7, and M7 is the only signal layer over the shards.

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

The command and delete budgets count from the ``clk`` pin in both modes,
with the clock's latency inside the block included, since that is the edge
the chip sees. In functional mode the inside share is the 1,111 ps period
less the outside delay and 35 ps of setup uncertainty. For an output the
latency to its register comes out of that share, and for an input it is
added to it. The port registers therefore hang on early taps of the top's
clock trunk, the command port's at the root beside the ``clk`` pin and the
delete port's at the trunk node under the north middle channel. In scan
shift the same ports get half the 100 MHz cycle outside, still counted from
the pin. The minimum outside delay is 0 on every port.

=============================  ===  ===========  ==========  ==============  ==============  =========  =========
port                           dir  outside,     inside      latency at SS   latency at FF   setup at   hold at
                                    func /       from the    (ps)            (ps)            SS (ps)    FF (ps)
                                    shift (ps)   pin (ps)
=============================  ===  ===========  ==========  ==============  ==============  =========  =========
``cmd_valid``, ``cmd_data``    in   720 / 5,000  356         132.4 to 135.2  71.6 to 75.9    +101.7     +8.2
``cmd_ready``                  out  720 / 5,000  356         134.2           71.6 to 75.9    +96.8      +108.9
``del_valid``, ``del_data``    out  500 / 5,000  576         297.4 to 300.2  195.2 to 198.3  +73.4      +234.6
``del_ready``                  in   500 / 5,000  576         299.8           195.2 to 198.3  +124.4     +15.8
=============================  ===  ===========  ==========  ==============  ==============  =========  =========

The latency is the late arrival of the rising edge at each port's register,
counted from the ``clk`` pin. At SS it is that of the top's pin order, which
run 44 wrote from the routed top. At FF it comes from our own clock check
of run 44, which gives it for each port's whole register group (``cmd_*``
and ``del_*``). For comparison, the top's 2,870 registers see the edge
412.6 ps after the pin on average at SS and 254.9 ps at FF in the same
check.

The slacks are those of functional mode, each the worst over the port's
bits. The sign-off command's slack check (run 46) lists the worst path into
every register and out of every output. For an output that is the port's
own path, and for an input it is the port's path wherever the input starts
its register's worst path. These lists give every slack of the table, and
our own timing agrees with each of them: OpenROAD's timer on run 46's
sign-off database and extraction, with the same libraries and constraints,
reporting the worst path from or to each port.

In scan shift these ports keep at least 4,462.4 ps of setup at SS, and
their hold is the same as in functional mode. Because both modes count
from the pin (review row L1), ``cmd_ready``'s output hold in shift mode has
+208.0 ps at SS and +108.9 ps at FF, and nothing about it is open.

The scan ports and both resets count from the mean clock arrival at the
registers, through a reference register, as the pin order states. In
functional mode the resets are bounded to 500 ps from the pin to their
synchronizers and have no hold check, and the scan ports get a fifth of
the cycle outside. The slacks below come from the same slack check of run
46, setup at SS in each mode and hold at FF.

=================  ======  ==============  ============  ==============  ===================  =========
port               clock   func, max /     shift, max /  latency at SS   setup at SS, func /  hold at
                           min (ps)        min (ps)      (ps)            shift (ps)           FF (ps)
=================  ======  ==============  ============  ==============  ===================  =========
``scan_in[8:0]``   clk     in 222.2 / 0    in 5,000 / 0  79.2 to 412.3   +266.4 / +4,377.6    +4.9
``scan_out[8:0]``  clk     out 222.2 / 0   out 5,000 /   79.2 to 408.9   +253.2 / +4,364.4    +79.2
                                           0
``scan_in[9]``     tb_clk  in 1,280 / 0    in 5,000 / 0  62.5            +4,991.8 / +4,871.8  +9.9
``scan_out[9]``    tb_clk  out 1,280 / 0   out 5,000 /   62.7            +4,914.6 / +4,794.6  +63.1
                                           0
``rst_n``          clk     in 0 / 0        in 5,000 / 0  260.6           +37.5 / +4,112.2     +45.9,
                                                                                              shift
``tb_rst_n``       tb_clk  in 0 / 0        in 5,000 / 0  62.4            +360.6 / +4,629.3    +8.6,
                                                                                              shift
``scan_en``        clk     held at 0       in 5,000 / 0  none            shift only,          +6.4,
                                                                         +3,383.8             shift
``test_mode``      clk     held at 0       held at 1     none
=================  ======  ==============  ============  ==============  ===================  =========

The latency given for ``scan_in[k]`` and ``scan_out[k]`` (k from 0 to 7)
is that of shard k's ``clk`` pin, since the chain ends lie inside the
shards. Our clock checks give no FF latency for these ports.

Inside each shard every port is registered. The shard's budgets count from
the mean clock arrival at its registers, 203.5 ps after the shard's ``clk``
pin at SS and 110.9 ps at FF in our own clock check of run 44, and they are
set port by port from the top's measured share (Haar-TWE plan, section
Shard port budgets). The budgets and the late arrival at SS come from the
shard's pin order, the FF latency from the same clock check, by register
group (``req_*``, ``exp_*``), and the slacks from the shard's own slack
check of run 45 in functional mode. Each shard input meets one register,
but the registers of ``tick``, ``req_valid`` and ``exp_credit`` have their
worst setup path from the shard's reset register, so their setup slack at
SS comes from our own timing of run 45's sign-off database, made the same
way as that of the top's ports above.

=================  ===  =================  ==============  ==============  ==============  =========  =========
shard port         dir  func, max / min    shift, max /    latency at SS   latency at FF   setup at   hold at
                        (ps)               min (ps)        (ps)            (ps)            SS (ps)    FF (ps)
=================  ===  =================  ==============  ==============  ==============  =========  =========
``rst_n``          in   295 / 0            as func         198.0           108.8           +627.9     +10.6
``tick``           in   270 / 0            as func         205.1           111.5           +640.3     +12.4
``req_valid``      in   245 / -5           as func         205.2           108.6 to 111.6  +659.8     +10.8
``req_data``       in   275 / -5           as func         197.5 to 200.3  108.6 to 111.6  +614.5     +6.9
``exp_credit``     in   245 / -5           as func         197.1           108.5 to 115.3  +677.0     +7.6
``req_credit``     out  865 / 0            as func         198.4           108.6 to 111.6  +66.3      +55.4
``exp_valid``      out  520 / -5           as func         208.4           108.5 to 115.3  +395.6     +50.1
``exp_data``       out  645 / -60          as func         196.2 to 203.1  108.5 to 115.3  +106.6     +30.4
``init_done``      out  765 / -15          as func         198.8           110.0           +104.8     +65.5
``scan_in[0]``     in   875 / 0            5,650 / 0       198.3                           +12.7      +26.0
``scan_in[3:1]``   in   580 / 0            5,040 / 0       202.9 to 204.8                  +298.8     +13.2
``scan_out[2:0]``  out  580 / 0            5,040 / 0       198.7 to 204.1                  +147.9     +69.7
``scan_out[3]``    out  840 / -5           5,620 / -5      196.2                           +97.8      +46.0
``scan_en``        in   held at 0          held at 1
``test_mode``      in   held at 0          held at 1
=================  ===  =================  ==============  ==============  ==============  =========  =========

Outputs name the required time before the end of the cycle. The shard's
worst setup path of all is the chain end ``scan_in[0]`` into the shift
input of its first flop. In scan shift the chain ports keep at least
4,126.7 ps of setup (``scan_in[0]``), and every other shard port keeps the
functional budget within the 10,000 ps cycle. Our clock checks give no FF
latency for the shard's scan ports.

The top clocks the registers that drive a shard column at that shard's
``clk`` pin plus the shard's insertion delay, read from the shard's timing
model, so that both ends of a crossing see the edge together (Haar-TWE plan,
section Clocking).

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
the seventh (run 44). With ``test_mode`` high the reset synchronizers are
bypassed, so both resets act directly.

Scan and test
-------------

In functional mode ``scan_en`` and ``test_mode`` must be 0. In scan shift
both are 1 and both clocks run at 100 MHz. With ``scan_en`` and ``test_mode``
high the SRAM macros are held idle. ``scan_en`` drives flops and clock gates
on both clocks and is timed against each.

=====  ==============================================  ==========  ======  ============
chain  contents                                        clock       flops   pattern out
=====  ==============================================  ==========  ======  ============
0-7    chain k runs through shard k's four chains      ``clk``     3,097   inverted
       (774, 774, 774 and 775 flops)
8      the top's ``clk`` flops                         ``clk``     2,851   inverted
9      the top's ``tb_clk`` flops                      ``tb_clk``  5       inverted
=====  ==============================================  ==========  ======  ============

``scan_in[k]`` enters and ``scan_out[k]`` leaves chain k. Inside a shard,
chains 0 to 2 pass the pattern through unchanged and chain 3 inverts it, so
each top chain through a shard inverts once. Our scan shift check of run 44
traced every chain pin to pin in the final netlists of both levels and
shifted a pattern through each one, with the lengths and inversions above.
Every flop of the block is on a chain except the reset and timebase
synchronizers (14 flops in the top). A load of the longest chain takes
3,097 shift cycles, 30.97 us at 100 MHz.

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
shard  15 M6 straps of VDD and 15 of VSS,   the top's M7 straps, every 2.7 um for   0.37% (2.61 mV)     0.47% (3.32 mV)
       0.288 um wide at a 5.4 um pitch      each supply, 990 points a supply
       for each supply, across the core
top    137 M9 straps of VDD and 138 of      the parent's bumps: 16 um pads 43.2 um  1.59% (11.1 mV)     1.59% (11.2 mV)
       VSS, 1.6 um wide at a 5.4 um pitch   apart for each supply in four rows, 68
       for each supply, across the die      of VDD and 64 of VSS
=====  ===================================  ======================================  ==================  ==================

Both drops come from the sign-off command's static drop check on the routed
layouts of release 2.2. The shard's is that of run 45, fed at the points
where the top's M7 straps land on its M6 pins (990 a supply, written by
``make shard-sources``, which gives the same points from the top of run 44
as from that of release 2.1). The top's is that of run 46, with every
shard's power. The power check gives 48.9 mW a shard on its own workload
run (run 45) and 394.8 mW for the block (run 46), at TT. The macro power is
the specification's estimate (2.5 mW a 256x64, 1.6 a 256x34, 1.5 a 256x32,
0.6 a 64x21), so power and both drops are estimates. The percentages are
the check's own, taken of 0.7 V. Added, the two levels drop 13.7 mV on VDD
and 14.5 mV on VSS, 2.2% and 2.3% of 0.63 V. Against the 0.63 V of the SS
corner the top's drop alone is 1.77% on each rail, within its 2% share.

Shards in the top
-----------------

The shards stand flush with the die edges in two rows of four about the
11.88 um spine, with channels of 2.160, 11.664 and 2.160 um between the
columns. The north row is mirrored about the x axis (DEF orientation FS), so
that its pins face south to the spine like those of the south row (N). Each
shard's ``clk`` pin lies at the middle of its spine edge, 90.924 um from the
shard's west side.

===========  =====  =========  ======  ===========  ================  ==================
instance     row    x (um)     y (um)  orientation  ``clk`` pin at    shard registers at
                                                    SS (ps)           SS, mean (ps)
===========  =====  =========  ======  ===========  ================  ==================
u_shard_0    north  0          97.470  FS           79.2              260.0
u_shard_1    north  184.032    97.470  FS           175.9             351.9
u_shard_2    north  377.568    97.470  FS           290.0             457.4
u_shard_3    north  561.600    97.470  FS           373.3             529.8
u_shard_4    south  0          0       N            79.2              260.1
u_shard_5    south  184.032    0       N            175.9             351.8
u_shard_6    south  377.568    0       N            290.0             457.5
u_shard_7    south  561.600    0       N            373.3             529.8
===========  =====  =========  ======  ===========  ================  ==================

The positions are the placement origins in the routed top of run 44 (DEF
``FIXED``), and each shard is 181.872 x 85.590 um. The clock columns count
the late arrival of the rising edge from the block's ``clk`` pin on the
routed top: at each shard's ``clk`` pin from run 44's port report of the
top views, and on average over the shard's registers and macros from flat
timing of run 44. At FF our own clock check of run 44 puts the eight
``clk`` pins between 51.5 and 256.3 ps.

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
the top's constraints these are the timebase crossing's bound and its hold
exception and the functional false path through the chain links, all of
which lie between the block's own registers.

The top's flow reads the shard through budget views written from the
shard's port budgets (Haar-TWE plan, section Budget views for the top's
flow). The top's sign-off reads the shard's real timing models, those that
run 44 wrote from the routed shard, and the chip can read the top's model
the same way. For flat timing, read each level's netlist and SPEF, the
shard's with ``read_spef -path u_shard_k``. Every path that runs through an
SRAM rests on the kit's typical-only view with a 10% derate, so it is an
estimate at SS and FF alike.

Flat timing
-----------

Our flat timing of run 44 reads both levels' routed netlists and SPEF with
the top's clock tree propagated into every shard, and splits every path
through a shard pin at the pin. Against the shard's budgets it reports the
margin beyond the pin (the top's side) and inside it (the shard's side).
Every flat path meets, but the split fails. Two shard ports miss their
budget inside the shard by 0.3 ps, both in shard 3: ``scan_in[0]`` for setup
at SS in functional mode, and ``exp_data[27]`` for hold at FF in both modes.
Every margin beyond a shard pin is positive, so the top keeps its side of
every budget.

=====  ============  ===========  ============================  ============================
mode   setup at SS   hold at FF   setup margins at SS, beyond   hold margins at FF, beyond
       (ps)          (ps)         / inside a shard pin (ps)     / inside a shard pin (ps)
=====  ============  ===========  ============================  ============================
func   +19.9         +3.8         72.3 / -0.3                   4.3 / -0.3
shift  +812.2        +3.8         72.3 / 1,974.1                4.3 / -0.3
=====  ============  ===========  ============================  ============================

Hold at SS (+14.6 ps) and setup at FF (+206.0 ps in functional mode) also
meet. The thinnest margins beyond a pin are setup at ``req_data[41]`` of
shard 2 and hold at ``tick`` of shard 3. The worst flat setup path at SS is
the reset input ``rst_n`` into its synchronizer against its 500 ps bound,
and the worst hold path at FF runs from the ingress head register into a
request word of dispatch port 4. In functional mode the 96 chain-link checks
of the eight shards are taken out by their false path.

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
``LEVEL_SS.spef``, ``_TT``, ``_FF``  parasitics of sign-off's extraction of the final DEF, the same
                                     in all three, since ASAP7's extraction rules hold one process
                                     corner
``LEVEL_func.sdc``, ``_shift.sdc``   constraints of each mode as the timer read them at SS
``LEVEL_no_drivers.sdc``             the constraints that the timing models were written from, with
                                     the files that they source
``LEVEL.def``                        routed DEF
``pin_order_LEVEL.rst``              pin order, also kept as the level's pin order document
``LEVEL_ports_SS.txt``               port registers and their clock latency at SS
``manifest.txt``                     digest of every file, the database and the commit
===================================  ===========================================================

The views handed over are those that run 44 wrote for both levels from
their routed databases. The run built in the working tree before the
shard's last flow settings were committed as d4bc1b0, so both manifests
name commit b781cd2 with local changes. The final DEFs have the digests
``dc661503`` for the shard and ``5eda02fa`` for the top, the same as the
DEFs of the views, and the shard's sign-off (run 45) read the same DEF, so
the views describe exactly the layouts of run 44. The kit
has no layout for the SRAM macros, so they are empty cells in both GDS
files.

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
