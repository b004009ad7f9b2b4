Release 2.3: the shard's sign-off held to its timing in the chip
================================================================

Release 2.2 (94ee79c) signs off at both levels, but ``make signoff`` on a
clean checkout of it ends failed: flat timing's split reads ``scan_in[0]``
(setup, SS) and ``exp_data[27]`` (hold, FF) 0.3 ps inside their budgets in
shard 3, while the shard alone met both, setup by +12.7 ps. This record
compares every shard port alone and in flat timing on release 2.2's layouts,
traces the gap to its parts, and gives the fixes and the runs of release
2.3. The RTL is that of the freeze at fbc846b throughout, and so are the
floorplans, the outlines and the port budgets.

The port table
--------------

``make port-gap`` (``scripts/port_gap.py``) times the shard alone with its
own constraints and its routed SPEF, one mode and corner a session, and
reads the flat timing reports of the same layouts. For every port bit and
check it takes the worst path alone and the worst of the eight instances'
inside margins in flat timing, the margin that the split judges. Both sides
write each slack as a sum of terms that must add up to it, so the gap
between them splits into parts:

* *derate*, the clock pin's own early or late part against the middle of
  the two: the top's derated clock in flat timing, the driver of the
  ``clk`` port alone;
* *tree*, the register's arrival from the clock pin against the budget's
  reference: the instance's mean arrival in flat timing, the reference
  register's early or late arrival alone;
* *crpr*, the common path credit: alone, an output's launch against the
  reference register; in flat timing, an input's launch in the top against
  the shard's register (the split gives an output none);
* *pin*, the driver and wire between the port and the shard's first or last
  cell, which the split counts beyond the port and the shard alone inside;
* *data*, the shard's own delay from the pin to the register or back, which
  moves with the slew and load at the pin;
* *margin*, the library's setup or hold time.

On the layouts of release 2.2 (the clean checkout of run 47) 406 of 936 port
bits read more than 1 ps worse inside the shard in flat timing than alone
(``runs/port_gap_2_2``). The worst bit of each port group, in functional
mode (shift mode gives the same figures, save the chain links)::

    corner port         check  alone    flat   inst    gap  derate  tree  crpr  pin  data
    SS     exp_data[*]  setup  146.2   119.3   shard 3  26.9  24.0  -17.3  7.0  -0.9  14.2
    SS     init_done    hold   120.4    89.1   shard 3  31.3  24.0  -17.3  7.0  16.8   0.9
    SS     scan_in[0]   setup   12.8    -0.3   shard 3  13.0  24.0  -17.3  0.0 -10.0  16.3
    SS     req_credit   setup   38.8    30.6   shard 6   8.2  18.5  -17.0  7.0  -6.4   6.1
    FF     exp_data[*]  hold    21.6    -0.3   shard 3  21.9  16.3   -8.8  3.3  10.6   0.5
    FF     exp_valid    hold    35.9    23.5   shard 3  12.4  16.3   -8.8  3.3   0.5   1.0
    FF     init_done    hold    51.4    24.1   shard 3  27.2  16.3   -8.8  3.3  16.2   0.2
    FF     req_data[*]  hold    17.2    25.7   shard 4  -8.5   3.2   -8.6 -6.6   8.6  -5.1

Every input that the top launches from a register of its own reads worse
alone than in flat timing (``req_data``, ``req_valid``, ``tick``, ``rst_n``,
``exp_credit``: 8 to 31 ps), since flat timing credits the clock path that
the top's register and the shard's share. The outputs and ``scan_in[0]``,
which the top launches from a port, read better alone.

Where the output hold goes
--------------------------

``exp_data[27]`` at FF is 21.6 ps alone and 0.3 ps short in shard 3 of flat
timing, 21.9 ps apart:

* 16.3 ps of derate. The top's tree reaches shard 3's clock pin at 223.3 ps
  early and 256.8 ps late at FF, so the launch clock comes 16.8 ps before the
  middle. Alone, the clock port's driver gives 0.5 ps. The eight instances
  differ only here: the top's half spread is 3.7, 7.9, 13.0 and 16.8 ps from
  shards 0 and 4 to shards 3 and 7 at FF (5.8 to 24.8 ps at SS). Inside the
  shards the registers' arrivals spread over the same 18.5 ps in every
  instance.
* -8.8 ps of tree. Alone, the output's hold counts from the reference
  register's late arrival (111.2 ps against 93.5 ps early), which the split
  replaces by the mean.
* 3.3 ps of common path credit, which the shard alone takes between the
  launching register and the reference and the split does not.
* 10.6 ps of pin. The output buffer sat 9 fF of wire from the pin, and the
  split counts that wire beyond the port.
* 0.5 ps of data, from the 4 fF load of the constraints against the top's
  own load.

``exp_valid`` has the same clock parts and a buffer next to its pin, so its
gap is 12.4 ps. ``init_done`` had 13.3 fF of wire to its pin and reads 27.2
ps apart.

``scan_in[0]`` at SS reads 13.0 ps apart: 24.0 ps of the top's derate and
-17.3 ps of the reference's own spread, as above, 10.0 ps that the alone's
BUFx4 driver and wire count inside, and 16.3 ps of data, since the top's
driver gives a slower edge at the pin than the BUFx4 of the constraints. The
top launches it from its own ``scan_in`` port, so no clock path is shared.

Fixes
-----

* *The boundary model.* ``constraints/twe_shard_boundary.tcl`` adds to each
  output's delays and to the scan inputs' delays the parts that flat timing
  sees and the shard alone does not, at each corner and check, as a second
  ``-add_delay`` beside the port's budget and against the same reference.
  ``make port-gap-model`` writes them into ``constraints/twe_shard_boundary.sdc``
  from the port table: the worst sum of the parts over the outputs, and over
  the scan inputs, plus 2 ps. The other inputs need none, since they already
  read worse alone. The budgets stay those of ``make shard-budgets``. The flow
  takes setup from the slow corner and hold from the fast one. The timing
  views leave the model out, since the top times its own part.
* *The top's loads.* Once the tree stands, each output carries the top's own
  wire and pins as flat timing reads them, the most of the eight instances
  and of a bus's bits for setup and the least for hold, never below the 4 fF
  of the sign-off entry. Where that load carries an output's data part, the
  model leaves it out. Synthesis keeps 4 fF, so that the netlist and the
  floorplan's size stay those of the RTL freeze.
* *Port buffers on their pins.* ``flow/common/port_buffers.tcl`` moves the 122
  port buffers onto their pins ahead of legalization (``PRE_DETAIL_PLACE_TCL``),
  so that the wire at a port lies on the shard's side of its buffer.
* *Chains from their pins* (review row S2). Each shard chain starts at the
  flop nearest its ``scan_in`` pin and ends at the flop nearest its
  ``scan_out`` pin, over four sectors of equal count around the pins (774,
  774, 774 and 775 flops). The chain ends moved from 21 to 157 um away from
  their pins to 7 to 17 um, and the links from 18,067 to about 4,577 um.
  The floorplan check holds the ends within 20 um.
* *The routed repair.* The routing stage sets no cells aside, so the repair
  after detailed routing could take SLVT and the xp cells: in run 52 its
  setup repair swapped 747 cells to SLVT (the share rose from 1.2 to 4.3% of
  cells), and release 2.2's top kept 161 HB*xp67 hold cells from it. It now
  sets the layout's list first, and at both levels recovers power down to
  its 16 ps setup margin before it repairs hold.
* *Hold after global routing.* The shard's margin there falls from 12 to 6 ps:
  12 ps stood for what the shard alone did not see of flat timing, which the
  model now carries.

Functional mode times ``scan_in[0]`` into the SI pin of its chain's first
flop with ``scan_en`` held at 0: the Liberty view of SDFHx1 gives SI a setup
and a hold check with no ``when`` condition beside those for SE high, and case
analysis cannot remove those. With the chain starting at the pin, the path
needs three hold buffers at FF (the flop sits at the late end of the tree).

Trials
------

Runs 49 to 58 tried the model in steps, each on the layouts of the one before
(figures from the flow's final report, the shard's setup at SS and hold at FF;
flat timing and the port table where they ran).

===  ===========================================  ===============  ======================================
run  change                                        shard            flat timing, port table
===  ===========================================  ===============  ======================================
49   chains from their pins, uncertainty at the    +8.8, +3.5 ps    split passes; 0 bits over 1 ps
     reference from release 2.2's table
50   port buffers on their pins (shard only)       +7.5, +8.8 ps    not run
51   the same, both levels                         +7.5, +8.8 ps    split passes; 4 bits over 1 ps
52   model from run 51 and the top's loads         +12.0, +4.1 ps   split passes; 60 bits, up to 45.5 ps
                                                                    of data at SS hold (loads)
53   loads by side, hold margin 6 ps at GRT        +11.0, -1.6 ps   top stopped (budget views)
54   routed repair's cell list, model on 8         +23.2, +8.2 ps   split passes; 4 bits over 1 ps
     registers near the mean, setup from SS and
     hold from FF in the flow
55   model from run 54                             +17.0, +8.2 ps   split passes; 104 bits over 1 ps
56   sign-off of run 55's shard                    +21.9, +8.2 ps   SIGNOFF PASS (outline 0.16 um narrower)
57   loads after the tree only                     +29.7, +8.1 ps   split passes; 159 bits over 1 ps
58   sign-off of run 57's shard                    +27.5, +0.5 ps   SIGNOFF PASS
59   the model as a second port delay              +23.0, +8.1 ps   split passes; 8 bits over 1 ps, all SS
60   SLVT cells to LVT where 16 ps stays           +16.2, +8.2 ps   not run
61   the same where 22 ps stays (the release)      +22.0, +8.2 ps   split passes; 12 bits over 1 ps, all SS
===  ===========================================  ===============  ======================================

Run 52's routed repair is where the missing cell list showed: its setup
repair swapped 747 cells to SLVT. Run 55 read the top's loads in synthesis,
which gave another netlist and an outline 0.16 um narrower; from run 57 on,
synthesis keeps 4 fF and gives release 2.2's netlist.

Up to run 58 the model went into the clock uncertainty of the reference
register, since every output is checked against it. That carried it into
the register's own paths as well, and the register is the one whose arrival
lies nearest the mean, out of some 20 within 0.05 ps of it: the routed repair
modelled the eight nearest at each corner, but run 58's sign-off took a
register that the flow ranked 28th and read its own hold at +0.5 ps. So the
model now goes into a second delay on each port instead, against the same
reference as its budget, and no register's own paths carry it (run 59).

Power recovery on the routed wires (run 59) sized cells down and left the
SLVT cells of synthesis: the shard kept 565 of them (2.5% of cells) against
270 in release 2.2, where the margin after global routing had let them go.
The routed repair now swaps each SLVT cell for its LVT twin where every pin
of it keeps the margin, before it repairs setup, with the footprint and the
wires unchanged. At 16 ps (run 60) both levels came out at +16 ps in the
flow, and sign-off had read setup up to 5 ps either side of the flow in runs
55 and 57, so run 61 swaps where 22 ps stays.

Two timers
----------

The port table takes the shard alone from the router's timer, which counts
an output's setup from the reference register's early arrival and its hold
from the late one, and credits the clock path that the output's register
shares with the reference. The sign-off's timer counts an output's setup from
the reference's late arrival and its hold from the early one, with no
credit. The two read the same output up to twice the reference's half spread
less that credit apart: run 61's ``req_credit`` has +115.5 ps of setup at FF
in sign-off and +107.5 ps in the router's timer, and in the router's timer
each output reads as the model assumes. So ``make port-gap`` also sets each
output's own sign-off slack against flat timing (``--signoff``). Against it,
release 2.2 read ``exp_data`` 36.0 ps kinder alone than in flat timing at FF
hold, and release 2.3 reads it 8.0 ps kinder, with 346 output bits over 1 ps
(up to 23.7 ps at SS, where hold has 155 ps to spare). A model taken against
the sign-off's own slacks (``port_gap.py --signoff --sdc``) would add 40 ps
of setup at SS and 34 ps of hold at FF to the outputs instead of 15 and 23;
the release keeps the model of the router's reading, and the gap stands as
an open point.

Release
-------

Run 61 laid out both levels at commit 04f2d88 (final DEFs: shard
``7457a343...``, top ``3b16b38c...``), with the outlines and the synthesized
netlists of release 2.2. The shard's sign-off (run 62) gave SIGNOFF PASS with
28 checks: setup +23.3 ps at SS (a node-store path; ``scan_in[0]`` +30.2 ps),
hold +8.2 ps at FF, 48.866 mW and 3,347.9 um2. The top's (run 63) gave
SIGNOFF PASS with 29 checks: setup +22.0 ps, hold +2.2 ps, 394.52 mW,
1,700.8 um2 and 1.91% of IR drop. Flat timing met every path (setup +14.3 ps
at SS on the top's ``rst_n`` path, hold +4.3 ps at FF) and its split in both
modes and corners, at least +12.8 ps inside the shards (``u_shard_1``,
``req_data[9]``, hold at FF).

==================================  ===================  ===================
figure                              release 2.2          release 2.3
==================================  ===================  ===================
shard setup SS, hold FF             +12.7, +6.9 ps       +23.3, +8.2 ps
top setup SS, hold FF               +37.5, +3.7 ps       +22.0, +2.2 ps
split's worst margin inside         -0.3 ps              +12.8 ps
port bits over 1 ps (router)        406 of 936           12 of 936
shard hold buffers                  260, 21.1 um2        273, 22.7 um2
top hold buffers                    1,243, 102.4 um2     1,116, 93.6 um2
SLVT share, shard and top           1.17%, 3.19%         0.77%, 0.23%
power, shard and top                48.900, 394.818 mW   48.866, 394.518 mW
cell area, shard and top            3,368.2, 1,714.9     3,347.9, 1,700.8
block placed cells                  193,914              193,651
==================================  ===================  ===================

Release 2.3 is commit 4304d29. ``make signoff`` on a clean checkout of it
(run 64) rebuilt run 61's final DEFs, with the same digests, in 38.9
minutes and exited 0: documents-check, both levels' sign-off (29 and 30
checks, records compared), every own check and flat timing with its split::

    SIGNOFF PASS twe_shard: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS haar_twe: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS flat timing: every mode and corner, every shard port within its budget

``signoff run --release`` in that checkout (run 65) gave SIGNOFF PASS at
both levels, the shard with 29 checks in 11 minutes and the top with 30 in
26 minutes, and ``.ci/run`` on a clean clone of 4304d29 with an empty HOME
passed in 10 minutes.

The port table's sessions of the shard alone set no sign-off corner, so the
boundary model there takes setup from its slow values and hold from its
fast ones at both corners, as the flow does: at SS its output hold delay is
23 ps where sign-off's is 27, and at FF its setup delay 15 ps where
sign-off's is 16. The table's SS hold gaps of the outputs are 4 ps too large
for that, and its FF setup gaps 1 ps too small.
