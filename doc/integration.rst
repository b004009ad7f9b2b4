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
to GDS. The shard passed sign-off in run 75 (SIGNOFF PASS, 28 checks).
The top passed its sign-off of the same layouts in run 76 (SIGNOFF PASS,
29 checks).

Everything here comes from the layouts of release 2.4 unless a section
says otherwise. The shard was laid out in run 71 (flow at commit ed541c5)
and signed off in run 75, and the top was laid out in run 74 (commit
e796d35) on that shard and signed off in run 76. Flat timing and our own
clock and scan checks were run on these layouts. Runs are numbered as in
the table of runs.

The shard's netlist is that of the RTL freeze of release 2.4 (f4ab573),
19,721 cells. The outlines (the shard 181.872 x 85.590 um) are held at
those of release 2.0, which the shard's size script takes as its arguments,
and the pin rules, the power grids and the clock trunk are unchanged from
release 2.3. The shard's constraints carry a model of the chip at the
shard's boundary, a second delay on each output and scan input beside the
port's budget and the top's own loads on the outputs (section `Shard timing
model`_). The buffers at the shard's ports are placed on their pins, and
each scan chain starts and ends at the flops nearest its pins.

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
``cmd_valid``, ``cmd_data``    in   720 / 5,000  356         133.3 to 135.3  71.8 to 75.2    +98.7      +7.9
``cmd_ready``                  out  720 / 5,000  356         135.3           71.8 to 75.2    +71.2      +118.0
``del_valid``, ``del_data``    out  500 / 5,000  576         283.7 to 284.5  185.3 to 186.3  +98.8      +223.5
``del_ready``                  in   500 / 5,000  576         284.0           185.3 to 186.3  +105.8     +10.6
=============================  ===  ===========  ==========  ==============  ==============  =========  =========

The latency is the late arrival of the rising edge at each port's register,
counted from the ``clk`` pin. At SS it is that of the top's pin order, which
is written from the routed top of run 74, and at FF that of our own clock
check of run 74, by register group (``cmd_*`` and ``del_*``). For
comparison, flat timing of run 74 puts the mean arrival over the top's 2,863
registers 382.7 ps after the pin at SS and 235.8 ps at FF, each register
taken midway between its early and late edge.

The slacks are those of functional mode, each the worst over the port's
bits. They come from the sign-off command's slack check of the top (run
76), which lists the worst path into every register and out of every
output. For an output that is the port's own path, and for an input it is
the port's path wherever the input starts its register's worst path.

In scan shift these ports keep at least 4,487.8 ps of setup at SS
(``del_valid``), and their hold is the same as in functional mode. Because
both modes count from the pin (review row L1), ``cmd_ready``'s output hold
in shift mode has +228.9 ps at SS and +118.0 ps at FF.

The scan ports and both resets count from the mean clock arrival at the
registers, through a reference register, as the pin order states. In
functional mode the resets are bounded to 500 ps from the pin to their
synchronizers and have no hold check, and the scan ports get a fifth of
the cycle outside. The slacks below come from the same slack check of run
76, setup at SS in each mode and hold at FF.

=================  ======  ==============  ============  ==============  ===================  =========
port               clock   func, max /     shift, max /  latency at SS   setup at SS, func /  hold at
                           min (ps)        min (ps)      (ps)            shift (ps)           FF (ps)
=================  ======  ==============  ============  ==============  ===================  =========
``scan_in[8:0]``   clk     in 222.2 / 0    in 5,000 / 0  77.3 to 397.9   +276.5 / +4,387.7    +47.3
``scan_out[8:0]``  clk     out 222.2 / 0   out 5,000 /   77.3 to 398.4   +173.1 / +4,284.3    +78.5
                                           0
``scan_in[9]``     tb_clk  in 1,280 / 0    in 5,000 / 0  57.5            +4,992.8 / +4,872.8  +12.0
``scan_out[9]``    tb_clk  out 1,280 / 0   out 5,000 /   57.4            +4,883.0 / +4,763.0  +73.2
                                           0
``rst_n``          clk     in 0 / 0        in 5,000 / 0  252.1           +32.9 / +4,111.9     +51.5,
                                                                                              shift
``tb_rst_n``       tb_clk  in 0 / 0        in 5,000 / 0  57.1            +343.4 / +4,609.9    +16.7,
                                                                                              shift
``scan_en``        clk     held at 0       in 5,000 / 0  none            shift only,          +16.3,
                                                                         +3,422.9             shift
``test_mode``      clk     held at 0       held at 1     none
=================  ======  ==============  ============  ==============  ===================  =========

The latency given for ``scan_in[k]`` and ``scan_out[k]`` (k from 0 to 7)
is that of shard k's ``clk`` pin, since the chain ends lie inside the
shards. Our clock checks give no FF latency for these ports. The least
hold among them is that of ``scan_in[5]`` into shard 5's ``scan_in[0]``
(+47.3 ps at FF, in both modes). The top's worst hold path in run 76 lies
inside the block, from a record register of the dispatch into a record
buffer entry of the delete merge (+5.7 ps at FF).

Inside each shard every port is registered. The shard's budgets count from
the mean clock arrival at its registers, which the shard's sign-off (run
75) puts 194.4 ps after the shard's ``clk`` pin at SS and 107.2 ps at FF.
They are set port by port from the top's measured share (Haar-TWE plan,
section Shard port budgets), and the shard's sign-off adds a model of the
chip at the ports (section `Shard timing model`_). The budgets come from
``make shard-budgets`` and the late arrival at SS from the shard's pin
order, written from run 71's routed shard. The pin order itself lists each
delay with the model's second delay added (``req_credit`` out 880 / -23).
The slacks are those of the shard's sign-off (run 75) in functional mode,
each the worst path that starts or ends at a bit of the port, and they
include the model's second delay on the outputs and scan inputs. The
registers of ``tick`` and ``req_valid`` have their worst setup path at SS
from the shard's reset register, so the sign-off lists no setup path at SS
from these two pins. The port table of run 74 (``runs/port_gap_2_4``),
which times them alone, gives them over 640 ps of setup at SS. At FF they
keep +723.7 and +745.8 ps. The FF latency is that of our own clock
check of run 71, by register group (``req_*``, ``exp_*``).

=================  ===  =================  ==============  ==============  ==============  =========  =========
shard port         dir  func, max / min    shift, max /    latency at SS   latency at FF   setup at   hold at
                        (ps)               min (ps)        (ps)            (ps)            SS (ps)    FF (ps)
=================  ===  =================  ==============  ==============  ==============  =========  =========
``rst_n``          in   295 / 0            as func         205.3           111.9           +627.4     +11.3
``tick``           in   270 / 0            as func         216.0           119.5           not        +11.5
                                                                                           measured
``req_valid``      in   245 / -5           as func         205.4           111.4 to 112.8  not        +11.9
                                                                                           measured
``req_data``       in   275 / -5           as func         204.6 to 206.4  111.4 to 112.8  +612.1     +7.3
``exp_credit``     in   245 / -5           as func         215.4           115.7 to 124.7  +656.1     +10.2
``req_credit``     out  865 / 0            as func         205.7           111.4 to 112.8  +26.4      +30.8
``exp_valid``      out  520 / -5           as func         216.0           115.7 to 124.7  +374.3     +32.5
``exp_data``       out  645 / -60          as func         205.5 to 214.9  115.7 to 124.7  +82.9      +25.7
``init_done``      out  765 / -15          as func         205.8           116.1           +85.2      +35.7
``scan_in[0]``     in   875 / 0            5,650 / 0       206.8                           +32.9      +8.3
``scan_in[3:1]``   in   580 / 0            5,040 / 0       206.8 to 207.6                  +324.7     +8.3
``scan_out[2:0]``  out  580 / 0            5,040 / 0       207.6 to 207.7                  +282.8     +26.3
``scan_out[3]``    out  840 / -5           5,620 / -5      208.2                           +66.1      +30.0
``scan_en``        in   held at 0          held at 1
``test_mode``      in   held at 0          held at 1
=================  ===  =================  ==============  ==============  ==============  =========  =========

Outputs name the required time before the end of the cycle. In run 75 the
shard's worst setup at SS is +23.3 ps in functional mode, from the read
data of the fine-head macro to the address of node bank 2, with the node
loop from bank 3's read data to the address of bank 0 at the same figure.
Its worst hold at FF is +7.3 ps, at ``req_data[40]``. In scan shift its
worst setup at SS is +4,146.9 ps, at ``scan_in[0]``. The chain end
``scan_in[0]`` keeps +32.9 ps of functional setup at SS with the model's
15 ps on its 875 ps budget. Its path runs through the port buffer and two
hold buffers to the first flop's scan input, and at FF it is the shard's
worst setup path (+112.9 ps). Our clock checks give no FF latency for the
shard's scan ports.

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
RTL of release 2.4 finds every port known from the third edge and the
shard outputs from the seventh. With ``test_mode`` high the reset synchronizers are
bypassed, so both resets act directly.

Scan and test
-------------

In functional mode ``scan_en`` and ``test_mode`` must be 0. In scan shift
both are 1 and both clocks run at 100 MHz. With ``scan_en`` and ``test_mode``
high the SRAM macros are held idle. ``scan_en`` drives flops and clock gates
on both clocks. The constraints give it one input delay, against ``clk``, and
in scan shift that delay also times the ``tb_clk`` flops, since both clocks
then run at the same 100 MHz period.

=====  ==============================================  ==========  ======  ============
chain  contents                                        clock       flops   pattern out
=====  ==============================================  ==========  ======  ============
0-7    chain k runs through shard k's four chains      ``clk``     3,101   inverted
       (775, 775, 775 and 776 flops)
8      the top's ``clk`` flops                         ``clk``     2,851   inverted
9      the top's ``tb_clk`` flops                      ``tb_clk``  5       inverted
=====  ==============================================  ==========  ======  ============

``scan_in[k]`` enters and ``scan_out[k]`` leaves chain k. Inside a shard,
chains 0 to 2 invert the pattern and chain 3 passes it through unchanged, so
each top chain through a shard inverts three times, which leaves it
inverted. Every flop of the block is on a chain except the reset and
timebase synchronizers (14 flops in the top). A load of the longest chain
takes 3,101 shift cycles, 31.01 us at 100 MHz.

Each shard chain starts at the flop nearest its ``scan_in`` pin and ends at
the flop nearest its ``scan_out`` pin. In run 71 the first flops lie 6.8 to
7.4 um from their pins and the last flops 8.7 to 10.7 um (Haar-TWE plan,
section Scan). Our scan shift check traced every chain pin to pin in the
final netlists of runs 71 and 74 and shifted a pattern through each one,
with the lengths and inversions above (shard chains 775, 775, 775 and 776
flops, chains 0 to 2 inverted; top chains 3,101 eight times, 2,851 and
5).

Power
-----

The block has one supply, VDD at 0.63 V at SS, and one ground, VSS. The top's
mesh is on M8 and M9, and the block's supply pins are its M9 straps. The
abstract also marks short pieces of M1, M2, M7 and M8 where rails and straps
end at the die edge, and the chip should connect to the M9 straps only. The
3% static drop budget of each rail is split as 1% in the shard and 2% at
the top, since the drops of the two levels add.

=====  ===================================  ======================================  =====================================
level  supply pins                          fed from                                static drop (run)
=====  ===================================  ======================================  =====================================
shard  15 M6 straps of VDD and 15 of VSS,   the top's M7 straps, every 2.7 um for   0.37% (2.6 mV) on VDD and 0.47%
       0.288 um wide at a 5.4 um pitch      each supply, 990 points a supply        (3.3 mV) on VSS (run 75)
       for each supply, across the core
top    137 M9 straps of VDD and 138 of      the parent's bumps: 16 um pads 43.2 um  1.59% (11.1 mV) on VDD and 1.59%
       VSS, 1.6 um wide at a 5.4 um pitch   apart for each supply in four rows, 68  (11.2 mV) on VSS (run 76)
       for each supply, across the die      of VDD and 64 of VSS
=====  ===================================  ======================================  =====================================

Both drops come from the sign-off command's static drop check on the routed
layouts of runs 71 and 74. The shard (run 75) is fed at the 990 points a
supply where the top's M7 straps land on its M6 pins, and the top (run 76)
carries every shard's power. The shard's worst points lie at the
coarse-head macro (VDD) and the fine-head macro (VSS), the top's over
shard 2 (VDD) and shard 5 (VSS). The power check gives 48.9 mW a shard on
its own workload run (run 75), 44.1 mW of it in the macros, and
395.1 mW for the block (run 76), at TT. The macro power is the
specification's estimate (2.5 mW a 256x64, 1.6 a 256x34, 1.5 a 256x32, 0.6 a
64x21), so power and both drops are estimates.

The percentages are the check's own, taken of the typical corner's 0.7 V,
and both levels pass their shares there. Against the 0.63 V of the SS
corner the top drops 1.8% on each rail, within its 2% share. The two levels
together drop 13.8 mV on VDD and 14.5 mV on VSS, 2.2% and 2.3% of 0.63 V,
within the 3% of each rail.

Shards in the top
-----------------

The shards stand flush with the die edges in two rows of four about the
11.88 um spine, with channels of 2.160, 11.664 and 2.160 um between the
columns. The north row is mirrored about the x axis (DEF orientation FS), so
that its pins face south to the spine like those of the south row (N). Each
shard's ``clk`` pin lies at the middle of its spine edge, 90.924 um from the
shard's west side.

===========  =====  =========  ======  ===========  ==============  ================  ================
instance     row    x (um)     y (um)  orientation  ``clk`` pin at  shard registers   shard registers
                                                    SS (ps)         at SS, mean (ps)  at FF, mean (ps)
===========  =====  =========  ======  ===========  ==============  ================  ================
u_shard_0    north  0          97.470  FS           77.3            266.6             153.7
u_shard_1    north  184.032    97.470  FS           170.4           355.2             214.4
u_shard_2    north  377.568    97.470  FS           286.0           462.6             290.2
u_shard_3    north  561.600    97.470  FS           372.7           538.0             344.2
u_shard_4    south  0          0       N            77.3            266.6             153.7
u_shard_5    south  184.032    0       N            170.3           355.2             214.3
u_shard_6    south  377.568    0       N            286.3           463.0             290.6
u_shard_7    south  561.600    0       N            372.7           538.0             344.2
===========  =====  =========  ======  ===========  ==============  ================  ================

The positions are the placement origins in the routed top of run 74 (DEF
``FIXED``), and each shard is 181.872 x 85.590 um. The clock columns count
from the block's ``clk`` pin on the routed top. The ``clk`` pin column is
the late arrival of the rising edge, from the top's pin order of run 74.
The mean columns are flat timing's ``flat latency`` lines of run 74, the
mean over the shard's 3,111 registers and macros, each taken midway between
its early and late edge. Within every shard these spread over about 32 ps at
SS (259.9 to 291.6 ps in shard 0) and 28 ps at FF (145.9 to 173.4 ps). At
FF our own clock check of run 74 puts the eight ``clk`` pins between 49.9
and 255.7 ps.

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
the views of run 71 hold, and the chip can read the top's model
the same way. For flat timing, read each level's netlist and SPEF, the
shard's with ``read_spef -path u_shard_k``. Every path that runs through an
SRAM rests on the kit's typical-only view with a 10% derate, so it is an
estimate at SS and FF alike.

Shard timing model
------------------

The shard is signed off alone and placed eight times, so its own sign-off
must describe it as the chip sees it. Three timings of the shard's ports are
involved.

* The timing views (a Liberty model at each corner and the LEF abstract)
  hold the shard's own timing. A timing model reads neither port delays nor
  loads, so the Liberty files come out the same with the boundary model
  below and without it (checked at FF on release 2.3's shard, where the
  two files are identical, and not checked again on release 2.4's). The
  chip's timer adds its own clock, drivers, loads and
  derates at the shard pins, as flat timing does.
* The shard's own sign-off adds the boundary model to its constraints, so
  that the shard alone is never kinder than the chip. The mode SDCs written
  with the views (``twe_shard_func.sdc`` and ``twe_shard_shift.sdc``) carry
  it as well.
* Flat timing reads both levels' netlists with the top's parasitics and
  clock tree. It is the reference for both of the others.

Flat timing reads an output's path with the top's part of the clock derated,
with no credit for the clock path that the launching register shares with
the shard's reference register, and with the driver and wire at the pin
counted beyond the port. The boundary model adds those parts to the delays
of every output and of the scan inputs, as a second delay (``-add_delay``)
beside the port's budget and against the same reference register. The
budgets stay those of ``make shard-budgets``, and no register's own paths
carry the model. The scan inputs take it because the top launches them from
its own ports or from another shard, with no clock path in common with the
shard's register. The other inputs are launched by top registers that share
the shard's clock path. Flat timing credits that path, so these inputs
already read worse alone and need nothing. Each value is the worst sum of
the parts over the eight shards at its corner and check, plus 2 ps and
rounded up (``make port-gap-model``, written from the port table of run 57,
a trial of release 2.3). The values stand in
``constraints/twe_shard_boundary.sdc``:

======  ==========================  ==============================
corner  outputs, setup / hold (ps)  scan inputs, setup / hold (ps)
======  ==========================  ==============================
SS      15 / 27                     15 / 4
FF      16 / 23                     15 / 0
======  ==========================  ==============================

The worst parts behind them were 25.0 ps for output hold at SS
(``exp_data[38]`` of shard 7) and 12.5 ps for scan input setup at SS
(``scan_in[0]`` of shard 3). The shard's sign-off takes each corner's own
values. The flow, like the session that writes the views' mode SDCs, takes
setup from SS and hold from FF, so ``twe_shard_func.sdc`` gives
``req_credit`` a minimum delay of -23 ps where the sign-off at SS sets
-27 ps.

Once the clock tree stands, each output also carries the top's own load
beyond the pin: the most over the eight shards and a bus's bits for setup,
the least for hold, and never less than the 4 fF that the constraints set
on every output. Synthesis keeps 4 fF, so the netlist stays that of the RTL
freeze.

=================  =======================  =======================  ==============
output             top's load, most /       least                    set, max / min
                   where (fF)                                        (fF)
=================  =======================  =======================  ==============
``exp_data[*]``    9.80, shard 7 bit 0      0.76, shard 2 bit 31     10 / 4
``exp_valid``      6.16, shard 2            0.75, shard 4            6.5 / 4
``init_done``      8.89, shard 6            0.87, shard 5            9 / 4
``req_credit``     9.99, shard 3            2.31, shard 5            10 / 4
``scan_out[2:0]``  2.03, shard 5 bit 1      1.00, shard 2 bit 0      4 / 4
``scan_out[3]``    8.84, shard 7            5.36, shard 0            9 / 5
=================  =======================  =======================  ==============

The loads are those of the port table of run 57, like the delays above.
They were not measured again on release 2.4's top.

With the model in place flat timing of run 74 meets its split in every
mode and corner (section `Flat timing`_). The port table (``make
port-gap``) sets each port bit of the shard alone against the worst of its
eight instances in flat timing. On release 2.4's layouts (run 74,
``runs/port_gap_2_4``) it finds 153 of 936 port bits more than 1 ps worse
inside the shard in flat timing than alone, all at SS: ``exp_data`` by up
to 20.5 ps (hold) and 17.5 ps (setup) in shard 7, most of it the common path
credit that the shard alone takes against the reference register (32.7 ps),
and ``scan_out`` by up to 11.9 ps. The model's values were measured on a
trial of release 2.3 and have not been written again from these layouts
(``make port-gap-model``).

The port table times the shard alone in the router's timer, which counts
an output's setup from the reference register's early arrival and its hold
from the late one, and credits the clock path that the output's register
shares with the reference. The sign-off's timer counts an output's setup
from the reference's late arrival and its hold from the early one, with no
credit. ``make port-gap`` therefore also sets each output's own sign-off
slack against flat timing. On release 2.4's layouts the shard alone reads
kinder than flat timing against those slacks on 374 of 404 output bits, by
up to 7.8 ps at FF hold and 23.5 ps at SS. The model keeps the router's
reading, and this gap stays open.

Flat timing
-----------

Our flat timing of run 74 reads both levels' routed netlists and SPEF with
the top's clock tree propagated into every shard, and splits every path
through a shard pin at the pin. Against the shard's budgets it reports the
margin beyond the pin (the top's side) and inside it (the shard's side).
Every flat path meets, and so does the split, in both modes at both
corners, so every shard port keeps its budget on both sides.

=====  ============  ===========  ============================  ============================
mode   setup at SS   hold at FF   setup margins at SS, beyond   hold margins at FF, beyond
       (ps)          (ps)         / inside a shard pin (ps)     / inside a shard pin (ps)
=====  ============  ===========  ============================  ============================
func   +13.5         +5.7         77.7 / 24.9                   8.7 / 8.9
shift  +804.2        +5.7         77.7 / 2,143.9                8.7 / 8.9
=====  ============  ===========  ============================  ============================

Hold at SS (+16.0 ps) and setup at FF (+202.7 ps in functional mode) also
meet. The margins are the least over all paths through the shard pins. For
setup at SS they are 77.7 ps beyond the pin on paths from the top into a
shard (``req_data[58]`` of shard 2) and 112.2 ps on paths out of a shard,
and inside the shard 37.4 ps on the way in (``scan_in[0]`` of shard 3) and
24.9 ps on the way out (``req_credit`` of shard 7). For hold at FF they are
9.3 ps beyond the pin on the way in (``req_data[57]`` of shard 3) and
8.7 ps on the way out (``scan_out[3]`` of shard 5), and inside the shard
8.9 ps (``scan_in[0]`` of shard 7) and 18.7 ps (``exp_data[13]`` of shard
7). The worst flat setup path at SS is the top's ``rst_n`` into the first
stage of its synchronizer, which is bounded by a maximum delay rather than
the cycle, and the worst hold path at FF runs from a record register of the
dispatch into a record buffer entry of the delete merge. Inside every shard
the worst paths keep +19.1 ps of setup at SS, from the link pipe to the
enable of a tracker entry's clock gate, and +8.1 ps of hold at FF. In
functional mode the 96 chain-link checks of the eight shards are taken out
by their false path.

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
                                     the files that they source (for the shard, its port budgets
                                     and boundary model)
``LEVEL.def``                        routed DEF
``pin_order_LEVEL.rst``              pin order, also kept as the level's pin order document
``LEVEL_ports_SS.txt``               port registers and their clock latency at SS
``manifest.txt``                     digest of every file, the database and the commit
===================================  ===========================================================

The views handed over are those written from the routed databases of run 71
(the shard) and run 74 (the top). The shard's manifest names commit ed541c5
and the top's names e796d35 with local changes. The final DEFs have the
digests ``dfb9f906`` for the shard and ``243b3c6b`` for the top, the same
as the DEFs of the views. The sign-offs of runs 75 and 76 read the same
DEFs, and the top's reads the shard's timing views and GDS of run 71. The
kit has no layout for the SRAM macros, so they are empty cells in both GDS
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
