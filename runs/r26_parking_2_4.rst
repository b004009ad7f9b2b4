Release 2.4: deletes that find no expiry credit
===============================================

Release 2.3 lets a delete of a live flow wait in its shard's command
register until an expiry credit is free. With ``del_ready`` low the merge
holds six records of a shard, so the seventh delete waited there, the shard's
queue stood behind it, and once the shard's request credits were gone the
ingress head held the commands of every shard. A refresh accepted some 1,000
cycles before its flow's due tick then lost to the pop of its flow when
``del_ready`` rose, and the shard's admission assertion saw waits of over
1,400 cycles. This record gives the mend, the runs that test it, and the
layouts and sign-off of release 2.4.

The defect on the bench
-----------------------

The ``credits`` runs of both benches play the two cases of the defect and
fail on release 2.3's RTL (4ad257a)::

    top    %Error: twe_shard.sv:532: u_shard_1: command admitted 1502 cycles after the shard input register
    top    other shard: cmd_ready low for more than 256 cycles; X's reason-0 record at cycle 1530
    shard  no req_credit by cycle 868 for the request sampled at 605; assertion at 1,469 cycles

With the assertion limit raised, flow X gives a record with reason 0 and its
old bucket record in both cases, although its refresh was accepted at
cycle 29 (own shard) or 52 (another shard), over 1,000 cycles before its due
tick.

The mend
--------

A delete never waits for a credit. One that finds a credit free in its
admission cycle frees its flow and sends its record as before. One that finds
none parks the flow: a refresh whose new list is the draining fine slot
``T[7:0]``, whose head lives in a register, with the flow's word written as
not live and its residual the complement of its slot. No other node of a fine
slot has a residual unlike its slot, so the mark needs no bit of the node
word, and every decision that commands take from the live bit stays as it
was. The popper pops a parked flow like any flow of slot ``T`` and sends
reason 1 for it. An insert of a parked handle must not write its bucket
record before the parked flow's record has left; while a flow may be parked,
an insert keeps the command register until X's word has arrived, and one that
finds X parked is cancelled there and waits until the pop of X has written.

The first versions (from 6d2a4d2) kept the parked flow live and took the
mark into the commands' decisions on the node word as it came from its bank,
on the node loop. Their netlists came out at 20,269 and 20,624 cells against
release 2.3's 19,777. Written as not live, the mark leaves those decisions
as they were, and the netlist of f4ab573 has 19,721 cells and 2,852.8 um2,
22.3 um2 above release 2.3's. The review of the mend (design review rows D2
to D6) found three faults that f4ab573 and 629452b mend: the insert first
waited for the whole draining slot, every insert was held until its word was
registered (one per 5.9 cycles while a flow was parked), and the models had
not been changed.

Layout
------

The shard's outline is held at the freeze of release 2.0 by the size
script's arguments, since the new netlist would have derived a core 0.54 um
wider and 0.27 um taller, beyond the die-area limit. The first layouts
(run 66) signed the shard off at +18.1 ps, 5.2 ps below release 2.3, with
3,396.2 um2 of cells. The repair after the clock tree met one violation,
``req_credit`` at -30.5 ps in the router's timer (sign-off reads the same
output +35.5 ps), and answered it by sizing the whole design: 12,274 cells
resized and 998 remapped, 108.8 um2 of remapped logic against 10.0 in
release 2.3::

    0 |     0 |     0 |   0 | 0 |   0 | +0.0% | -30.513 |  -30.5 |  1 | req_credit
    final | 580 | 12274 | 601 | 0 | 326 | +0.8% | 36.310 | 0.0 | 0 | u_tracker.candidate_index[2]

With that repair on failing paths alone (run 69) it resized 108 cells and
the cell area came back to 3,347.9 um2, but the power recovery on the routed
wires took paths down to its 16 ps margin and routing the 3,246 changed nets
again left +13.9 ps in sign-off. Repairing setup on the routed wires to
20 ps (run 70) kept the recovery from taking those paths down: sign-off
setup +23.3 ps and hold +7.3 ps, 3,368.2 um2, 48.924 mW.

===========================  ==========  ==========  ==========  ==========
shard, sign-off              run 67      run 69      run 70      2.3 (62)
===========================  ==========  ==========  ==========  ==========
setup at SS (ps)             +18.1       +13.9       +23.3       +23.3
hold at FF (ps)              +6.8        +6.9        +7.3        +8.2
cell area (um2)              3,396.2     3,347.9     3,368.2     3,347.9
power (mW)                   48.926      48.898      48.924      48.866
===========================  ==========  ==========  ==========  ==========

Flat timing of run 71 found one path short of the split: shard 1's
``scan_out[3]`` into the top's ``scan_out[1]`` port, 0.6 ps below the
shard's output budget beyond the port at FF hold, with the whole path at
+34.6 ps. The top's routed repair reads the shards by their budget views,
which leave out the derate of the top's clock at the shard pins, and held
that link at its 4 ps. Hold on the top's routed wires is now repaired to
6 ps.

Mutants and the release
-----------------------

The mutant draw follows the RTL's text, so the changed link pipe drew new
mutants. In the top's sign-off of run 76 five of them survived in the
parking logic, each drawn in one shard instance that the ``credits`` run did
not reach (93, 96, 100, 108 and 109 in control logic, and 22, a bit of the
residual written when a flow is freed). The run now parks a flow in every
shard with commands behind it and plays one parking episode in each shard
after a core reset, whose records must match shard 0's to the cycle. Each of
the six fails it when planted by hand in its shard, and the top's mutant
check on f585dd8 leaves survivor 11 alone (29 of 30, control 20 of 20). The
top's twelve sign-off runs take about 40 s together.

``make signoff`` on a clean checkout of f585dd8 (run 77) rebuilt the final
DEFs of runs 71 and 74 (shard ``dfb9f906...``, top ``243b3c6b...``) in 39.5
minutes and exited 0: documents-check, both levels at SIGNOFF PASS (29 and
30 checks, records compared), every own check, and flat timing with its
split. ``signoff run --release`` in that checkout (run 78)
gave SIGNOFF PASS at both levels: the shard with 29 checks in 9 minutes, the
top with 30 in 30 minutes.

Not checked
-----------

No run measures the rate of inserts while a flow is parked, plays parking
during a cascade or a backlog of 255 with flows parked at the pins, or
checks the order of one handle's records beyond each command's outcome.
