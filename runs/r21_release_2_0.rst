Runs 24 to 26: sign-off and release 2.0
=======================================

Run 24 was the sign-off command on both levels in the working tree, on the
layouts of runs 22 and 23 and the benches of the time. Run 25 was ``make
signoff`` on a clean checkout of commit c8ec089, which rebuilt both layouts,
ran the sign-off command on each level and then our own checks and flat
timing, in 54 minutes (eight threads, with other runs beside it). Between
runs 25 and 26 the shard feed points were written again and the top bench
gained its one-bank commit pairs. Run 26 was
``signoff run --release`` at both levels on a clean checkout of the release
commit 25d0d79.

Verdicts
--------

.. code-block:: text

   run 25  SIGNOFF OPEN twe_shard (not signed off): 27 passed; open: mutants, record
   run 25  SIGNOFF OPEN haar_twe (not signed off): 28 passed; open: levels, record
   run 25  shard-sources-check: FAIL signoff/twe_shard.sources.toml is not the top's
   run 25  PASS flat timing: every mode and corner, every shard port within its budget
   run 26  SIGNOFF FAIL twe_shard (not signed off): 27 passed; failed: mutants, record  (13 min 24 s)
   run 26  SIGNOFF FAIL haar_twe (not signed off): 28 passed; failed: levels, record   (36 min 39 s)

Every check of the sign-off command passed at both levels but three. The
shard's mutants stayed at 24 of 30 (bar 26), control 17 of 20:

.. code-block:: text

   fail all: 80 % (at least 85), 24 of 30 caught (3 others proved equivalent, 1 set aside)
   survivor 8 (all): u_tracker.g_entry[3].u_gate.u_icg clock inverted
   survivor 14 (all): twe_link_pipe.sv:469 '~(|head_hit)' stuck at 1
   survivor 22 (all): twe_hazard_tracker.sv:220 place_free[46] stuck at 0
   survivor 23 (all): twe_wheel_heads.sv:303 '~fine_read' inverted
   survivor 26 (all): twe_hazard_tracker.sv:269 candidate_index[6] inverted
   survivor 29 (all): twe_hazard_tracker.sv:223 prefix[884] stuck at 0

Survivors 8, 14, 26 and 29 change only the cycle in which a request leaves
the read stage or a word retires, which the specification leaves free.
Survivor 23 needs a fourth valid entry in the fine-head write buffer, and
22 reaches only the count of entry 23 below the rotation pointer; no legal
sequence reaches either state (plan, section Verification). The top's
levels check reads the shard's run and stays open with it, and neither
level has a record row yet. All three stand in ``signoff/pending``, so the
release runs, which allow nothing open, fail on them.

Run 25's own ``shard-sources-check`` found that the committed shard feed
points were still release 1.1's (832 points a supply, for the narrower
shard). ``make shard-sources`` wrote them again from the top of run 23 (990
points, commit ea426c0). The shard's IR drop on the new points is 0.37% on
VDD and 0.47% on VSS, against 0.51% on both with the old ones. Every other
own check of ``make signoff`` passed: scan shift through the shard's 4
chains (774 and 775 flops) and the top's 10, the SLVT share (3.03% in the
shard, 11.01% in the top), the withdrawn-shape check, the four-state reset
check, and flat timing.

The top's mutant run in run 25 had two of its survivor proofs killed for
memory with other runs beside it, so mutant 25 was left unproven and
counted as a survivor; the check still passed at 28 of 30. In run 26 the
proofs ran, and only survivor 11 was left (29 of 30). The release runs
used 6 threads each and one at a time, beside a CI run.

=================  ================  ================
figure             twe_shard         haar_twe
=================  ================  ================
setup at SS        +23.0 ps          +27.7 ps
hold at FF         +10.0 ps          +8.8 ps
power (TT)         48.98 mW          396.06 mW
IR drop VDD / VSS  0.37% / 0.47%     1.81% / 1.78%
synthesized cells  19,777            6,123
die area           15,566 um2        136,100 um2
wire length        247,821 um        194,912 um
mutants            24 of 30, 17/20   29 of 30, 20/20
coverage           100% / 100%       100% / 100%
=================  ================  ================

Report excerpts
---------------

Check lines of the release runs (run 26), notes left out:

.. code-block:: text

   twe_shard  N/A   frozen       the configuration freezes nothing
   twe_shard  N/A   rebuilt      no [[rebuilt]] view is listed
   twe_shard  PASS  lock         2 of 2 items passed, 0 s
   twe_shard  N/A   antenna      the kit has no antenna rules
   twe_shard  PASS  placement    4 of 4 items passed, 13 s
   twe_shard  PASS  grid         7 of 7 items passed, 18 s
   twe_shard  PASS  size         2 of 2 items passed, 26 s
   twe_shard  PASS  structure    6 of 6 items passed, 28 s
   twe_shard  PASS  design       14 of 14 items passed, 52 s
   twe_shard  PASS  lvs          7 of 7 items passed, 85 s
   twe_shard  PASS  equiv        6 of 6 items passed, 114 s
   twe_shard  PASS  crossings    2 of 2 items passed, 174 s
   twe_shard  PASS  routing      6 of 6 items passed, 207 s
   twe_shard  PASS  parasitics   3 of 3 items passed, 294 s
   twe_shard  PASS  electrical   13 of 13 items passed, 295 s
   twe_shard  PASS  slack        36 of 36 items passed, 295 s
   twe_shard  PASS  corners      11 of 11 items passed, 295 s
   twe_shard  PASS  rtl          6 of 6 items passed, 301 s
   twe_shard  PASS  coverage     3 of 3 items passed, 348 s
   twe_shard  PASS  bench        15 of 15 items passed, 419 s
   twe_shard  PASS  macros       19 of 19 items passed, 494 s
   twe_shard  PASS  exceptions   3 of 3 items passed, 508 s
   twe_shard  PASS  constrained  19 of 19 items passed, 508 s
   twe_shard  PASS  clocks       10 of 10 items passed, 508 s
   twe_shard  PASS  sdc          20 of 20 items passed, 508 s
   twe_shard  PASS  gatesim      24 of 24 items passed, 582 s
   twe_shard  PASS  drc          3 of 3 items passed, 622 s
   twe_shard  PASS  power        3 of 3 items passed, 622 s
   twe_shard  PASS  ir           2 of 2 items passed, 724 s
   twe_shard  FAIL  mutants      1 of 2 items passed, 794 s
   twe_shard  N/A   levels       no macro is a hardened block with a gds and no netlist
   twe_shard  PASS  goals        1 of 1 items passed, 0 s
   twe_shard  N/A   faults       no [[fault]] is listed for this run
   twe_shard  FAIL  record       11 of 20 items passed, 0 s
   twe_shard          fail all: 80 % (at least 85), 24 of 30 caught (3 others proved equivalent, 1 set aside); see build/signoff/twe_s

   haar_twe   PASS  lock         2 of 2 items passed, 0 s
   haar_twe   N/A   rebuilt      no [[rebuilt]] view is listed
   haar_twe   N/A   frozen       the configuration freezes nothing
   haar_twe   N/A   antenna      the kit has no antenna rules
   haar_twe   PASS  placement    4 of 4 items passed, 12 s
   haar_twe   PASS  size         2 of 2 items passed, 26 s
   haar_twe   PASS  structure    6 of 6 items passed, 27 s
   haar_twe   PASS  design       14 of 14 items passed, 37 s
   haar_twe   PASS  equiv        6 of 6 items passed, 43 s
   haar_twe   PASS  crossings    6 of 6 items passed, 81 s
   haar_twe   PASS  parasitics   3 of 3 items passed, 84 s
   haar_twe   PASS  electrical   13 of 13 items passed, 84 s
   haar_twe   PASS  slack        36 of 36 items passed, 84 s
   haar_twe   PASS  corners      11 of 11 items passed, 84 s
   haar_twe   PASS  grid         7 of 7 items passed, 123 s
   haar_twe   PASS  rtl          6 of 6 items passed, 133 s
   haar_twe   PASS  constrained  19 of 19 items passed, 223 s
   haar_twe   PASS  clocks       16 of 16 items passed, 223 s
   haar_twe   PASS  exceptions   3 of 3 items passed, 223 s
   haar_twe   PASS  sdc          21 of 21 items passed, 224 s
   haar_twe   PASS  macros       7 of 7 items passed, 236 s
   haar_twe   PASS  power        4 of 4 items passed, 250 s
   haar_twe   PASS  routing      6 of 6 items passed, 276 s
   haar_twe   PASS  coverage     3 of 3 items passed, 286 s
   haar_twe   PASS  bench        15 of 15 items passed, 288 s
   haar_twe   PASS  lvs          7 of 7 items passed, 421 s
   haar_twe   PASS  ir           2 of 2 items passed, 443 s
   haar_twe   PASS  gatesim      22 of 22 items passed, 555 s
   haar_twe   PASS  mutants      2 of 2 items passed, 1557 s
   haar_twe   PASS  drc          3 of 3 items passed, 2194 s
   haar_twe   FAIL  levels       0 of 1 items passed, 0 s
   haar_twe   PASS  goals        4 of 4 items passed, 0 s
   haar_twe   N/A   faults       no [[fault]] is listed for this run
   haar_twe   FAIL  record       15 of 21 items passed, 0 s

Not done: recording the figures in ``runs/signoff.csv``, which waits for a
level to pass, and a cause for the shard survivors that a pin-level test
could act on.
