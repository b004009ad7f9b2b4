Release 1.1 on a fresh machine, and the shard's tracker runs
============================================================

Run 17 is ``make signoff`` on a fresh clone of commit 3a307df, on a machine
whose build cache was empty, with ``SIGNOFF_THREADS=8``. It rebuilt both
levels from synthesis to GDS and their views, ran the sign-off command on
the shard and the top, the own scripts and flat timing, and exited 0 after
35 minutes:

::

   SIGNOFF PASS twe_shard: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS haar_twe: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS flat timing: every mode and corner, every shard port within its budget

Every figure that the sign-off command records equals that of run 16 to its
last digit (setup +29.9 and +38.8 ps, hold +13.7 and +1.6 ps, 47.6 and
385.0 mW), so the record check passed at both levels. The DEFs of run 16
were not kept on the earlier machine, so they were not compared byte for
byte. The CI suite on a clean clone of the same commit exited 0 in 6
minutes.

Shard bench: occupancy run
--------------------------

The shard's own bench had three survivors (6, 26 and 33). Survivor 26 is the
retirement pick of tracker entry 4 in bank 3, which ignores an older dirty
word in entry 6. The top bench's ``tracker`` run catches it, so its
sequence was played at the shard's pins as a twelfth run, ``occupancy``,
with its own random stream so that no other run changed. A first version
reached entry 6 but did not catch 26: the refresh of r in the last step was
held back six cycles by the bench's follower guard, so r was written
direct after q had retired. A refresh of a free index in another bank just
ahead of that step lets r follow at once:

::

   PROBE 1796000  0:c 675/b3 1:c 275/b3 2:D 843/b3 3:c 369/b1 4:cw315/b3 5:c 70/b2 6:D 335/b3
   PROBE 1798000  0:c 675/b3 1:c 275/b3 2:c 843/b3 3:c 369/b1 4:D 315/b3 5:c 70/b2 6:D 335/b3

Entries 4 and 6 are then dirty in bank 3 with 6 the older, and mutant 26
loses a word that the drain finds (20 errors). The run goes on with a lone
refresh whose last word in entry 6 must retire ahead of a younger word in
entry 5 within the commit bound, and, after its flows have drained, with
the race of ``take_race`` on entry 3 at delays of 1 to 8 cycles. A separate
thirteenth run for the race was refused by the design check (``bench/runs:
13 runs (at most 12)``), so it went into ``occupancy``. The probe lines come
from a scratch monitor that is not part of the project.

Run 18 is the shard's sign-off on the build of run 17 with the new bench
(commit 2fbc6a4), 6 minutes at 8 threads: ``SIGNOFF PASS twe_shard: 29
passed``, record 20 of 20 items.

=================  ============  ==============
shard mutants      run 17        run 18
=================  ============  ==============
caught, all        27 of 30      28 of 30
survivors, all     6, 26, 33     6, 33
caught, control    16 of 20      16 of 20
coverage           100%, 100%    100%, 100%
=================  ============  ==============

Survivors 6 and 33 were each aimed at with a directed sequence, and neither
is caught. Survivor 6 inverts the clock of tracker entry 3, so its node and
word change half a cycle early. A request that held a hit on entry 3 in the
cycle that a write stage takes it then misses and reads the bank, which the
bank's retirements delay. A trace of every credit and record of that race
gave the same 372 events with and without the mutant, each shifted by
exactly three cycles, and the specification bounds admission without fixing
that cycle. Survivor 33 clears the wrong row of the age matrix when entry 5
becomes dirty, which only swaps the retirement order of two dirty words of
one bank. The new commit-order step catches it through the RTL's commit
assertion, which the sign-off mutant build leaves out, and the stalled bank
that a cycle in the order would cause can't be reached (plan, section
Verification).

Release runs
------------

Release 1.1 is commit 82bf60d, which records runs 17 and 18. Both release
runs ran on it on the build of runs 17 and 18, side by side, each with its
own ``--out`` folder:

=========  =================================  =======  =============
level      verdict                            threads  time
=========  =================================  =======  =============
twe_shard  SIGNOFF PASS twe_shard: 29 passed  4        12 min 19 s
haar_twe   SIGNOFF PASS haar_twe: 30 passed   8        24 min 51 s
=========  =================================  =======  =============

The top's drc check took 1,485 s of its run, its levels check passed on the
shard's run 18, and its record check passed 21 of 21 items. The shard's
mutant check gave:

::

   PASS  mutants      2 of 2 items passed, 734 s
           note: survivor 6 (all): rtl/common/twe_clock_gate.sv:8: u_cmd_queue.g_entry[0].u_gate.clk inverted at pin CLK of u_tracker.g_entry[3].u_gate.u_icg
           note: survivor 33 (all): bit 0 of a constant inverted in 'memwr_v2', in the logic of u_tracker.older_below (Yosys's $memwr_v2, pin ADDR, bit 0 of 3)

The CI suite on a clean clone of 82bf60d, with an empty HOME and beside the
top's release run, exited 0 in 7 minutes.
