Release 1.0: make signoff on a clean checkout of 9bb11c7
========================================================

``make signoff`` ran on a fresh clone of commit 9bb11c7 with an empty
``build/`` and ``SIGNOFF_THREADS=8``. It rebuilt both levels from synthesis to
GDS and their views (run 13 again, with the same flow figures: shard setup
+20.7 ps at SS and hold +13.8 ps at FF, top +47.7 ps and +7.1 ps), then ran
the sign-off command on the shard and the top, the own scripts and flat
timing. It took 68 minutes 33 seconds (453 minutes of CPU), beside two
``--release`` runs on the same build.

=========  ==========================================================  ==================================
level      verdict                                                     open
=========  ==========================================================  ==================================
twe_shard  SIGNOFF OPEN, 27 passed                                     mutants (25 of 30), record
haar_twe   SIGNOFF OPEN, 28 passed                                     levels (the shard), record
=========  ==========================================================  ==================================

Figures of the sign-off runs:

===============  =======================  =======================
figure           twe_shard                haar_twe
===============  =======================  =======================
setup slack, SS  +31.1 ps                 +34.3 ps
hold slack, FF   +13.9 ps                 +2.5 ps
power            46.3 mW                  374.9 mW
IR drop          0.47%                    1.71% VDD, 1.88% VSS
mutants          25 of 30, control 16/20  26 of 30, control 20/20
die area         12,650 um2               112,090 um2
===============  =======================  =======================

Own scripts, all passing: scan shift of every chain of both levels (4 of 454
in the shard; 8 of 1,816, 2,851 and 5 at the top), SLVT share (1.99% and
10.47%), utilization (shard 54.0% at the start, 55.2% placed), clock figures
at both corners in both modes, the withdrawn-shape check of both levels, and
the four-state reset check. Flat timing failed on the split of the shard's
port budgets only:

::

   FAIL flat timing: func/slow: 8 shard_to_shard setup paths miss on beyond the port,
        against the shard's budget, worst -54.9 ps at u_shard_3/scan_in[2]
   FAIL flat timing: func/fast: 1 shard_to_top hold paths miss on beyond the port,
        against the shard's budget, worst -0.1 ps at u_shard_1/init_done

``make signoff`` therefore ended with ``make signoff: FAILED``. The release
runs: ``signoff run signoff/twe_shard.toml --release`` gave SIGNOFF FAIL on
mutants and record, and ``signoff run signoff/haar_twe.toml --release`` gave
SIGNOFF FAIL on levels and record, with its other 28 checks passing, DRC
included. The release bars allow nothing open, so both fail on what is
pending.
