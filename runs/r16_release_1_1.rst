Release 1.1: make signoff on a clean checkout, records and release runs
=======================================================================

``make signoff`` ran on a fresh clone of commit 2945907 with an empty
``build/`` and ``SIGNOFF_THREADS=8``. It rebuilt both levels from synthesis
to GDS and their views, with final DEFs equal byte for byte to those of run
15, then ran the sign-off command on the shard and the top, the own scripts
and flat timing. It took 62 minutes 47 seconds (420 minutes of CPU) and
exited 0.

=========  ======================================  ==========================
level      verdict                                 open
=========  ======================================  ==========================
twe_shard  SIGNOFF OPEN, 28 passed                 record
haar_twe   SIGNOFF OPEN, 28 passed                 levels (the shard), record
=========  ======================================  ==========================

Every own script passed: scan shift of every chain of both levels (4 of 454
in the shard; 8 of 1,816, 2,851 and 5 at the top), SLVT share (0.75% and
10.20%), utilization (shard 54.0% at the start, 55.2% placed), clock figures
at both corners in both modes, the withdrawn-shape check of both levels, the
four-state reset check and flat timing:

::

   PASS flat timing: every mode and corner, every shard port within its budget

Figures of the sign-off runs:

===============  =======================  =======================
figure           twe_shard                haar_twe
===============  =======================  =======================
setup slack, SS  +29.9 ps                 +38.8 ps
hold slack, FF   +13.7 ps                 +1.6 ps
power, TT        47.6 mW                  385.0 mW
IR drop          0.47%                    1.76% VDD, 1.94% VSS
mutants          27 of 30, control 16/20  27 of 30, control 20/20
coverage         100% lines, branches     100% lines, branches
die area         12,650 um2               112,093 um2
===============  =======================  =======================

Records and release runs
------------------------

The shard's only open item was its record row, so its figures were written
by ``signoff run signoff/twe_shard.toml --record`` on the same build (18
figures to ``runs/signoff.csv``, committed as 89ed5b8 with the row dropped).
The run then failed only because the row was still pending:

::

   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row twe_shard:record: remove the row

At 89ed5b8 the shard's full run gave ``SIGNOFF PASS twe_shard: 29 passed``
(10 minutes at 8 threads).

The top's open items were then its levels check, which reads the shard's
passing run, and its record row (dropped at 86d4314). ``signoff run
signoff/haar_twe.toml --record`` on the same build, with every check but drc
(which run 16 had passed), wrote 19 figures to ``runs/signoff.csv``
(committed as 29696c8), and its levels check passed on the shard's SIGNOFF
PASS.

Release runs
------------

Both release runs ran on commit 29696c8, the release 1.1 commit, each with
its own ``--out`` folder:

=========  ===================================  =======  =================
level      verdict                              threads  time
=========  ===================================  =======  =================
twe_shard  SIGNOFF PASS twe_shard: 29 passed    4        17 min 51 s
haar_twe   SIGNOFF PASS haar_twe: 30 passed     8        40 min 37 s
=========  ===================================  =======  =================

The top's drc check took 2,432 s of its run, and its record check passed 21
of 21 items. An earlier shard release run at 86d4314 had also given SIGNOFF
PASS (22 minutes). ``--release`` and ``--record`` together are refused by the
command (SIGNOFF ERROR), so the records come from the runs above and the
release runs only compare with them.
