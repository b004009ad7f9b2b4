Run 19 and 20: the tracker as a cache, and its count
====================================================

Release 1.1 had 8 tracker entries. Its pipe read P, N and H from their banks
even on a hit, and a missing word took the lowest free entry, so no entry
above the seventh could hold a word. Commit 36e7189 makes the tracker a cache
as well: every node read that hits an entry skips its bank, retired words stay
as clean copies, a missing word takes the free entry next in rotation, the
room rule counts entries that a lookup holds, and a write of four words to
one bank sends X ahead of the next operation's X read (plan, section
Tracker). Both benches passed every run at 8 and 24 entries on it, and the run
``commit``, which failed on release 1.1, passed.

Allocation timing
-----------------

Run 19 took the 24-entry shard through placement. Synthesis already warned
of the path, and the placed design missed by 806.9 ps:

.. code-block:: text

   [FLOW-040] 20934 cells, 2981 of them registers; the clock of 1111 ps is missed by 866 ps
   [FLOW-046] the latest path runs from u_link_pipe/held_unlink$_DFF_P_/QN to u_tracker/g_entry[23].u_gate/u_icg/ENA
   Startpoint: u_link_pipe.back_write$_DFFE_PP_
   Endpoint: u_tracker.g_entry[23].word[13]$_DFF_P_
   -806.9   slack (VIOLATED)

The rank of each free entry in rotation order was written as a running count
over the entries, which synthesis kept as a chain of 24 adders behind the
write stage's decode, about 70 cells deep. Commit c31e8aa finds the four free
entries next in rotation one cycle ahead, with a prefix count of depth five
held as a four-bit thermometer, and registers them. Writes are at least two
cycles apart, so the cycle ahead has no write of its own; it counts words
retiring in it as clean and the entries that the room rule counts as held as
taken. The write stage only skips candidates that its own words hit. The
assertions that a missing word never takes a dirty or held entry and that no
two write stages come in consecutive cycles hold in every run of both
benches.

=====  ========  ===============  ===========  =========  ==========
run    commit    stage            cells        WNS (ps)   hold (ps)
=====  ========  ===============  ===========  =========  ==========
19     36e7189   shard placement  20,924       -806.9     +15.1
20     c31e8aa   shard placement  19,777       -3.0       +15.2
=====  ========  ===============  ===========  =========  ==========

Run 20 misses by 3.0 ps at SS in functional mode (within 5% of the period
before routing) and meets shift mode with +4,111 ps. Its worst path runs
from the wheel heads' pending count through the popper's candidate and the
admission lookup into the registered candidates.

The count
---------

Each count was synthesized from the same RTL, and both benches ran their
workload, shard and one-bank runs on it. Figures are commands per cycle,
from ``tb/run.sh`` (top) and ``tb/run_shard.sh`` (shard at its pins), and
the share of node reads served by the tracker from the top's workload and
one-bank runs:

=======  ======  ========  =======  ========  ==========  ==========  ========  ========  ========
entries  cells   workload  shard    one-bank  shard pins  shard pins  shard     share     share
                 (top)     (top)    (top)     workload    shard run   one-bank  workload  one-bank
=======  ======  ========  =======  ========  ==========  ==========  ========  ========  ========
8        10,369  1.0000    0.3210   0.2617    0.3085      0.3247      0.2707    0.2005    0.1483
12       12,778  1.0000    0.3210   0.2662    0.3096      0.3247      0.2675    0.2170    0.1671
16       14,844  1.0000    0.3205   0.2687    0.3103      0.3247      0.2672    0.2342    0.1969
24       19,777  1.0000    0.3210   0.2720    0.3121      0.3247      0.2750    0.2634    0.2283
=======  ======  ========  =======  ========  ==========  ==========  ========  ========  ========

Every count wrote all its entries in each of these runs
(``FIGURE tracker_distinct_entries``). The shard's rate is set by admission,
one operation every two cycles with two slots in three for commands, and the
one-bank rate by the bank, so neither moves much with the count. The share
of reads that skip their bank grows with it. The size rule takes the count
nearest 22,000 cells among those whose entries all serve and whose derived
worst case a run reaches, which is 24. The requirements' expectation that
fewer than 12 entries drop a shard to one command per six cycles does not
show in this design.

Not run: the count's effect on power, which only the 24-entry layout gives.
