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
to GDS, and both are signed off: the shard's sign-off (run 86) and the
top's (run 87) give SIGNOFF PASS with 28 and 29 checks.

Everything here comes from the layouts of release 2.5 unless a section
says otherwise. The shard was laid out in run 83 and signed off in run 86,
and the top was laid out in run 84 on that shard and signed off in run 87,
both with the flow at commit b0b6af7. Flat timing and our own clock and
scan checks were run on these layouts. Runs are numbered as in the table of
runs.

The shard's netlist has 20,761 cells. It was synthesized from the RTL at
03c596b, and the shard's sign-off proves it equal to the RTL freeze of
release 2.5 (0ff5b37), which only reorders declarations in the link pipe.
The outlines (the shard 181.872 x 85.590 um) are held at those of release
2.0, which the shard's size script takes as its arguments, and the pin
rules, the power grids and the clock trunk are unchanged from release 2.3.
The shard's constraints carry a model of the chip at the shard's boundary, a
second delay on each output and scan input beside the port's budget and the
top's own loads on the outputs (section `Shard timing model`_). The buffers
at the shard's ports are placed on their pins, and each scan chain starts
and ends at the flops nearest its pins.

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
``cmd_valid``, ``cmd_data``    in   720 / 5,000  356         133.1 to 137.6  71.5 to 77.8    +106.4     +10.7
``cmd_ready``                  out  720 / 5,000  356         136.2           71.5 to 77.8    +69.5      +119.4
``del_valid``, ``del_data``    out  500 / 5,000  576         302.1 to 304.5  196.9 to 199.6  +76.2      +235.5
``del_ready``                  in   500 / 5,000  576         303.6           196.9 to 199.6  +1.5       +22.8
=============================  ===  ===========  ==========  ==============  ==============  =========  =========

The latency is the late arrival of the rising edge at each port's register,
counted from the ``clk`` pin. At SS it is that of the top's pin order, which
is written from the routed top of run 84, and at FF that of our own clock
check of run 84, by register group (``cmd_*`` and ``del_*``). For
comparison, flat timing of runs 83 and 84 puts the mean arrival over the
top's 2,863 registers 394.5 ps after the pin at SS and 242.0 ps at FF, each
register taken midway between its early and late edge.

The slacks are those of functional mode, each the worst over the port's
bits. They come from the slack check of the top's sign-off (run 87), which
lists the worst path into every
register and out of every output. For an output that is the port's own
path, and for an input it is the port's path wherever the input starts its
register's worst path.

``del_ready`` has the least setup of the block. Its register takes the
edge 304 ps after the pin and the minimum outside delay is 0, so the hold
repair puts twelve buffers (about 470 ps at SS) between the pin and the skid
register, and the path keeps only +1.5 ps of its 576 ps inside. The chip
has no room to spare beyond the 500 ps on this input.

In scan shift these ports keep at least 4,390.5 ps of setup at SS
(``del_ready``), and their hold is the same as in functional mode. Because
both modes count from the pin (review row L1), ``cmd_ready``'s output hold
in shift mode has +230.6 ps at SS and +119.4 ps at FF.

The scan ports and both resets count from the mean clock arrival at the
registers, through a reference register, as the pin order states. In
functional mode the resets are bounded to 500 ps from the pin to their
synchronizers and have no hold check, and the scan ports get a fifth of
the cycle outside. The slacks below come from the same slack check,
setup at SS in each mode and hold at FF.

=================  ======  ==============  ============  ==============  ===================  =========
port               clock   func, max /     shift, max /  latency at SS   setup at SS, func /  hold at
                           min (ps)        min (ps)      (ps)            shift (ps)           FF (ps)
=================  ======  ==============  ============  ==============  ===================  =========
``scan_in[8:0]``   clk     in 222.2 / 0    in 5,000 / 0  79.2 to 443.5   +277.8 / +4,389.0    +6.1
``scan_out[8:0]``  clk     out 222.2 / 0   out 5,000 /   79.2 to 443.8   +204.2 / +4,315.4    +92.9
                                           0
``scan_in[9]``     tb_clk  in 1,280 / 0    in 5,000 / 0  57.1            +4,987.2 / +4,867.2  +14.4
``scan_out[9]``    tb_clk  out 1,280 / 0   out 5,000 /   57.2            +4,906.5 / +4,786.5  +67.1
                                           0
``rst_n``          clk     in 0 / 0        in 5,000 / 0  265.1           +21.1 / +4,140.0     +48.7,
                                                                                              shift
``tb_rst_n``       tb_clk  in 0 / 0        in 5,000 / 0  56.7            +358.9 / +4,661.2    +11.5,
                                                                                              shift
``scan_en``        clk     held at 0       in 5,000 / 0  none            shift only,          +9.0,
                                                                         +3,536.9             shift
``test_mode``      clk     held at 0       held at 1     none
=================  ======  ==============  ============  ==============  ===================  =========

The latency given for ``scan_in[k]`` and ``scan_out[k]`` (k from 0 to 7)
is that of shard k's ``clk`` pin, since the chain ends lie inside the
shards. Our clock checks give no FF latency for these ports. The least
hold among them is that of ``scan_in[8]`` into the first flop of chain 8
(+6.1 ps at FF, in both modes), which is also the top's worst hold path.
Its register takes the edge 444 ps after the pin, and the sign-off counts
the port from the reference register's early edge without the common path
credit that the router's timer gives, which is why the top's hold is
repaired to 10 ps (Haar-TWE plan, section Size). Inside the block the worst
hold path keeps +9.5 ps at FF, a scan link between two record buffer
entries of the delete merge.

Inside each shard every port is registered. The shard's budgets count from
the mean clock arrival at its registers, which the shard's sign-off (run
86) puts 195.8 ps after the shard's ``clk`` pin at SS and 107.0 ps at FF.
They are set port by port from the top's measured share (Haar-TWE plan,
section Shard port budgets), and the shard's sign-off adds a model of the
chip at the ports (section `Shard timing model`_). The budgets come from
``make shard-budgets`` and the late arrival at SS from the shard's pin
order, written from run 83's routed shard. The pin order itself lists each
delay with the model's second delay added (``req_credit`` out 880 / -23).
The slacks are those of the shard's sign-off (run 86) in functional mode,
each the worst path that starts or ends at a bit of the port, and they
include the model's second delay on the outputs and scan inputs. The FF
latency is that of our own clock check of run 83, by register group
(``req_*``, ``exp_*``). The slack check lists only the worst path into each
register, and the worst setup path into the register of ``exp_credit``
starts at the shard's reset register (+630.3 ps), so the check gives no
setup for the port itself.

=================  ===  =================  ==============  ==============  ==============  =========  =========
shard port         dir  func, max / min    shift, max /    latency at SS   latency at FF   setup at   hold at
                        (ps)               min (ps)        (ps)            (ps)            SS (ps)    FF (ps)
=================  ===  =================  ==============  ==============  ==============  =========  =========
``rst_n``          in   295 / 0            as func         206.2           114.9           +602.4     +17.6
``tick``           in   270 / 0            as func         205.5           113.8           +635.5     +14.5
``req_valid``      in   245 / -5           as func         206.0           109.2 to 114.7  +656.4     +10.7
``req_data``       in   275 / -5           as func         204.2 to 208.4  109.2 to 114.7  +607.5     +9.6
``exp_credit``     in   245 / -5           as func         207.1           110.7 to 127.1  none       +11.9
``req_credit``     out  865 / 0            as func         207.8           109.2 to 114.7  +53.6      +24.6
``exp_valid``      out  520 / -5           as func         225.5           110.7 to 127.1  +358.7     +28.7
``exp_data``       out  645 / -60          as func         209.7 to 221.1  110.7 to 127.1  +63.1      +23.1
``init_done``      out  765 / -15          as func         211.4           122.5           +121.1     +23.4
``scan_in[0]``     in   875 / 0            5,650 / 0       212.0                           +21.1      +9.9
``scan_in[3:1]``   in   580 / 0            5,040 / 0       211.0 to 212.1                  +314.5     +9.9
``scan_out[2:0]``  out  580 / 0            5,040 / 0       211.0 to 211.1                  +292.1     +40.8
``scan_out[3]``    out  840 / -5           5,620 / -5      211.0                           +56.4      +33.6
``scan_en``        in   held at 0          held at 1
``test_mode``      in   held at 0          held at 1
=================  ===  =================  ==============  ==============  ==============  =========  =========

Outputs name the required time before the end of the cycle. In run 86 the
shard's worst setup at SS is +20.2 ps in functional mode, from the wheel
heads' ``pending`` flag to the tracker's candidate index. The chain end
``scan_in[0]`` follows at +21.1 ps with the model's 15 ps on its 875 ps
budget, and the read data of the coarse-head macro into the address of
node bank 0 at +22.9 ps. The shard's worst hold at FF is +7.8 ps, a scan
link between two tracker entries, and at a port it is +9.6 ps
(``req_data[42]``). In scan shift its worst setup at SS is +4,135.1 ps, at
``scan_in[0]``. That path runs through the port buffer and three hold
buffers to the first flop's scan input, and at FF it is the shard's worst
setup path (+108.4 ps). Our clock checks give no FF latency for the shard's
scan ports.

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
frozen RTL (0ff5b37) finds every port known from the third edge and the
shard outputs from the seventh. With ``test_mode`` high the reset synchronizers
are bypassed, so both resets act directly.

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
0-7    chain k runs through shard k's four chains      ``clk``     3,230   as shifted
       (807, 808, 807 and 808 flops)                                       in
8      the top's ``clk`` flops                         ``clk``     2,851   inverted
9      the top's ``tb_clk`` flops                      ``tb_clk``  5       inverted
=====  ==============================================  ==========  ======  ============

``scan_in[k]`` enters and ``scan_out[k]`` leaves chain k. Inside a shard,
chains 0 and 2 invert the pattern and chains 1 and 3 pass it unchanged, so
each top chain through a shard inverts twice and a pattern comes out as it
was shifted in. Every flop of the block is on a chain except the reset and
timebase synchronizers (14 flops in the top). A load of the longest chain
takes 3,230 shift cycles, 32.30 us at 100 MHz.

Each shard chain starts at the flop nearest its ``scan_in`` pin and ends at
the flop nearest its ``scan_out`` pin. In run 83 the first flops lie 7.8 to
8.7 um from their pins and the last flops 8.7 to 16.2 um (Haar-TWE plan,
section Scan). Our scan shift check traced every chain pin to pin in the
final netlists of runs 83 and 84 and shifted a pattern through each one,
with the lengths and inversions above (top chains of 3,230 flops eight
times, 2,851 and 5).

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
       0.288 um wide at a 5.4 um pitch      each supply, 990 points a supply        (3.3 mV) on VSS (run 86)
       for each supply, across the core
top    137 M9 straps of VDD and 138 of      the parent's bumps: 16 um pads 43.2 um  1.68% (11.7 mV) on VDD and 1.61%
       VSS, 1.6 um wide at a 5.4 um pitch   apart for each supply in four rows, 68  (11.2 mV) on VSS (run 87)
       for each supply, across the die      of VDD and 64 of VSS
=====  ===================================  ======================================  =====================================

The shard's drops come from the sign-off command's static drop check (run
86) on the routed shard of run 83, fed at the 990 points a supply where the
top's M7 straps land on its M6 pins. Its worst points lie at the
coarse-head macro (VDD) and the fine-head macro (VSS). The top's drop check
(run 87) is fed at the bumps and carries each shard as 49.3 mW at its
instance. Its worst points lie in the spine at the clock trunk between
shards 2 and 6 (VDD) and over shard 5 (VSS).

The power check gives 49.3 mW a shard on its own workload run (run 86),
44.1 mW of it in the macros, at TT. The top's sign-off (run 87) gives
398.3 mW for the block on the top's workload run, 3.8 mW of it in the top's
own logic, with each shard counted at the 49.3 mW of its own run. The
macro power is the specification's estimate (2.5 mW a 256x64, 1.6 a
256x34, 1.5 a 256x32, 0.6 a 64x21), so power and the drops are estimates.

The percentages are the check's own, taken of the typical corner's 0.7 V,
and each level passes its share there. Against the 0.63 V of the SS corner
the shard drops 0.41% on VDD and 0.53% on VSS and the top 1.9% and 1.8%,
within its 2% share. The two levels together drop 2.3% on each rail, within
the 3% budget.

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
u_shard_0    north  0          97.470  FS           79.2            267.8             153.9
u_shard_1    north  184.032    97.470  FS           179.0           363.9             219.6
u_shard_2    north  377.568    97.470  FS           293.3           469.0             293.0
u_shard_3    north  561.600    97.470  FS           379.3           543.1             345.7
u_shard_4    south  0          0       N            79.2            267.8             153.9
u_shard_5    south  184.032    0       N            177.7           362.3             218.1
u_shard_6    south  377.568    0       N            293.7           469.5             293.4
u_shard_7    south  561.600    0       N            379.3           543.1             345.7
===========  =====  =========  ======  ===========  ==============  ================  ================

The positions are the placement origins in the routed top of run 84 (DEF
``FIXED``), and each shard is 181.872 x 85.590 um. The clock columns count
from the block's ``clk`` pin on the routed top. The ``clk`` pin column is
the late arrival of the rising edge, from the top's pin order of run 84.
The mean columns are flat timing's ``flat latency`` lines of runs 83 and
84, the mean over the shard's 3,240 registers and macros, each taken midway
between its early and late edge. Within every shard these spread over about
40 ps at SS (258.5 to 298.4 ps in shard 0) and 24 ps at FF (143.1 to
167.3 ps). At FF our own clock check of run 84 puts the eight ``clk`` pins
between 51.1 and 258.6 ps.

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
the views of run 83 hold, and the chip can read the top's model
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
  two files are identical, and not checked on the later shards). The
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
They were not measured on the tops of releases 2.4 and 2.5.

With the model in place flat timing of runs 83 and 84 meets its split in
every mode and corner (section `Flat timing`_). The port table (``make
port-gap``) sets each port bit of the shard alone against the worst of its
eight instances in flat timing. On the layouts of runs 83 and 84
(``runs/port_gap_2_5``) it finds 106 of 936 port bits more than 1 ps worse
inside the shard in flat timing than alone, all at SS: ``exp_data`` by up to
14.8 ps (hold) in shard 7 and ``scan_out`` by up to 7.9 ps in shift mode.
The model's values were measured on a trial of release 2.3 and have not been
written again (``make port-gap-model``).

The port table times the shard alone in the router's timer, which counts
an output's setup from the reference register's early arrival and its hold
from the late one, and credits the clock path that the output's register
shares with the reference. The sign-off's timer counts an output's setup
from the reference's late arrival and its hold from the early one, with no
credit. ``make port-gap`` therefore also sets each output's own sign-off
slack against flat timing. On the layouts of runs 83 and 84 the shard
alone reads kinder than flat timing against those slacks on 328 of 404
output bits, by up to 9.7 ps at FF hold and 26.8 ps at SS (``exp_data``
hold in both). The model keeps the router's reading, and this gap stays
open.

Flat timing
-----------

Our flat timing of runs 83 and 84 reads both levels' routed netlists and
SPEF with the top's clock tree propagated into every shard, and splits every
path through a shard pin at the pin. Against the shard's budgets it reports
the margin beyond the pin (the top's side) and inside it (the shard's side).
Every flat path meets, and so does the split, in both modes at both corners,
so every shard port keeps its budget on both sides.

=====  ============  ===========  ============================  ============================
mode   setup at SS   hold at FF   setup margins at SS, beyond   hold margins at FF, beyond
       (ps)          (ps)         / inside a shard pin (ps)     / inside a shard pin (ps)
=====  ============  ===========  ============================  ============================
func   +1.3          +7.8         89.8 / 25.9                   6.8 / 12.7
shift  +817.7        +7.8         89.8 / 2,043.4                6.8 / 12.7
=====  ============  ===========  ============================  ============================

Hold at SS (+24.0 ps) and setup at FF (+199.7 ps in functional mode) also
meet. The margins are the least over all paths through the shard pins. For
setup at SS they are 89.8 ps beyond the pin on paths from the top into a
shard (``req_valid`` of shard 7) and 147.8 ps on paths out of a shard
(``scan_out[3]`` of shard 3), and inside the shard 25.9 ps on the way in
(``scan_in[0]`` of shard 7) and 35.0 ps on the way out (``req_credit`` of
shard 3). For hold at FF they are 6.8 ps beyond the pin on the way in
(``req_data[33]`` of shard 3) and 17.9 ps on the way out (``init_done`` of
shard 0), and inside the shard 12.7 ps (``scan_in[0]`` of shard 7) and
15.1 ps (``exp_data[24]`` of shard 7).

The worst flat setup path is the top's ``del_ready`` into the delete
merge's skid register, +1.3 ps at SS, where the top's sign-off reads
+1.5 ps. In every shard the path from the wheel heads' ``pending`` flag to
the tracker's candidate index keeps +19.6 or +19.7 ps of setup at SS, where
the shard's own sign-off reads +20.2 ps, and a scan link between two
tracker entries keeps +7.8 ps of hold at FF, the worst flat hold path. In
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

The views of these layouts are those written from the routed databases of
run 83 (the shard) and run 84 (the top). The shard's manifest names commit
b0b6af7, and the top's names 1df8f81, which changes only the list of open
items after b0b6af7. The final DEFs have the digests ``52e79d39`` for the
shard and ``d0f62d1a`` for the top, the same as the DEFs of the views. The
sign-offs of runs 86 and 87 read these DEFs, the top's with the shard's
timing views and GDS of run 83. The kit has no layout for the SRAM macros,
so they are empty cells in both GDS files.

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
