Shard clock tree, routing and GDS, first pass
=============================================

The 24-entry shard was taken from its placement through the clock tree,
global and detailed routing, filler cells, the final report and the GDS, with
``make -f flow/twe_shard/Makefile cts grt route final gds signoff-files``.
The placement was not changed, and the placed DEF came out byte for byte as
before the new settings. The flow timed both corners throughout (SS and FF,
with the SRAMs' views in both lists), on 4 threads. A trial sign-off of the
routed layout was run with ``--only slack,electrical,clocks`` on a copy of
the shard's configuration whose files name ``build/flow_shard/final.def`` and
``build/flow_shard/final.gds``. Three layouts were taken this far, and the
last one is the one the flow now builds.

Clock tree and the SRAMs
------------------------

The stock tree put the ten SRAMs on a branch of their own and clocked them
well ahead of the registers. The coarse heads saw the edge at 108.7 ps while
the registers that feed them saw it at up to 298.9 ps, so every macro input
needed hold buffers. The tree builder reported latencies from 118.5 to
295.8 ps, 177.3 ps of skew and 85.0 ps of slew at the worst register.

We now take the macros' clock pins off the clock net before the tree is built
and set the clock wire values from M5. Once the tree is in place, each macro
gets a buffer of its own beside its clock pin, fed from the net that feeds the
nearest ungated leaf buffer. The register tree alone came out at 201.6 to
209.6 ps, with 7.9 ps of skew and 37.4 ps of slew at the worst register.

Our first try hung each macro pin straight on that leaf net. Sign-off's clock
check passed, but only just, at 58.3 ps against ASAP7's 60 ps at typical, on
the leaf that also drove bucket bank 2. A macro's clock pin loads 25 fF, which
is about as much as the 25 registers on that leaf together. With a buffer of
its own for each macro, the leaves keep their own load and the worst clock
slew fell to 26.3 ps. The macros now see the edge at 226 to 249 ps at SS
(the coarse heads last, 41 um from their feed), and the registers from
178 ps.

Hold margin
-----------

With the flow's hold margin at 10 ps, global route left FF hold at +12.0 ps,
but the final report read +7.1 ps and sign-off +6.6 ps, since routing took
about 5 ps back. Flat timing with the top can read hold inside a block a few
ps worse than the block alone, so the margin is now 20 ps. That took 415 more
hold buffers (929 against 514) and 2.5 ps of SS setup in the flow's view.

Global and detailed routing
---------------------------

Global routing ends with 5 gcell edges over the adjusted capacity by one
track each, and none over the real tracks, since the router finds free
tracks on every one of them.
All five lie in one column, x 66.7 to 67.3 um and y 50 to 56 um, just above
the macro row between node bank 1 and the fine heads. An M5 strap runs along
that column, and its vias down to the M2 rails take M4 tracks at every row.
The nets crossing it run between the node banks' channel and the head macros'
channel. Placement density there is about 50%, no more than elsewhere. On the
first layout, a trial global route with the layer adjustment lowered from
0.25 to 0.20 still left 2 edges, and lowering M4 alone to 0.10 left 3, so the
settings were kept. The detailed router needed seven passes and ended with no
violation (3,622, 881, 219, 90, 45, 4 and 0 markers), so no run had to be
stopped. Antenna repair found nothing to repair, because the kit's LEF has no
antenna rules.

Results
-------

Each stage's figures come from its own session, in ps, with the flow's SDC
(scan controls left free). Placement used ideal clocks, the clock tree and
global route used estimated wires, and the final report used the extracted
SPEF read once per corner. The run times are those of the last run. An
earlier run of the same stages on a busier machine took about twice as long.

==============  ========  ========  =========  ========  =========  ========
stage           SS WNS    SS TNS    SS hold    FF WNS    FF hold    run (s)
==============  ========  ========  =========  ========  =========  ========
placement       +86.6     0         +11.3      not read  not read   37
clock tree      +21.0     0         +32.2      +244.1    +20.0      28
global route    +28.8     0         +41.3      +246.1    +20.1      23
detailed route  not read  not read  not read   not read  not read   18
final           +42.4     0         +34.8      +245.6    +15.8      10
==============  ========  ========  =========  ========  =========  ========

The detailed route stage reports no timing, since the flow extracts only in
the final report. Streaming the GDS took 12 s.

The worst path in the flow's view at SS runs from the link pipe's
``held_timeout`` register to its ``read_slot`` register, +42.4 ps. The launch
register sees the edge at 205 ps and the capture register at 170 ps, so the
path loses 35 ps to skew. The worst hold path at FF runs from ``scan_in[2]``
to ``u_popper.expiry_valid``, +15.8 ps.

Before and after
----------------

"Stock tree" is the clock tree as it was, "on a leaf" the first try, and the
last two columns give each macro its own buffer, with the old and the new hold
margin. Hold buffers are those of the clock tree stage and of global route.
The tree's skew at build is the tree builder's own figure, which for the
later runs leaves the macros out. Clock arrivals after the stage are late
arrivals at SS with derates, read in a session of our own on each database
with placement estimates, and so is the stock tree's slack, since that tree
was not routed. The first try's database was not kept.

=========================  ==========  ==========  ==========  ==========
figure                     stock tree  on a leaf   own, 10 ps  own, 20 ps
=========================  ==========  ==========  ==========  ==========
tree skew at build (ps)    177.3       7.9         7.9         7.9
clock at CTS, all (ps)     109 to 311  not kept    178 to 249  178 to 249
clock at CTS, macros (ps)  124 to 265  not kept    226 to 249  226 to 249
hold buffers, CTS + GRT    301 + n/a   278 + 435   241 + 273   792 + 137
flow SS setup, CTS (ps)    +34.1       +20.5       +21.4       +21.0
flow FF hold, CTS (ps)     +7.2        +10.0       +10.0       +20.0
flow SS setup, final (ps)  n/a         +48.4       +44.9       +42.4
flow FF hold, final (ps)   n/a         +6.9        +7.1        +15.8
GRT overflow (edges)       n/a         13          12          5
router violations          n/a         0           0           0
sign-off SS setup (ps)     n/a         +61.2       +58.8       +47.7
sign-off FF hold (ps)      n/a         +7.0        +6.6        +15.4
sign-off clock slew (ps)   n/a         58.3        26.3        27.3
sign-off clock skew (ps)   n/a         29.1        15.6        16.3
sign-off port skew (ps)    n/a         8.7         8.0         7.8
=========================  ==========  ==========  ==========  ==========

The routed shard has 21,583 cells without fill, taps and macros (20,724
placed), 2,976 registers, 214 clock buffers and 10 macro clock buffers, on a
core that is 57% used. The router laid 248,376 um of wire and 322,245 vias
on M2 to M6.

Sign-off
--------

The trial sign-off of the last layout passed the three checks it ran::

    PASS  electrical   13 of 13 items passed, 360 s
            note: neither Liberty nor the SDC limits fanout
    PASS  slack        36 of 36 items passed, 361 s
            note: paths that touch fakeram7_256x32, fakeram7_256x34, fakeram7_64x21
            and 1 more are estimates: the timing views are typical only
    PASS  clocks       10 of 10 items passed, 733 s
    figures: period_ns=1.111 setup_slack_ns=0.047697 hold_slack_ns=0.015375
    SIGNOFF PARTIAL twe_shard_route (not signed off): 3 passed

Its worst items were these::

    setup/func/SS  0.047697 ns, u_link_pipe.held_timeout[2]$_DFFE_PP_/QN to
                   u_link_pipe.read_slot[4]$_DFFE_PP_/D
    hold/func/FF   0.015375 ns, u_link_pipe.read_record[26]$_DFFE_PP_/QN to
                   u_bucket_store.u_bank_1/wd_in[26]
    slew/func/TT   27.314 ps (at most 60), u_tracker.g_entry[1].word[16]$_DFF_P_/CLK
    port_skew/func/SS/clk  0.0078411 ns (at most 0.05555), 0 of 115 port registers over
    slew/func/SS   0 pins over; worst hold4813/A 0.1952 ns (at most 0.32)

Shift mode met setup by 3.24 ns at SS and hold as in functional mode. The
flow's view was within 6 ps of sign-off's on setup at SS (+42.4 against
+47.7) and within 1 ps on hold at FF (+15.8 against +15.4). The setup path is
the flow's worst too, and its 35 ps of skew between two link pipe registers
is the first thing to look at in the next pass.

What failed or went unchecked
-----------------------------

- Global routing still ends with 5 gcell edges one track over the adjusted
  capacity. The detailed router cleared the area, but the aim was none.
- The kit ships no layout for any fakeram, so the four SRAM shapes are empty
  cells in the GDS (the flow's ``GDS_ALLOW_EMPTY``). The drc and lvs checks,
  and any check of the GDS, were not run.
- Signal routing uses M2 to M6. M1 carries only the cells' pins and rails,
  because the platform sets the lowest routing layer at M2 and a change there
  would move placement.
- The kit's platform has no metal fill rules, so fill means filler and decap
  cells in every row.
- The flow's own analysis reads 9.8 mV of static drop on VDD (1.6% of
  0.63 V), over the 1% that the plan leaves to the shard. Sign-off's ir check,
  with the top's feed points, was not run.
- The clock tree, global route and final stages timed the flow's SDC, in which
  ``scan_en`` and ``test_mode`` are free. Only the trial sign-off timed the
  functional and shift modes.
- Timing at the macros rests on their typical-only views with 10% derates, so
  every path that touches them is an estimate.
- The abstract that the top reads is now written from the new tree. The top
  was not rerun on it.

Trial sign-off of layout, decks and timing
------------------------------------------

The committed configuration, now naming the routed DEF and GDS, was then run
with ``--only layout,decks,timing`` (25 minutes on 4 cores). Fifteen checks
passed, antenna is not applicable on ASAP7, and the static drop missed its
share by a hair::

    PASS  routing      6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed
    PASS  drc          3 of 3 items passed
    FAIL  ir           1 of 2 items passed
            fail drop/VDD: 1.006 % (at most 1), 7.04 mV at u_coarse_heads.u_ram (88.575, 7.584)
    figures: power_mw=47.163 setup_slack_ns=0.047697 hold_slack_ns=0.015375

The worst point is the coarse-heads macro, the one macro that stands clear
of the row's strap pairs at the south edge. The drop rests on the macros'
estimated power, so it is an estimate. The sign-off DRC ran on 36 of the
die's 162 windows, and LVS and DRC take the SRAMs as black boxes, since the
kit has no layout for them. Bench, coverage, mutants, gate-level runs,
equivalence and crossings were not part of this run.
