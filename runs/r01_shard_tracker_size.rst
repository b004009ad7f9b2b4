Shard first synthesis and tracker size
======================================

The first synthesis of the full shard was run at SS with scan twins counted,
register names kept and every clock gate kept, at the planned
``TRACKER_ENTRIES`` of 16, and then again at 24. Each netlist was taken
through the floorplan and placement with the shard flow, and placed timing
was read at SS in functional mode with ideal clocks, scan flops, clock gates,
5% derates, 10% on the macros and 35 ps setup uncertainty.

============  ======  ==========  ==========  =========  =========  ========
entries       cells   tracker     core (um)   WNS (ps)   TNS (ps)   hold (ps)
============  ======  ==========  ==========  =========  =========  ========
16            13,804  2,834       172.5x74.3  +104.2     0          +20.4
24            18,211  4,455       175.3x80.2  +61.6      0          +17.3
============  ======  ==========  ==========  =========  =========  ========

The plan sets the entry count within 8 to 24, and at least 12, to come
nearest 22,000 cells a shard. At 24 the shard is still 3,800 cells short of
the estimate, so 24 is the nearest setting and is now the default. No logic
was added to reach a size. Unit runs of the shard at 8, 12, 16 and 24
entries all gave the same throughput (at most four dirty words were seen),
so the count does not limit the command rate in this design.

At 24 entries the worst placed path runs from the pending tick count in the
wheel heads, through the deadline placement, into the link pipe's read word
(23 levels, +61.6 ps). Utilization was 54.0% at the start and 55.6% after
placement, SLVT 9.3% of 21,831 placed cells, and the four chains hold 744
flops each. The top's own logic came to 6,140 cells against the estimate of
13,000, with no change made to reach it.
