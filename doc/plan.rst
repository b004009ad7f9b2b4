Haar-TWE plan
=============

Haar-TWE is the timer-wheel flow expiry and delete engine of the DPU's
stateful gateway. The DPU has four of them, one per packet-processing
cluster, and each tracks the idle timeouts of 8,192 flows. The block takes
insert, refresh, delete and configure commands from the flow-cache lookup
pipeline, keeps every live flow on a two-level timer wheel, and sends a delete
record to the flow-table update engine when a flow times out or is deleted.
It is closed on ASAP7 at 900 MHz at the SS corner (0.63 V, 100 C).

The block has two levels. The shard (``twe_shard``) is a hardened partition
placed eight times, and the top (``haar_twe``) holds the spine logic and the
eight shard instances ``u_shard_0`` to ``u_shard_7``. Everything seen at the
ports, the formats and the outcome of every race are in ``interface.rst``.
Figures marked (estimate) rest on the kit's typical-only SRAM views, the mean
cell area of the library or a wire-delay figure, and are replaced by measured
ones as the flow reaches each stage.

Data flow
---------

A command is accepted at the west edge, hashed, and carried east along the
spine to one shard. The ingress keeps a credit counter for each shard's
command queue, so no ready signal crosses the die. The shard admits the
command through its hazard tracker, updates its linked lists in the node
store, and later pops the flow when its slot comes due. Each pop reads the
flow's bucket record and sends an expiry record back to the spine, where a
round-robin merge forwards one record per cycle to the delete port on the
north edge.

====================  ============================================================================
top unit              function
====================  ============================================================================
``twe_ingress``       two-entry skid buffer at the west edge, decode, hash, per-shard credit
                      counters
``twe_dispatch``      spine bus with one register next to each shard, shard select
``twe_tick_gen``      Gray timebase counter in the ``tb_clk`` domain, synchronizer into ``clk``,
                      tick divider, tick broadcast
``twe_delete_merge``  per-shard record buffers (credit-managed), round-robin 8:1 arbiter, inverse
                      hash, two-entry output skid buffer
``twe_reset_ctrl``    reset synchronizers for both domains, port closing, stretched and registered
                      reset distribution
``twe_config``        tick divider and expiry enable, written by configure commands
====================  ============================================================================

======================  ============================================================================
shard unit              function
======================  ============================================================================
``twe_cmd_queue``       eight-entry command FIFO with bypass, one ``req_credit`` pulse per entry
                        freed
``twe_hazard_tracker``  ``TRACKER_ENTRIES`` entries, each a node index, its newest node word and its
                        owner
``twe_link_pipe``       unlink, relink and coarse-to-fine cascade over the node store and head
                        tables
``twe_wheel_heads``     fine and coarse head tables, registers for the heads of the draining fine
                        slot and the cascading coarse slot, ``T``, ``p``
``twe_expiry_popper``   drains the due fine slot, runs the cascade, reads bucket records, sends
                        expiry records
======================  ============================================================================

Memories
~~~~~~~~

Each memory sits behind a wrapper of its own, and a shard holds ten macros,
80 in the block.

====================  ===================  =====  ============  ====================================
wrapper               macro                count  size (um)     contents
====================  ===================  =====  ============  ====================================
``twe_node_store``    ``fakeram_256x64``   4      16.72 x 42.0  node i in bank i[1:0], word i[9:2]:
                                                                next, prev, level and slot,
                                                                residual, live
``twe_bucket_store``  ``fakeram7_256x34``  4      8.93 x 42.0   bucket index and key signature, same
                                                                banking
``twe_fine_heads``    ``fakeram7_256x32``  1      8.36 x 42.0   head of each fine slot
``twe_coarse_heads``  ``fakeram7_64x21``   1      5.51 x 11.2   head of each coarse slot
====================  ===================  =====  ============  ====================================

The current memory release withdraws ``fakeram_256x128``, which held the
node store at two nodes per word. The node store moves to four 256x64 banks
at unchanged latency and throughput. The banks keep the macro read latency,
and each has one port for one node per cycle where a wide macro served two
nodes through one port, so the engine's access rate does not fall. A build step copies the ASAP7
platform under ``build/`` and removes that shape, and no netlist, library list
or flow platform names it. The kit's behavioural models OR the write data into
the array, so each shape has a simulation model of our own in ``sim/`` that
overwrites and returns X on a read with ``ce_in`` low. Read data is captured in
the cycle after the read and never held on the macro's outputs.

Size
----

The requirements plan 22,000 cells per shard and 13,000 in the top's own
logic, 35,000 unique and about 189,000 placed. The tracker moves the shard
size most, at about 64 flops of pending word and a 10-bit comparator per
entry. At the first synthesis we count cells at each level and set
``TRACKER_ENTRIES`` within 8 to 24, and at least 12, to come nearest the
planned shard size. Below 12 entries a shard falls to one command per six
cycles (see `Throughput`_). We do not pad or cut function to reach the figure.

We take the mean cell area from the kit's LEF files. The 212 cells of one
threshold flavour (``asap7sc7p5t_28_R_1x_220121a.lef``) average 0.183 um² on
the 0.054 x 0.270 um site, and the L and SL files have the same footprints.
A mapped netlist has more small gates than the library list, so this is a
safe figure for the outline (estimate).

Flops per shard come to about 2,800 (estimate): 1,230 in a 16-entry tracker,
480 in the queue, 450 capturing macro read data, about 400 in the pipeline and
about 250 in port registers, wheel state and counters. The top has about
2,700 (estimate), most of them in the 32 record buffer entries (1,440), the
dispatch registers (500) and the registers next to each shard's expiry port
(370).

The fakeram inputs have 50 ps of hold at every corner, which the register
that drives them does not meet alone at FF. We expect one to three hold
buffers on each of the 540 macro inputs of a shard, about 1,000 cells beyond
the 22,000 (estimate).

Shard floorplan
---------------

Outline
~~~~~~~

The shard is a rectangle at 54% starting utilization, counting cells and
macros over the core.

============  ==========  =========================
item          area (um²)  basis
============  ==========  =========================
node store    2,809       4 x 16.72 x 42.0
bucket store  1,500       4 x 8.93 x 42.0
fine heads    351         8.36 x 42.0
coarse heads  62          5.51 x 11.2
macros        4,722
cells         4,019       22,000 x 0.183 (estimate)
core at 54%   16,187      (4,722 + 4,019) / 0.54
============  ==========  =========================

The width is set by the macro row. The ten macros stand in one row along the
south edge, flush with the core edge, in facing pairs so that each pair shares
one pin channel: bucket banks 0 and 1, node banks 0 and 1, fine and coarse
heads, node banks 2 and 3, bucket banks 2 and 3. Every fakeram has all its
pins on its west edge on M4, so the west macro of each pair is mirrored (MY)
to face its pins east into the channel. The row is 116.47 um of macros, five
channels of 8 um and four gaps of 2 um between backs, 164.47 um in all.

We take a core of 176.04 x 92.07 um (3,260 sites by 341 rows), 16,208 um²,
which puts utilization at 53.9% and leaves about 5.8 um at each end of the
macro row. The die adds 1.08 um on each side for pin access, 178.20 x 94.23 um.
With the library-mean figure this is larger than the 175 x 80 um first
guessed, and the first synthesis sets the final outline.

Pin channels
~~~~~~~~~~~~

A node pair brings 278 signal pins into its channel. In 8 um the channel has
222 tracks on M3 and 166 on M5, so the pins would take 72% if every wire left
through the channel. The macros obstruct only M1 to M4, so wires from the pins
also climb to M5 and M6 over the macro bodies, which brings the channel well
below that. The channels, the gaps, the strips at the row ends and the space
above the coarse-heads macro are placement blockages. Their rows would be
shorter than 14 um beside a macro, where the tap inserter places no taps, and
standard cells are not needed there.

Placement
~~~~~~~~~

All logic stands in the 176.04 x 50.07 um band above the macro row, at 45.6%
local density (estimate). The link engine and tracker sit above the middle
three pairs, with the node banks on either side of the heads, because the
critical loop runs from a node bank's read data through the engine to the
next access of a bank (see `Timing budgets`_). The queue and the record path
sit between the engine and the pins. Read data is captured at the top of each
channel, and the hold buffers of the macro inputs stand there too.

Pins
~~~~

Every shard pin is on the north edge, the long edge facing the spine, on M5.
The north-row copies are mirrored (MX), so their pins face south.

=====  =====================================  =====================================================
count  placement                              ports
=====  =====================================  =====================================================
1      middle of the edge                     ``clk``
63     west of the clock pin                  ``rst_n``, ``tick``, ``req_valid``, ``req_data``
49     east of the clock pin                  ``exp_valid``, ``exp_data``, ``req_credit``,
                                              ``exp_credit``, ``init_done``
10     at the two ends                        ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
123    the middle 130 um at about 1 um pitch  all
=====  =====================================  =====================================================

The shard routes on M1 to M6. Its power grid is M1 and M2 rails with M5 and M6
straps, and its supply pins are the M6 straps.

Top floorplan
-------------

The top is a rectangle with two rows of four shards about a central spine.
Shards 0 to 3 form the north row from west to east and shards 4 to 7 the south
row, so shard k and shard k + 4 face each other across the spine.

=======================  ==========  =============================================================
strip                    width (um)  contents
=======================  ==========  =============================================================
west strip               16          ingress, configuration, clock root, command pins
shard columns            4 x 178.20  one north-row and one south-row shard each
outer channels           2 x 4       between columns 0 and 1 and 2 and 3, halo only
middle channel           12          between columns 1 and 2, delete output stage (north) and tick
                                     generator, reset control and test buffers (south)
east margin              4
die width                752.80
south and north margins  2 x 4       pin jogs
rows                     2 x 94.23
spine                    12          dispatch registers, record buffers, merge, registers next to
                                     every shard port
die height               208.46
=======================  ==========  =============================================================

The die is 752.80 x 208.46 um, 0.157 mm². The top's own 13,000 cells take
about 2,400 um² (estimate), mostly in the spine, which has 9,000 um². The
record buffers of shard k are placed in the spine next to shard k, and only
the head entry of each buffer runs to the arbiter at the centre, because the
1,440 buffer flops would need about 600 um² at the centre, most of a 50 um
length of the spine. The middle channels are 12 um wide, below the 14 um at
which the tap inserter fills rows beside a macro, so the floorplan script
places their taps itself.
The west strip is wide enough for the inserter. The outer channels only
separate the shard macros and carry no cells.

Spine width
~~~~~~~~~~~

The busiest cut of the spine is just west or east of its centre. It carries
the expiry heads of four shards (4 x 46 wires), their buffer pops (4), the
command bus to the far four shards (60 data bits and four shard valids), the
request credits coming back from them (4), the reset distribution,
``init_done`` returns and scan wires of the near four shards (18), and the
tick and the configure strobe (2), about 276 wires. East-west wires in the
spine use M4 and M6, since M7 over the shards is vertical and M2 carries the
rails and cell wiring. A 12 um spine has 250 tracks on M4 and 187 on M6, so
the cut takes 63% of them. A spine at 50% would need 15 um, above the 12 um
limit, so we keep 12 um and watch the first global route. Should it overflow,
pairs of shards can share one buffer head before the centre, which halves the
record wires at the cut.

Top pins
~~~~~~~~

=====  =====  ======  =========================================================================
edge   count  layers  placement and ports
=====  =====  ======  =========================================================================
west   67     M4, M6  middle 100 um of the edge, ``clk`` level with the spine: ``clk``,
                      ``cmd_valid``, ``cmd_ready``, ``cmd_data[63:0]``
north  50     M5, M7  50 um centred on the middle channel: ``del_valid``, ``del_ready``,
                      ``del_data[47:0]``
south  25     M5, M7  50 um centred on the middle channel: ``rst_n``, ``tb_clk``, ``tb_rst_n``,
                      ``scan_en``, ``test_mode``, ``scan_in[9:0]``, ``scan_out[9:0]``
east   0
total  142
=====  =====  ======  =========================================================================

Top signals use M1 to M7, with M7 the only layer over the shards. Power uses
M8 and M9 and reaches the shards' M6 strap pins through M7.

Clocking
--------

``clk`` drives everything but the timebase counter, and ``tb_clk`` drives only
the Gray counter and its reset synchronizer. The only crossing is that counter
into ``clk`` through two-flop synchronizers, and the resets enter through
their synchronizers.

``clk`` enters on the west edge beside the command port, level with the spine.
A root buffer in the west strip feeds three branches:

* the ingress port registers (the command capture registers and the
  ``cmd_ready`` register), on an early branch that leaves the root first and
  stays in the west strip,
* the delete port registers in the north middle channel, on a branch along the
  spine and up the channel,
* a trunk along the spine, tapped at the middle of each shard column for the
  two shard clock pins there and the top registers next to those shards.

The two port branches are balanced to each other within 30 ps, because the
port registers of one clock are judged against their mean arrival. The
registers next to each shard are balanced to the shard's internal register
latency, taken from its timing view, so that every partition path is a
register, 20 to 40 um of wire and a register on matched clocks. The macros
are clocked from the register tree of their shard, not from a separate macro
tree, so their clock arrives with the engine's registers.

========================  ==========================  ============================
point                     distance from the pin (um)  latency at SS (estimate, ps)
========================  ==========================  ============================
delete port registers     430                         240
ingress port registers    50                          240, padded to match
shard 0 and 4 clock pins  105                         70
shard 3 and 7 clock pins  660                         300
registers inside a shard  pin + 150                   pin + 150
========================  ==========================  ============================

The latencies use 0.4 ps/um for a buffered clock wire at SS (a BUFx12f stage
of 33 ps driving about 120 um of double-width M5), which is an estimate until
the tree is built. Each shard's own tree stays within 30 ps of skew at its
port registers.

``rst_n``, ``tb_rst_n`` and ``tb_clk`` enter on the south edge at the middle
channel, where ``twe_reset_ctrl`` and ``twe_tick_gen`` sit. The synchronized
core reset closes both ports from registers at the ingress and in the delete
stage, and then goes out through one register in the spine next to each shard
column, so every shard enters and leaves reset in the same cycle. The tick is
broadcast through registers of the same depth.

``clk`` and ``tb_clk`` both run at 100 MHz in scan shift. ICG cells behind the
``twe_clock_gate`` wrapper gate the wide registers (queue entries, tracker
words, record buffers), with their test enable on ``scan_en``.

Timing budgets
--------------

The budgets below are at SS with 35 ps of setup uncertainty. The sign-off
check counts port delays from the mean clock arrival at the port registers.
Our own check also counts them from the ``clk`` pin, with the latency of the
port registers included, since that is what the parent sees (C4).

===========================================  ======================  ==========================  =====================  =============================
port path                                    budget (ps)             left from the mean arrival  left from the clk pin  used (estimate, ps)
===========================================  ======================  ==========================  =====================  =============================
``cmd_valid``, ``cmd_data`` to capture       1,111 - 720 - 35 = 356  280                         520                    60 wire and input buffer, 16
                                                                                                                        setup
``cmd_ready`` register to pin                356                     276                         36                     55 clock to output, 25 output
                                                                                                                        buffer
``del_valid``, ``del_data`` register to pin  1,111 - 500 - 35 = 576  476                         236                    55 + 25 + 20 wire
``del_ready`` to the skid enable             576                     470                         710                    30 wire, 60 enable tree, 16
                                                                                                                        setup
===========================================  ======================  ==========================  =====================  =============================

From the ``clk`` pin, 240 ps of latency at the port registers is lost on the
outputs and gained on the inputs. The ``cmd_ready`` margin from the pin is the
thinnest top budget. If
the built tree leaves less than 20 ps there, the fallback is to move the
delete pins and the output stage to the north-west corner, which cuts both
port branches to about 110 ps.

=============================================================  =====================================  ===================
internal path                                                  arrival (estimate, ps)                 required (ps)
=============================================================  =====================================  ===================
ingress to the dispatch register of shard 3 (660 um repeated)  240 + 54 + 360 = 654                   450 + 1,060 = 1,510
credit from shard 3 back to the ingress                        450 + 54 + 360 = 864                   240 + 1,060 = 1,300
record buffer head of shard 3 to the output stage              450 + 54 + 150 + 200 = 854             240 + 1,060 = 1,300
buffer head, arbiter and pop back to the buffer                450 + 54 + 150 + 100 + 150 + 50 = 954  450 + 1,060 = 1,510
node read to the next bank access in a shard                   about 550                              1,076
=============================================================  =====================================  ===================

Required times add the capture clock's latency to 1,060 ps (the period less
35 ps of uncertainty and 16 ps of setup).

The node loop is the shard's critical path: 218 ps of macro read (240 ps with
the 10% derate of a typical-only view), the four-way bank select, the
forwarding mux, the field update, and the route back to the macro inputs with
their 50 ps setup. That is why the node banks and the head macros sit side by
side under the engine.

Every shard port is registered inside the shard, and the top registers its end
of every shard port next to the shard. Hold is 8 ps of uncertainty, with 5%
OCV on cells and nets and 10% on the typical-only macros. SLVT is held to 28%
of the cells at each level, and LVT is free.

The Gray counter bits into the first synchronizer stage get a maximum delay
of 1.0 ns without clock latency and no hold check, so that one sample never
sees two steps. The reset pins into their synchronizers are bounded the same
way. Both have their reason written above them in the constraints.

Throughput
----------

===========  ================================================  =====================================
budget       figure                                            basis
===========  ================================================  =====================================
block input  one command per cycle                             eight shards at one in four each
                                                               carry twice the average load of one
                                                               in eight
one shard    one command per four cycles alongside expiry      admission every two cycles, two slots
                                                               in three for commands
pops         one per six cycles per shard while commands wait  eight shards offer 1.33 records per
                                                               cycle to the merge
delete port  one record per cycle                              the merge forwards one per cycle
                                                               while ``del_ready`` is high
===========  ================================================  =====================================

A refresh costs up to four node reads and four writes, and a pop two of each.
At one command in four cycles and one pop in six, each bank is busy in about
two thirds of its cycles, so bank conflicts delay single operations without
lowering the rate. Three or four operations overlap, each owning up to four
tracker entries for four to eight cycles, so 12 entries sustain one command
per four cycles and 16 leave room for pops and cascade moves. With fewer than
12, admission waits for entries and the rate falls to about one in six.

The block input holds one per cycle only if no shard queue runs out of
credits for long. ``model/queue_estimate.py`` models random shards at one
command per cycle, eight credits per shard, two cycles to the queue and three
for a credit to return. It gives 1.000 commands per cycle with each shard at
one in four, 0.9995 at one in five and 0.9915 at one in six, so the input rate
holds even when a shard is slower than planned (estimate, no pops modelled).

Commit bound
~~~~~~~~~~~~

A refresh accepted at the block input is committed to the node store within
12 cycles without contention, so that an expiry pop never follows a stale
link.

=====  ========================  ===============================================================
cycle  place                     action
=====  ========================  ===============================================================
0      west edge                 hashed command captured in the ingress register, credit taken
1      spine, next to the shard  dispatch register, up to 650 um of repeated wire (about 360 ps)
2      shard pins                shard input register
3      tracker                   admission
4      node store, heads         read X and the head of the new list
5      node store                read P, N and H
6      node store                write X, P, N and H, done if the four nodes use four banks
11     node store                last write if all four nodes share one bank (reads at 4 to 7,
                                 writes at 8 to 11)
=====  ========================  ===============================================================

These are the only registers between the port and admission.

Power and IR drop
-----------------

Macro power is taken as 2.5 mW per 256x64, 1.6 per 256x34, 1.5 per 256x32 and
0.6 per 64x21, 18.5 mW a shard. We estimate about 5 mW of logic and clock per
shard and 5 mW in the top's own logic, about 190 mW for the block, 300 mA at
0.63 V and 1.2 W/mm² (estimate, until the workload's activity gives power).

The static drop budget is 3% per rail, split as 1% (6.3 mV) in the shard and
2% (12.6 mV) at the top, since the two levels' drops add. In the shard every
M1 and M2 rail segment is 5.4 um long between M5 straps. At the estimated
current a rail segment drops about 0.1 mV, and the macros feed from M4 pins
straight into M5 straps over their bodies, so we expect the shard well inside
its 1% (estimate). At the top, M8 and M9 straps over the whole die reach the
shards' M6 strap pins through M7 at every crossing. Sign-off feeds the top at
the parent's grid points as power sources, never over every strap, and the
top's M8 and M9 pitch is set by the first static drop run against the 2%.

Scan
----

Scan is full, and every flop except the reset and timebase synchronizers is on
a chain. The flow replaces the flops with scan flops after the floorplan and
stitches the chains by location after the first global placement.

====================  =============================================  =================
chain                 contents                                       length (estimate)
====================  =============================================  =================
shard chains 0 to 3   about a quarter of the shard's flops each      700
top chain k (0 to 7)  shard k's four chains in series                2,800
top chain 8           the top's ``clk`` flops                        2,700
top chain 9           the top's ``tb_clk`` flops (the Gray counter)  4 to 8
====================  =============================================  =================

``scan_en`` gets a buffer tree of its own. With ``test_mode`` and ``scan_en``
high the macros are held idle, so that chain contents make no access. A chain
never ends on a synchronizer stage. A shift of the longest chain takes 28 us
at 100 MHz.

Verification
------------

The specification and the Python reference model come before the RTL. The
model (``model/twe_model.py``) keeps each shard as its node store and applies
every operation from one snapshot of the words that it reads, as the link
pipeline does. Its tests (``model/test_twe_model.py``, run with pytest) check
the hash against the package by simulation, the placement examples of the
interface, every wheel position and backlog, and the review cases R1, R2, R6
and C1, each also against the faulty rule it replaced.

The top-level testbench is written from the specification by another engineer
than the RTL's author. It is self-checking against the rules of
``interface.rst`` and runs in the simulator that sign-off uses.

============  ===================================  =================================================
run           prints                               what it does
============  ===================================  =================================================
workload      ``FIGURE commands_per_cycle``        random hashed commands offered every cycle, ticks
                                                   running, del_ready mostly high
shard         ``FIGURE shard_commands_per_cycle``  every command to one shard while it expires,
                                                   moving slot heads while the slot drains
burst         ``FIGURE deletes_per_cycle``         every shard expiring at once with del_ready held
                                                   high
backpressure                                       del_ready held low across many ticks, then
                                                   released, no flow early
resets                                             each reset alone at its minimum length in
                                                   mid-traffic, both together, timebase resets in
                                                   each phase of the crossing, an access in the
                                                   first cycle after each reset
hazards                                            refreshes, deletes and inserts racing pops on
                                                   slot heads, insert after pop and after delete,
                                                   repeated same-list refreshes, a one-bank refresh
wheel                                              timeouts from 16,128 to 16,383 at several T[7:0],
                                                   placements at every wheel position and under
                                                   pending ticks, a long timeout during a cascade
============  ===================================  =================================================

Assertions in the RTL check the commit bound on every run, that no request
reaches a full queue, that no record is sent without a credit, that a command
is admitted within 256 cycles of acceptance, and that an operation owns each
tracker entry that it writes. Two Murphi models under ``model/murphi`` check
the tracker protocol before ``twe_link_pipe`` is written. One covers the
operations on a wheel of three or four nodes and two slots, and one the link
pipeline cycle by cycle with its banks, tracker, forwarding and the bucket
store.

Our own scripts cover what the sign-off command does not: a scan shift
simulation through every chain, a short four-state simulation in which no
control output is unknown after reset, flat timing across both levels, the
port budgets counted from the ``clk`` pin, utilization, SLVT share, port
register skew, insertion delay, pin sides, macro orientation and the absence
of the withdrawn macro.

Open points
-----------

These figures and choices are not settled by a run yet:

* the outline of both levels, which rests on the library-mean cell area,
* the clock latencies and the ``cmd_ready`` margin from the ``clk`` pin,
* the spine's 63% track use at its busiest cut,
* the power and IR figures, which rest on estimated logic power,
* the flop counts and chain lengths,
* the hold buffers at the macro inputs.
