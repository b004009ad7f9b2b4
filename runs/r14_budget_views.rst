Runs 14 and 15: the top's flow held to the shard's budgets
==========================================================

Runs 12 and 13 wrote the shard's port budgets from flat timing, and each new
top overran them, because the top's flow read the shard's real views and
spent the slack they left at the shard pins (review row F2). Run 13 ended
with the split failing on 8 chain-link setup paths (worst -54.9 ps at
``u_shard_3/scan_in[2]``, functional mode, SS) and one hold path (-0.1 ps at
``u_shard_1/init_done``, FF), while every flat path met.

Run 14: budget views and the links out of functional mode
---------------------------------------------------------

The top's flow now reads views of the shard whose pin arcs stand at the
budgets, counted from the shard's mean register clock (161.6 ps at SS,
89.7 ps at FF), which is where flat timing's split counts from. The
functional mode of the top's SDC takes the chain links out by a false path,
since ``scan_en`` is held at 0 there and no scan input is captured. The
top bench's assertion ``functional_scan_off`` guards it. Run 14 laid out the
top on run 13's shard:

::

   corner_slack: 6_final slow setup wns 44.0 tns 0.0 failing 0
   corner_slack: 6_final fast hold wns 4.9 tns 0.0 failing 0

Every functional split passed, and ``init_done``'s hold miss was gone, but
the links failed in shift mode by 88.6 ps at ``u_shard_3/scan_in[2]``. The
top's wire on that link took 0.4 ps in run 13. The input budget of
``scan_in[2]`` (365 ps) had been measured as the launching shard's own path
to ``scan_out[1]``, which nothing held, since that output's budget left the
shard 821 ps. Run 13's shard moved the chain's last flop and the path grew
from 272 to 420 ps, and run 14's hold repair added about 35 ps of buffers on
each link.

Run 15: both ends of a link as a pair
-------------------------------------

Both ends of a link now get one setup budget, half the cycle with the top's
worst wire on the link and the 75 ps margin: 5,025 ps in shift mode and
580 ps in functional mode on run 13's reports. The budgets were written
again from run 13's flat reports, so other ports moved with run 13's shares
too (``scan_in[0]`` 840 to 875 ps, ``init_done`` minimum 0 to -15 ps), and
``make views`` laid out the shard, wrote its views and laid out the top on
the new budget views (20 minutes at 4 threads).

=====================================  ====================  ====================  ====================
figure                                 run 13                run 14                run 15
=====================================  ====================  ====================  ====================
shard flow, setup SS / hold FF         +20.7 / +13.8         (run 13's shard)      +39.9 / +15.0
top flow, setup SS / hold FF           +47.7 / +7.1          +44.0 / +4.9          +48.0 / +10.1
flat timing, setup SS / hold FF        +20.7 / +2.0          +20.7 / +0.9          +25.6 / +1.4
worst split miss                       -54.9 (links, func)   -88.6 (links, shift)  none
=====================================  ====================  ====================  ====================

Flat timing of run 15:

::

   func    slow    setup  top_to_shard      520    212.2     81.4     38.1  u_shard_4/scan_in[0]
   func    slow    setup  shard_to_top      392    196.5    139.7     23.2  u_shard_3/req_credit
   func    fast    hold   top_to_shard      520     55.2      8.3     11.2  u_shard_7/req_valid
   func    fast    hold   shard_to_top      392     78.6     40.8     11.5  u_shard_5/init_done
   shift   slow    setup  shard_to_shard     48   9386.4   4618.1   4572.3  u_shard_1/scan_in[3]
   PASS flat timing: every mode and corner, every shard port within its budget

The sign-off slack check passed on run 15 at both levels: shard setup
+29.9 ps and hold +13.7 ps, top setup +38.8 ps and hold +1.6 ps. The top's
hold figure is its own path from ``scan_in[9]`` into the timebase chain.

Still thin or unchecked: the top's FF hold margin of 1.6 ps; the flow reads
the shard pins a few ps tighter than flat timing, since it takes the capture
clock with its derate where flat timing takes the mean; and the budgets are
not written again after each top run, since the margins would creep (on run
14's reports a hold share of 7.4 ps at ``req_valid`` would move its minimum
to -5 ps).
