Runs
====

Each row is one run of a level's flow. Timing is at SS in functional mode; hold is the worst of the corners run.
Placed figures use ideal clocks and estimated wires, routed figures come from
the sign-off command's slack check on extracted parasitics.

===  =========  ============  ==========  ========  ========  =========  ========  =====  ==========  ===========================
id   level      commit        stage       WNS (ps)  TNS (ps)  hold (ps)  overflow  DRC    area (um2)  record
===  =========  ============  ==========  ========  ========  =========  ========  =====  ==========  ===========================
1    twe_shard  a1724c4       placement   +104.2    0         +20.4      n/a       n/a    13,896      r01_shard_tracker_size.rst
2    twe_shard  59833ef       placement   +61.6     0         +17.3      n/a       n/a    15,183      r01_shard_tracker_size.rst
3    twe_shard  9d9667c       placement   +86.6     0         +11.3      n/a       n/a    15,183      r02_scan_sizing.rst
4    haar_twe   9d9667c       placement   +124.1    0         +16.3      9 tracks  n/a    132,925     r02_scan_sizing.rst
5    twe_shard  47c67cb       routed      +47.7     0         +15.4      5 edges   0      15,183      r03_shard_route.rst
6    twe_shard  41165e0       routed      +125.2    0         +9.1       11 edges  0      12,697      r07_shard_eight_entries.rst
7    haar_twe   e2319c3       routed      +46.3     0         +1.0       16 edges  0      112,484     r06_top_route.rst
8    haar_twe   dc9b6a6       routed      +21.8     0         +3.7       4 edges   0      112,484     r08_top_grid.rst
9    haar_twe   e825a44       routed      +59.1     0         -5.1       7 edges   0      112,484     r08_top_grid.rst
11   twe_shard  8aab6b6       routed      +92.0     0         +16.2      6 edges   0      12,697      r11_hold_correlation.rst
11   haar_twe   8aab6b6       routed      +39.5     0         +4.8       8 edges   0      112,484     r11_hold_correlation.rst
12   twe_shard  0cef6f5 [1]_  routed      +51.9     0         +13.2      2 edges   0      12,697      r12_port_budgets.rst
12   haar_twe   0cef6f5 [1]_  routed      +57.9     0         +8.4       6 edges   0      112,484     r12_port_budgets.rst
13   twe_shard  0cef6f5       routed      +20.7     0         +13.8      7 edges   0      12,697      r12_port_budgets.rst
13   haar_twe   0cef6f5       routed      +47.7     0         +7.1       15 edges  0      112,484     r12_port_budgets.rst
14   haar_twe   0ea986e [2]_  routed      +44.0     0         +4.9       10 edges  0      112,093     r14_budget_views.rst
15   twe_shard  0ea986e       routed      +39.9     0         +15.0      6 edges   0      12,650      r14_budget_views.rst
15   haar_twe   0ea986e       routed      +48.0     0         +10.1      16 edges  0      112,093     r14_budget_views.rst
16   twe_shard  2945907       routed      +29.9     0         +13.7      6 edges   0      12,650      r16_release_1_1.rst
16   haar_twe   2945907       routed      +38.8     0         +1.6       16 edges  0      112,093     r16_release_1_1.rst
17   twe_shard  3a307df       routed      +29.9     0         +13.7      6 edges   0      12,650      r17_fresh_machine.rst
17   haar_twe   3a307df       routed      +38.8     0         +1.6       16 edges  0      112,093     r17_fresh_machine.rst
18   twe_shard  2fbc6a4 [3]_  routed      +29.9     0         +13.7      6 edges   0      12,650      r17_fresh_machine.rst
19   twe_shard  36e7189       placement   -806.9    -847,841  +15.1      n/a       n/a    15,566      r19_tracker_cache.rst
20   twe_shard  c31e8aa       placement   -3.0      -3.0      +15.2      n/a       n/a    15,566      r19_tracker_cache.rst
21   twe_shard  c31e8aa       routed      +13.4     0         +16.1      68 edges  0      15,566      r20_layout_2_0.rst
21   haar_twe   c31e8aa       routed      -42.3     -229.6    +7.6       n/a       0      136,100     r20_layout_2_0.rst
22   twe_shard  10278f0       routed      +23.0     0         +10.0      6 edges   0      15,566      r20_layout_2_0.rst
22   haar_twe   10278f0       routed      -35.4     -503.3    +9.0       18 edges  0      136,100     r20_layout_2_0.rst
23   haar_twe   796b31c       routed      +24.1     0         +9.0       18 edges  0      136,100     r20_layout_2_0.rst
24   twe_shard  796b31c       routed      +23.0     0         +10.0      6 edges   0      15,566      r21_release_2_0.rst
24   haar_twe   e59eb7e       routed      +27.7     0         +8.8       18 edges  0      136,100     r21_release_2_0.rst
25   twe_shard  c8ec089       routed      +23.0     0         +10.0      6 edges   0      15,566      r21_release_2_0.rst
25   haar_twe   c8ec089       routed      +27.7     0         +8.8       18 edges  0      136,100     r21_release_2_0.rst
26   twe_shard  25d0d79       routed      +23.0     0         +10.0      6 edges   0      15,566      r21_release_2_0.rst
26   haar_twe   25d0d79       routed      +27.7     0         +8.8       18 edges  0      136,100     r21_release_2_0.rst
27   haar_twe   9ff09c6       routed      +27.7     0         +8.8       18 edges  0      136,100     r22_release_2_1.rst
28   twe_shard  6b3435d       routed      +23.0     0         +10.0      6 edges   0      15,566      r22_release_2_1.rst
29   haar_twe   826c392       routed      +27.7     0         +8.8       18 edges  0      136,100     r22_release_2_1.rst
30   twe_shard  f3e952f       routed      +23.0     0         +10.0      6 edges   0      15,566      r22_release_2_1.rst
30   haar_twe   f3e952f       routed      +27.7     0         +8.8       18 edges  0      136,100     r22_release_2_1.rst
31   twe_shard  f3e952f       routed      +23.0     0         +10.0      6 edges   0      15,566      r22_release_2_1.rst
31   haar_twe   f3e952f       routed      +27.7     0         +8.8       18 edges  0      136,100     r22_release_2_1.rst
32   twe_shard  4f63cb4       routed      +27.1     0         +10.4      n/a       0      15,566      r24_recovery_2_2.rst
32   haar_twe   4f63cb4       routed      +29.4     0         +4.1       n/a       0      136,100     r24_recovery_2_2.rst
33   twe_shard  4f63cb4       routed      +12.7     0         +6.9       n/a       0      15,566      r24_recovery_2_2.rst
34   haar_twe   4f63cb4       routed      n/a       n/a       -8.9       n/a       0      136,100     r24_recovery_2_2.rst
35   haar_twe   c12bc98       routed      +23.2     0         +22.1      n/a       0      136,100     r24_recovery_2_2.rst
36   haar_twe   c12bc98       routed      +26.2     0         +4.5       n/a       0      136,100     r24_recovery_2_2.rst
37   twe_shard  fe8ccaa       routed      +39.1     0         +8.1       n/a       0      15,566      r24_recovery_2_2.rst
37   haar_twe   fe8ccaa       routed      +40.4     0         +3.5       n/a       0      136,100     r24_recovery_2_2.rst
39   twe_shard  65e0ed8       routed      +39.1     0         +8.1       n/a       0      15,566      r24_recovery_2_2.rst
39   haar_twe   65e0ed8       routed      +28.4     0         +3.4       n/a       0      136,100     r24_recovery_2_2.rst
44   twe_shard  d4bc1b0       routed      +16.3     0         +8.1       27 edges  0      15,566      r24_recovery_2_2.rst
44   haar_twe   d4bc1b0       routed      +27.4     0         +3.8       16 edges  0      136,100     r24_recovery_2_2.rst
45   twe_shard  d4bc1b0       routed      +12.7     0         +6.9       27 edges  0      15,566      r24_recovery_2_2.rst
46   haar_twe   d4bc1b0       routed      +37.5     0         +3.7       16 edges  0      136,100     r24_recovery_2_2.rst
47   twe_shard  94ee79c       routed      +12.7     0         +6.9       27 edges  0      15,566      r24_recovery_2_2.rst
47   haar_twe   94ee79c       routed      +37.5     0         +3.7       16 edges  0      136,100     r24_recovery_2_2.rst
48   twe_shard  94ee79c       routed      +12.7     0         +6.9       27 edges  0      15,566      r24_recovery_2_2.rst
48   haar_twe   94ee79c       routed      +37.5     0         +3.7       16 edges  0      136,100     r24_recovery_2_2.rst
49   twe_shard  2d69b48 [4]   routed      +8.8      0         +3.5       n/a       n/a    n/a         r25_boundary_2_3.rst
49   haar_twe   2d69b48 [4]   routed      +20.4     0         +4.2       n/a       n/a    n/a         r25_boundary_2_3.rst
50   twe_shard  71dea0f [4]   routed      +7.5      0         +8.8       n/a       n/a    n/a         r25_boundary_2_3.rst
51   twe_shard  71dea0f [4]   routed      +7.5      0         +8.8       n/a       n/a    n/a         r25_boundary_2_3.rst
51   haar_twe   71dea0f [4]   routed      +30.2     0         +1.7       n/a       n/a    n/a         r25_boundary_2_3.rst
52   twe_shard  71dea0f [4]   routed      +12.0     0         +4.1       n/a       n/a    15,553      r25_boundary_2_3.rst
52   haar_twe   71dea0f [4]   routed      +22.4     0         +4.1       n/a       n/a    n/a         r25_boundary_2_3.rst
53   twe_shard  71dea0f [4]   routed      +11.0     0         -1.6       n/a       n/a    15,553      r25_boundary_2_3.rst
54   twe_shard  71dea0f [4]   routed      +23.2     0         +8.2       n/a       n/a    15,553      r25_boundary_2_3.rst
54   haar_twe   71dea0f [4]   routed      +32.6     0         +4.1       n/a       n/a    n/a         r25_boundary_2_3.rst
55   twe_shard  a3ae57a       routed      +17.0     0         +8.2       n/a       n/a    15,553      r25_boundary_2_3.rst
55   haar_twe   a3ae57a       routed      +46.1     0         +4.0       n/a       n/a    n/a         r25_boundary_2_3.rst
56   twe_shard  a3ae57a       routed      +21.9     0         +8.2       n/a       0      15,553      r25_boundary_2_3.rst
57   twe_shard  96dfc4e [4]   routed      +29.7     0         +8.1       n/a       n/a    15,566      r25_boundary_2_3.rst
57   haar_twe   96dfc4e [4]   routed      +37.0     0         +3.0       n/a       n/a    136,100     r25_boundary_2_3.rst
58   twe_shard  96dfc4e [4]   routed      +27.5     0         +0.5       n/a       0      15,566      r25_boundary_2_3.rst
59   twe_shard  defab6e       routed      +23.0     0         +8.1       n/a       n/a    15,566      r25_boundary_2_3.rst
59   haar_twe   defab6e       routed      +33.1     0         +3.1       n/a       n/a    136,100     r25_boundary_2_3.rst
60   twe_shard  defab6e [4]   routed      +16.2     0         +8.2       n/a       n/a    15,566      r25_boundary_2_3.rst
60   haar_twe   defab6e [4]   routed      +16.9     0         +7.3       n/a       n/a    136,100     r25_boundary_2_3.rst
61   twe_shard  04f2d88       routed      +22.0     0         +8.2       n/a       n/a    15,566      r25_boundary_2_3.rst
61   haar_twe   04f2d88       routed      +21.8     0         +4.3       n/a       n/a    136,100     r25_boundary_2_3.rst
62   twe_shard  04f2d88       routed      +23.3     0         +8.2       n/a       0      15,566      r25_boundary_2_3.rst
63   haar_twe   04f2d88       routed      +22.0     0         +2.2       n/a       0      136,100     r25_boundary_2_3.rst
64   twe_shard  4304d29       routed      +23.3     0         +8.2       n/a       0      15,566      r25_boundary_2_3.rst
64   haar_twe   4304d29       routed      +22.0     0         +2.2       n/a       0      136,100     r25_boundary_2_3.rst
65   twe_shard  4304d29       routed      +23.3     0         +8.2       n/a       0      15,566      r25_boundary_2_3.rst
65   haar_twe   4304d29       routed      +22.0     0         +2.2       n/a       0      136,100     r25_boundary_2_3.rst
66   twe_shard  f4ab573       routed      +9.8      0         +7.9       n/a       n/a    15,566      r26_parking_2_4.rst
66   haar_twe   f4ab573       routed      +21.0     0         +3.8       n/a       n/a    136,100     r26_parking_2_4.rst
67   twe_shard  f4ab573       routed      +18.1     0         +6.8       n/a       0      15,566      r26_parking_2_4.rst
68   haar_twe   f4ab573       routed      +22.1     0         +3.9       n/a       0      136,100     r26_parking_2_4.rst
69   twe_shard  818c048 [5]   routed      +13.9     0         +6.9       n/a       n/a    15,566      r26_parking_2_4.rst
70   twe_shard  818c048 [5]   routed      +23.3     0         +7.3       n/a       n/a    15,566      r26_parking_2_4.rst
71   twe_shard  ed541c5       routed      +5.5      0         +8.1       n/a       n/a    15,566      r26_parking_2_4.rst
71   haar_twe   ed541c5       routed      +20.7     0         +3.7       n/a       n/a    136,100     r26_parking_2_4.rst
72   twe_shard  ed541c5       routed      +23.3     0         +7.3       n/a       0      15,566      r26_parking_2_4.rst
73   haar_twe   ed541c5       routed      +20.8     0         +3.8       n/a       0      136,100     r26_parking_2_4.rst
74   haar_twe   e796d35       routed      +20.0     0         +5.7       n/a       n/a    136,100     r26_parking_2_4.rst
75   twe_shard  e796d35       routed      +23.3     0         +7.3       n/a       0      15,566      r26_parking_2_4.rst
76   haar_twe   e796d35       routed      +20.1     0         +5.7       n/a       0      136,100     r26_parking_2_4.rst
77   twe_shard  f585dd8       routed      +23.3     0         +7.3       n/a       0      15,566      r26_parking_2_4.rst
77   haar_twe   f585dd8       routed      +20.1     0         +5.7       n/a       0      136,100     r26_parking_2_4.rst
79   twe_shard  42beabe [6]_  routed      +7.5      0         +7.6       n/a       n/a    15,566      r27_waiting_inserts_2_5.rst
80   haar_twe   5123b30       routed      +7.2      0         -1.8       n/a       n/a    136,100     r27_waiting_inserts_2_5.rst
81   haar_twe   445b663       routed      +6.6      0         +5.4       n/a       n/a    136,100     r27_waiting_inserts_2_5.rst
82   twe_shard  42beabe       routed      +7.5      0         +7.6       n/a       0      15,566      r27_waiting_inserts_2_5.rst
83   twe_shard  b0b6af7       routed      +20.2     0         +7.8       n/a       n/a    15,566      r27_waiting_inserts_2_5.rst
84   haar_twe   b0b6af7       routed      +1.5      0         +6.1       n/a       n/a    136,100     r27_waiting_inserts_2_5.rst
85   twe_shard  1df8f81       routed      +20.2     0         +7.8       n/a       0      15,566      r27_waiting_inserts_2_5.rst
86   twe_shard  3376e56       routed      +20.2     0         +7.8       n/a       0      15,566      r27_waiting_inserts_2_5.rst
87   haar_twe   3376e56       routed      +1.5      0         +6.1       n/a       0      136,100     r27_waiting_inserts_2_5.rst
88   twe_shard  c9d4a56       routed      +20.2     0         +7.8       n/a       0      15,566      r27_waiting_inserts_2_5.rst
88   haar_twe   c9d4a56       routed      +1.5      0         +6.1       n/a       0      136,100     r27_waiting_inserts_2_5.rst
78   twe_shard  f585dd8       routed      +23.3     0         +7.3       n/a       0      15,566      r26_parking_2_4.rst
78   haar_twe   f585dd8       routed      +20.1     0         +5.7       n/a       0      136,100     r26_parking_2_4.rst
===  =========  ============  ==========  ========  ========  =========  ========  =====  ==========  ===========================

Runs 32 to 48 belong to release 2.2 (record ``r24_recovery_2_2.rst``).
Layout runs (32, 35, 37, 39 and 44) give the flow's final report; from run
39 on it reads sign-off's parasitics, before that the router's own. Runs 33,
34, 36, 45 and 46 are the sign-off command on the last layout run before them. Run
34 stopped after sign-off's equivalence, RTL and gate-level checks failed on
a load that the first setup repair after the tree had moved, and its hold
is the slack check's. Run 38 was the shard's sign-off of run 37, stopped when
run 39 replaced that layout. Runs 40 to 43 were layouts in the working tree
of 65e0ed8 with the shard's repair settings changed; each failed the split
check of flat timing (inside the shard by 0.3, 21.9, 1.5 and 11.4 ps), and
run 44 is run 40 committed, with the same final DEFs. Run 47 is ``make
signoff`` on a clean checkout of 94ee79c, which rebuilt run 44's final
DEFs, and run 48 the release runs in that checkout.

The area is the die area. Overflow is that of global route (a trial one
after placement where the run stopped there), in gcell edges or tracks over
the adjusted capacity. DRC is the router's violation count after detailed
routing.

Runs 11 to 18 give the sign-off slack check where it was run (runs 11, 16,
17 and 18) and the flow's final report otherwise. Runs 21 to 23 give the
flow's final report for the shard of run 21, the shard's sign-off slack for
run 22, and flat timing for the top; the area of runs 19 and 20 is that of
the outline their netlist gives. Runs 24 and 25 give the sign-off slack check: run 24
is the sign-off command on the layouts of runs 22 and 23 in the working
tree, run 25 is ``make signoff`` on a clean checkout, which rebuilt them,
and run 26 is the release runs on a clean checkout of 25d0d79. Runs 27 to 29 are the sign-off command on the same layouts in the working tree of release 2.1: the top on the new locked limits (run 27), the shard with its tracker comparisons (run 28, recorded) and the top once the shard passed (run 29, recorded). Run 30 is ``make signoff`` on a clean checkout of the release commit f3e952f, which rebuilt both layouts with the same final DEFs. Run 31 is the release runs in that checkout. Run 17 is ``make signoff``
on a clean checkout on a fresh machine. Run 16 is ``make signoff`` on a
clean checkout, which rebuilt run 15's layouts with the same DEFs. Run 10 is the clean-checkout sign-off of run 9
(record ``r10_clean_signoff.rst``).

.. [1] Run 12 was built from the working tree of 0cef6f5 with the port budgets
   written from run 11, which that commit replaced by those of run 12.

.. [2] Run 14 was built from the working tree before 0ea986e, over run 13's
   shard and its budgets, before the link pair was written into them.

.. [3] Run 18 is the shard's sign-off on run 17's layout with the bench of
   2fbc6a4; the layout was not rebuilt, since no flow input changed.

.. [5] Runs 69 and 70 were built from the working tree of 818c048 in build
   folders of their own: run 69 with the repair after the clock tree on
   failing paths alone, run 70 also with setup repaired to 20 ps on the
   routed wires, as ed541c5 then committed. Their figures are the shard's
   sign-off slack. Runs 66, 71 and 74 give the flow's final report (setup at
   SS in the router's timer, which reads the shard's ``req_credit`` output
   otherwise than sign-off, hold the worst of SS and FF); runs 67, 68, 72,
   73, 75 and 76 are the sign-off runs of those layouts; run 77 is ``make
   signoff`` on a clean checkout of f585dd8, which rebuilt runs 71 and 74's
   DEFs, and run 78 the release runs in that checkout (record
   ``r26_parking_2_4.rst``).

.. [6] Runs 79 to 81, 83 and 84 give the sign-off command's slack check on
   each layout (hold the worst of the corners run); runs 82, 85 and 86 are
   the shard's sign-off of runs 79 and 83 (85 before the RTL's last text
   change), and run 87 the top's of run 84; run 88 is ``make signoff`` on a
   clean checkout of c9d4a56, which rebuilt runs 83 and 84's DEFs, and run
   89 the release runs in that checkout (record
   ``r27_waiting_inserts_2_5.rst``).

.. [4] Runs 49 to 54, 57 and 60 were built from working trees on the commit
   named, each with the change that the next commits made; record
   ``r25_boundary_2_3.rst`` gives each change. Runs 49 to 55, 57, 59, 60 and
   61 give the flow's final report (setup at SS, hold the worst of SS and
   FF); runs 56 and 58 give the shard's sign-off slack. Runs 52 to 56 read
   the top's loads in synthesis, whose netlist set a shard outline 0.16 um
   narrower and a top outline to match.

Run 8's figures are those of flat timing across the top and its shards in
functional mode (record ``r05_flat_timing.rst``); the sign-off command's run
of the top alone reads the shards by their timing views. Run 9's setup is the
flow's final report at SS, and its hold the sign-off slack check at FF.

RTL freeze
----------

Release 1.1's RTL was frozen at commit 0e21c30, which set
``TRACKER_ENTRIES`` to 8. The freeze was lifted for release 2.0 by review
rows S1 and K1 only: the tracker as a cache, the one-bank write priority and
24 entries (commits 36e7189 and c31e8aa), and then the start of the shard's
checks after four cycles of reset, which the top's gate-level run from a
random start needed (commit fbc846b). The RTL of release 2.0 is frozen at
fbc846b. Runs 21 on stand on that logic (the last change touches assertions
only), and the new outlines are held by die-area goals in
``signoff/twe_shard.toml`` (15,566.5 um2) and ``signoff/haar_twe.toml``
(136,100.0 um2). A later RTL change needs a reason from a report, a review
or a failing test.

Release 2.4 lifted the freeze for the defect of design review row D1: a
delete that finds no expiry credit parks its flow on the draining slot
instead of waiting (commits 6d2a4d2 and f4ab573, after the review rows D2 to
D6). The RTL of release 2.4 is frozen at f4ab573, and the outlines stay
those of release 2.0, which the shard's size script now takes as its
arguments.

Release 2.5 lifted the freeze for design review rows D2 and D3: an insert
that finds its flow parked takes a waiting-insert entry instead of holding
the command register, the popper holds the wheel's advance while a command
waits, and the ingress lets another shard's command pass a head that waits
(commits 42beabe and 03c596b, which cut the entries to two and kept the
shard's start utilization within its band). The RTL of release 2.5 is frozen
at 0ff5b37, whose last change only moves three declarations and leaves the
netlist of 03c596b, on the same outlines.
