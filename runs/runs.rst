Runs
====

Each row is one run of a level's flow. Timing is at SS in functional mode.
Placed figures use ideal clocks and estimated wires.

===  =========  ============  ==========  ========  ========  =========  ========  =====  ==========  ===========================
id   level      commit        stage       WNS (ps)  TNS (ps)  hold (ps)  overflow  DRC    area (um2)  record
===  =========  ============  ==========  ========  ========  =========  ========  =====  ==========  ===========================
1    twe_shard  a1724c4       placement   +104.2    0         +20.4      n/a       n/a    12,808      r01_shard_tracker_size.rst
2    twe_shard  59833ef       placement   +61.6     0         +17.3      n/a       n/a    14,060      r01_shard_tracker_size.rst
===  =========  ============  ==========  ========  ========  =========  ========  =====  ==========  ===========================

The area is the core area. Overflow and DRC counts come from global and
detailed routing, which these runs did not reach.
