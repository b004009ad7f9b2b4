Haar-TWE design review
======================

The plan was reviewed before design work by working concrete cases through it:
area and pin counts against the floorplan, timing budgets across boundaries
and corners, clock and power plans, and the design's own hazards. Rows R1 to
R11 come from the review of the plan, rows C1 to C4 from the review of the
revised specification, row T1 from the mutant runs on the RTL, rows L1 and F1 from the review of the routed levels, rows T2, B1 and F2 from the review of release 1.0, rows S1, K1, K2, O1 and B3 from the review of release 1.1 and of the change that followed it, rows B4 and H1 from the review of release 2.0, rows P1 and E1 from the review of release 2.1, rows C5 and S2 from the review of release 2.2, and rows D1 to D6 from a defect found in release 2.3 and the review of its mend. Each fix
is part of ``plan.rst`` and ``interface.rst``.

The last column names what covers each row today. Bench runs are those of
the verification plan in ``plan.rst``. Model tests are in
``model/test_twe_model.py``, and each of them also runs the faulty rule that
it replaced, to show that the check catches it. The Murphi models are
``model/murphi/twe_ops.m`` (operations) and ``model/murphi/twe_pipe.m``
(pipeline), run by ``make model``. RTL assertions are named by the module
that holds them. A cover that does not exist yet says so.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 31 22

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - R1
     - At T = 0x0123 a timeout of 16,383 gives D = 0x0122, which has the
       epoch bits of T. The flow went to fine slot 0x22, already drained,
       and expired 16,128 ticks early. Any t of at least 16,384 - T[7:0] did
       the same.
     - serious
     - A flow goes to a fine slot only when T[7:0] + p + t < 256, and
       otherwise to coarse slot D[13:8]. The current epoch's coarse slot is
       next cascaded 64 epochs later.
     - wheel run (timeouts of 16,128 to 16,383 set at every fine position
       of the first 300 ticks), model tests ``test_r1_*``, placement
       assertion in ``twe_link_pipe``
   * - R2
     - A flow alone on fine slot 60, refreshed onto slot 60, read itself as
       the head and wrote X.next = X, so the popper looped on it. With the
       flow second on its list, the head was its prev, which got two writes
       built from one read.
     - serious
     - A refresh onto the list that the flow is already on keeps the links
       and rewrites only the flow's own word.
     - hazards run (same-list refreshes alone, second and at the head),
       model tests ``test_r2_*``, Murphi operation model with its seeded
       fault 1, self-link assertions in ``twe_link_pipe``
   * - R3
     - The popper read head[40] = X while a refresh of X was admitted in the
       same cycle. Admitted later with its stale X, the pop expired the
       refreshed flow, joined slot 140's flows to slot 40 and lost the rest
       of slot 40.
     - serious
     - A pop is admitted against the head entry of slot T and reads that
       head only after admission.
     - hazards run (refreshes, deletes and inserts racing pops on slot
       heads), both Murphi models, live-head assertion on every pop in
       ``twe_link_pipe``
   * - R4
     - With a mid-die register and a spine register ahead of each shard, a
       lone refresh with all four nodes in one bank made its last write at
       cycle 12, 13 cycles after acceptance.
     - serious
     - The mid-die stage is removed and the credit counters sit in the
       ingress. 650 um of repeated wire takes about 360 ps at SS, within one
       cycle.
     - commit assertion in ``twe_link_pipe`` on every bench run (last
       write at cycle 11 with one bank), one-bank refreshes in the hazards
       run, commit bound in the Murphi pipeline model
   * - R5
     - While the popper drains slot T (read and write head[T]), a refresh
       that moves a flow from the head of slot s1 to slot s2 needs head[s1]
       written and head[s2] read and written. That is five accesses of the
       single-port fine-head macro in four cycles.
     - serious
     - The heads of the draining fine slot and of the cascading coarse slot
       are kept in registers.
     - shard run (refreshes and deletes among flows that expire in the same
       slots), head-write assertions in ``twe_wheel_heads``
   * - R6
     - With ``del_ready`` held low, 1,000 ticks piled up. A refresh with
       t = 300 took its deadline from the lagging wheel time and was deleted
       microseconds after the release.
     - serious
     - D = T + p + t, with p saturating at 255, so a longer backlog slows
       the wheel.
     - backpressure run, model tests ``test_r6_*``
   * - R7
     - The kit's models of all four shapes write ``wd_in | mem``, so
       initialization never clears X, slot 10 moved to slot 20 reads back as
       30, and no live bit clears. A read with ``ce_in`` low returns X.
     - serious
     - Our own simulation model of each shape overwrites, and read data is
       captured in the cycle after the read.
     - our models in every bench run, four-state reset check; gate-level
       bench runs not run yet (full sign-off)
   * - R8
     - When ``rst_n`` fell, the registered distribution left ``cmd_ready``
       high for two more edges, so two commands were accepted and lost.
       After a one-cycle reset the top left reset first, read the old
       ``init_done`` of every shard and spent credits on shards still
       entering reset.
     - serious
     - Both ports close before the distributed reset is asserted, the reset
       is stretched past its distribution and the ``init_done`` return, and
       ``init_done`` counts only once it has been seen low. C3 changes how
       the ports close.
     - resets run (each reset at its minimum length in mid-traffic, an
       access in the first cycle after each reset), port-closing assertions
       in ``haar_twe`` and ``twe_reset_ctrl``, four-state reset check
   * - R9
     - A refresh's four nodes use four different banks only 9.4% of the
       time, and the next operation's reads collide with the previous one's
       writes. Taking each four-cycle window as long as its busiest bank
       gives 5.64 cycles a command, about 0.18 commands per cycle against
       0.25.
     - serious
     - The tracker is a write-back buffer with forwarding and merging,
       writes retire in free bank cycles, and commands take two admission
       slots in three.
     - shard run (``FIGURE shard_commands_per_cycle`` 0.319), Murphi
       pipeline model (forwarding from a pending word)
   * - R10
     - With the timebase counter at Gray 0011, a reset to 0000 sampled in
       mid-change as 0010 looks like one step and counts a tick.
     - minor
     - A step counts only when the next sample confirms it, and any other
       change is taken as the new reference.
     - resets run (timebase resets starting in each ``clk`` cycle of one
       timebase step, with the tick count held to its bounds)
   * - R11
     - The size check allows 1.5 times the cell ceilings of 44,000 and
       26,000, so a shard netlist of three times the 22,000 estimate would
       pass.
     - none
     - No change. The ceilings stay, since synthesis settings alone move the
       count by half. Size is held by counting cells at the first synthesis
       against 22,000 and 13,000 and setting ``TRACKER_ENTRIES``, by the 54%
       starting utilization and by the die-area goal that joins the limits
       at RTL freeze.
     - cell count of the first synthesis (run records, 18,211 at 24
       entries), starting utilization in the floorplan check; die-area goal
       not set yet
   * - C1
     - At T[7:0] = 0 with coarse slot T[13:8] still cascading, p = 1 and
       t = 16,383 give D[13:8] = T[13:8] with residual 0. The flow joins the
       list under cascade, is moved to fine slot 0 and expires at once.
     - serious
     - Until the cascade of coarse slot T[13:8] has ended, D is clamped to
       T + 16,383, the end of the 63rd epoch ahead. The timeout is then
       shortened by at most p ticks.
     - wheel run (long timeouts set during a cascade), model tests
       ``test_c1_*``, placement assertion in ``twe_link_pipe``
   * - C2
     - An insert on a handle whose pop or delete is still in flight can
       write the new bucket record before the earlier operation has read the
       old one, so its delete record carries the new bucket.
     - serious
     - A pop, and a delete that frees its flow at once, is admitted only
       with an expiry credit reserved, and owns the handle until its bucket
       record has been read. A delete that finds no credit parks its flow,
       and an insert of a parked handle waits for its record (row D2). The
       pipeline model includes the bucket store.
     - hazards run (insert right after a delete and at a pop), model test
       ``test_c2_*``, Murphi operation model with its seeded fault 3, Murphi
       pipeline model
   * - C3
     - Gating ``cmd_ready`` and ``del_valid`` with the asynchronously
       asserted reset changes them between clock edges, at the neighbours'
       sampling edge.
     - serious
     - ``rst_n`` is synchronized on both edges. Both ports close from
       ``clk``-domain registers within 3 edges, and the distributed reset is
       asserted after both have closed.
     - resets run, four-state reset check (ports known from the third
       edge)
   * - C4
     - With the clock entering on the south edge, ``cmd_ready`` had 356 ps
       from the ``clk`` pin, and about 250 ps of it went to the clock wire
       to the west edge.
     - serious
     - ``clk`` enters on the west edge beside the command port. The command
       and delete port registers hang on early taps of the top's clock trunk
       next to their pins, and the constraints count both ports' budgets
       from the ``clk`` pin, clock latency included.
     - sign-off's slack and sdc checks of the routed top in functional mode
       (budgets from the pin), the west-edge ``clk`` pin held by the
       floorplan check
   * - T1
     - Mutant runs found that no input keeps more than four tracker entries
       dirty: retirement wins every bank cycle and no read is granted on a
       bank that holds a dirty word, and entries are taken only at the write
       stage. Entries 5 to 23 of the 24 are logic that nothing reaches, and
       mutants in them survive.
     - serious
     - Fixed by size. Peak occupancy and command rate were measured at 8, 12,
       16 and 24 entries under the mixed workload, the one-shard run and a
       one-bank stress, and were equal at every count (at most 4 valid,
       3 dirty, highest entry 3 in the mixed runs). ``TRACKER_ENTRIES`` is now 8, the least
       accepted count. Entries 5 to 7 are still never reached, because an
       operation writes at most four words and each bank retires one a
       cycle, and entry 4 only in the hand-built ``tracker`` run. This
       stays listed as a weakness.
     - bench figures ``tracker_peak_valid``, ``tracker_peak_dirty`` and
       ``tracker_highest_entry`` of ``tb/run.sh``, the ``bank`` run, and
       the ``tracker`` run, which makes entry 4 dirty on purpose
   * - L1
     - The port budgets of ``cmd_*`` and ``del_*`` counted from the ``clk``
       pin in functional mode only. In shift mode the ports fell to the
       budget from the mean register arrival (about 370 ps), and
       ``cmd_ready``, launched at 134 ps on its early tap, missed output
       hold by 102 to 115 ps whatever the placement.
     - serious
     - Both budgets count from the pin in both modes, since one clock tree
       serves both. The top's constraints set the shift-mode delays against
       ``clk`` without a reference pin.
     - sign-off slack of the routed top in shift mode (run 11 on, met)
   * - F1
     - Flat timing met every path, but the shard's uniform 65/35 split was
       overrun beyond its pins by up to 359 ps (chain ends, ``req_credit``)
       and its zero hold margin on ``exp_data`` by 13 ps, so the shard was
       signed off against budgets its parent does not keep.
     - serious
     - The shard's port delays are written port by port from the top's
       measured shares with margin (``scripts/shard_port_budgets.py``, plan,
       section Shard port budgets). After three attempts the rebuilt top
       still overran the new budgets by up to 54.9 ps, because its flow
       spent the slack the shard left it. Closed by row F2.
     - flat timing with the split check in both modes (run 15, passing)
   * - T2
     - Entries 5 to 7 were called unreachable from measured peaks, yet the
       room rule admits an operation with four entries free, four words of
       one write stage can all miss, and a bank retires one word a cycle.
       Two shard survivors sit in entry 6.
     - serious
     - The worst case is derived in the plan (section Tracker occupancy):
       at most ``TRACKER_ENTRIES`` - 1 entries in use, entries 0 to 6, and
       the command sequence that reaches it. Entry 7 is never written.
     - the top bench's ``tracker`` run (``FIGURE tracker_peak_entries 7``,
       ``tracker_highest_entry 6``) and the shard bench's ``occupancy`` run
       (entry 6 at the shard's pins), each of which catches shard mutant 26,
       and the tracker watch's bound check in every cycle of our own runs
       (fails with ``+tracker_bound=6``)
   * - B1
     - The shard was tested only through the top's ports, where the
       dispatch and merge buffers can hide a one-cycle shift of
       ``req_credit`` or ``exp_valid``.
     - serious
     - The shard has a bench of its own at its pins
       (``tb/twe_shard_tb.sv``) that asserts the pin rules of the
       specification in every cycle, valid or not, with eleven runs that
       match those of the earlier shard bench and a twelfth, ``occupancy``,
       aimed at the tracker.
     - the shard's sign-off bench, coverage (100% of lines and branches)
       and mutants (28 of 30 in run 18, survivors 15, 26 and 28 now
       caught, 6 and 33 not, plan, section Verification), and
       ``tb/faults_shard.sh`` (11 planted faults, each caught)
   * - F2
     - Budgets written from one top layout were overrun by the next
       (26.5 ps at ``init_done`` in run 12, 54.9 ps at ``scan_in[2]`` in
       run 13), since the top's flow spent the slack that the shard's real
       views left it.
     - serious
     - The top's flow reads budget views of the shard whose pin arcs stand
       at the budgets, while sign-off and flat timing read the real views.
       Functional mode takes the chain links out by a false path, guarded
       by the bench assertion ``functional_scan_off``, and both ends of a
       link share one setup budget (plan, section Shard port budgets).
     - flat timing with the split check in both modes (run 15, passing),
       ``make -f flow/haar_twe/Makefile budget-views-faults``
   * - S1
     - Release 1.1 sat at 8 tracker entries, the floor of the accepted
       range, with 113,979 placed cells against about 190,000. Raising the
       count alone would not help: the pipe read P, N and H from their
       banks even on a hit and gave a missing word the lowest free entry,
       so at 24 entries no word could reach entries 7 to 23.
     - serious
     - The tracker is a cache as well as the write-back buffer: every read
       that hits skips its bank, retired words stay as clean copies, a
       missing word takes the next free entry in rotation, and the room
       rule bounds dirty words (plan, sections Size and Tracker).
       ``TRACKER_ENTRIES`` is 24, set by the size rule from measurements at
       8, 12, 16 and 24 entries.
     - ``runs/r19_tracker_cache.rst`` (cells, rates and read share at each
       count, every entry written), ``FIGURE tracker_distinct_entries`` and
       ``tracker_read_share`` in our own runs of both benches
   * - K1
     - A lone refresh A with all four nodes in bank 0 and a follower B whose
       X read wants bank 0 in A's write cycle: no word of A went direct and
       the last reached its bank at cycle 12, so the commit assertion failed
       on a legal sequence (run ``commit``, kept out of the sign-off set).
     - serious
     - A write of four words that share one bank sends X to it ahead of the
       next operation's X read (plan, section Tracker). The bench guard that
       held such followers back is gone.
     - the ``commit`` sequence inside a sign-off run of both benches (the
       top's ``tracker`` run and the shard's ``occupancy`` run), each of
       which fails on release 1.1's RTL and passes on this one, the RTL's
       commit assertion on every run, and the Murphi pipeline model, whose
       seeded fault without the priority misses the bound
   * - K2
     - If every direct write went ahead of the follower's X read, a follower
       whose X shares a bank with any of the four words would read a cycle
       later, about 0.3 cycles an operation.
     - serious
     - The priority applies only to the one-bank write of K1.
     - the shard and one-bank rates before and after: the top's one-bank
       run gave 0.2575 at release 1.1 (``runs/signoff.csv``) and 0.2720 at
       24 entries, its shard run 0.319 and 0.321, and the shard bench's
       one-bank run 0.250 and 0.275 (``runs/r19_tracker_cache.rst``)
   * - O1
     - The 24-entry shard needs about 15,200 um2 at 54% and the top about
       133,000 um2, above the outlines frozen for release 1.1 (12,697.5
       and 112,484 um2).
     - serious
     - No target is relaxed. The outline follows the netlist at 54%
       starting utilization, so the frozen die-area goals left the limit
       files with the lock copied again and return as goals of the
       project's own configurations at the new RTL freeze. Pin orders,
       shard views and port budgets were rebuilt from the new layouts.
     - the floorplan check of utilization at both levels, and the die-area
       goals in ``signoff/twe_shard.toml`` and ``signoff/haar_twe.toml``
   * - B3
     - The ``tracker`` and ``occupancy`` runs built their states by letting
       a follower's read block direct writes and by lowest-index
       allocation, and the watch's bound defaulted to
       ``TRACKER_ENTRIES`` - 1. Under rotation and the K1 rule those
       states no longer arise.
     - serious
     - The directed runs aim at the new states (a wrap of the rotation with
       dirty words of one bank on both sides, an entry skipped because a
       lookup holds it, a clean copy overwritten while it is hit, a full
       tracker held by the room rule), and the watch checks the bounds
       derived in the plan (section Tracker occupancy).
     - the top's ``tracker`` run (23 in use and 22 dirty in every shard,
       and a rotation section; top mutants 29 of 30, control 20 of 20) and
       the shard's ``occupancy`` run (24 in use, 22 dirty), coverage 100%
       at both levels, and the watch's bounds in our own runs. The shard's
       own mutants reach the bar only with the comparisons of row B4
   * - B4
     - Shard survivors 8 (the clock of tracker entry 3 inverted), 14 (a
       cascade reads its head word from the bank although the tracker holds
       it), 26 (a wrong pointer after a write) and 29 (a miscounted fourth
       candidate) change only the cycle in which a request leaves the read
       stage or a word retires. The shard's bench judged records by value
       and credits by rule, and its one comparison to the cycle repeated an
       episode from reset, so each fault passed every run and the shard
       stayed at 24 of 30 against 26.
     - serious
     - The interface states two rules at the shard's pins (section Tracker
       at the pins): tracker entries are interchangeable, and a read that
       hits the tracker leaves its bank to others. The first holds only
       while no write leaves waiting words of one bank on both sides of
       entry 0, and the interface says so. ``twins`` compares episodes
       played from different rotation starts, and a cascade whose head
       is held by the tracker in one bank and then in another, to the
       cycle. No RTL changed.
     - ``twins`` (plan, section Verification, with the verdict of each
       survivor); the planted faults ``entry_five`` and ``hit_waits`` of
       ``tb/faults_shard.sh``, each failing its comparison; shard mutants
       28 of 30 and control 17 of 20 in the sign-off run of the working
       tree (run 28), survivors 22 and 23 need states that no legal
       sequence reaches
   * - H1
     - The committed pin orders came from the first full pass (the shard's
       ``rst_n`` at 2.652 um with a 722.15 ps budget, against 2.700 um and
       295 ps in the 2.0 layout, and the top's ``del_data`` pins moved),
       and the integration notes gave the port latencies, chain lengths
       (454 flops a shard chain), failing flat timing and view sources of
       release 1.1. The chip would place pins and budget ports from figures
       that the released layout does not have.
     - serious
     - Both pin orders are generated again from the routed databases, the
       integration notes, the banking note and the plan's layout sections
       are written again from the layouts of runs 22 and 23, and ``make
       signoff`` compares every committed generated document with the one
       that the build writes.
     - ``make documents-check`` in ``make signoff`` (both pin orders, the
       shard's feed points and the top's bump table), which failed on the
       stale pin orders before they were written again, and
       ``documents-check-fault``, a pin order with the shard's ``rst_n`` at
       its old place
   * - P1
     - The flow added more buffers than the layouts need. In release 2.1 the
       top carried 3,140 hold buffers, 4,549 slew buffers and 1,762 setup
       rebuffers against 6,123 synthesized cells, and 224.8 of its 258.5 um2
       of hold buffers held delay that sign-off's routed timing does not
       need. The ``del_ready`` chains kept some 90 ps of hold at FF and
       needed an SLVT swap on the routed database to meet setup.
     - serious
     - Estimates come from the extraction rules at every stage, hold repair
       pads no end that already meets its margin, the stage's own design
       repair after global routing is off, setup after global routing
       changes only failing paths, and hold and setup are repaired once more
       on the routed design extracted as sign-off extracts it. The swap on
       the routed database is retired.
     - record ``r24_recovery_2_2.rst`` (the causes, traced on the released
       layouts, and the trials), ``make buffer-triage`` before and after,
       and the sign-off runs of both levels in the table of runs
   * - E1
     - The log of the routed ECO gave the first path group's worst slack
       before and after (+42.2 ps in both lines) while the top's worst path
       had +24.1 ps and 14 buffers were swapped on failing paths.
     - minor
     - The stage reports take the worst slack over every path group. The
       swap is retired, and the routed repair that replaces it logs the
       worst setup and hold slack over every group and the count of failing
       ends at each corner, before and after, on sign-off's parasitics.
     - ``corner_slack`` lines ``5_2_route_before_repair`` and
       ``5_2_route_after_repair`` in each level's route log, quoted in
       record ``r24_recovery_2_2.rst``
   * - C5
     - In release 2.2 the shard alone met hold at ``exp_data[27]`` and
       setup at ``scan_in[0]`` (+12.7 ps), yet flat timing read both 0.3 ps
       inside their budgets in shard 3, and the shard's output hold up to
       12.5 ps lower than the shard alone, so ``make signoff`` ended failed
       although every flat path met. The sign-off modes take one mean clock
       arrival for the early and the late clock, so neither the spread of
       the eight instances nor the derate on the top's part of the clock
       reached the shard alone, and the boundary's drivers and loads
       differed as well. 406 of 936 port bits read more than 1 ps worse in
       flat timing than alone.
     - serious
     - The port table splits each port's slack alone and in flat timing
       into its parts, and the shard's constraints add the measured parts
       as a second delay on every output and scan input, beside the port's
       budget and against the same reference register, with the top's own
       loads on the outputs once the tree stands, never below 4 fF (plan,
       section Boundary model). No budget, margin or derate is relaxed, and
       the timing views come out the same with the model and without it.
       Run 61's port table found 12 of 936 bits more than 1 ps worse in
       flat timing, all at SS and by at most 6.4 ps. The model was measured
       on release 2.3's layouts, and on release 2.4's (run 74) the table
       finds 153, all at SS and up to 20.5 ps, so it needs writing again.
       Against the sign-off's own output slacks, which its timer reads
       against the reference register otherwise than the router's, the
       shard alone stays up to 7.8 ps (FF hold) and 23.5 ps (SS) kinder
       than flat timing. That gap is open.
     - ``make port-gap``, the port table on each layout
       (``runs/port_gap_2_2`` for release 2.2, ``runs/port_gap_2_3`` for
       run 61 and ``runs/port_gap_2_4`` for run 74, with the sign-off's own output slacks of run 62), which still
       fails, and flat timing's split in ``make signoff``, met in both modes
       at both corners in run 61
   * - S2
     - The shard's worst setup path at SS was ``scan_in[0]`` into the scan
       input of chain 0's first flop, 154 um from the pin with a hold buffer
       on it. Its margin fell from +23.0 ps (release 2.1) to +12.7 ps
       against the release's +15 ps, and three trials of repair settings
       moved neither the flop nor the wire.
     - serious for margin
     - Each chain starts at the flop nearest its ``scan_in`` pin and ends at
       the flop nearest its ``scan_out`` pin, balanced at 774, 774, 774 and
       775 flops (plan, section Scan, which also says why functional mode
       times that path with ``scan_en`` held at 0). No exception is added.
       In run 61 the chain ends lie 6.8 to 15.6 um from their pins, and
       ``scan_in[0]`` keeps +30.2 ps at SS in the shard's sign-off (run 62)
       with the boundary model's 15 ps on its budget.
     - the floorplan check's chain-end target (``scripts/check_floorplan.py``,
       20 um), which fails on release 2.2's placement; the shard's sign-off
       slack in both modes (worst functional setup +23.3 ps at SS, on the
       node loop, in run 62); the scan shift check, which shifts a pattern
       through each of run 61's four reordered chains
   * - D1
     - With ``del_ready`` low and a shard's six records in the merge, a
       delete of a live flow waited in the command register for an expiry
       credit. The commands behind it waited too, in the shard and, once
       its request credits were gone, in the ingress for every shard. A
       refresh of flow X accepted some 1,000 cycles before X's due tick,
       behind two such deletes in X's shard or sixteen in another shard,
       lost to the pop of X once ``del_ready`` rose, and the admission
       assertion saw waits of over 1,400 cycles.
     - serious
     - A delete never waits. Without a credit it parks its flow on the
       draining fine slot, marked deleted in its word, and the popper sends
       the record with reason 1 (plan, section Deletes without a credit).
       The race rule then holds however long ``del_ready`` stays low, and
       so does the admission bound, counted from the end of any wait of D2.
     - ``credits`` run of both benches (both cases of the defect, which
       fail on the RTL before the mend), admission assertion in
       ``twe_shard``, model tests of the parking delete, ``twe_ops.m`` and
       ``twe_pipe.m`` with the parking delete
   * - D2
     - An insert of a handle whose flow is parked must not write its bucket
       record before the parked flow's record has left. In the first mend it
       waited until the draining slot was empty. In the second it waited in
       the command register until the pop of its own flow, and the commands
       behind it waited with it, in its shard and in the ingress, so a
       refresh accepted over 500 cycles before its flow's due tick still
       lost to the pop in either shard while ``del_ready`` stayed low.
     - serious
     - The insert is admitted and takes a waiting-insert entry, and the pop
       of the parked flow sends the old record and links the flow with the
       insert's record and deadline. Refreshes and inserts of the handle
       update the entry. A delete of it, or an insert while both entries are
       taken, waits in the register, and then the popper holds the wheel's
       advance and the ingress lets other shards' commands pass, so the
       race rule holds for every command (plan, section Deletes without a
       credit).
     - ``credits`` run of both benches, admission assertion in
       ``twe_shard``, model tests, ``twe_ops.m``
   * - D3
     - While a parked flow may exist, every insert kept the command register
       until its read stage held X's word: twelve inserts of new handles came
       one per 5.9 cycles against one per 2, and with that check on the
       word from the bank a shard kept 0.20 commands a cycle while a large
       due slot drained behind a parked flow.
     - serious for the shard's rate
     - No insert waits for its word. It writes its record once the word is
       known, in its first neighbour cycle, so parked flows no longer touch
       the rate.
     - ``credits`` run of both benches (rate while a flow is parked);
       workload, shard and bank runs of both benches
   * - D4
     - A flow already due on the draining slot is marked in place, and a
       cascade into slot 0 links its flows ahead of parked ones, so a parked
       flow's record does not always leave first, as the first wording said.
     - minor
     - The interface and the plan say where a parked flow sits, and count
       parked flows among the flows ahead of a later slot (up to 6 cycles
       each).
     - model test ``test_parking_during_a_cascade``; the bench's expiry
       window checks
   * - D5
     - Three deletes that find no credit leave their records last one first,
       and a delete that finds a credit overtakes older parked ones, where
       delete records used to follow acceptance order.
     - minor
     - The interface's section Record order says that delete records of one
       shard may leave in another order than their deletes were accepted.
     - the benches' record checks, which take the records of one shard in
       any order; no run checks the order of one handle's records beyond
       the expected outcome of each command
   * - D6
     - The reference model and the Murphi models still made a delete wait
       for a credit, and commands never linked at the draining slot's head,
       so the new races were never model-checked.
     - serious
     - Both models and the reference model have the parking delete, the
       mark, the pop's reason and the insert's wait. Writing the operation
       model showed that ``T`` must advance in the void pop's own admission
       step, as the RTL's advance does at admission.
     - ``make model`` (8.5 and 5.4 million states), ``make model-faults``
       (18 seeded faults), ``make model-test``
