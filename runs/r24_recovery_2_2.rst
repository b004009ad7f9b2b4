Release 2.2: buffers that the layouts need
==========================================

Release 2.1 is signed off at both levels, but its flow added more buffers
than the routed timing needs (record ``r23_buffer_triage.rst``): at the top
3,140 hold buffers, 4,549 slew buffers and 1,762 setup rebuffers against
6,123 synthesized cells, and 224.8 of its 258.5 um2 of hold buffers held
delay that sign-off's routed timing does not need. This record traces those
buffers to their causes on the released layouts, lists the trials that
decided each fix, and gives the runs of release 2.2. The RTL is that of the
freeze at fbc846b throughout, and so are the floorplans, the outlines, the
constraints and the shard's port budgets.

Causes
------

We rebuilt each stage's timing on the released databases (commit f3e952f)
and compared it with the routed figures.

*The clock trunk before routing.* The hold repair after the clock tree
timed the top on placement estimates with the platform's wire values. At FF
they put the delete port's capture register 220.2 ps behind ``clk``, global
routing 217.1 ps, and the routed trunk 179.1 ps. The trunk's long segments
were the difference (``clk_trunk_2`` 47.8 ps estimated against 28.1 ps
routed, ``clk_trunk_4`` 52.3 against 36.6 ps). So ``del_ready``, whose
budget counts from the ``clk`` pin, got some 40 ps of hold delay that the
routed clock does not ask for, and global routing added three more BUFx4 to
the same chain for an end that its setup repair had made faster. With the
extraction rules read by every estimate, the same capture register sits at
173.3 ps before routing, 6 ps from the routed figure. This is the 90 ps of
``del_ready``: about 40 ps of estimated clock, three buffers of about 15 ps
from global routing and the 10 ps margin after the tree.

*Global-route estimates of long nets.* The top's spine nets read about 21%
more capacitance at global routing than routed (record r23), so setup repair
at global routing chased misses that routing did not have: the worst path
from ``u_ingress.head_data[38]`` to ``u_dispatch.g_port[3].request_word[34]``
read -14.2 ps there and +159.5 ps routed. The repair swapped 1,579 cells'
threshold voltage at that stage.

*Hold repair that pads.* The repair also pads ends that already meet their
margin. At the top's global route it found 95 ends that missed and put in
1,605 hold buffers, 1,573 of which record r23 finds not needed.

*Design repair for edges.* The stage's design repair after global routing
buffers nets into and over hardened blocks for sharper edges, which no limit
asks for: 4,294 buffers in 3,919 nets, while one net broke a limit. That net
was ``test_mode``, which every mode holds by case analysis and which the
repair otherwise leaves alone. Routed, the release's slews kept 236 ps of
their 320 ps limit. The same repair on the routed top added 643 buffers and
took the worst setup slack from +33 ps to -41 ps in one trial.

*Whole-design sizing at global routing.* Setup repair at global routing ends
with a pass that sizes and buffers the whole design for slack and area. In
one trial it inserted 3,518 buffers where three ends missed.

*The router's extraction against sign-off's.* Sign-off extracts with OpenRCX
and the platform's rules. The router's own extraction reads the signal nets
some 8% heavier (median over 3,504 nets) and the clock trunk 2 to 7%
lighter. On the top's paths from the early port taps to the late taps, with
150 to 225 ps of skew on purpose, sign-off then read hold up to 26 ps below
the flow at FF: ``u_ingress.head_data[0]`` to ``u_config.tick_divider[0]``
had +25.3 ps in the flow and -0.4 ps at sign-off. No single margin on the
router's extraction fits both ends (table below).

Fixes
-----

* Every layout stage reads the extraction rules after the platform's wire
  values, so that estimates foretell the extraction (tools/README.rst,
  section Repairs).
* Hold repair fixes only the ends that miss its margin, at every stage.
* The stage's own repair after global routing is off, and
  ``flow/common/post_global_route.tcl`` repairs setup on failing paths only,
  recovers power down to 10 ps of setup slack, and repairs hold (the shard to
  12 ps, the top not at all).
* ``test_mode`` gets repeaters along the spine after global placement (a
  root where its channel meets the spine and one every 150 um each way).
* The shard's repairs size to LVT and RVT only. With SLVT free, the shard's
  SLVT share rose from 3.0% to between 4.6 and 6.4% of cells in trials.
* After detailed routing the design is extracted as sign-off extracts it,
  setup is repaired there to 16 ps and hold to a margin of each level's own
  (the shard 8 ps, the top 4 ps), and only new and resized cells move. The
  final report reads the same parasitics, so the final figures, the
  hand-off views and flat timing agree with sign-off.
* The top's SLVT swap on the routed database is retired. On estimates from
  the extraction rules it found nothing to swap.
* The first setup repair after the top's tree takes out no buffers (runs 34
  and 35, below).

Trials
------

Each trial is a full layout of one level in a folder of its own, with the
top on the shard of the level named. Cells leave out taps, filler and decap.

====================================  ======  =========  =========  ===========================
top trial                             cells   hold um2   slew um2   routed, and sign-off
====================================  ======  =========  =========  ===========================
release 2.1 flow, rerun               16,078  258.5      379.1      as released
extraction rules in estimates         14,432  196.3      330.0      setup +26.6 ps flow
and no design repair at global route  14,504  200.3      320.4      setup -20.5 ps flow
and setup on failing paths only       10,018  120.3      28.5       hold -11.1 ps FF flow
and hold padding off, 12 ps at GRT    10,180  126.9      28.8       hold -5.0 ps FF flow
and routed hold repair at 4 ps        9,913   110.8      30.6       test_mode slew 473 ps
and test_mode repeaters (run 32)      10,231  132.7      31.6       hold -8.9 ps sign-off
routed repair at 14, 18, 20 ps        10,681  153.4      31.3       hold -2.3 to -0.4 ps
                                      to
                                      11,289  189.6
routed repair at 22 ps (run 35)       11,603  209.1      31.3       SIGNOFF PASS (run 36)
routed repair on sign-off's           10,296  129.3      31.3       hold +3.3 ps sign-off
extraction at 4 ps
====================================  ======  =========  =========  ===========================

The shard's trials: with the repairs of the top's first rows and the hold
repair at 12 ps after global routing and 10 ps routed, run 32 had 23,005
cells and 260 hold buffers (21.1 um2), but sign-off read setup at +12.7 ps
on ``scan_in[0]``. That port's budget leaves the shard about 240 ps, its
pin sits 154 um from chain 0's first flop, and the hold repair put a BUFx2
on the path (45 ps at SS) for 9.2 ps of hold at FF. The router's extraction
read the same path at +27.1 ps. Repairing setup on the routed wires to 35 ps
on that extraction changed nothing, and neither did a hold repair that
guarded setup. On sign-off's extraction the routed repair sees the path as
sign-off does.

A hold margin of the router's extraction cannot stand in for sign-off's
parasitics, as the top's rows show: it fails at 4 ps and passes only at
22 ps, with 80 um2 more hold buffers than the repair on sign-off's
extraction needs.

Runs
----

Run 32 laid out both levels with the first set of fixes (commit 4f63cb4).
The shard's sign-off (run 33) passed with setup +12.7 ps. The top's sign-off
(run 34) failed three checks at once::

    fail hold/func/FF: -0.008919 ns (at least 0), ...; 49 of 6279 endpoints miss
    fail registers: 2 of 2870 registers' next states differ from the synthesised netlist:
      u_delete_merge.del_data[35], u_delete_merge.skid_data[35]

The gate-level runs failed as well. Tracing the cone of ``del_data[35]``
through the stage databases found ``u_delete_merge._4276_/B2`` on
``g_buffer[5].g_entry[3].word[35]`` at placement and on
``u_dispatch.record_data[87]`` after the first setup repair of the tree
stage, a fault of that repair's buffer removal. That repair now takes out no
buffers (c12bc98). Run 35 repaired hold after routing to 22 ps on the
router's extraction, and run 36 signed it off (29 passed, hold +4.5 ps) with
209.1 um2 of hold buffers.

The repair on sign-off's extraction (c3c0b9a, then 65e0ed8 for the final
report) replaced that margin. Its log on the top of run 44::

    corner_slack: 5_2_route_before_repair slow setup wns 41.1 tns 0.0 failing 0
    corner_slack: 5_2_route_before_repair fast hold wns -16.9 tns -610.1 failing 137
    corner_slack: 5_2_route_after_repair slow setup wns 40.4 tns 0.0 failing 0
    corner_slack: 5_2_route_after_repair fast hold wns 3.5 tns 0.0 failing 0

The 137 ends are the paths from the early port taps to the late taps that
the router's extraction had read above its margin.

With no hold repair at global routing in the shard (run 39), flat timing
read four record outputs 2.3 ps inside their hold budgets. Runs 40 to 43
tried a repair to 12 ps after global routing, a margin of 10 ps after
routing and tighter hold budgets for the flow on the shard's outputs; each
failed the split check, by 0.3, 1.5, 21.9 and 11.4 ps. Run 44 is run 40
committed (d4bc1b0). Its sign-off gives SIGNOFF PASS at both levels (runs 45
and 46, 28 and 29 checks), and flat timing meets every path (setup +19.9 ps
at SS, hold +3.8 ps at FF) with the split missing by 0.3 ps inside shard 3.

==================================  ===================  ===================
figure                              release 2.1          run 44 (45, 46)
==================================  ===================  ===================
shard hold buffers                  947, 73.5 um2        260, 21.1 um2
top hold buffers                    3,140, 258.5 um2     1,243, 102.4 um2
top slew buffers                    4,549, 381.9 um2     312, 28.5 um2
block placed cells                  204,638              193,914
shard power, cell area              48.982 mW, 3,459.7   48.900 mW, 3,368.2
top power, cell area                396.061 mW, 2,230.3  394.818 mW, 1,714.9
SLVT share, shard and top           3.03%, 11.01%        1.17%, 3.19%
shard setup SS, hold FF             +23.0, +10.0 ps      +12.7, +6.9 ps
top setup SS, hold FF               +27.7, +8.8 ps       +37.5, +3.7 ps
IR drop, shard and top              0.47%, 1.81%         0.47%, 1.59%
==================================  ===================  ===================

Release
-------

``make signoff`` on a clean checkout of the release commit 94ee79c (run 47)
rebuilt the final DEFs of run 44 (shard ``dc661503...``, top
``5eda02fa...``) in 38.5 minutes. Documents-check passed, the shard gave
SIGNOFF PASS with 29 checks and the top with 30 (records compared), and
every own check passed. Flat timing failed on its split alone::

    FAIL flat timing: func/slow: 1 top_to_shard setup paths miss on inside the shard, against its budget, worst -0.3 ps
    FAIL flat timing: func/fast: 1 shard_to_top hold paths miss on inside the shard, against its budget, worst -0.3 ps

The release runs in that checkout (run 48) gave SIGNOFF PASS at both
levels: the shard with 29 checks in 8 minutes, the top with 30 in 24
minutes. ``.ci/run`` on a clean clone of 94ee79c with an empty HOME passed
in 10 minutes.

Not met: the shard's setup target of +15 ps (best +12.7 ps in sign-off; the
trial without a repair at global routing reached +37.9 ps but failed the
flat split), and the split of flat timing (best -0.3 ps). Not checked: the
top's ``make shard-budgets`` refuses to write budgets from reports whose
split fails, so no new budgets were drawn, and the committed ones stand.
