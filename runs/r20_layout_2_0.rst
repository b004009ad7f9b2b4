Runs 21 to 23: both levels laid out at 24 entries, budgets, and the del_ready ECO
=================================================================================

Run 21 took the 24-entry shard of commit c31e8aa and the top through
routing with ``make views``, on the port budgets of release 1.1. The shard's
outline follows its netlist at 54%: 181.872 x 85.590 um (15,566 um2)
against 176.796 x 71.550 um before, and the top's follows the shard's,
743.472 x 183.060 um (136,100 um2). The shard's port budgets were then
written once from flat timing of this pair (``make shard-budgets``, commit
10278f0). Run 22 laid the shard out again on them and the top on the budget
views.

Flat timing of both runs met every shard crossing and its split, but the top
missed setup inside itself on the paths from ``del_ready`` to the delete skid
register:

.. code-block:: text

   run 21  FAIL flat timing: func/slow: setup WNS -42.3 ps, TNS -229.6 ps over 16 endpoints,
           worst del_ready to u_delete_merge.del_data[13]$_DFFE_PP_/D
   run 22  FAIL flat timing: func/slow: setup WNS -35.4 ps, TNS -503.3 ps over 21 endpoints,
           worst del_ready to u_delete_merge.del_data[45]$_DFFE_PP_/D

The failing path runs through ten BUFx4 hold buffers in a row and six more
on the branches, about 610 ps at SS. Timed on the routed database with its
SPEF, the same paths have 92.9 ps of hold at FF, so the hold repair before
routing put in far more delay than the routed clock needs. Those buffers
stand on the skid register's 244 ps tap (179 ps at FF), with ``del_ready``
held to a minimum input delay of 0 from the ``clk`` pin.

The fix is an ECO on the routed database (``flow/haar_twe/final_eco.tcl``,
before the final report): every hold buffer on a path that misses setup at
SS goes to the SLVT cell of the same footprint, whose pins and wires stay
where they are, and goes back if hold at FF through it would fall below
10 ps. Run 23 is run 22 with the ECO. It swapped 14 buffers and kept none
back:

.. code-block:: text

   eco: 14 hold buffers to SLVT, 0 kept for hold
   corner_slack: 6_final slow setup wns 42.2 tns 0.0 failing 0
   corner_slack: 6_final fast hold wns 9.0 tns 0.0 failing 0
   PASS flat timing: every mode and corner, every shard port within its budget

=====  =========  ==================  ==================  =================  ============
run    level      flow setup (SS)     flow hold (FF)      flat timing        overflow
=====  =========  ==================  ==================  =================  ============
21     twe_shard  +13.4 ps            +16.1 ps            split met          68 edges
21     haar_twe   16 endpoints fail   +7.6 ps             -42.3 ps (SS)
22     twe_shard  +18.0 ps            +7.3 ps             split met          6 edges
22     haar_twe   21 endpoints fail   +9.0 ps             -35.4 ps (SS)      18 edges
23     haar_twe   +42.2 ps            +9.0 ps             +24.1 ps setup,
                                                          +9.0 ps hold
=====  =========  ==================  ==================  =================  ============

Flat timing of run 23 at SS in functional mode has +24.1 ps, with the
smallest margins of the split at 7.3 ps beyond a shard pin (hold of
``tick`` at FF) and 8.5 ps inside (hold of ``init_done`` at FF). The
shard's own sign-off run on run 22's layout passed every layout, timing,
power, IR, DRC and LVS check (setup +23.0 ps, hold +10.0 ps).

Not done: the cause of the over-repair before routing. Hold was repaired at
the clock tree stage with a 10 ps margin and at global routing on estimated
wires, and neither estimate was compared with the routed figure path by
path.
