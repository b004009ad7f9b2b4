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
ports, the formats and the outcome of every race are in the Haar-TWE
interface.

Figures that a run has measured name the run (``runs/runs.rst``) or the
commit. Figures marked (estimate) rest on the kit's typical-only SRAM views,
a wire-delay figure or a planned clock tree. Both levels are routed. Layout
figures are those of the layouts of release 2.5, made from the RTL at
03c596b with the flow at b0b6af7: the shard laid out in run 83 and signed
off in run 86, and the top laid out in run 84 and signed off in run 87.
Flat timing, the port table and our clock and scan shift checks were run
on these layouts. The floorplan sections keep the figures of earlier
layouts where they were measured, each with its run.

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
``twe_dispatch``      one register next to each shard for every shard port, shard select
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
``twe_hazard_tracker``  ``TRACKER_ENTRIES`` entries, each a node index and its newest node word, dirty
                        or a clean copy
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
nodes through one port, so the engine's access rate does not fall. A build
step (``scripts/platform_copy.py``) copies the ASAP7 platform under
``build/`` and removes that shape, and no netlist, library list or flow
platform names it. The kit's behavioural models OR the write data into the
array, so each shape has a simulation model of our own in ``sim/`` that
overwrites and returns X on a read with ``ce_in`` low. Read data is captured
in the cycle after the read and never held on the macro's outputs.

Size
----

The requirements plan 22,000 cells per shard and 13,000 in the top's own
logic, with 8 to 24 tracker entries a shard. The count is set within that
range nearest the planned size, among the counts at which every entry is
written in ordinary traffic and a run reaches the derived worst-case
occupancy. Nothing is added to reach a size.

Release 1.1 had 8 entries. Its pipe read P, N and H from their banks even on
a tracker hit and gave a missing word the lowest free entry, so no word
could reach an entry above the seventh, and a larger count would have added
cells that no input reaches. The tracker is now a cache as well as the
write-back buffer (see `Tracker`_), and every entry is written in turn.
Measured on the RTL of this release at each accepted count (record
``r19_tracker_cache.rst``), with cells from a synthesis of each count:

=======  =========  =========  ==========  ==========  ===========  ===========  ============
entries  cells      workload   shard run   one-bank    read share,  read share,  entries
                    (top)      (top)       run (top)   workload     one-bank     written
=======  =========  =========  ==========  ==========  ===========  ===========  ============
8        10,369     1.0000     0.3210      0.2617      20.1%        14.8%        8 of 8
12       12,778     1.0000     0.3210      0.2662      21.7%        16.7%        12 of 12
16       14,844     1.0000     0.3205      0.2687      23.4%        19.7%        16 of 16
24       19,777     1.0000     0.3210      0.2720      26.3%        22.8%        24 of 24
=======  =========  =========  ==========  ==========  ===========  ===========  ============

The rates are commands per cycle at the block input, at one shard, and at
one shard with every node in one bank. The read share is the part of the
node reads (X, P, N and H) that the tracker serves. Every count writes all
its entries in each of these runs, and the tracker runs of both benches
reach the worst case derived below at 24 entries. So ``TRACKER_ENTRIES`` is
24, nearest the planned 22,000 cells. The rates hardly move with the count,
since the shard's rate is set by admission (one operation every two cycles,
two slots in three for commands), and the one-bank rate by the bank's one
access a cycle. More entries raise the share of reads that skip their bank.
The requirements let a shard with fewer than 12 entries drop to one command
per six cycles. At 8 entries these one-bank runs still keep 0.26 commands a
cycle, but they measure one mix, and with fewer entries the rate depends more
on the mix of commands and timeouts. So the interface states one command per
four cycles for 24 entries and only one per six for 8, and no rate for the
sizes between, which have not been measured with every request in one bank at
the fastest tick.

At 24 entries the shard's cells split as follows (synthesis of the RTL at
03c596b, as ``build/flow_shard/synth/cell_counts.txt`` counts it):

====================================================  ======
part                                                  cells
====================================================  ======
``u_tracker``                                         6,237
``u_node_store`` (read capture registers, wrapper)    3,088
``u_link_pipe``                                       2,852
``u_wheel_heads``                                     1,223
``u_cmd_queue``                                       621
``u_popper``                                          290
other memory wrappers                                 133
shard level (port registers, initialization, other)   6,317
total                                                 20,761
====================================================  ======

The shard level holds its port registers, the initialization counter and the
logic that synthesis kept under no unit name, which here includes much of
the tracker's word select. The shard has 3,230 flops, in four chains.

The top's own logic is 6,222 cells in the synthesis of release 2.5, 2,870
of them registers, so the planned 13,000 is corrected to about 6,200. The
synthesis splits it as 3,473 cells in the delete merge, 1,023 in dispatch,
527 in the ingress, 252 in the tick generator, 59 in configuration, 55 in
reset control and 833 at the top level. The merge is large because its 32
record buffer entries of 48 bits sit behind an 8:1 select. Nothing was
added to reach a size.

The layout flow adds buffers for hold, slew and setup. The fakeram inputs
have 50 ps of hold at every corner, which the register that drives them
does not meet alone at FF, so the flow repairs hold at both corners, and
only at the ends that miss: after the tree at 0 ps, and after global
routing at 6 ps in the shard and 0 ps at the top. Setup is repaired after
the tree and after global routing only on failing paths, so that one path
that the router's timer reads short does not resize the whole design. Power
is recovered after global routing where more than 10 ps is left, every
stage estimates wires with the extraction rules, and the shard's repairs
use LVT and RVT cells only. After routing the flow extracts the routed wires
as sign-off does and repairs on those parasitics, setup to 20 ps in the
shard and 16 ps at the top and hold to 8 ps in the shard and 10 ps at the
top, and its final report reads the same parasitics. The shard's 20 ps
keep the power recovery there from taking paths down to a margin that
routing the changed nets again can eat (up to 4 ps in run 69). The top's
10 ps cover two things that its repair does not see. It reads the shards
by their budget views, which leave out the derate of the top's clock at the
shard pins. And sign-off counts the top's ``scan_in[8]`` into the first
flop of chain 8 from the reference register's early edge with no common
path credit, so sign-off reads that path lower than the router's timer
does (record ``r27_waiting_inserts_2_5.rst``). With 10 ps it keeps +6.1 ps
at FF in sign-off (run 87). That
repair sets aside the cells that every other stage sets aside
(``DONT_USE_CELLS``), which the routing stage does not. It first swaps each
SLVT cell for its LVT twin wherever every pin of the cell keeps 22 ps of
setup, with the footprint and the wires unchanged, then repairs setup,
recovers power down to its setup margin and repairs hold, in one round.
Power recovery alone sizes cells down and leaves the SLVT cells of
synthesis on paths with slack to spare. The 22 ps leave room for the up to
5 ps by which sign-off read setup either side of the flow's final report in
the trials of release 2.3.

Placed, the shard has 24,328 cells (run 83) and the top's own logic 10,594
(run 84), taps, filler and decap cells left out, so the block comes to
8 x 24,328 + 10,594 = 205,218 placed cells, about 8% above the
requirements' headline of about 190,000.

==================================  ======  ======
cells placed                        shard   top
                                    (83)    (84)
==================================  ======  ======
logic of synthesis                  20,731  6,158
setup rebuffers                     2,872   1,865
hold buffers                        249     1,726
clock buffers                       248     377
slew buffers                        106     233
input and output buffers            122     129
remapped logic and length repair    0       106
all                                 24,328  10,594
==================================  ======  ======

The rows count the final DEFs' instances by the names that the flow's steps
give them, as the buffer triage tables do. The shard's synthesis gives
20,761 cells (2,955.5 um²) and the top's 6,222, and the outlines stay those
of section `Shard floorplan`_ (181.872 x 85.590 um and 743.472 x 183.060
um). The buffer triage tables (``make buffer-triage``), which give the area
and power of each kind, were not run on release 2.5's layouts, so the area
and power of each kind of added cell were not measured there.

Tracker
~~~~~~~

Each tracker entry holds a node index and that node's newest word. A word
written by the link pipe is dirty until it retires to its bank, and then
stays in its entry as a clean copy. Every read of a node word (X at the read
stage, P, N and H at the neighbour stage) looks in the tracker first. On a
hit, clean or dirty, it takes the entry's word and skips its bank, so it
neither waits for a bank that is retiring nor takes a bank cycle. Refreshes
onto one list find its head this way, since that head is the node that the
last refresh onto the list wrote.

At the write stage a word that hits an entry merges into it. A missing word
takes the free entry next in rotation from a pointer that the core reset
clears. Free means not dirty, not hit by another word of the same write, and
not held by a lookup (the X hit of the operation in the read stage, or the
admission lookup of the cycle before the write). The words of one write take
free entries in the order X, P, N, H, and the pointer moves past the last
one taken. A clean copy thus lives until the rotation comes back to it. The
four free entries next in rotation are found in the cycle before the write,
which has no write of its own, and registered, since a search over 24
entries does not fit behind the write stage's decode.

A word goes straight to its bank when the bank neither retires nor is
wanted by the next operation's X read, one word a bank. When all four words
of a write share one bank, X goes to it ahead of that X read, so that a lone
refresh commits within the bound with a follower right behind it. Every
other direct write still yields to the read, since making every follower
wait would cost about a third of a cycle an operation.

With reads skipped on hits, dirty words could gather in one bank faster
than it retires them. The room rule bounds them: an operation moves to its
write stage only while at least four entries are neither dirty nor held by
a lookup.

Tracker occupancy
~~~~~~~~~~~~~~~~~

Four rules decide how many entries can be in use (dirty, written in this
cycle, or held by the read stage's lookup) in one cycle:

* Room. An operation moves to its write stage only in a cycle in which at
  least four entries are neither dirty nor held, and writes in the next
  cycle.
* One writer. Only the operation in the neighbour stage writes, and the
  next operation reaches its write stage two cycles later at the earliest.
* Retirement. A bank that holds a dirty word retires one every cycle,
  oldest first, always granted. So while any word is dirty, at least one
  retires in every cycle.
* A write stage writes at most four words.

Take the room check in cycle w-1 and the write in cycle w. At w-1 at most
``TRACKER_ENTRIES`` - 4 entries are dirty or held, and no write comes in
that cycle. A word that retires at w-1 leaves the dirty set, but if the read
stage's lookup holds its entry, the entry stays in use. So at most
``TRACKER_ENTRIES`` - 4 entries are dirty or held at w, and the write adds at
most four: every entry can be in use, 24 at 24 entries, and the room rule
guarantees that no missing word finds the tracker full. Dirty words are
bounded more tightly. If any word is dirty at w-1, one retires, so at most
``TRACKER_ENTRIES`` - 5 are dirty at w. One more retires at w, and the write
makes at most four entries dirty, so at most ``TRACKER_ENTRIES`` - 2 are
dirty after it, 22 at 24 entries. The next room check can only see fewer.

Reaching these bounds needs twenty dirty words or held entries at the room
check and four newly written entries. Twenty dirty words pile up only in one
bank, since each bank retires one a cycle. Each operation must then find all
its words in the tracker, so that it waits for no bank, while its writes go
to that bank. A chain of refreshes over lists whose nodes all sit in one bank
and were read once before does this, at one operation every two cycles and
about two dirty words more each time, until the room rule holds the pipe.
Every entry is in use when the next request's lookup holds the oldest dirty
entry in the cycle that it retires.

The shard bench's ``occupancy`` run builds this at the shard's pins and
reaches 24 entries in use and 22 dirty. The top bench's ``tracker`` run
builds it in every shard through the hash and reaches 23 in use and 22
dirty, since its follower never holds the retiring entry. Both print
``FIGURE tracker_peak_entries`` and ``FIGURE tracker_peak_dirty``. The
tracker watch of our own runs checks both bounds in every cycle of every
run and fails a run that passes them. Words that become dirty in one cycle
retire lowest entry first.

Shard floorplan
---------------

Outline
~~~~~~~

The shard is a rectangle at 54% starting utilization, counting cells and
macros over the core. ``flow/twe_shard/floorplan.py`` derives it from the
synthesized netlist on every run and writes
``build/flow_shard/floorplan.mk``. Flops count at the size of their scan
twins, since they are swapped in right after the floorplan.

============  ==========  ====================================
item          area (um²)  basis
============  ==========  ====================================
macros        4,722.0     four node, four bucket, fine, coarse
cells         3,056.3     24-entry netlist, flops as scan twins
core at 54%   14,404      (4,722.0 + 3,056.3) / 0.54
============  ==========  ====================================

The core takes the planned 175:80 shape, never narrower than the macro row
(156.47 um with its pin channels), and its height is rounded up to whole rows
(0.27 um). That gives a core of 177.552 x 81.270 um (301 rows) at 53.9%. A
margin of 2.16 um on each side gives a die of 181.872 x 85.590 um. Release
1.1's 8-entry shard was 176.796 x 71.550 um.

The die-area limit holds the shard at this outline, so the size script takes
the core as its arguments. The netlist of release 2.5 would derive a core
of 179.064 x 82.080 um, 1.51 um wider and 0.81 um taller. On the held core
its cells (3,190.9 um² as scan twins) and the macros start at 54.8%
utilization, a little above the 54% of the requirements, and placed they
come to 56.8% with the taps (run 83). Our utilization check counts the taps
at the start as well and reads 54.9%, within its band of 53 to 55%.

Macro row
~~~~~~~~~

The ten macros stand in one row along the south edge, flush with the core
edge, in facing pairs so that each pair shares one 8 um pin channel: bucket
banks 0 and 1, node banks 0 and 1, fine and coarse heads, node banks 2 and 3,
bucket banks 2 and 3. Every fakeram has all its pins on its west edge on M4,
so the west macro of each pair is mirrored to face its pins east into the
channel. The pairs stand back to back. The row takes 156.47 um from the
core's west edge (116.47 um of macros and five channels), which leaves a
21.08 um strip at the east end, wide enough for taps. The logic band above
the 42.0 um macros is 39.27 um tall (run 32, the same floorplan).

Pin channels
~~~~~~~~~~~~

A node pair brings 278 signal pins into its channel. In 8 um the channel has
222 tracks on M3 and 166 on M5, so the pins would take 72% if every wire left
through the channel. The macros obstruct only M1 to M4, so wires from the pins
also climb to M5 and M6 over the macro bodies, which brings the channel well
below that (estimate until the shard is routed). The channels, the strips at
the row ends and the space above the coarse-heads macro are placement
blockages. Their rows would be shorter than 14 um beside a macro, where the
tap inserter places no taps, and standard cells are not needed there.

Placement
~~~~~~~~~

The link engine and tracker sit above the middle three pairs, with the node
banks on either side of the heads, because the critical loop runs from a node
bank's read data through the engine to the next access of a bank (see
`Timing budgets`_). The queue and the record path sit between the engine and
the pins. Read data is captured at the top of each channel.

Placed with ideal clocks (run 44), the 24-entry shard meets setup at SS
with +17.8 ps to spare, on the node loop from the read data of node bank 1
back to its own address. Hold has a WNS of -7.35 ps at FF before hold
repair, on the output ``exp_data[39]``. The clock tree and routing stages
close hold, and the routed shard meets setup by +12.7 ps and hold by
+6.9 ps in sign-off (run 45). Its worst setup path is then the chain end
``scan_in[0]`` into the shift input of its first flop. With the chains
ordered from their pins (section `Scan`_), the routed shard of release 2.5
meets setup by +20.2 ps and hold by +7.8 ps (run 86). Its worst setup path
runs from the wheel heads' ``pending`` flag into the tracker's candidate
index, and the chain end ``scan_in[0]`` follows at +21.1 ps.

Pins
~~~~

Every shard pin is on the north edge, the long edge facing the spine, on M5
tracks. The north-row copies are mirrored, so their pins face south.

=====  ==============================================  ===================================================
count  placement                                       ports
=====  ==============================================  ===================================================
64     west half, spread evenly                        ``rst_n``, ``tick``, ``req_valid``, ``req_data``,
                                                       ``req_credit``
1      middle of the edge, 2 um clear on either side   ``clk``
58     east half, spread evenly                        ``exp_credit``, ``exp_valid``, ``exp_data``,
                                                       ``init_done``, ``scan_en``, ``test_mode``,
                                                       ``scan_in``, ``scan_out``
123    2 um clear of each corner                       all
=====  ==============================================  ===================================================

Signals route on M2 to M6, with the rails on M1 and M2. The power grid is M1
and M2 rails with M5 and M6 straps at a 5.4 um pitch, and its supply pins are
the M6 straps.

Top floorplan
-------------

The top is a rectangle with two rows of four shards about a central spine.
Shards 0 to 3 form the north row from west to east, mirrored so that their
pins face south, and shards 4 to 7 the south row, so shard k and shard k + 4
face each other across the spine. The shards stand flush with the die edges.
``flow/haar_twe/floorplan.py`` derives the die from the shard abstract on
every run. Shard origins step on a 0.432 um grid, which is on both the site
grid and the M5 tracks, so the shards' pins land on the top's tracks in
either orientation.

========================  ==================  ==============================================================
item                      size (um)           basis
========================  ==================  ==============================================================
shard                     181.872 x 85.590    shard abstract
spine                     11.88               busiest cut, below
outer channels (2)        2.160               2 um of halo rounded up to the grid, no signal crosses them
middle channel            11.664              delete pins and halos, below
die                       743.472 x 183.060   4 x 181.872 + 2 x 2.160 + 11.664, and 2 x 85.590 + 11.88
========================  ==================  ==============================================================

The ingress is anchored over the first 36 um of the spine, the merge's
output stage in the lowest 12 um of the north row's middle channel under the
delete pins, and the tick generator and reset control in the top 16 um of the
south row's middle channel. At the RTL freeze of release 2.0 the outline is
held at 743.472 x 183.060 um (136,100.0 um²) by a goal on the die area in
the top's sign-off configuration, and the shard's at 181.872 x 85.590 um
(15,566.5 um²) in the shard's.

Spine width
~~~~~~~~~~~

The busiest cut of the spine lies just west of the merge. East-west wires
there use M4 and M6, since M7 over the shards runs north-south and M2 serves
the spine's own cells.

==============================================================  =====
wires at the cut                                                count
==============================================================  =====
request word (60) and a valid for each shard to the east        64
expiry records of the four western shards (4 x 46)              184
credits and ``init_done`` from the east, credits to the west    12
tick, reset, scan enable and test mode, both ways               8
scan chain ends of the western shards                           8
total                                                           276
==============================================================  =====

M4 and M6 give 36.5 tracks per um together. We count 65% of them as usable,
since the global router keeps a quarter of each layer and the spine's local
nets take about a tenth more. 276 wires then need 11.65 um, which rounds up
to 44 rows, 11.88 um, within the 12 um limit.

The request word is one bus shared by the eight shards, with a valid for
each. Each dispatch register loads it through a clock gate only when its own
valid is set. A separate word for each shard would need about 430 tracks at
the west end of the spine, nearly all of the 432 that it has.

The routed top of run 84 leaves 55 gcell edges over the adjusted capacity
after global route, by 61 tracks in all and none beyond its free tracks, and
the detailed router ends with no violation. The VSS wires outside the die
that an earlier trial route reported (GRT-0041) came from the middle
channels' first and last rows, which the tap script now drops (record
``r06_top_route.rst``).

Channels
~~~~~~~~

The delete port's 50 pins stand over the north row's middle channel at every
fourth M5 track, which takes 9.6 um, and the rows there keep a 1.08 um halo
from each shard, 11.76 um in all. The shard origins step on the 0.432 um
grid, so the channel comes to 11.664 um with the 24-entry shard (11.988 um
at release 1.1), within the 12 um limit. The pin row spans 9.41 um between its end pins and still fits
between the halos. The outer channels carry no signal, since every shard pin
faces the spine, and only keep the shards' edge shapes and straps apart.

Top pins
~~~~~~~~

=====  =====  ======  ===========================================================================
edge   count  layer   placement and ports
=====  =====  ======  ===========================================================================
west   67     M4      within the spine's height at a 0.144 um step, ``clk`` between
                      ``cmd_valid`` and ``cmd_ready``, ``cmd_data[31:0]`` below them and
                      ``cmd_data[63:32]`` above
north  50     M5      centred on the middle channel at a 0.192 um step: ``del_data[23:0]``,
                      ``del_valid``, ``del_ready``, ``del_data[47:24]``
south  25     M5      centred on the middle channel at a 0.192 um step: ``scan_in[9:0]``,
                      ``scan_en``, ``test_mode``, ``tb_clk``, ``rst_n``, ``tb_rst_n``,
                      ``scan_out[9:0]``
east   0
total  142
=====  =====  ======  ===========================================================================

Top signals use M2 to M7, with M7 the only layer over the shards. The power
mesh is M9 straps at a 5.4 um pitch for each supply, with M8 straps at the
same pitch over the shards, which reach the shards' M6 strap pins through M7
straps every 2.7 um. The shards draw 49.3 mW each in the sign-off power
check (run 86, TT), almost all of the block's power, so these layers stand
at the densest pitch that the spacing of wide straps allows (M7 is at its
widest width, 0.544 um). One pair of M8 straps along the spine joins the
M5 straps of the spine's rows to the mesh, and only one, because their vias
to M5 block M6 tracks along the whole spine. M8 pairs every 21.6 um cross
the middle channels, and one more M5 pair stands at the west edge under the
ingress.

Clocking
--------

``clk`` drives everything but the timebase counter, and ``tb_clk`` drives only
the Gray counter and its reset synchronizer. The only crossing is that counter
into ``clk`` through two-flop synchronizers, and the resets enter through
their synchronizers.

``clk`` enters on the west edge beside the command port, level with the
spine. The plan first brought it in on the south edge, and C4 of the design
review moved it. The top's tree is a trunk of our own
(``flow/haar_twe/pre_cts.tcl``): BUFx16f buffers along the spine's centre line
from the west pin, one node at each shard column level with its two shard
clock pins, one under the middle channels, and repeaters at most 100 um
apart. The shard clock pins hang straight on their column's node, and every
other register hangs on a tap beside a node, under which the tree builder
grows a small tree:

* the command port registers (the capture registers and ``cmd_ready``) on a
  tap at the root, since their budgets count from the ``clk`` pin,
* the delete port registers on a tap at the node under the north middle
  channel, next to their pins,
* the registers that drive a shard column, delayed until they see the edge
  when the shard's own registers do: the shard's pin latency plus its
  insertion delay, read from the shard's timing view (200.4 to 208.4 ps at
  SS in the clock tree stage of run 84),
* every other register by unit, at the node nearest the unit, shifted by a
  measured amount to balance its worst paths (``flow/haar_twe/post_cts.tcl``).

The macros inside each shard are clocked from the shard's register tree, not
from a separate macro tree. Each macro has a buffer of its own beside its
clock pin, fed from the nearest leaf of that tree, so its clock arrives with
the engine's registers. Our own clock checks on the layouts of runs 83 and
84 give the late arrival of the rising edge, counted from each level's
``clk`` pin:

================================  ==========================  ==========================
sinks                             SS (ps)                     FF (ps)
================================  ==========================  ==========================
command port registers (131)      133.1 to 137.6              71.5 to 77.8
delete port registers (50)        302.1 to 304.5              196.9 to 199.6
all top registers (2,870)         56.7 to 583.4, mean 423.8   30.0 to 369.0, mean 259.2
shard clock pins (8)              79.2 to 379.3               51.1 to 258.6
registers inside a shard (3,230)  shard pin + 203.3 to        shard pin + 104.3 to
                                  228.9, mean 213.2           127.8, mean 116.0
macros inside a shard (10)        shard pin + 221.7 to 244.5  shard pin + 116.9 to 129.6
================================  ==========================  ==========================

The shard rows come from the check of the shard alone, which drives its
``clk`` pin through the BUFx4 that the shard's constraints name. In the top
the shard pins take their edge from the top's own tree instead.

On the layouts of run 84 the top's pin order puts the late edge at the shard
clock pins 79.2 ps after the block's ``clk`` pin in shards 0 and 4 and 379.3
ps in shards 3 and 7 at SS. Flat timing of runs 83 and 84, which takes each
register's arrival midway between its early and late edge, puts the mean
over a shard's registers and macros 267.8 ps after the block's ``clk`` pin
in shards 0 and 4 and 543.1 ps in shards 3 and 7 at SS, and 153.9 and 345.7
ps at FF, with a spread of about 40 ps at SS and 24 ps at FF inside every
shard. The shard's own sign-off (run 86) puts its mean arrival, from which
its port budgets count, 195.8 ps after its ``clk`` pin at SS and 107.0 ps at
FF. The top's part of the path to each shard pin is derated in the chip as
it is in flat timing, which the shard alone does not see, so the shard's
constraints carry it as a second delay on the outputs and scan inputs
(section `Boundary model`_).

The command and delete port registers are listed as clocked apart from the
mean in the top's sign-off configuration, with the reason.

``rst_n``, ``tb_rst_n`` and ``tb_clk`` enter on the south edge at the middle
channel, where ``twe_reset_ctrl`` and ``twe_tick_gen`` sit. The synchronized
core reset closes both ports from registers at the ingress and in the delete
stage, and then goes out through one register in the spine next to each
shard, so every shard enters and leaves reset in the same cycle. The tick is
broadcast through registers of the same depth.

``clk`` and ``tb_clk`` both run at 100 MHz in scan shift. ICG cells behind the
``twe_clock_gate`` wrapper gate the wide registers (queue entries, tracker
words, dispatch request words, record buffer entries), with their test enable
on ``scan_en``.

Timing budgets
--------------

The budgets below are at SS with 35 ps of setup uncertainty. The locked
limits count the command and delete ports from the ``clk`` pin, with the
latency of the port registers included, since that is what the parent sees
(review row C4). Their registers sit on early taps of the top's trunk, so the
latency they take from each output's budget stays small.

===========================================  ======================  =====================  ====================
port path                                    budget from the pin     latency at the         routed slack at SS
                                             (ps)                    registers (SS, ps)     (run 87, ps)
===========================================  ======================  =====================  ====================
``cmd_valid``, ``cmd_data`` to capture       1,111 - 720 - 35 = 356  133.1 to 137.6         +106.4
``cmd_ready`` register to pin                356                     136.2                  +69.5
``del_valid``, ``del_data`` register to pin  1,111 - 500 - 35 = 576  302.1 to 304.5         +76.2
``del_ready`` to the skid enable             576                     303.6                  +1.5
===========================================  ======================  =====================  ====================

The latencies are those of the top's pin order, written from the routed top
of run 84. The slacks are the worst over each port's bits in functional
mode, from the top's sign-off (run 87, Haar-TWE integration notes, section
Port budgets and clock latency). ``del_ready`` keeps least, because its
register takes the edge 304 ps after the pin with a minimum outside delay
of 0, so the hold repair puts twelve buffers in its path.

In shift mode the same ports get 5,000 ps outside, and they count from the
``clk`` pin there as well, since one clock tree serves both modes (review
row L1). Counted from the mean register arrival instead, ``cmd_ready``'s
output hold in shift mode had no room. Hold does not depend on the period,
so that hold has +230.6 ps at SS and +119.4 ps at FF in both modes in the
top's sign-off (run 87), and nothing about it is open.

=============================================================  =====================================  ===================  =================
internal path                                                  arrival (estimate, ps)                 required (ps)        placed slack
                                                                                                                           (ps)
=============================================================  =====================================  ===================  =================
ingress to the dispatch register of shard 3 (660 um repeated)  240 + 54 + 360 = 654                   450 + 1,060 = 1,510  +124.1 (run 4)
credit from a far shard back to the ingress                    450 + 54 + 360 = 864                   240 + 1,060 = 1,300  +248.0 (run 4)
record buffer head to the output stage                         450 + 54 + 150 + 200 = 854             240 + 1,060 = 1,300  +156.1 (run 4)
buffer head, arbiter and pop back to the dispatch credits      450 + 54 + 150 + 100 + 150 + 50 = 954  450 + 1,060 = 1,510  +207.7 (run 4)
node read to the next bank access in a shard                   about 550                              1,076                +86.6 (run 3)
=============================================================  =====================================  ===================  =================

Required times add the capture clock's latency to 1,060 ps (the period less
35 ps of uncertainty and 16 ps of setup). The placed slacks have no latency
on either side.

The node loop is the shard's critical path: 218 ps of macro read (240 ps with
the 10% derate of a typical-only view), the four-way bank select, the
forwarding mux, the field update, and the route back to the macro inputs with
their 50 ps setup. That is why the node banks and the head macros sit side by
side under the engine. On the routed shard of run 83 the loop from the
read data of bank 3 to the address of bank 1 keeps +28.3 ps at SS in run
86's sign-off, and a coarse head read into the address of bank 0 keeps
+22.9 ps (estimates, typical-only macro views, Haar-TWE node-store banking,
section Read timing). The shard's worst setup path (+20.2 ps) runs between
registers, from the wheel heads' ``pending`` flag to the tracker's
candidate index. The slack check lists only the worst path into each end,
so the loop into the ends where a coarse head read is worse, and a fine
head read into a bank address, were not measured on release 2.5's shard.

Every shard port is registered inside the shard, and the top registers its end
of every shard port next to the shard. Hold is 8 ps of uncertainty, with 5%
OCV on cells and nets and 10% on the typical-only macros. SLVT is held to 28%
of the cells at each level, and LVT is free.

The Gray counter bits into the first synchronizer stage get a maximum delay
of 1.0 ns without clock latency and no hold check, so that one sample never
sees two steps. The reset pins into their synchronizers are bounded to
500 ps the same way. Both have their reason written above them in the
constraints.

Shard port budgets
~~~~~~~~~~~~~~~~~~

The shard is built and signed off alone, so its SDC must say how much of
each port's cycle the top takes. A first split of 65% of the cycle outside an
input and 35% outside an output, with minimum delays of 0, did not hold in the
chip. Flat timing met every path, but beyond some shard pins the top took
more of the cycle than the split left it and less hold than the shard
assumed (review row F1). The shard's port delays are therefore set port by
port from the top's measured share.

Flat timing splits the worst setup and hold path through every port of every
shard at the pin. Beyond the pin it reports a margin against the budget that
the shard's SDC used, so the top's own share of the path is that budget less
the margin for setup, and the budget plus the margin for hold. Both count
from the shard's mean clock arrival, as the shard's SDC does. For example,
``req_credit`` of shard 7 at SS has 209.9 ps beyond the pin against its
865 ps budget in flat timing of run 44, so the top takes 655.1 ps of the
cycle there.

``scripts/shard_port_budgets.py`` reads the four flat sessions (both modes at
SS and FF) and takes, for each port, the worst share over the eight shards,
both corners and every bit of a bus. Each bit of ``scan_in`` and ``scan_out``
is a group of its own, since the chain ends and the links between chains see
very different wires. It then adds a margin:

* setup: 75 ps, rounded up to a multiple of 5 ps. The margin was set on the
  8-entry layouts, where the top's share grew by up to 46.6 ps
  (``init_done``) between the routed tops of runs 8 and 9, and we keep that
  figure for comparison. At 24 entries the shares grew by up to 5.2 ps
  (``req_data``) between flat timing of run 21, which the budgets were
  written from, and that of run 44, so 75 ps still covers the move of a
  rebuilt top,
* hold: 10 ps, rounded down to a multiple of 5 ps, and never above 0. Hold
  inside a block can read 4 to 6 ps worse flat than alone, although the
  shard's paths read the same in both (record ``r05_flat_timing.rst``). A
  share above the margin is not taken as credit, so the shard keeps meeting
  hold with no help from the top's wires. Between runs 21 and 44 some hold
  shares fell by more than the margin (``scan_out[3]`` by 65.8 ps,
  ``exp_valid`` by 49.7 ps, ``init_done`` by 39.3 ps), and the top's side
  of every port still keeps its hold budget. The least hold margin beyond a
  shard pin is 4.3 ps in run 44 (``tick`` of shard 3 at FF) and 6.8 ps in
  run 84 (``req_data[33]`` of shard 3 at FF).

The rounding makes every budget at least the measured share plus its margin.
A setup budget is also never set below the one that the flat sessions used,
and a hold budget never above it, so that the shard and the top, each rebuilt
against the other, settle rather than trade the same picoseconds back and
forth. The script fails, and writes nothing, on a missing session, a report
that stops early, a line it can't read, a shard port without its setup or
hold crossing in some session, or a setup budget that would leave a shard
less than nothing inside. A hold budget that today's shard misses is only
reported, since the shard's flow adds hold delay at the port to meet it. It
writes ``constraints/twe_shard_ports.sdc``, which the shard's SDC sources,
and ``signoff/twe_shard.ports.toml``, which holds the shard's sign-off to the
same figures. A port that case analysis holds in a mode gets 0 there
(``scan_en`` in functional mode, ``test_mode`` in both), and a port that the
top takes out of a mode by a false path keeps the budgets that the reports
judged it by (the chain links in functional mode). The flow times at the
functional clock and takes the functional values, with ``scan_en`` and
``test_mode`` at 0 as before.

The committed budgets were written once (``make shard-budgets``, commit
10278f0) from flat timing of the first routed pair at 24 entries, run 21,
whose shard and top had been laid out on the budgets of release 1.1. Run 22
laid out the shard on them and the top on the budget views taken from them,
run 44 did the same for release 2.2, run 61 for release 2.3, runs 71 and
74 for release 2.4 and runs 83 and 84 for release 2.5, and the sign-off
command and flat timing judge the layouts of release 2.5 against them. They
are the design's inputs. In ps
from the shard's mean clock arrival (outputs name the required time before
the end of the cycle):

=================  =========  ===========  ===========  ==========  ===========  ===========
port               direction  top's share  top's share  functional  shift        minimum,
                              at SS,       at SS,       maximum     maximum      both modes
                              run 21       run 44
=================  =========  ===========  ===========  ==========  ===========  ===========
``req_data[*]``    input      197.5        202.7        275         275          -5
``req_valid``      input      169.0        135.7        245         245          -5
``rst_n``          input      199.6        168.9        295         295          0
``tick``           input      165.8        147.6        270         270          0
``exp_credit``     input      165.7        162.1        245         245          -5
``scan_en``        input      7,060.0      6,360.2      0           7,135        0
``scan_in[0]``     input      672.7        640.7        875         5,650        0
``scan_in[1]``     input      link         link         580         5,040        0
``scan_in[2]``     input      link         link         580         5,040        0
``scan_in[3]``     input      link         link         580         5,040        0
``req_credit``     output     680.7        655.1        865         865          0
``exp_valid``      output     409.2        288.3        520         520          -5
``exp_data[*]``    output     469.5        348.8        645         645          -60
``init_done``      output     589.1        538.1        765         765          -15
``scan_out[0]``    output     link         link         580         5,040        0
``scan_out[1]``    output     link         link         580         5,040        0
``scan_out[2]``    output     link         link         580         5,040        0
``scan_out[3]``    output     728.1        652.5        840         5,620        -5
=================  =========  ===========  ===========  ==========  ===========  ===========

The shares are those of functional mode, but for ``scan_en``, which is timed
in shift mode only, and for the chain links, whose two ends are set as a
pair (see `Chain links`_). Run 21's shares are those that the committed
files record beside each budget. Run 44's are each budget less the least
margin beyond the pin over the eight shards and every bit in that run's
flat timing at SS, since the budget script writes nothing on those reports
(below). ``test_mode`` gets 0 in
both modes. The shard's own constraints hold ``scan_en`` at 1 in shift mode
by case analysis, so its pin order shows it held there, and only the split
of flat timing judges the top's share against the 7,135 ps. ``rst_n``,
``tick``, ``scan_in[0]`` and every output but the chain links stand above
their share plus 75 ps, because the script kept the budgets of release 1.1
that run 21's flat sessions used wherever those were higher. ``req_data``
now stands 72.3 ps above the top's share of run 44, which still fits within
its budget.

Flat timing of run 44 met every path (setup +19.9 ps at SS, hold +3.8 ps at
FF), but it failed its split on the committed budgets, although the shard
alone met them. ``scan_in[0]`` left -0.3 ps of setup inside its 875 ps
budget at SS in functional mode in shard 3, and ``exp_data[27]`` -0.3 ps of
hold inside its -60 ps budget at FF in both modes (review row C5). On those
reports the budget script wrote nothing, since the setup budget of
``scan_in[0]`` would have left the shard less than nothing inside. Release
2.3 keeps the budgets and holds the shard's own sign-off to the chip instead
(section `Boundary model`_). Flat timing of runs 83 and 84 meets every path
(setup +1.3 ps at SS, hold +7.8 ps at FF) and its split in both modes at
both corners. In functional mode the smallest margins are 89.8 ps of setup
beyond a shard pin and 25.9 ps inside one at SS, and 6.8 ps of hold beyond a
pin and 12.7 ps inside one at FF (Haar-TWE integration notes, section Flat
timing). A budget written again after every top run would only creep, so
``make shard-budgets`` is run only to move a budget on purpose. ``make
shard-budgets-check`` compares the committed files with those written from
the reports at hand. It did not pass on release 2.2's reports, no result of
it on the reports of releases 2.3 to 2.5 is recorded, and it is not part of
``make signoff``.

Closing the split took five attempts on the 8-entry layouts, kept here for
comparison because they are the reason for the budget views and the link
pairs below (records ``r12_port_budgets.rst`` and ``r14_budget_views.rst``).
The shares moved whenever either level was rebuilt, since the top's flow
spent the slack that a tighter shard left it:

==============================================  ==============================================
attempt on the 8-entry layouts                  worst miss beyond a shard pin
==============================================  ==============================================
uniform 65/35 split (run 9)                     355 ps setup at ``req_credit``
budgets of run 9, 75 ps margin                  26.5 ps setup at ``init_done`` (run 12)
budgets of run 12, never loosened               54.9 ps setup at ``scan_in[2]``, 0.1 ps hold at
                                                ``init_done`` (run 13)
the top's flow on budget views, chain links     88.6 ps setup at ``scan_in[2]`` in shift mode
out of functional mode                          (run 14)
chain link ends budgeted as a pair, both        none (run 15)
levels laid out again
==============================================  ==============================================

Every flat path met in each of these runs, so what stayed open was the split,
not the timing. At 24 entries the first routed pair (run 21) already met
its split on release 1.1's budgets, and so do the layouts of release 2.0
(runs 22 and 23) on the budgets written from it. The final layouts of
release 2.2 (run 44) missed it inside shard 3 by 0.3 ps, and those of
releases 2.3 to 2.5 (runs 61, 74 and 84) meet it, as given above.

Boundary model
^^^^^^^^^^^^^^

The budgets say how much of each cycle the top takes, but until release 2.3
the shard alone timed its own side of a port path more kindly than the chip
does. On release 2.2's layouts 406 of 936 shard port bits read more than
1 ps worse inside the shard in flat timing than alone (review row C5,
``runs/port_gap_2_2``). The sign-off modes take one mean clock arrival for
the early and the late clock, so the shard alone saw neither the derate on
the top's part of the clock path nor the spread between the eight
instances. The split counts the driver and wire at a pin beyond the port,
the top's loads differ from the 4 fF of the constraints, and the shard
alone credits an output with the clock path that its register shares with
the reference register, which flat timing does not.

``scripts/port_gap.py`` (``make port-gap``) writes every port path's slack,
alone and in flat timing, as a sum of terms: the derate at the shard's
clock pin, the shard's tree against the budget's reference, the common path
credit, the library margin, the driver and wire at the pin and the shard's
own data delay. It compares each port bit alone with the worst of its eight
instances and fails where a bit reads more than 1 ps worse in flat timing.
From the same reports ``make port-gap-model`` writes
``constraints/twe_shard_boundary.sdc``, which the shard's SDC applies
through ``constraints/twe_shard_boundary.tcl``:

* a second delay (``-add_delay``) on every output and on the scan inputs,
  beside the port's budget and against the same reference register. Each
  value is the worst sum of the parts over the eight instances at each
  corner and check, plus 2 ps, rounded up and never below 0. The scan
  inputs take it because the top launches them with no clock path in common
  with the shard's,
* each output's load beyond the pin, once the clock tree stands, the most
  over the instances for setup and the least for hold, never below 4 fF.

For example, ``req_credit`` keeps its output delay of 865 ps from the
budget, and the model adds a second one of 880 ps at SS against the same
reference, so the shard's sign-off checks the port against the later of the
two. The budgets stay those of ``make shard-budgets``, and no register's own
paths carry the model. In the trials of release 2.3 the model went into the
clock uncertainty of the reference register instead. That carried it into
the register's own paths, and the sign-off picks the reference afresh on
every layout from some 20 registers within 0.05 ps of the mean, so the
register that the flow had modelled was not always the one that sign-off
took. The other inputs share their clock path with the top register that
launches them, and flat timing credits that path, so they need no model. An
output's data part is left out where its load carries it. The shard's SDC
leaves the model out where ``SDC_FOR_VIEWS`` is set, as in the session of
the budget views, since the top's flow times the top's part of each port
path itself. The timing models of the hand-off
views read neither port delays nor loads and come out the same either way.
With the model in place the shard's hold margin after global routing is
6 ps (section `Size`_), where it had to be 12 ps without the model.

The committed values were written from the port table of run 57, a trial
of release 2.3: 15 ps of setup at SS and 16 ps at FF on the outputs, with
27 and 23 ps of hold, and 15 ps of setup on the scan inputs at both
corners, with 4 and 0 ps of hold. On release 2.5's layouts (runs 83 and
84) the port table finds 106 of 936 port bits more than 1 ps worse in flat
timing than alone, all at SS and up to 14.8 ps (``exp_data`` hold in shard
7), so ``make port-gap`` fails, and the values have not been written again.
The port table times the shard alone in the router's timer, which reads an
output against the reference register otherwise than the sign-off's timer
does. Against the sign-off's own output slacks the shard alone is up to
9.7 ps (FF hold) and 26.8 ps (SS) kinder than flat timing, and that gap
stays open. The values, the gaps and their causes are given in the Haar-TWE
integration notes, section Shard timing model.

Budget views for the top's flow
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The top's flow reads the shard through timing views of its own, written from
the shard's budgets, while sign-off and flat timing keep the real views. For
each corner a short session times the routed shard as its real views were
written, without the clock driver of the shard's own constraints, and
measures its mean register clock arrival I, midway between the early and
late edge (183.4 ps at SS and 101.2 ps at FF on the shard of run 83), and
the wire of each port's net inside the shard.
``scripts/shard_budget_views.py`` then moves every pin arc of the real view,
so that at a clock edge of zero slew it reads:

==================  ====================================
arc                 value at the shard's clk pin (ps)
==================  ====================================
input setup         P - 35 - I - maximum delay + wire
input hold          I + minimum delay - wire - 8
output, latest      I + P - 35 - maximum delay + wire
output, earliest    I + 8 - minimum delay + wire
==================  ====================================

P is the functional period, 1,111 ps. These are the points that flat
timing's split counts from: the mean register arrival, the load inside the
shard for an input and the driver for an output. Away from that point an
arc follows the real one. It moves with the clock slew as the shard's tree
does, and a slower input edge or a heavier load than the shard's own
sign-off assumed (its BUFx4 edge, 4 fF) costs the top, while a faster edge
or a lighter load earns it nothing. For example, ``init_done`` at SS gets a
latest output arc of 175.91 + 1,111 - 35 - 765 + 19.17 = 506.1 ps in run
44's views. The real view's clock-to-output of ``init_done`` at its lightest
load runs from 336.6 to 410.9 ps over the input slews of its table, and a
flow that read it would spend the difference on the spine wire to the
dispatch register. On the budget view the flow buffers that wire until the
top's own share fits.

We chose views over delays in the top's SDC. A shard pin is a macro pin
with arcs of its own, so no input or output delay can stand there, and a
maximum delay to it would still add the real setup time, or drop the real
clock-to-output arc from it. The flow also writes the SDC anew between
stages and reads ours again after the clock tree, while every stage,
synthesis included, reads the libraries afresh. An arc of the budget view is
the shard's promise with its own variation inside, so the flow's mode of the
top's SDC takes the shards without derate. The views are build files of the
top's flow (``make -f flow/haar_twe/Makefile budget-views``), and
``budget-views-faults`` plants four faults in copies of their inputs (a
session report cut short, a port without a budget, a table that the script
cannot read, an arc without a budget), each of which must fail with its own
message.

A path to or from a shard pin now meets in the flow when the top's share
meets the budget. The flow reads it a few ps tighter than flat timing, since
it takes the capture clock at the shard pin with its early or late derate
where flat timing takes the mean, and it judges estimated wires until the
final report.

Chain links
^^^^^^^^^^^

Each shard's ``scan_out[0]`` to ``[2]`` run back over a top wire into its
own ``scan_in[1]`` to ``[3]``. In functional mode ``scan_en`` is held at 0,
so no scan flop takes its scan input and the links carry nothing. The top's
functional constraints therefore take them out by a false path through both
ends, for setup and hold. Shift mode times the same links on the same clock
tree, setup at the shift period and hold as functional mode would, at both
corners. The exception is not proved formally. It rests on the assertion
``functional_scan_off`` of the top bench, which checks ``scan_en`` low in
every cycle of every functional run and ``test_mode`` low while ``rst_n`` is
high. Flat timing is told which shard ports the top takes out this way in
each mode, and fails when such a port keeps a path, or when another port has
none and is not held constant. In flat timing of runs 83 and 84 these are 96
checks at the links of the eight shards in functional mode. In the flow the
links keep their hold check, so that the flow repairs it, and their setup is
bounded by the shift period, since the budget views put their two ends more
than a functional cycle apart.

Budgeted like the other ports, a link missed for a reason that the top could
not fix. On the 8-entry layouts, kept here for comparison, the input budget
of ``scan_in[2]`` (365 ps) had been measured as the launching shard's own
path to ``scan_out[1]`` plus a top wire of 0.4 ps, and nothing held that
path, since the output budget of ``scan_out[1]`` left the shard 821 ps of
the cycle. Run 13's shard moved the chain's last flop, its path grew from
272 to 420 ps, and the link missed by 54.9 ps in shift mode. On the top
built on the budget views, whose hold repair put about 35 ps of buffers on
each link, the miss grew to 88.6 ps (run 14).

The two setup budgets of a link are therefore set as a pair. The top keeps
its worst wire W on the link and the 75 ps margin, and the two shards share
the rest of the cycle evenly, so both ends get (P - 35 + W + 75) / 2,
rounded up to 5 ps, with P the mode's period. A shard that meets its output
budget then leaves the next input the arrival that it assumes. On run 21's
flat reports the worst link wire is W = 35.0 ps (``scan_out[1]`` to
``scan_in[2]`` of shard 1), so both ends get (10,000 - 35 + 35.0 + 75) / 2,
rounded up to 5,040 ps, in shift mode. In functional mode the links have no
path at the top and keep the 580 ps that they were judged by. In flat timing
of runs 83 and 84 the links keep at least 4,784.4 ps of setup at SS and
56.0 ps of hold at FF beyond the pins in shift mode.

Throughput
----------

===========  ================================================  =====================================  ===============
budget       figure                                            basis                                  bench (de6743f)
===========  ================================================  =====================================  ===============
block input  one command per cycle                             eight shards at one in four each       1.000
                                                               carry twice the average load of one
                                                               in eight
one shard    one command per four cycles alongside expiry      admission every two cycles, two slots  0.319
                                                               in three for commands
pops         one per six cycles per shard while commands wait  eight shards offer 1.33 records per
                                                               cycle to the merge
delete port  one record per cycle                              the merge forwards one per cycle       1.000
                                                               while ``del_ready`` is high
===========  ================================================  =====================================  ===============

The bench column gives ``FIGURE commands_per_cycle``,
``FIGURE shard_commands_per_cycle`` and ``FIGURE deletes_per_cycle`` of the
workload, shard and burst runs on the RTL, run by the sign-off command.

A refresh costs up to four node reads and four writes, and a pop two of each.
At one command in four cycles and one pop in six, each bank is busy in about
two thirds of its cycles, so bank conflicts delay single operations without
lowering the rate. The plan sized the tracker on three or four overlapping
operations, each owning up to four entries for four to eight cycles, so that
12 entries would sustain one command per four cycles. In the measured design
far fewer words wait (see `Size`_), and the rate does not depend on the entry
count.

The block input holds one per cycle only if no shard queue runs out of
credits for long. ``model/queue_estimate.py`` models random shards at one
command per cycle, eight credits per shard, two cycles to the queue and three
for a credit to return. It gives 1.000 commands per cycle with each shard at
one in four, 0.9995 at one in five and 0.9915 at one in six (estimate, no pops
modelled). The workload run confirms the first figure on the RTL.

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

These are the only registers between the port and admission. In the RTL a
lone refresh with all four nodes in one bank makes its last write 9 cycles
after the shard input register, at cycle 11, and with four banks 4 cycles
after it, at cycle 6. A follower whose X read wants that one bank in the
refresh's write cycle would push all four words into the tracker and the
last one to cycle 12, so a write of four words to one bank sends X to the
bank ahead of that read (section `Tracker`_). An assertion in
``twe_link_pipe`` checks the bound on every bench run.

Deletes without a credit
~~~~~~~~~~~~~~~~~~~~~~~~

A delete must send a record, and while ``del_ready`` is low the merge holds
at most six records of a shard (four in its buffer and two in the output
stage). A delete that waited for a credit would hold the command register,
the queue behind it and, once the shard's request credits were gone, the
ingress head for every shard, so a refresh accepted in time could lose to
its flow's pop. A delete therefore never waits. One that finds a credit free
in its admission cycle takes it, frees the flow and sends its record as
before. One that finds none parks the flow instead, as a refresh whose new
list is the draining fine slot ``T[7:0]``: the flow is linked at the head of
that slot, whose head lives in a register, or keeps its place if it is
already due there. Its word is written as not live, with the residual the
complement of the slot. Every other node of a fine slot, live or free, has
its residual equal to its slot, so the mark costs no bit of the node word
and no width in the tracker, and every decision that commands take from the
live bit stays as it was. The popper pops a parked flow like any flow of
slot ``T``, with a credit, and sends reason 1 for it. ``T`` advances only
when slot ``T`` is empty, so a parked flow never moves again. A refresh or
a delete that meets a parked flow finds a free handle and is dropped.

An insert of a parked handle must not write its record before the pop has
read the old one, and the flow cannot join its new list while it still waits
on the draining slot. So an insert writes its bucket record in its first
neighbour cycle, once X's word is known, rather than in the read stage, and
only when X is not parked. The read stage never goes in a first neighbour
cycle, so the write never meets a delete's or pop's read. An insert that
finds X parked writes nothing and takes one of two waiting-insert entries
(node, record, and the level, slot and residual that its admission placed it
at, 62 flops each, and a flop of the held command's match). When the popper admits the pop of X, the entry is freed
and the pop carries it. The pop reads the old record in its read stage as
every pop does, writes the entry's record in its first neighbour cycle, and
then, like a cascade move, unlinks X from the draining slot and links it live
at the head of the entry's list, sending the old record with reason 1. ``T``
stands while X is parked, so the placement made at the insert's admission is
still right.

Commands of a waiting handle are settled at admission. A refresh or an
insert of it only rewrites the entry and does not enter the pipe, so it costs
no node access. A delete of it, which would need a second record stored,
waits in the command register until the pop of X has been admitted. An
insert of another handle waits there too while both entries are taken. An
insert admitted in the cycle in which the one ahead learns that its X is
parked would not yet see that entry taken, so while one entry is taken no
insert is admitted in an insert's first neighbour cycle. That costs one
cycle only while an insert waits. The shard's match against the entries is
kept in flops, written from the entries' and the register's next contents,
because a compare of the held node on the request would lengthen the
admission loop. A first version with three entries and that compare took
the shard's start utilization to 55.4%, above the floorplan's 53 to 55%, and
this one starts at 54.9%. More entries would not
remove the wait either, since the lookup pipeline can reinsert and delete any
number of handles while ``del_ready`` is low, and 1,024 records per shard
would double the bucket store.

A command that waits in the register holds the queue behind it and, once
the shard's request credits are gone, the shard's commands in the ingress.
Two rules keep the race rule for all of them. The popper does not advance
``T`` while a command waits, nor after that until eleven commands have left
the register or the queue and register are empty (one in the register, eight
on request credits and two in the ingress buffer). The flows of the draining
slot came due before the delete that parked X was admitted, and every waiting
command was accepted after that delete, so none of the draining slot's pops
can beat one of them by the rule. And the ingress lets a flow command for
another shard with a credit pass a head that waits, so a wait in one shard
never holds another shard's commands.

For example, with ``del_ready`` low and shard 2's six records in the merge,
a delete of flow 17 parks it on slot ``T``. An insert of flow 17 with a new
record takes an entry, and a refresh of flow 40 behind it is admitted at
once. When ``del_ready`` rises, the pop of flow 17 sends the old record with
reason 1 and links flow 17 with the new record and the deadline that its
insert was given.

The shard's admission assertion checks on every run that a command is
admitted within 254 cycles of reaching the shard's input register, or of the
last cycle in which a command waited in the register after it arrived.

Power and IR drop
-----------------

Macro power is taken as 2.5 mW per 256x64, 1.6 per 256x34, 1.5 per 256x32 and
0.6 per 64x21, 18.5 mW a shard, on top of what the SRAMs' Liberty views give.
The sign-off power check, on the workload's activity at the typical corner,
gives 49.3 mW a shard at 24 tracker entries (run 86), 44.1 mW of it in the
macros, and 398.3 mW for the block (run 87), in which each shard counts
with the 49.3 mW of its own run and the top's own logic draws 3.8 mW.

The static drop budget is 3% per rail, split as 1% in the shard and 2% at the
top, since the two levels' drops add. The shard is fed at the points where
the top's M7 straps land on its M6 pins, and the top at the parent's bumps,
16 um pads 43.2 um apart for each supply in four rows. The sign-off ir check
reads the drops as a share of the typical corner's 0.7 V:

=====  =======  =======  ===================================================
level  VDD      VSS      where
=====  =======  =======  ===================================================
shard  0.37%    0.47%    at the coarse- and fine-head macros (run 86)
top    1.68%    1.61%    in the spine between shards 2 and 6 (VDD) and over
                         shard 5 (VSS), with each shard's 49.3 mW (run 87)
=====  =======  =======  ===================================================

Counted against the 0.63 V of the SS corner, the shard drops 0.41% on VDD
and 0.53% on VSS, and the top 1.9% on VDD and 1.8% on VSS, within its 2%
share. The two levels together drop 2.3% on each rail, within the 3%
budget. Records ``r07_shard_eight_entries.rst`` and
``r08_top_grid.rst`` give the grid changes that these figures took.

Scan
----

Scan is full, and every flop except the reset and timebase synchronizers is on
a chain. The flow replaces the flops with scan flops after the floorplan and
stitches the chains by location after the first global placement.

The shard's eight scan pins sit together at the east end of its north edge,
so each shard chain starts at the flop nearest its ``scan_in`` pin and ends at
the flop nearest its ``scan_out`` pin. The remaining flops are parted into
four sectors of equal count by their angle about the centre of those pins.
Each chain runs outward through one half of its sector and back through the
other, ring by ring in rings 2 um wide (``SCAN_BAND``), and a 2-opt pass then
removes the links that cross. The floorplan and scan check holds the first
and last flop of every chain within 20 um of their pins.

Release 2.2 stitched the chains in stripes across the shard, so that chain
0 started 156.5 um from ``scan_in[0]`` (review row S2). The stitch logs each
chain's ends and the length of its links (``FLW-0918``), and run 83 gives:

=====  ======  ==================================  ==================================
chain  flops   first flop from ``scan_in``, 2.2 /  last flop from ``scan_out``, 2.2 /
               2.5 (um)                            2.5 (um)
=====  ======  ==================================  ==================================
0      807     156.5 / 7.8                         142.6 / 8.7
1      808     130.9 / 8.1                         95.5 / 11.8
2      807     88.4 / 8.7                          55.2 / 14.5
3      808     21.1 / 8.7                          20.2 / 16.2
=====  ======  ==================================  ==================================

The links between flops come to 4,688 um over the four chains (1,007,
1,166, 1,276 and 1,239 um), against 18,067 um in release 2.2. In sign-off
the shard's worst functional setup at SS was ``scan_in[0]`` into chain 0's
first flop at +12.7 ps in release 2.2 (run 45). In run 86 that path keeps
+21.1 ps, with the boundary model's 15 ps added to its 875 ps budget
(section `Boundary model`_), and runs through the port buffer and three
hold buffers to the flop's SI pin. The shard's worst functional setup is
+20.2 ps, from the wheel heads into the tracker (section `Timing
budgets`_). In shift mode ``scan_in[0]`` is still the shard's worst setup
path at SS, with +4,135.1 ps.

Functional mode times the path from ``scan_in[0]`` into its first flop even
though ``scan_en`` is held at 0. The kit's Liberty view of SDFHx1 gives SI one
setup and one hold check with no ``when`` condition, beside those that apply
only while SE is high. Case analysis on ``scan_en`` cannot remove an
unconditioned check, so the timer keeps it. With the 875 ps input budget of
``scan_in[0]``, a chain that started far from its pin was the shard's worst
setup path. We add no exception for it.

====================  =============================================  ==================
chain                 contents                                       flops
====================  =============================================  ==================
shard chains 0 to 3   a quarter of the shard's 3,230 flops each      807, 808, 807,
                                                                     808
top chain k (0 to 7)  shard k's four chains in series                3,230
top chain 8           the top's ``clk`` flops                        2,851
top chain 9           the top's ``tb_clk`` flops (the Gray counter   5
                      and its run bit)
====================  =============================================  ==================

Our scan shift simulation traced every chain of both levels pin to pin in the
final netlists of runs 83 and 84 and shifted a pattern through each, with
the lengths above, and ``make signoff`` runs it on the release's netlists.
Shard chains 0 and 2 invert the pattern and chains 1 and 3 pass it
unchanged, so each top chain through a shard inverts twice and a pattern
comes out as it went in, while top chains 8 and 9 invert it. The 14 reset and timebase
synchronizer flops of the top are the only flops off the chains. ``scan_en``
gets a buffer tree of its own. With ``test_mode`` and ``scan_en`` high the
macros are held idle, so that chain contents make no access. A chain never
ends on a synchronizer stage. A load of the longest chain takes 3,230 shift
cycles, 32.30 us at 100 MHz.

Verification
------------

The specification and the Python reference model came before the RTL. The
model (``model/twe_model.py``) keeps each shard as its node store and applies
every operation from one snapshot of the words that it reads, as the link
pipeline does. Its tests (``model/test_twe_model.py``, run with pytest) check
the hash against the package by simulation, the placement examples of the
interface, every wheel position and backlog, and the review cases R1, R2, R6,
C1 and C2, each also against the faulty rule it replaced. Nine tests cover
the delete that finds no expiry credit: the flow parked at the head of slot
T (or left in place when already there), a refresh and a delete of it
dropped, an insert of it taking a waiting-insert entry (and the pop of its
own flow linking it while another flow stays parked) while other inserts
pass, parking during a cascade, a refresh behind such deletes that wins
against its flow's pop when the returning credits reach the popper first,
and sixteen such deletes that leave the commands behind them free. All nine
fail on the model before release 2.4, in which such a delete waited for a
credit. There the refresh loses to the pop, and the sixteen deletes stall
the shard's queue.

The model follows the interface's section Waiting inserts. Its shard holds
nine requests (the queue's eight and the command register), and its block
has the two-entry ingress in which a command for another shard passes a head
that waits for a credit. Ten tests cover the waiting inserts: a refresh and
an insert that update an entry, a delete held until the pop and then meeting
the live flow, an insert of another handle held while two wait, the
popper's hold and its eleven commands, the ingress pass, and a refresh
accepted behind a reinsert of a parked handle, which keeps its flow against
the flow's later pop in its own shard (at the shard and at the block's
ports, a tick every 100 steps) and in another shard (a tick every 10
steps). These ten and the two rewritten tests of release 2.4's insert fail
on release 2.4's model, where the insert and the commands behind it waited
in the queue: the refreshed flow is popped with reason 0, and at the block's
ports the model stops with a full queue.

The top-level testbench (``tb/``) is written from the specification by
another engineer than the RTL's author. It is self-checking against the rules
of ``interface.rst`` and runs in Verilator, as sign-off does. Every run below
but ``turn`` is a sign-off run. ``turn`` runs only from ``tb/run.sh``, since
it takes 14 to 23 s alone. In our own builds every run also prints the
tracker figures of the watch (peak entries in use and dirty, entries written,
share of node reads served by the tracker).

============  ========================================  =================================================
run           prints                                    what it does
============  ========================================  =================================================
workload      ``FIGURE commands_per_cycle``             random hashed commands offered every cycle, ticks
                                                        running, ``del_ready`` mostly high
shard         ``FIGURE shard_commands_per_cycle``       every command to one shard while it expires,
                                                        then each shard in turn draining 100 due flows
                                                        under commands, with the two-in-three share of
                                                        admission slots checked
burst         ``FIGURE deletes_per_cycle``              256 flows in each shard expiring in one slot with
                                                        ``del_ready`` held high, shard 3 popping while
                                                        its tracker is full
backpressure                                            ``del_ready`` held low across many ticks, then
                                                        released, no flow early
resets                                                  each reset alone at its minimum length in
                                                        mid-traffic, both together, timebase resets in
                                                        each clk cycle of one step, an access in the
                                                        first cycle after each reset
hazards                                                 same-handle bursts, neighbours in one list,
                                                        same-list refreshes, commands racing pops on slot
                                                        heads, insert after pop and after delete,
                                                        one-bank refreshes, dropped opcodes, and a
                                                        cascade phase that moves flows on and off the
                                                        head of the slot being filled
wheel                                                   long timeouts at every wheel position, a cascade
                                                        at an epoch boundary with long timeouts set
                                                        during it
config                                                  divider changes and expiry off and on in
                                                        mid-traffic
bank          ``FIGURE one_bank_commands_per_cycle``    every command of one shard on nodes of one bank
tracker                                                 in every shard: the worst case of section
                                                        `Tracker occupancy`_ (23 in use, 22 dirty), a
                                                        wrap of the rotation with dirty words of one
                                                        bank on both sides, an entry skipped because a
                                                        lookup holds it, a clean copy overwritten while
                                                        hit, and the lone one-bank refresh with a
                                                        follower in its bank (the ``commit`` sequence)
twins                                                   each shard in turn runs the same episode (a due
                                                        slot stopped on its credits, ``del_ready``
                                                        openings, a refresh at every offset from a
                                                        returning credit), and its records must match
                                                        shard 0's to the cycle
credits       ``FIGURE parked_commands_per_cycle``      with ``del_ready`` low, deletes of live flows in a
                                                        shard with no expiry credit left, then a refresh
                                                        of a flow due over 1,000 cycles later, in the same
                                                        shard and in another, which must win against the
                                                        pop and keep its deadline of 3,000 ticks, also
                                                        behind a reinsert of a parked flow (in its own
                                                        shard, through the ingress, behind a delete of the
                                                        waiting handle that the ingress must let the
                                                        refresh pass, and behind a third reinsert held in
                                                        the command register), reinserts of parked
                                                        handles that are live with their new deadline from
                                                        admission, refreshes, inserts and deletes of such
                                                        handles while they wait, a flow parked in every
                                                        shard with inserts, deletes and refreshes behind
                                                        it, 200 inserts to one shard at one per four
                                                        cycles while a parked flow waits on a draining
                                                        slot of 300, and one parking episode played in
                                                        each shard after a core reset, whose records
                                                        must match shard 0's to the cycle
turn                                                    a full turn of the coarse wheel, long timeouts
                                                        expire on time
============  ========================================  =================================================

The top bench's ``tracker`` run ends with a rotation section in every
shard after a core reset: inserts that each take one entry bring the
rotation pointer to a known entry, a refresh whose neighbour's clean copy
sits at the pointer makes the write skip it, a refresh whose four words all
miss fills four entries with its head word waiting behind a read of its
bank, and a one-bank refresh followed at once by a delete of a flow with a
clean copy must give the same record offset in every shard, since the
specification's identical-shard rule fixes it to the cycle. It catches 29
of the top's 30 mutants. Survivor 11 releases the distributed reset for one
cycle some 8 cycles early and then holds it again, and both ports stay
closed through it, so nothing at the ports changes.

The shard has a bench of its own at its pins (``tb/twe_shard_tb.sv``, run
by ``tb/run_shard.sh``), which the shard's sign-off runs. It drives requests
with request credits, ticks and expiry credits as the top's front end and
merge would, checks records against the same reference model in local
indices, and asserts the pin rules of the specification in every cycle,
valid or not: credits and expiry credits, ``init_done`` at its edge, the
idle credit latency and ``exp_data`` held while ``exp_valid`` is low. Its
first eleven runs match those above at one shard (``twins`` repeats an
episode after core resets and compares the pins to the cycle, and then
compares episodes by the tracker's rules, below). Its
``tracker`` run makes a write skip an entry that the read stage holds and
take one that a request admitted in the same cycle hits. The twelfth,
``occupancy``, fills the tracker with refreshes of one-bank lists whose
reads all hit clean copies, reaching 24 entries in use and 22 dirty, wraps
the rotation in eight rounds with dirty words at entries 22 and 23 older
than later words of their bank, pops while the tracker is full, and plays
the ``commit`` sequence in every bank with the follower one or three cycles
behind. Its ``credits`` run plays the top's run at the pins with
``exp_credit`` withheld and the ticks driven directly, and sixteen deletes
that fill the command register and the queue stand in for the other shard.
The sections that need the ingress are played only at the top. It also
measures ``parked_commands_per_cycle`` with the parking delete and again
with a delete that finds a credit, and both must reach one per four cycles.
The sign-off command takes twelve runs at most, so ``backpressure`` plays
``credits`` again after a core reset, and sign-off judges it there.
``tb/faults_shard.sh`` plants 21 faults in copies of the RTL, one for each
pin check, one for each tracker rule and eight in the deletes that find no
credit and the inserts that wait for them (a delete that waits for a
credit, a parked record with reason 0, a refresh that revives a parked
flow, an insert that overwrites a parked flow's record, a reason 0 record
from the pop that links a waiting insert, a refresh of a waiting handle
that is lost, a delete of a waiting handle that is not held, and a wheel
that advances while a command waits), and each is caught. ``tb/faults.sh``
plants all of these eight but the second, third and seventh in the top as
well, with two in the ingress (no command passes a waiting head, and a
configure command passes it), and ``credits`` catches each.

The tracker leaves the cycle of much of the shard's work free, within two
rules that the shard keeps at its pins (Haar-TWE interface, section Tracker
at the pins). Tracker entries are interchangeable, and a read that hits the
tracker leaves its bank to others. ``twins`` compares episodes by both. For
the first, each episode is played from three rotation starts, after a core
reset and a prefix of fillers that leaves only clean copies of other nodes
in the tracker, and must give the same pins to the cycle from each.

==========================  ===========  ================================================================
episode                     starts       what the comparison holds
==========================  ===========  ================================================================
copy taken while hit        0, 3, 5      a delete admitted in the write cycle that takes its entry keeps
                                         the word it captured and does not wait for its bank, where
                                         three words of the write wait
pointer after two misses    0, 1, 6      the rotation goes on past a write of two missing words, so the
                                         first of them keeps its clean copy for a later delete
fourth entry                0, 14, 3     a write of four missing words among waiting words takes four
                                         entries and no fifth, also from a start that puts the next
                                         free entry after them at entry 23
==========================  ===========  ================================================================

For the second, a cascade at an epoch boundary is played twice, with the
head that its second move finds in the tracker first in bank 2 and then in
bank 0, while a refresh admitted between the moves leaves three words of
bank 2 waiting, at three offsets of that refresh. The pins must match with
the head's index exchanged. No write of these episodes leaves waiting words
of one bank across entry 0 from any of its starts, and every read of the
exchanged head hits, as the rules need. Each comparison was first seen to
fail on its planted fault (``entry_five`` and ``hit_waits``), and the
unchanged RTL gives the same pins in every one. The first full-tracker
pattern of ``occupancy``, played after fillers from starts 2 and 3, does not
give the same pins, which is the limit of the first rule that the interface
gives. The run grows from 14,714 to 41,651 cycles, and the twelve runs take
5.3 s of simulation together in the sign-off bench check, against 4.6 s
before.

With these comparisons the shard's bench catches 28 of its 30 mutants
(93%, bar 85%) and 17 of 20 in control logic (85%, bar 70%) in the
sign-off mutant check. The survivors of release 2.0 stand as follows.

======  ===============================================  =============  ==========================================
mutant  change                                           verdict        decided by
======  ===============================================  =============  ==========================================
8       clock of tracker entry 3 inverted, so the entry  caught         ``twins``, copy taken while hit, from
        takes a written word half a cycle early                         entry 3 (the delete loses its hit and
                                                                        waits three cycles for bank 1)
14      a cascade reads its head from the bank although  caught         ``twins``, hit comparison (the second move
        the tracker holds it                                            waits a cycle for bank 2 to retire)
22      the free count of places 45 and 46 leaves out    not reachable  none, since only the pick of place 47 (entry
        place 46                                                        23 below the pointer) reads that count, and
                                                                        the pointer never passes entry 23
23      the fine-head write buffer's retire pick         not reachable  none, since it acts only on the buffer's
        inverted against the macro's read                               fourth entry, which no legal sequence fills
26      bit 1 of the second registered candidate index   caught         ``twins``, pointer after two misses, from
        inverted                                                        entries 1 and 6 (a later single word takes
                                                                        the first one's entry, and the delete waits
                                                                        for bank 2)
29      the free count of places 15 to 22 takes one      caught         ``twins``, fourth entry, from entry 14 (the
        plus three as three                                             fourth word also takes entry 23, and the
                                                                        delete of that entry's flow waits for bank 0)
======  ===============================================  =============  ==========================================

Survivor 23 needs a fourth valid entry in the fine-head write buffer, while
at most two are valid at the room check and the only operation that reads
the fine macro there writes one head. Survivor 22 needs a pointer above
23. The ``occupancy`` run still plays the state next to it, a write with
exactly four free entries whose word cannot go to its bank and takes entry
22 at pointer 23.

Release 2.5's shard leaves survivors 22, 23, 94, 103 and 104, none of which
a check drawn from the interface can catch. Mutant 22 changes the free count
before place 47 (entry 23 below the pointer), which is taken only with the
pointer above 23, a value it never has. Mutant 23 changes only the fourth
entry of the fine-head write buffer, which is never taken: the room rule
allows two words there, and a cascade move writes one head. Mutant 103 keeps
the coarse-head macro enabled in every cycle; its extra writes come during
initialization and write zeros that initialization writes anyway, and a
coarse head is taken only in the cycle after a read that enables the macro.
Mutant 104 makes entry 4 count as the older one when it becomes dirty in the
same write as entry 3, so those two words of one bank retire highest entry
first. That reaches the pins only through the room rule, and only from
rotation starts at which waiting words also lie on both sides of entry 0,
where the interface promises no equal pins (section Tracker at the pins).
Mutant 94 makes deletes, plain pops and cascade moves read a head in the read
stage as relinking operations do. Nothing uses those heads, and the reads
only take the head macros' port from the write buffers' retirement, which can
delay a later write by a cycle (the ``hazards`` run takes 34,216 cycles with
it instead of 34,204 and passes). No rule of the interface fixes that cycle.
Each was planted by hand in a copy of the RTL and run through the shard
bench without assertions.

Assertions in the RTL check the commit bound on every run, that no request
reaches a full queue, that no record is sent without a credit, that a command
is admitted within 256 cycles of acceptance or of the end of a wait in its
shard's command register, that an operation owns each tracker entry that it
writes, that no list links a node to itself, that no command places a flow in
the draining fine slot or the coarse slot under cascade except a parking
delete, that only a parking delete writes the parked mark and only in the
draining slot, that an insert that finds its flow parked has a waiting-insert
entry free and that only a parked flow's pop completes one, that the kept
match equals the entries, that no node
bank has two accesses in a cycle, and that both ports are closed
while the distributed reset is asserted. Sign-off also runs mutants of both
levels against the bench.

Two Murphi models under ``model/murphi`` check the tracker protocol, run by
``make model`` outside CI, at the smallest size at which requests collide.
``twe_ops.m`` covers the operations on the wheel, and ``twe_pipe.m`` the link
pipeline cycle by cycle with its banks, the tracker, forwarding and the bucket
store. Each has seeded faults that ``make model-faults`` must see caught.

``twe_ops.m`` runs three nodes, two fine slots and one coarse slot with two
operations in flight and two expiry credits, 14.0 million states in about
210 s. Both credits can be taken by pops or deletes, so a later delete
parks its flow, and a refresh, a delete and an insert of that node then meet
it. An insert of a parked flow takes a waiting-insert entry, refreshes and
inserts of the handle update the entry, a delete of it and an insert of
another handle while two wait are held, and the pop of the parked flow sends
the old record and links the flow on the entry's list, whose head may be
another modelled flow. Records are one bit, enough to tell the old record
from the new one. With three nodes all three can be parked and reinserted,
which is the least at which an insert could find both entries taken. ``twe_pipe.m`` follows the
cache rules of section `Tracker`_: two modelled nodes on fine slots T and
T + 1, four node banks, five tracker entries with rotation, held entries and
the room rule, one expiry credit, and the rest of the shard's traffic as
refreshes whose four words miss, either all in bank 0 (which exercises the
one-bank priority) or spread over banks 1 to 3. It takes the insert's entry
in the insert's first neighbour cycle, the update of an entry at admission,
the held delete and the pop that relinks its flow onto slot T + 1 cycle by
cycle, and reaches 6.4 million states in about 180 s. Every cover of
both models is reached, among them a skipped neighbour read, a wrap of the
pointer, an entry skipped because a lookup holds it, the room rule holding a
write, a delete parking its flow, both waiting-insert entries taken, an
insert waiting for the one ahead to take its entry, a refresh and an insert
updating an entry, a held delete, and a pop that links its flow at the head
of a list or waits for an older operation. Both models
prove that every waiting insert is linked later. The first run of the
operation model with the parking delete showed that T must advance in the
cycle of the void pop (a rule below). With waiting inserts neither model
found a fault in the design, both for the RTL's first version with three
entries and for the present one with two entries and a one-cycle wait of an
insert behind an insert that learns its flow. The first run stopped on a check of ours that
was too strict, since a held delete is released at the pop's admission,
when slot T may already be empty, and only the hold after it keeps T. Each of the
twenty-seven seeded faults stops its model with its own error. The lone
one-bank refresh with a follower makes its last write exactly at the bound,
and fails it without the priority. Five entries is the least at which the
room rule can pass a write with a held entry; three modelled nodes with the
other traffic passed 15 million states in 400 s and were cut. The models
leave out cascade moves in the pipeline, the fine-head macro's port, record
values in the pipeline, the queue, the command register and the ingress,
and so the popper's hold for eleven commands after a hold, which the
reference model's tests cover, a waiting insert placed anywhere but the
fine slot after T, and the two-in-three arbitration. The pipeline model never
holds four dirty words in one bank, so the wrap with older words above
younger ones comes from the shard bench's directed run, and with two nodes
an insert never finds both entries taken there (``model/murphi/README.rst``).

Writing the models forced these rules, which are part of the specification.
The RTL has not been compared with them rule by rule:

* The deadline is computed in the admission cycle, so a command never
  targets the draining fine slot or the coarse slot under cascade.
* The same-list rule also holds for an insert on a live handle.
* A delete reserves an expiry credit if one is free in its admission cycle,
  before it knows whether the handle is live, and gives it back if the
  handle is free or its flow is marked deleted. With none free it is a
  relink onto slot T of that cycle that writes the deleted mark, and it owns
  the head of slot T like any relink, so the pop of slot T waits for it.
* A pop that finds slot T empty is void and gives its credit back. T advances
  only on such a pop with a tick pending, in the cycle the pop is admitted,
  so a delete admitted after it parks on the new slot T. A cascade ends on a
  void move.
* A refresh or delete of a flow marked deleted writes nothing and reads no
  bucket record. A pop of a marked flow sends reason 1.
* An insert learns of the mark only when it reads X, after admission. It
  then writes neither X nor its bucket record and takes a waiting-insert
  entry with the placement of its admission, valid before it releases X, so
  every later command of the handle finds the entry or the insert's X.
* A refresh or insert of a handle with a valid entry updates it in its
  admission cycle. Without the one-cycle wait of an insert behind an insert
  that learns its flow while one entry is taken, a third parked flow's
  insert finds both entries taken. The pop of a flow with a valid entry frees the entry at
  its admission, sends the old record with reason 1, writes the entry's
  record after reading the old one and links the flow on the entry's list.
* While a command is held, a parked flow is on slot T, so T could not
  advance anyway. The hold that matters is the one after the release, until
  the commands accepted before it have been admitted.
* A pop is admitted only once no older operation owns its head node, and
  owns that node from its admission, which is where it sees the entry.
* An insert holds X until its bucket record is written. A pop or delete holds
  X until its record is read, and reads it only once X is known live.
* Each entry is released in the cycle its word is written, and the writes of
  one operation may come in any order.
* A read takes the tracker's word whenever an entry holds one, and an owned
  word never retires.
* Node bank ports serve waited words first (oldest first), then new reads
  (oldest operation first, in the order X, P, N, H), then words written in
  the same cycle. Bucket ports serve the oldest operation first.

The spacing of one admission every two cycles is not needed for correctness
in the models, which rest on admitting an operation only after the one ahead
owns all its entries. The spacing serves the one-cycle admission compare.
Each counterexample met while writing the models is written as a command
sequence in ``tests/cases/murphi_*.txt``. The bench does not replay these
files yet; its hazards run covers the same races with its own stimulus.

Our own scripts cover part of what the sign-off command does not. These exist:

* the four-state reset check (``tools/reset_check.sh``), in which no port or
  shard control output may be unknown once the reset has acted,
* the floorplan and scan check (``scripts/check_floorplan.py``) of each
  placed level: utilization, keep-outs, pin sides, macro orientation, chains,
  routing layers and SLVT share,
* the placement gate of the shard, which fails on an unmatched constraint, an
  unconstrained endpoint, an illegal macro or an unconnected supply,
* the trace of the top's chains (``flow/haar_twe/check_chains.tcl``),
* the check that nothing names the withdrawn macro.

Outside CI, ``make signoff`` also runs the scan shift simulation through every
chain of both levels, the SLVT, utilization, clock and withdrawn-shape checks
on the final layouts, and flat timing across the top and its shards. Each of
these checks has been seen to fail on planted faults
(``make signoff-scripts-faults``, ``flat-timing-faults``).

Open points
-----------

These points are not settled by the runs so far:

* the 12-entry tracker minimum of the requirements, which no run has shown
  (section Size),
* why the hold repair before routing put some 90 ps more delay on the top's
  ``del_ready`` paths than the routed clock needs, which the top's ECO on the
  routed database works around (record ``r20_layout_2_0.rst``).
