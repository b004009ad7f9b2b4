Release 2.5: inserts of handles whose deleted flow waits
========================================================

Release 2.4 parks a delete that finds no expiry credit on the draining slot,
and the popper sends its record later. An insert of such a handle then waited
in its shard's command register until that record had left, and the commands
behind it waited with it, in the shard and, once its request credits were
gone, in the ingress for every shard. A refresh accepted over 500 cycles
before its flow's due tick still lost to the pop while ``del_ready`` stayed
low. Separately, while any flow was parked every insert kept the register
until its node word had arrived, and a shard fell to 0.20 commands a cycle
while a large due slot drained behind a parked flow. This record gives the
mend, its tests, and the layouts and sign-off of release 2.5.

The defect on the bench
-----------------------

The new sections of the ``credits`` runs fail on the RTL before the mend
(2ffb365)::

    top    reinsert, own shard: Y gave a reason-0 record at cycle 915 although refreshed at cycle 32
    top    reinsert, other shard: cmd_ready low for more than 256 cycles; X gave a reason-0 record
    top    rate with a parked flow on a draining slot of 300: 0.1991 commands a cycle
    shard  rate with a parked flow on a draining slot of 300: 0.1996 requests a cycle

The sections for the new rules (a refresh and an insert of a waiting handle,
a delete of one, a third reinsert and a held delete with another shard's
refresh behind it) fail there too, on late expiry, record counts or a
refresh accepted too late to be sure to win.

The mend
--------

An insert writes its bucket record in its first neighbour cycle, once X's
word is known, and only when X is not parked, so no insert waits for its
word. One that finds X parked writes nothing and takes a waiting-insert
entry. The pop of X sends the old record with reason 1 and links X, live, at
the entry's deadline with its record, like a cascade move. Refreshes and
inserts of a waiting handle update the entry at admission. A delete of it,
and an insert of another handle while both entries are taken, wait in the
register, and then the popper holds the wheel's advance and the ingress lets
other shards' commands pass a head that waits for a credit.

The first version (42beabe) had three entries and compared the held node with
the entries on the request. Its layout (run 79) signed off at +7.5 ps setup,
and its shard started at 55.4% utilization, above the floorplan's 53 to 55%,
which the own utilization check failed::

    FAIL utilization at start: 21414 cells 3266.0 um2 and macros 4722.0 um2 over the 14429.7 um2 core, 55.36% (target 53 to 55; taps add 0.22%)

Trials of the shard's synthesis and placement (trial build folders, start
utilization from the same check):

=====================================================  ==========  ======================================
version                                                start       bench
=====================================================  ==========  ======================================
three entries, match on the request (42beabe)          55.36%      passes
two entries, one-cycle wait while a flow may be        54.90%      parked rate 0.238 to 0.241, fails
parked
one entry, racing insert sent back to the register     54.59%      W waits behind Z, credit timing
                                                                   rule broken, fails
two entries, wait only while one is taken, match on    55.3%       passes
the request
the same with the match kept in flops (03c596b)        54.88%      passes
=====================================================  ==========  ======================================

The compare on the request sat in the shard's admission loop and made
synthesis size up: the estimate's latest path ran from an entry's node to
``back_write``. Kept in flops, the match leaves that loop, and the latest path
is again ``req_credit``.

Layouts
-------

The top was laid out on the three-entry shard first (run 80). Sign-off read
hold at FF 1.8 ps short on ``scan_in[8]`` into chain 8's first flop, which
the router's timer had repaired to its 6 ps::

    fail hold/func/FF: -0.001807 ns (at least 0), scan_in[8] to u_dispatch.record_valid[6]$_DFF_P_/SI; 1 of 6279 endpoints miss

Sign-off times the input from the reference register's early clock with no
common path credit. With hold repaired to 10 ps on the routed wires (run 81,
445b663) the path keeps +5.4 ps, for 192 more cells.

On the two-entry RTL the shard (run 83) signs off at +20.2 ps setup and
+7.8 ps hold, and the top (run 84) at +1.5 ps setup on ``del_ready`` into the
delete merge's output skid and +6.1 ps hold on ``scan_in[8]``. The
``del_ready`` input is both setup- and hold-critical: its capture register
sits on a tap 250 ps into the tree, so 12 hold buffers pad it, and the routed
repair cannot speed it up without breaking hold. Flat timing of runs 83 and
84 meets every path and the split.

=========================  ===========  ===========  ===========
figure                     run 79       run 83       2.4 (75)
=========================  ===========  ===========  ===========
shard setup at SS (ps)     +7.5         +20.2        +23.3
shard hold at FF (ps)      +7.6         +7.8         +7.3
shard placed cells         25,031       24,328       22,726
shard cell area (um2)      3,616.1      3,525.5      3,368.2
shard power (mW)           49.584       49.306       48.924
start utilization          55.4%        54.9%        54.1%
=========================  ===========  ===========  ===========

Sign-off
--------

The shard's sign-off of run 79 (run 82) passed 27 checks and failed only on
the bench's pending row and the record. That of run 83 gives SIGNOFF PASS
with 28 checks, before (run 85) and after (run 86) the RTL's last change,
which moves three declarations that the simulator warned of and keeps the
netlist. Its mutants leave 28 of 30 (survivors 22 and 23) and 17 of 20 in
control logic (94, 103 and 104), none of which a check drawn from the
interface can catch (plan, section Verification). The top's sign-off of run
84 (run 87) gives SIGNOFF PASS with 29 checks, its mutants 29 of 30
(survivor 11) and 20 of 20.

``make signoff`` on a clean checkout of c9d4a56 (run 88) rebuilt the final
DEFs of runs 83 and 84 (shard ``52e79d39...``, top ``d0f62d1a...``) in 39.5
minutes and exited 0: documents-check, both levels at SIGNOFF PASS (29 and
30 checks, records compared), every own check, and flat timing with its
split. ``signoff run --release`` in that checkout (run 89) gave SIGNOFF PASS at both levels: the shard with 29 checks in 9 minutes, the top with 30 in 26 minutes. ``.ci/run`` on a clean clone of c9d4a56 with an
empty HOME passed in 10 minutes.

The port table of runs 83 and 84 (``runs/port_gap_2_5``) finds 106 of 936
port bits more than 1 ps worse in flat timing than alone, against 153 on
release 2.4's layouts, so the boundary model, measured on release 2.3, still
fails ``make port-gap``.

Not checked
-----------

No run plays a waiting insert during a cascade, with a backlog of 255 ticks
or across a core reset at the pins. The hold's eleven commands are not
exercised to the last one: the bench's refresh is the ninth (shard) or tenth
(top) command after a hold ends.
