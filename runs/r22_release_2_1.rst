Runs 27 to 29: release 2.1
==========================

Release 2.0 passed every sign-off check at both levels but the shard's
mutants, 24 of 30 against a bar of 26, and the top's levels check waited
for the shard. Survivors 8, 14, 26 and 29 only move the cycle in which a
request leaves the read stage or a word retires. The shard's bench judged
records by value and credits by rule, and its one comparison to the cycle
repeated an episode from reset, so none of them failed a run.

The fix is in the bench and the specification, not the RTL. The interface
now states two rules that the tracker keeps at the shard's pins (Haar-TWE
interface, section Tracker at the pins): entries are interchangeable, and a
read that hits the tracker leaves its bank to others. ``twins`` plays three
episodes from three rotation starts each, after fillers that leave only
clean copies of other nodes, and a cascade whose held head sits in bank 2
and then in bank 0, and compares the pins to the cycle. Two planted faults,
``entry_five`` and ``hit_waits`` in ``tb/faults_shard.sh``, failed their
comparisons before any mutant was judged. While the comparisons were built,
the first rule proved false in general: words that one write leaves waiting
in one bank retire lowest entry first, so with such words on both sides of
entry 0 a later write can wait one cycle longer from one start than from
another. The interface states the rule with that limit.

Mutant verdicts
---------------

=======  ===============  ====================================================
mutant   verdict          decided by
=======  ===============  ====================================================
8        caught           ``twins``, copy taken while hit, start 3
14       caught           ``twins``, hit comparison
22       survives         needs a rotation pointer above 23
23       survives         needs a fourth valid entry in the fine-head write
                          buffer
26       caught           ``twins``, pointer after two misses, starts 1 and 6
29       caught           ``twins``, fourth entry, start 14
=======  ===============  ====================================================

.. code-block:: text

   run 28  PASS  mutants  2 of 2 items passed, 648 s
           all: 93.333 % (at least 85), 28 of 30 caught (3 others proved equivalent, 1 set aside)
           control: 85 % (at least 70), 17 of 20 caught (0 others proved equivalent)

The twelve shard runs took 5.3 s of simulation in the bench check, against
4.6 s before. Survivors 92, 103 and 104 of the control draw are unchanged.

Layouts and documents
---------------------

No layout was built again for runs 27 to 29. The final DEFs in the working
tree are those of runs 25 and 26, and so of runs 22 and 23:

.. code-block:: text

   27b412638b6236a6533941b94349d91961650fb944ec9bc57b4909ccf84195de  build/flow_shard/final.def
   78275bd3642edfad67e3a355325cea0595b19b672578a7ae403988542080bd16  build/flow_top/final.def

The GDS files of runs 25 and 26 differ in their digests. KLayout's layout
comparison finds the two shard files identical, and the two top files too,
and in both pairs the first byte that differs lies in the library header,
where the date is written.

The first ``make documents-check`` failed on the committed pin orders,
which came from the first full pass:

.. code-block:: text

   documents-check: FAIL doc/pin_order_twe_shard.rst is not the one built from today's layout; run make -f flow/twe_shard/Makefile pin-order-doc
       < rst_n         north  M5     2.652          clk    in 722.15 / 0       in 6500 / 0          196.2
   documents-check: FAIL doc/pin_order_haar_twe.rst is not the one built from today's layout; run make -f flow/haar_twe/Makefile pin-order-doc
   documents-check: PASS signoff/twe_shard.sources.toml
   documents-check: PASS signoff/haar_twe.sources.toml

Written again by their generators, both pass, and ``documents-check-fault``
catches a pin order with the shard's ``rst_n`` back at 2.652 um.

Sign-off
--------

The locked limits were copied again first. They now hold the outlines of
release 2.0 as die-area goals at both levels and the shard's workload rate
as a goal of at least 0.25 commands a cycle, so the project's own die-area
goals were taken out. Run 27 was the top on those limits, before the shard
had passed. Run 28 was the shard with the new bench, with ``--record``, and
run 29 the top once the shard had passed, also with ``--record``.

.. code-block:: text

   run 27  SIGNOFF OPEN haar_twe (not signed off): 28 passed; open: levels, record
   run 28  SIGNOFF PASS twe_shard: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   run 29  SIGNOFF PASS haar_twe: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Run 28 took 13 minutes and run 29 34 minutes, each alone on the machine
with eight threads. The figures that both runs wrote into
``runs/signoff.csv`` are those of runs 24 to 26: the shard +23.0 ps of
setup at SS, +10.0 ps of hold at FF and 49.0 mW, the top +27.7 ps, +8.8 ps
and 396.1 mW. The top's mutants stayed at 29 of 30 and control 20 of 20,
with survivor 11 as before. ``signoff/pending`` is empty.

Clean checkout
--------------

Run 30 was ``make signoff`` on a clean checkout of the release commit
f3e952f, alone on the machine with eight threads. It rebuilt both layouts
from the committed files with the same final DEF digests as above, wrote
the views, passed ``documents-check`` on every committed generated document,
and ran the sign-off command on both levels, the own checks and flat timing.
It took 48.5 minutes and exited 0:

.. code-block:: text

   documents-check: PASS doc/pin_order_twe_shard.rst
   documents-check: PASS doc/pin_order_haar_twe.rst
   documents-check: PASS signoff/twe_shard.sources.toml
   documents-check: PASS signoff/haar_twe.sources.toml
   SIGNOFF PASS twe_shard: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS haar_twe: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS scan shift of haar_twe: 10 of 10 chains shift their pattern through, lengths 3097 3097 3097 3097 3097 3097 3097 3097 2851 5
   PASS reset check: no control output unknown once the reset has acted
   PASS flat timing: every mode and corner, every shard port within its budget
   make signoff exit 0 after 2910 s

The record check, left out of runs 28 and 29 since they wrote the figures,
passed at both levels here, so every main figure lies within 2% of those
recorded.

``.ci/run`` on a clean clone of f3e952f, with an empty home folder, ran
``make test`` in 12 minutes 15 seconds and passed, with the shard's mutant
check now passing inside it.

Release runs
------------

Run 31 was ``signoff run --release`` at both levels in the same clean
checkout of f3e952f, after run 30, one level at a time with eight threads
and nothing else running. The release bars allow nothing open, and both
levels passed:

.. code-block:: text

   run 31  SIGNOFF PASS twe_shard: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults   (10 min 39 s)
   run 31  SIGNOFF PASS haar_twe: 30 passed; not applicable: frozen, antenna, rebuilt, faults           (30 min 22 s)
   twe_shard  PASS  mutants  2 of 2 items passed     PASS  record  20 of 20 items passed
   haar_twe   PASS  levels   1 of 1 items passed     PASS  record  21 of 21 items passed

Our own scripts in the release are those of ``make signoff`` in run 30:
``documents-check``, the own checks (scan shift, SLVT share, utilization,
withdrawn shape, clock figures, four-state reset) and flat timing, all of
which passed.

Not run for this release: the Murphi models (``make model``, unchanged RTL
and models), ``make shard-budgets-check`` (see the plan, section Timing
budgets) and ``make views-faults``.
