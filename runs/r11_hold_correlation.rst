Run 11: the flow's hold against sign-off's
==========================================

On run 9 the sign-off command read -5.1 ps of hold at FF from ``scan_in[8]``
to ``u_dispatch.record_valid[2]/SI``, while the flow's final report at the
fast corner read +9.2 ps for the whole top. We timed that path in the flow's
own session and compared both reports line by line.

=====================================  ===============  =============
item                                   flow (ps)        sign-off (ps)
=====================================  ===============  =============
reference register of the input delay  record_valid[2]  init_done[5]
launch reference arrival (early)       214.0            214.2
capture clock arrival (late)           247.3            259.4
data path                              53.0             50.9
library hold time                      2.5              2.8
slack                                  +9.2             -5.1
=====================================  ===============  =============

Mode SDC, derates and uncertainty were the same. Two causes remained:

* The flow's extraction had no via resistance, since the technology LEF gives
  the cut layers none, so its clock trunk at FF was about 10% faster than
  sign-off's (12.1 ps at the capture register).
* ``at_mean_arrival`` picks one register for every corner loaded. With slow
  and fast loaded, the flow counted the port from ``record_valid[2]`` itself,
  which cancelled that register's own lateness, while sign-off, one corner a
  session, took the FF corner's register.

The fix covers the class. ``flow/common/cut_resistance.tcl`` sets the
platform's via resistances on the cut layers before the final extraction of
both levels, and ``constraints/corner_reference.tcl`` gives the flow a
reference register for setup (nearest the slow corner's mean) and one for hold
(nearest the fast corner's). Both levels were rebuilt from synthesis.

=========  ==================  ================  ==================
level      flow, hold FF (ps)  sign-off FF (ps)  worst path
=========  ==================  ================  ==================
twe_shard  +13.5               +16.2
haar_twe   +8.4                +8.2              ``head_data[54]`` to ``skid_data[47]``
=========  ==================  ================  ==================

The top's worst hold over all groups read +4.8 ps in sign-off and its setup
+39.5 ps, with every slack item met, so no ECO was left to do on run 11. The
pending row for the FF hold was dropped. The same run showed ``cmd_ready``'s
shift-mode output hold met once the shift-mode budgets count from the clk pin.
