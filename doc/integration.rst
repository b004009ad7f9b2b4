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
to GDS. The shard passed sign-off in run 62 (SIGNOFF PASS, 28 checks).
The top passed its sign-off of the same layouts in run 63 (SIGNOFF
PASS, 29 checks).

Everything here comes from the layouts of release 2.3 unless a section
says otherwise. Both levels were laid out in run 61 (flow at commit
04f2d88), which also wrote the views of both levels, and flat timing and
the port table were run on those layouts. The shard was signed off in run 62
and the top in run 63. Runs are numbered as in the table of runs, where
runs 49 to 60 are the trials that led to run 61.

Release 2.3 holds the shard's own sign-off to what the shard sees in the
chip. On the layouts of release 2.2 flat timing read ``scan_in[0]`` (setup
at SS) and ``exp_data[27]`` (hold at FF) of shard 3 0.3 ps inside their
budgets, while the shard alone met both (review row C5). The shard's
constraints now carry a model of the chip at the shard's boundary, a second
delay on each output and scan input beside the port's budget and the top's
own loads on the outputs (section `Shard timing model`_). The buffers at the
shard's ports are placed on their pins, and each scan chain starts and ends
at the flops nearest its pins (review row S2). The shard's synthesized
netlist is that of release 2.2, and so are the outlines (the shard
181.872 x 85.590 um), the pin rules, the power grids and the clock trunk.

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
``cmd_valid``, ``cmd_data``    in   720 / 5,000  356         133.1 to 135.3  70.8 to 74.5    +84.4      +9.6
``cmd_ready``                  out  720 / 5,000  356         133.4           70.8 to 74.5    +88.0      +110.1
``del_valid``, ``del_data``    out  500 / 5,000  576         282.6 to 283.3  185.2 to 185.9  +93.8      +223.8
``del_ready``                  in   500 / 5,000  576         283.3           185.2 to 185.9  +109.2     +12.9
=============================  ===  ===========  ==========  ==============  ==============  =========  =========

The latency is the late arrival of the rising edge at each port's register,
counted from the ``clk`` pin. At SS it is that of the top's pin order, which
is written from the routed top of run 61, and at FF that of our own clock
check of run 61, by register group (``cmd_*`` and ``del_*``). For comparison, flat timing of run 61 puts the mean arrival over
the top's 2,863 registers 369.8 ps after the pin at SS and 227.3 ps at FF,
each register taken midway between its early and late edge.

The slacks are those of functional mode, each the worst over the port's
bits. They come from the sign-off command's slack check of the top (run
63), which lists the worst path into every register and out of every
output. For an output that is the port's own path, and for an input it is
the port's path wherever the input starts its register's worst path.

In scan shift these ports keep at least 4,482.8 ps of setup at SS
(``del_data``), and their hold is the same as in functional mode. Because
both modes count from the pin (review row L1), ``cmd_ready``'s output hold
in shift mode has +216.0 ps at SS and +110.1 ps at FF.

The scan ports and both resets count from the mean clock arrival at the
registers, through a reference register, as the pin order states. In
functional mode the resets are bounded to 500 ps from the pin to their
synchronizers and have no hold check, and the scan ports get a fifth of
the cycle outside. The slacks below come from the same slack check of run
63, setup at SS in each mode and hold at FF.

=================  ======  ==============  ============  ==============  ===================  =========
port               clock   func, max /     shift, max /  latency at SS   setup at SS, func /  hold at
                           min (ps)        min (ps)      (ps)            shift (ps)           FF (ps)
=================  ======  ==============  ============  ==============  ===================  =========
``scan_in[8:0]``   clk     in 222.2 / 0    in 5,000 / 0  78.1 to 404.7   +292.2 / +4,403.4    +2.2
``scan_out[8:0]``  clk     out 222.2 / 0   out 5,000 /   78.1 to 401.3   +186.0 / +4,297.2    +86.8
                                           0
``scan_in[9]``     tb_clk  in 1,280 / 0    in 5,000 / 0  56.8            +4,991.4 / +4,871.4  +12.2
``scan_out[9]``    tb_clk  out 1,280 / 0   out 5,000 /   57.1            +4,893.3 / +4,773.3  +71.1
                                           0
``rst_n``          clk     in 0 / 0        in 5,000 / 0  251.4           +44.2 / +4,129.2     +44.2,
                                                                                              shift
``tb_rst_n``       tb_clk  in 0 / 0        in 5,000 / 0  56.8            +350.3 / +4,618.5    +14.5,
                                                                                              shift
``scan_en``        clk     held at 0       in 5,000 / 0  none            shift only,          +31.7,
                                                                         +3,420.8             shift
``test_mode``      clk     held at 0       held at 1     none
=================  ======  ==============  ============  ==============  ===================  =========

The latency given for ``scan_in[k]`` and ``scan_out[k]`` (k from 0 to 7)
is that of shard k's ``clk`` pin, since the chain ends lie inside the
shards. Our clock checks give no FF latency for these ports. The hold of
``scan_in[8]`` into the first flop of top chain 8 (+2.2 ps at FF, in both
modes) is the top's worst hold path in run 63.

Inside each shard every port is registered. The shard's budgets count from
the mean clock arrival at its registers, which the shard's sign-off (run
62) puts 194.6 ps after the shard's ``clk`` pin at SS and 105.7 ps at FF.
They are set port by port from the top's measured share (Haar-TWE plan,
section Shard port budgets), and the shard's sign-off adds a model of the
chip at the ports (section `Shard timing model`_). The budgets and the late
arrival at SS come from the shard's pin order, written from run 61's routed
shard. The slacks are those of the shard's sign-off (run 62) in functional
mode, each the worst path that starts or ends at a bit of the port, and
they include the model's second delay on the outputs and scan inputs. The
registers of ``tick``, ``req_valid`` and ``exp_credit`` have their worst
setup path from the shard's reset register, so the sign-off lists no setup
path from these three pins. Their setup figures (in parentheses) are those
of the port table of run 61, which times the shard alone in the router's
timer. The FF latency is that of our own clock check of run 61, by
register group (``req_*``, ``exp_*``).

=================  ===  =================  ==============  ==============  ==============  =========  =========
shard port         dir  func, max / min    shift, max /    latency at SS   latency at FF   setup at   hold at
                        (ps)               min (ps)        (ps)            (ps)            SS (ps)    FF (ps)
=================  ===  =================  ==============  ==============  ==============  =========  =========
``rst_n``          in   295 / 0            as func         211.6           115.8           +603.9     +18.9
``tick``           in   270 / 0            as func         211.8           116.0           (+644.5)   +10.6
``req_valid``      in   245 / -5           as func         205.0           112.5 to 114.2  (+663.2)   +10.2
``req_data``       in   275 / -5           as func         204.9 to 206.8  112.5 to 114.2  +607.6     +8.3
``exp_credit``     in   245 / -5           as func         208.4           109.4 to 120.2  (+637.0)   +23.1
``req_credit``     out  865 / 0            as func         206.2           112.5 to 114.2  +40.6      +30.6
``exp_valid``      out  520 / -5           as func         218.3           109.4 to 120.2  +349.1     +29.2
``exp_data``       out  645 / -60          as func         206.9 to 213.2  109.4 to 120.2  +66.1      +23.3
``init_done``      out  765 / -15          as func         206.7           114.2           +76.9      +48.8
``scan_in[0]``     in   875 / 0            5,650 / 0       207.9                           +30.2      +9.8
``scan_in[3:1]``   in   580 / 0            5,040 / 0       206.4 to 207.7                  +315.3     +10.3
``scan_out[2:0]``  out  580 / 0            5,040 / 0       206.2 to 206.4                  +313.5     +37.3
``scan_out[3]``    out  840 / -5           5,620 / -5      207.7                           +65.2      +28.0
``scan_en``        in   held at 0          held at 1
``test_mode``      in   held at 0          held at 1
=================  ===  =================  ==============  ==============  ==============  =========  =========

Outputs name the required time before the end of the cycle. In run 62 the
shard's worst setup at SS is +23.3 ps in functional mode, on the node loop
from the read data of bank 3 to the address of bank 1, and its worst hold
at FF is +8.2 ps. In scan shift its worst setup at SS is +4,144.2 ps, at
``scan_in[0]``. The chain end ``scan_in[0]`` keeps +30.2 ps of functional
setup at SS with the model's 15 ps on its 875 ps budget. Its path runs
through three hold buffers and the port buffer to the first flop's scan
input, and at FF it is the shard's worst setup path (+110.5 ps). Our clock
checks give no FF latency for the shard's scan ports.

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
on both clocks. The constraints give it one input delay, against ``clk``, and
in scan shift that delay also times the ``tb_clk`` flops, since both clocks
then run at the same 100 MHz period.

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
each top chain through a shard inverts once. Every flop of the block is on a
chain except the reset and timebase synchronizers (14 flops in the top). A
load of the longest chain takes 3,097 shift cycles, 30.97 us at 100 MHz.

Since release 2.3 each shard chain starts at the flop nearest its
``scan_in`` pin and ends at the flop nearest its ``scan_out`` pin. In run
61 the first flops lie 6.8 to 8.7 um from their pins and the last flops 9.7
to 15.6 um, and the chain lengths are unchanged (Haar-TWE plan, section
Scan). Our scan shift check traced every chain pin to pin in the final
netlists of run 61 and shifted a pattern through each one, with the lengths
and inversions above (shard chains 774, 774, 774 and 775 flops, chain 3
inverted; top chains 3,097 eight times, 2,851 and 5).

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
       0.288 um wide at a 5.4 um pitch      each supply, 990 points a supply        (3.3 mV) on VSS (run 62)
       for each supply, across the core
top    137 M9 straps of VDD and 138 of      the parent's bumps: 16 um pads 43.2 um  1.91% (13.3 mV) on VDD and 1.59%
       VSS, 1.6 um wide at a 5.4 um pitch   apart for each supply in four rows, 68  (11.1 mV) on VSS (run 63)
       for each supply, across the die      of VDD and 64 of VSS
=====  ===================================  ======================================  =====================================

Both drops come from the sign-off command's static drop check on the routed
layouts of run 61. The shard (run 62) is fed at the 990 points a supply
where the top's M7 straps land on its M6 pins, and the top (run 63) carries
every shard's power. The shard's worst points lie at the coarse-head macro
(VDD) and the fine-head macro (VSS), the top's at a buffer of the clock
trunk on the spine (VDD) and over shard 5 (VSS). The power check gives
48.9 mW a shard on its own workload run (run 62), 44.1 mW of it in the
macros, and 394.5 mW for the block (run 63), at TT. The macro power is the
specification's estimate (2.5 mW a 256x64, 1.6 a 256x34, 1.5 a 256x32, 0.6 a
64x21), so power and both drops are estimates.

The percentages are the check's own, taken of the typical corner's 0.7 V,
and both levels pass their shares there. Against the 0.63 V of the SS corner
the top's VDD drop is 2.1%, above its 2% share, and its VSS drop 1.8%. The
two levels together drop 16.0 mV on VDD and 14.5 mV on VSS, 2.5% and 2.3% of
0.63 V, within the 3% of each rail.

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
u_shard_0    north  0          97.470  FS           78.1            265.1             151.6
u_shard_1    north  184.032    97.470  FS           174.2           356.2             214.7
u_shard_2    north  377.568    97.470  FS           280.3           455.0             283.1
u_shard_3    north  561.600    97.470  FS           368.7           532.0             338.2
u_shard_4    south  0          0       N            78.1            265.1             151.6
u_shard_5    south  184.032    0       N            173.5           355.4             214.0
u_shard_6    south  377.568    0       N            280.2           454.9             282.9
u_shard_7    south  561.600    0       N            368.7           532.0             338.2
===========  =====  =========  ======  ===========  ==============  ================  ================

The positions are the placement origins in the routed top of run 61 (DEF
``FIXED``), and each shard is 181.872 x 85.590 um. The clock columns count
from the block's ``clk`` pin on the routed top. The ``clk`` pin column is
the late arrival of the rising edge, from the top's pin order of run 61.
The mean columns are flat timing's ``flat latency`` lines of run 61, the
mean over the shard's 3,107 registers and macros, each taken midway between
its early and late edge. Within every shard these spread over about 30 ps at
SS (258.9 to 288.9 ps in shard 0) and 14 ps at FF (145.7 to 159.5 ps). At
FF our own clock check of run 61 puts the eight ``clk`` pins between 50.3
and 251.9 ps.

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
run 61 wrote from the routed shard, and the chip can read the top's model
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
  below and without it (checked at FF on run 61, where the two files are
  identical). The chip's timer adds its own clock, drivers, loads and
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

With the model in place flat timing of run 61 meets its split in every
mode and corner (section `Flat timing`_), and run 61's port table
(``make port-gap``, ``runs/port_gap_2_3``) finds 12 of 936 port bits more
than 1 ps worse inside the shard in flat timing than alone, against 406 on
release 2.2's layouts. They are six bits, each in both modes, all at SS.
The table's parts are alone minus flat, in ps, and the gap is their sum
less the model's delay that the session of the shard alone applied:

=================  =====  =========  =====  ======  =====  ====  ======  ====  ====  =====
port               check  instance   gap    derate  tree   crpr  margin  pin   data  model
=================  =====  =========  =====  ======  =====  ====  ======  ====  ====  =====
``init_done``      hold   shard 7    6.4    23.6    -16.8  16.3  0.0     0.8   5.6   23
``req_credit``     hold   shard 7    3.9    23.6    -16.8  16.3  0.0     0.7   3.1   23
``scan_in[0]``     setup  shard 3    2.7    23.6    -16.8  0.0   10.4    -1.2  1.6   15
``exp_data[7]``    hold   shard 3    2.4    23.6    -16.8  7.2   0.0     0.6   10.9  23
``exp_data[15]``   hold   shard 3    2.4    23.6    -16.8  7.2   0.0     0.5   10.8  23
``exp_data[16]``   hold   shard 3    1.6    23.6    -16.8  7.2   0.0     0.6   10.1  23
=================  =====  =========  =====  ======  =====  ====  ======  ====  ====  =====

Note that the port table's sessions of the shard alone take the model's
values as the flow does, so at SS they apply the FF hold value of 23 ps to
the outputs, where the shard's sign-off at SS applies 27 ps. Against 27 ps
only ``init_done`` (2.4 ps) and ``scan_in[0]`` (2.7 ps) would stay more than
1 ps apart. The outputs differ in their common path credit, 16.3 ps at
``init_done`` and ``req_credit`` against 7.2 ps at ``exp_data``, whose
registers share less of the shard's tree with the reference register, and
in the data part at hold, where the 4 fF floor keeps the shard's load above
the top's least load. At ``scan_in[0]`` the flop's setup time is 10.4 ps
longer in flat timing, where the pin's net carries the top's wire (11.1 fF
against 0.7 fF alone). The other inputs read worse alone than in flat
timing, since flat timing credits the clock path that the top's launching
register and the shard's register share.

The port table takes the shard alone from the router's timer, which counts
an output's setup from the reference register's early arrival and its hold
from the late one, and credits the clock path that the output's register
shares with the reference. The sign-off's timer counts an output's setup
from the reference's late arrival and its hold from the early one, with no
credit. ``make port-gap`` therefore also sets each output's own sign-off
slack of run 62 against flat timing. Against those slacks the shard alone
reads kinder than flat timing on 346 of 404 output bits, by up to 8.0 ps at
FF hold (``exp_data``) and 23.7 ps at SS (``exp_data`` hold, which has
155 ps to spare). A model taken against the sign-off's own slacks would add
about 40 ps of setup at SS and 34 ps of hold at FF to the outputs, instead
of 15 and 23 ps. Release 2.3 keeps the model of the router's reading, and
this gap stays open.

Flat timing
-----------

Our flat timing of run 61 reads both levels' routed netlists and SPEF with
the top's clock tree propagated into every shard, and splits every path
through a shard pin at the pin. Against the shard's budgets it reports the
margin beyond the pin (the top's side) and inside it (the shard's side).
Every flat path meets, and so does the split, in both modes at both
corners, so every shard port keeps its budget on both sides. Release 2.2
missed the split by 0.3 ps inside shard 3 (``scan_in[0]`` and
``exp_data[27]``).

=====  ============  ===========  ============================  ============================
mode   setup at SS   hold at FF   setup margins at SS, beyond   hold margins at FF, beyond
       (ps)          (ps)         / inside a shard pin (ps)     / inside a shard pin (ps)
=====  ============  ===========  ============================  ============================
func   +14.3         +4.3         76.5 / 26.6                   12.7 / 12.8
shift  +799.9        +4.3         76.5 / 1,971.6                12.7 / 12.8
=====  ============  ===========  ============================  ============================

Hold at SS (+22.6 ps) and setup at FF (+206.5 ps in functional mode) also
meet. The margins are the least over all paths through the shard pins. For
setup at SS they are 76.5 ps beyond the pin on paths from the top into a
shard (``req_valid`` of shard 6) and 131.2 ps on paths out of a shard, and
inside the shard 26.6 ps on the way in (``scan_in[0]`` of shard 3) and
34.3 ps on the way out (``req_credit`` of shard 6). For hold at FF they are
12.7 ps beyond the pin (``req_data[57]`` of shard 3) and 15.6 ps, and
inside the shard 12.8 ps (``scan_in[0]`` of shard 7) and 17.3 ps
(``exp_data[2]`` of shard 7). The worst flat setup path at SS is the top's
``rst_n`` into the first stage of its synchronizer, which is bounded by a
maximum delay rather than the cycle, and the worst hold path at FF is a
scan link between two record buffer entries of the delete merge. Inside
every shard the worst paths keep +22.0 ps of setup at SS, from the link
pipe to the enable of a tracker entry's clock gate, and +8.2 ps of hold at
FF. In functional mode the 96 chain-link checks of the eight shards are
taken out by their false path.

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

The views handed over are those that run 61 wrote for both levels from their
routed databases. Both manifests name commit defab6e with local changes. The
commits that follow it up to 04f2d88 add the routed repair's swap of SLVT
cells to LVT, which run 61 used. The final DEFs have the digests
``7457a343`` for the shard and ``3b16b38c`` for the top, the same as the
DEFs of the views. The sign-offs of runs 62 and 63 read the same DEFs, and
the top's read the shard's timing views and GDS of run 61. The kit has no
layout for the SRAM macros, so they are empty cells in both GDS files.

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
