Runs 12 and 13: the shard's port budgets from flat timing
=========================================================

Flat timing of run 9 met every path, but the shard's uniform split (65% of
the cycle outside an input, 35% outside an output, minimum delays 0) was
overrun beyond its pins by up to 355 ps (``req_credit``) and 12.9 ps of hold
(``exp_data``). The shard's port delays are now written port by port by
``scripts/shard_port_budgets.py`` from the top's measured share, with 75 ps
of setup margin and 10 ps of hold margin (plan, section Shard port budgets).

Run 12 rebuilt the shard on the budgets written from run 11's flat timing,
then the top on the new shard views. Flat timing then failed only on the split:

::

   FAIL flat timing: func/slow: 2 shard_to_top setup paths miss on beyond the port,
        against the shard's budget, worst -26.5 ps at u_shard_3/init_done

The top's share at ``init_done`` had grown by 101 ps. The shard met its
tighter budget with time to spare, and the top's flow, seeing that slack
through the new views, left the long spine wire to the dispatch register
unbuffered. The budgets were written again, this time never looser than the
ones the reports were judged by, and run 13 rebuilt both levels:

::

   FAIL flat timing: func/slow: 8 shard_to_shard setup paths miss on beyond the port,
        against the shard's budget, worst -54.9 ps at u_shard_3/scan_in[2]
   FAIL flat timing: func/fast: 1 shard_to_top hold paths miss on beyond the port,
        against the shard's budget, worst -0.1 ps at u_shard_1/init_done

=====  ==================  ==================  ===================  ===================
run    shard setup / hold  top setup / hold    flat setup / hold    worst split miss
       (flow, ps)          (flow, ps)          (ps)                 (ps)
=====  ==================  ==================  ===================  ===================
11     +84.7 / +13.5       +55.2 / +8.4        +31.8 / +3.2         -321.3, ``scan_en``
12     +51.9 / +13.2       +57.9 / +8.4        +21.9 / +2.4         -26.5, ``init_done``
13     +20.7 / +13.8       +47.7 / +7.1        +20.7 / +2.0         -54.9, ``scan_in[2]``
=====  ==================  ==================  ===================  ===================

Run 11's split miss is against run 9's budgets, before they were written
again. Every flat path met in all three runs. The split is listed as open
after three attempts (uniform split, per-port budgets with margin, and the
same never loosened). The top's flow spends whatever slack the shard's views
leave it, so the next step is to hold the top to its share with delays on
the shard pins in the top's own SDC, rather than a larger margin.

Not run here: the sign-off command's full runs of runs 12 (superseded the
same hour); run 13's are recorded in the README.
