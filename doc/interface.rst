Haar-TWE interface
==================

Haar-TWE keeps the idle timeouts of 8,192 flows. Commands arrive as 64-bit
words on a valid/ready port at the west edge. The top hashes each 13-bit
handle to one of eight shards, and each shard keeps its 1,024 flows on a
two-level timer wheel. When a flow times out or is deleted, its shard sends an
expiry record back to the spine, and the top merges the eight record streams
into one 48-bit valid/ready delete port at the north edge.

The top is ``haar_twe`` and the shard ``twe_shard``. Sizes, opcodes and
layouts are those of ``rtl/common/twe_pkg.sv``, and the reference model in
``model/twe_model.py`` follows this specification and computes the expected
records and expiry windows.

Clocks
------

==========  ==========  ===============================================
clock       frequency   use
==========  ==========  ===============================================
``clk``     900 MHz     everything except the timebase counter
``tb_clk``  156.25 MHz  timebase counter, one step per cycle (6.4 ns)
both        100 MHz     scan shift (``scan_en`` and ``test_mode`` high)
==========  ==========  ===============================================

``tb_clk`` is asynchronous to ``clk``. The only crossing is the timebase
counter (see `Timebase and ticks`_). A step is counted only when two
consecutive ``clk`` samples agree on it. Steps are therefore all counted
while every ``tb_clk`` cycle lasts more than two ``clk`` cycles plus the
spread of the counter bits' delays into the synchronizer, which the
constraints bound to 1 ns. At 900 MHz that is 3.2 ns, against the rated
6.4 ns (5.76 ``clk`` cycles). A shorter cycle loses steps.

Top-level ports
---------------

Every output is driven straight from a register.

=============  ===  =====  =====  =================================================
port           dir  width  edge   meaning
=============  ===  =====  =====  =================================================
``clk``        in   1      west   core clock
``rst_n``      in   1      south  core reset, active low, asynchronous
``tb_clk``     in   1      south  timebase clock
``tb_rst_n``   in   1      south  timebase reset, active low, asynchronous
``cmd_valid``  in   1      west   command valid
``cmd_ready``  out  1      west   command ready
``cmd_data``   in   64     west   command word
``del_valid``  out  1      north  delete record valid
``del_ready``  in   1      north  delete record ready, feeds only the output buffer
``del_data``   out  48     north  delete record
``scan_en``    in   1      south  scan shift enable
``test_mode``  in   1      south  1 in every test mode
``scan_in``    in   10     south  scan inputs
``scan_out``   out  10     south  scan outputs
=============  ===  =====  =====  =================================================

In functional operation ``scan_en`` and ``test_mode`` are 0 and ``scan_in`` is
ignored. Scan chain ``k`` (0 to 7) runs through the four chains of shard ``k``
in series, chain 8 holds the top's ``clk`` flops and chain 9 its ``tb_clk``
flops. ``scan_out[9:8]`` are tied low in the RTL and connected when the chains
are stitched.

Command port
------------

A command is transferred at a rising edge of ``clk`` where ``cmd_valid`` and
``cmd_ready`` are both 1, into the ingress buffer. The buffer holds two
commands. Its head leaves at the next edge, except a flow command whose
shard has no request credit, which waits for one. While the head waits, the
second command leaves ahead of it when it is a flow command for another shard
that has a credit. ``cmd_ready`` does not depend on ``cmd_valid`` or
``cmd_data`` in the same cycle, and it may fall without a transfer (when the
head waits for a credit). The block places no rule on ``cmd_valid`` and reads
``cmd_data`` only at a transfer. Commands on one handle, and the commands of
one shard, take effect in the order in which they are accepted, and a
configure command takes effect only after every command accepted before it
has left the buffer.

=======  =======  ==========================================================
field    bits     use
=======  =======  ==========================================================
opcode   [63:61]  1 insert, 2 refresh, 3 delete, 4 configure
handle   [60:48]  flow handle
timeout  [47:34]  idle timeout in ticks, 1 to 16,383 (0 is taken as 1)
record   [33:0]   bucket index [33:16] and key signature [15:0], insert only
=======  =======  ==========================================================

Opcodes 0, 5, 6 and 7 are accepted and dropped at the ingress, and they need
no shard credit. A refresh ignores the record field, and a delete ignores the
timeout and record fields.

A configure command carries the register number in ``cmd_data[52:48]`` and the
value in ``cmd_data[31:0]``. It is executed at the ingress, so it needs no shard
credit. The other bits of the command, unused bits of the value and other
register numbers are ignored. There is no read path.

===  =============  ====  =======  =============================================================
reg  name           bits  reset    effect
===  =============  ====  =======  =============================================================
0    tick divider   23:0  156,249  one tick every (divider + 1) timebase steps, so 1 ms at reset
1    expiry enable  0     1        0 stops the ticks, and delete commands still give records
===  =============  ====  =======  =============================================================

A write takes effect in the cycle after the command leaves the ingress
buffer. A write to register 0 also restarts the step count toward the next
tick. A timebase step that arrives in the cycle in which the write takes
effect is dropped, and the first tick at the new rate comes (divider + 1)
steps after that cycle. While expiry is disabled, timebase steps are not
counted and the step count is held. Ticks already pending in a shard are
still processed.

Delete port
-----------

A record is transferred at a rising edge where ``del_valid`` and ``del_ready``
are both 1. Once ``del_valid`` is high it stays high with ``del_data``
unchanged until the transfer. The one exception is a core reset, which
abandons an offered record (see `Resets and initialization`_). ``del_ready``
may change in any cycle and reaches only the output buffer's enable, so no
output depends on it in the same cycle.

=========  =======  ==============================================
field      bits     meaning
=========  =======  ==============================================
reason     [47]     0 idle timeout, 1 delete command
handle     [46:34]  flow handle
bucket     [33:16]  bucket index stored by the flow's last insert
signature  [15:0]   key signature stored by the flow's last insert
=========  =======  ==============================================

Handle hash
-----------

The top sends a command with handle ``h`` to shard ``H[12:10]`` at local index
``H[9:0]``, where ``H = twe_hash(h)``. The hash is a bijection on 13 bits, so
every shard holds exactly 1,024 handles and the shards store no handle. The
merge recovers the handle as ``twe_unhash({shard, index})``. With ``^`` for
XOR, shifts kept to 13 bits, and ``rotl5`` and ``rotr5`` the rotations of a
13-bit value by five places:

* ``twe_hash(h)``: ``m = h ^ (h >> 7)``, ``r = rotl5(m)``, ``H = r ^ (r << 4)``
* ``twe_unhash(H)``: ``r = H ^ (H << 4) ^ (H << 8) ^ (H << 12)``,
  ``m = rotr5(r)``, ``h = m ^ (m >> 7)``

Worked values:

==========  ==========  =====  =====
handle      hash        shard  index
==========  ==========  =====  =====
``0x0000``  ``0x0000``  0      0
``0x0001``  ``0x0220``  0      544
``0x0002``  ``0x0440``  1      64
``0x007F``  ``0x11E0``  4      480
``0x0080``  ``0x1220``  4      544
``0x0123``  ``0x0631``  1      561
``0x0ABC``  ``0x078A``  1      906
``0x1000``  ``0x0510``  1      272
``0x1FFF``  ``0x19EF``  6      495
==========  ==========  =====  =====

Handles 0 to 63 fall eight to a shard, and so do the handles of any stride of
eight, so neither sequential nor strided handles crowd one shard.

Flow commands
-------------

Each handle is either free or live. After a core reset every handle is free.

=======  ======  ===============================================================
command  handle  effect
=======  ======  ===============================================================
insert   free    becomes live with the command's record and a new deadline
insert   live    record replaced, relinked with a new deadline, no delete record
refresh  live    relinked with a new deadline
refresh  free    dropped
delete   live    unlinked and freed, record with reason 1 and the stored record
delete   free    dropped, no record
=======  ======  ===============================================================

A live flow whose deadline comes due is popped and freed, and gives a record
with reason 0 and its stored record. A deleted flow is free from its delete's
admission, and its record may leave later when no expiry credit is free (see
`Expiry credits`_). An insert of a handle whose deleted flow still waits for
its record makes the handle live at its admission, with the insert's record
and deadline, and the flow joins its list when that record leaves (see
`Waiting inserts`_).

Wheel and deadlines
-------------------

Each shard keeps the state below. The names are used in the rest of this
document and in the reference model.

===========  ========  ==============================================================
state        range     meaning
===========  ========  ==============================================================
``T``        14 bits   wheel time, the ticks processed, modulo 16,384
``p``        0 to 255  pending ticks, received and not yet processed
cascading    flag      coarse slot ``T[13:8]`` is still being moved to the fine slots
fine slot    0 to 255  list of flows due at ``T[7:0]`` in the current epoch
coarse slot  0 to 63   list of flows due in a later epoch, each with a residual
===========  ========  ==============================================================

An epoch is 256 ticks, and ``T[13:8]`` numbers it. ``T + p`` is the shard's
real time. After reset ``T``, ``p`` and cascading are 0 and every list is empty.

Ticks and the popper
~~~~~~~~~~~~~~~~~~~~

A tick increments ``p``. At ``p = 255`` a tick is lost, so a long backlog
slows the wheel and never makes a flow expire early. The popper works in this
order:

1. While cascading, it moves each flow of coarse slot ``T[13:8]`` to the fine
   slot given by its residual. Cascading ends when that coarse slot is empty.
2. Otherwise it pops every flow of fine slot ``T[7:0]``.
3. When that slot is empty and ``p > 0``, it sets ``T = T + 1`` and
   ``p = p - 1``. If the new ``T[7:0]`` is 0, cascading starts. It does not
   advance while commands are held in the shard (see `Waiting inserts`_).

A pop needs an expiry credit (see `Shard ports`_), so the popper stops while
the merge is full, and ticks then pile up in ``p``. Advancing ``T``
leaves ``T + p`` unchanged.

Deadline placement
~~~~~~~~~~~~~~~~~~

An insert or refresh with timeout ``t`` gets its deadline from the ``T``,
``p`` and cascading flag of the cycle in which it is admitted in its shard::

    reach = 16,383                     while cascading (T[7:0] is then 0)
    reach = 16,639 - T[7:0]            otherwise
    D     = T + min(p + t, reach)      modulo 16,384

``T + reach`` is the last tick of the 64th epoch ahead of ``T``, or of the
63rd while coarse slot ``T[13:8]`` is being cascaded, so a flow never joins
the list under cascade. The flow goes to fine slot ``D[7:0]`` when
``T[7:0] + min(p + t, reach) < 256``, and otherwise to coarse slot ``D[13:8]``
with residual ``D[7:0]``. The coarse slot of the current epoch is empty once
its cascade has ended and is next cascaded 64 epochs later, so it takes the
deadlines that wrap onto it. Because ``D > T``, a new flow never lands in the
fine slot being drained.

The clamp to the reach shortens a timeout only when ``p + t`` exceeds it,
which needs pending ticks and a timeout above 16,128. It then shortens by at
most ``p - 1`` ticks outside a cascade and ``p`` during one. With ``p = 0``
no timeout is ever shortened.

Worked examples, with ``T`` and ``D`` in hexadecimal and coarse placements
written as slot/residual:

======  ===  ======  =========  ======  ============  =========  ===================================
T       p    t       cascading  D       placed        shortened  note
======  ===  ======  =========  ======  ============  =========  ===================================
0x0100  3    10      no         0x010D  fine 0x0D     0          due at T = 0x010D
0x0180  0    127     no         0x01FF  fine 0xFF     0          last fine case of this epoch
0x0180  0    128     no         0x0200  coarse 2/00   0          to fine slot 0 at T = 0x0200
0x00FF  0    1       no         0x0100  coarse 1/00   0          end of epoch, due at the next tick
0x0123  0    16,383  no         0x0122  coarse 1/22   0          current epoch's slot, cascaded 64
                                                                 epochs later (R1)
0x0200  255  300     no         0x042B  coarse 4/2B   0          the backlog counts (R6)
0x00FF  255  16,383  no         0x00FF  coarse 0/FF   254        reach 16,384
0x1200  1    16,383  yes        0x11FF  coarse 17/FF  1          clamp during the cascade (C1)
0x1200  1    16,383  no         0x1200  coarse 18/00  0          the same once the cascade has ended
0x0000  0    16,383  no         0x3FFF  coarse 63/FF  0          first epoch after reset
======  ===  ======  =========  ======  ============  =========  ===================================

Without the clamp, the row with reach 16,384 would give ``D = 0x01FD`` on
coarse slot 1, which is cascaded at the next epoch, and the flow would expire
16,384 ticks early. In the C1 row the unclamped ``T + 16,384`` would put the
flow on coarse slot 18 with residual 0, the list being cascaded, and it would
expire at once.

Expiry window
~~~~~~~~~~~~~

Counting the ticks that reach its shard after admission, a flow inserted or
refreshed with timeout ``t`` is due at tick ``min(p + t, reach) - p``, and its
record never leaves earlier. For ``t`` up to 16,128 that is exactly ``t``
ticks. Lost ticks only delay expiry, and so do a popper backlog and a low
``del_ready``.

A command is admitted in its shard at most 256 ``clk`` cycles after it was
accepted, however long ``del_ready`` stays low, or, when its shard held
commands after its acceptance (see `Waiting inserts`_), at most 256 cycles
after the last cycle of that hold. The popper does not advance ``T`` while
its shard holds commands, so a held command is never overtaken by the pop of
a flow due at a later tick.

With ``del_ready`` held high and no commands waiting, a shard whose due slot
holds ``k`` flows has sent their records within ``40 + 6k`` cycles of the tick
that made them due, and a cascade of ``m`` flows ahead of that drain adds up
to ``6m`` cycles. Deleted flows still waiting for their records on the
draining slot add up to 6 cycles each.

Throughput and commit
---------------------

============  ===================================================================
path          rate
============  ===================================================================
command port  one command per cycle with hashed handles
one shard     one command per four cycles alongside expiry with 24 tracker
              entries (the delivered size), also with every request on nodes of
              one bank at the fastest tick; with 8 entries, one command per six
              cycles
delete port   one record per cycle while ``del_ready`` is high
============  ===================================================================

The shard's rate is set by admission, and with every request in one bank by
that bank's one access a cycle. At 24 entries the shard bench keeps 0.312
commands a cycle in its workload run and 0.275 in its bank run, where every
request goes to nodes of one bank and a tick comes every 5 to 7 cycles.
With 8 entries the same bank run keeps 0.271, but the rate then depends on
the mix of commands and timeouts, so only one command per six cycles is
stated for it. No rate is stated for other sizes, since they have not been
measured this way.

A refresh accepted at cycle 0 that finds nothing waiting in its shard (the
command queue and link pipe empty, and no node word waiting to be written)
has written every node it changes to the node store by cycle 11,
even with all four nodes in one bank and the next request right behind it.
An assertion in the shard checks this on every run.

The tracker keeps recent node words, and a shard serves a node read from it
where it can, so the cycle in which a request leaves the queue, and hence
its ``req_credit`` pulse, depends on the requests before it. The rules in
`Request credits`_ and the bounds above hold whatever the tracker holds, and
`Tracker at the pins`_ gives the two rules that tie this timing from one
episode to another.

Where requests meet
-------------------

A shard admits one operation at a time through its hazard tracker. Commands,
pops and cascade moves that touch the same node or list head take effect in
the order of admission. Commands on one handle always go to one shard and are
admitted in acceptance order. The table gives the outcome wherever the order
of admission can be seen, or says that it cannot.

========================================  ==========================================================
case                                      outcome
========================================  ==========================================================
two commands on one handle                as if executed in acceptance order
refresh against the pop of its flow       either the pop wins (record with reason 0, refresh
                                          dropped, handle free) or the refresh wins (no record, new
                                          deadline)
delete against the pop of its flow        exactly one record with the stored record, reason 0 if the
                                          pop wins and 1 if the delete wins
insert against the pop of its flow        either one record (reason 0, old record) and a new flow,
                                          or no record and the flow relinked, both ending with a
                                          live flow that has the new record and deadline
insert after a pop or delete of its flow  the earlier record carries the old bucket record, because
                                          the pop or delete owns the handle until it has read it
                                          (C2)
insert after a delete that found no       the handle is live from the insert's admission, with the
credit                                    new record and deadline; the deleted flow's record (reason
                                          1, old record) leaves first (see `Waiting inserts`_)
operations on neighbours in one list      order free, each flow ends on its own list
two commands joining one list             order free, both flows end on that list
command against the cascade of its flow   order free, the flow gets the command's deadline
command during a cascade                  deadline clamped as above, so the flow never joins the
                                          list under cascade (C1)
refresh onto the list the flow is on      links kept and only the flow's own word rewritten (R2)
command against a tick                    a tick in the admission cycle counts after the command
========================================  ==========================================================

For a command on a flow that is due or nearly due, the testbench must accept
either outcome when the command is accepted later than 256 cycles before the
due tick reaches the shards, and until the flow's record has been transferred.
A command accepted earlier always wins, however long ``del_ready`` stays low,
also when its shard held it (see `Waiting inserts`_). A command accepted after
the record has been transferred meets a free handle.

Record order
~~~~~~~~~~~~

Records of one shard leave in the order in which the shard produced them. The
popper drains slot ``T`` before it advances, so one shard's timeout records
come in order of deadline, and the order within one deadline is free. A
delete that finds no credit produces its record only when the popper pops its
flow, so delete records of one shard may leave in another order than their
deletes were accepted. The
order between shards is free. The merge is round-robin, so while ``del_ready``
is high, at most nine records leave ahead of a record that has reached the
head of its shard's buffer (one from each other shard and the two in the
output buffer).

Waiting inserts
~~~~~~~~~~~~~~~

An insert of a handle whose deleted flow still waits on the draining slot for
its record is admitted like any command. Its shard keeps it in one of two
waiting-insert entries: the handle, the record, and the placement of the
deadline computed in the insert's admission cycle. The pop of the deleted flow
sends the old record with reason 1 and links the flow, live, at the entry's
deadline with the entry's record, and the entry is freed. ``T`` does not
advance while the deleted flow is on the draining slot, so the placement made
at admission still holds when the flow is linked.

While an insert waits for its handle:

* a refresh of the handle replaces the entry's deadline in its admission cycle;
* an insert of the handle replaces the entry's record and deadline in its
  admission cycle, and gives no record;
* a delete of the handle is held in the shard's command register until the
  pop of the deleted flow has been admitted, and then meets the live flow;
* while two inserts wait, an insert of another handle is held in the command
  register until fewer than two wait. While one waits, an insert is not
  admitted in the cycle in which the insert ahead of it learns whether its
  flow is deleted, so that no insert finds both entries taken.

A command held in the register holds the commands behind it in its shard,
and the commands for that shard in the ingress. The shard's popper pops the
draining slot but does not advance ``T`` while a command is held, nor after
that until eleven commands have left the command register or the queue and
the register are empty. Eleven is the most commands of one shard that can be
accepted and not yet admitted: one in the command register, eight holding
request credits and two in the ingress buffer. Commands for other shards pass
held ones at the ingress (see `Command port`_). So no flow due at a later
tick is popped ahead of a held command. The flows of the draining slot were
due before the delete that parked the waited-for flow was admitted, and every
held command was accepted after that delete, so none of them was accepted 256
cycles before its flow's due tick. A hold lasts as long as ``del_ready`` keeps
the deleted flow's record in the shard.

Shard ports
-----------

Every shard port is registered inside the shard, and the top registers its
end of every shard port next to the shard. The eight shards see the same
``tick`` and ``rst_n`` in the same cycle.

==============  ===  =====  ==============================================================
port            dir  width  meaning
==============  ===  =====  ==============================================================
``clk``         in   1      core clock
``rst_n``       in   1      synchronous reset, active low, from the top's distribution
``tick``        in   1      one-cycle pulse per wheel tick
``req_valid``   in   1      request valid, sent only with a request credit
``req_data``    in   60     request
``req_credit``  out  1      one-cycle pulse for each command-queue entry freed
``exp_valid``   out  1      expiry record valid, sent only with an expiry credit
``exp_data``    out  45     expiry record
``exp_credit``  in   1      one-cycle pulse for each merge buffer entry freed
``init_done``   out  1      low in reset and during initialization, then high
``scan_en``     in   1      scan shift enable and the clock gates' test enable
``test_mode``   in   1      1 in test modes, and with ``scan_en`` it holds the macros idle
``scan_in``     in   4      four chains
``scan_out``    out  4      tied low in the RTL, connected by the stitching
==============  ===  =====  ==============================================================

=======  =======  ===============================================================
request  bits     use
=======  =======  ===============================================================
op       [59:58]  0 insert, 1 refresh, 2 delete, 3 never sent (see below)
index    [57:48]  local index ``H[9:0]``
timeout  [47:34]  1 to 16,383, since the top has already turned 0 into 1
record   [33:0]   bucket record, used by an insert only
=======  =======  ===============================================================

=============  =======  ================================
expiry record  bits     use
=============  =======  ================================
reason         [44]     0 idle timeout, 1 delete command
index          [43:34]  local index
record         [33:0]   stored bucket record
=============  =======  ================================

A shard registers ``rst_n`` at its pin, so its logic is reset at the edge
after each edge that samples ``rst_n`` low. From that edge on, ``req_credit``,
``exp_valid`` and ``init_done`` are low. Initialization follows the last edge
that samples ``rst_n`` low, and ``init_done`` rises at the 258th edge after
that edge and stays high until the next reset.

Request credits
~~~~~~~~~~~~~~~

The ingress holds one counter per shard, set to 8 (the queue depth) while
the distributed reset is asserted. Sending a request takes a credit, each
``req_credit`` pulse returns one, and no request is sent at zero. A shard
accepts every request that arrives, so a request beyond its eight queue
entries is a protocol error, which an assertion checks in the shard. The
credit goes out through the queue's own register and then the pin register,
so ``req_credit`` pulses in the second cycle after the request leaves the
queue. A request with op 3 is taken from the queue and dropped at the shard's
command register without effect, and its credit returns like any other.

A request leaves the queue once it is at the head and the command register
is free, and no sooner than the cycle after the edge that samples it. The
command register holds every request for at least one cycle, and a request
with op 3 for exactly one, so two ``req_credit`` pulses are at least two
cycles apart. When the queue is empty and the command register free, as after
initialization, the credit of a request is sampled at the third edge after
the edge that samples the request.

A shard registers ``rst_n`` at its pin. It ignores ``req_valid`` and
``exp_credit`` at every edge that samples its ``rst_n`` low and at the first
edge after that samples it high. The top sends no request before
``cmd_ready`` has first risen after reset.

Expiry credits
~~~~~~~~~~~~~~

Each shard holds a counter set to 4 in reset, the depth of its record buffer
in the merge. Sending a record takes a credit, and each ``exp_credit`` pulse,
given when the merge forwards an entry from that buffer, returns one. A pop
is admitted only when it can reserve a credit.

A delete never waits for a credit. When one is free in its admission cycle,
the delete reserves it, frees the flow and sends the record, or gives the
credit back if the handle is free. When none is free, the delete moves a live
flow to the draining fine slot ``T[7:0]``, at its head unless the flow is
already due there, and marks it deleted.
Its record then leaves as a pop, with reason 1 and the stored record, once a
credit has returned. From that admission on the handle counts as free for a
refresh or a delete, which are dropped. An insert of it is admitted and waits
in the shard for that record (see `Waiting inserts`_). Because the popper advances ``T`` only when slot ``T`` is
empty, a deleted flow's record leaves ahead of every flow due at a later
tick.

``exp_data`` changes only at an edge that raises or keeps ``exp_valid`` high,
so it holds the last record while ``exp_valid`` is low. The one exception is
the edge at which a reset takes effect, where ``exp_data`` may take a record
that is then never offered.

Identical shards
~~~~~~~~~~~~~~~~

The eight shards are one design, and a shard's behaviour depends only on its
state and on what arrives at its ports. Two shards in the same state that
receive the same requests (on the same local indices), ticks and expiry
credits at the same offsets from some cycle send the same expiry records at
the same offsets, to the cycle. After a core reset every shard is in the same
state, and shards that have received only ticks since then stay so. While
only one shard sends records, the merge passes them to the delete port at a
fixed latency. A record that ``exp_valid`` offers at the shard's pins from
one edge is offered on the delete port from the third edge after it, unless
a record ahead of it still waits for ``del_ready``. So two such shards given
the same commands and the same ``del_ready`` pattern show the same records
at the same cycle offsets on the delete port.

We rely on this to check timing that no bound captures. A pop that its
returning credit releases while a command is still in the link pipe, for
example, is admitted in the first cycle that the pipe can take it, and a
shard that admits it one cycle later sends every following record of that
slot one cycle late, which is well inside every bound above.

Tracker at the pins
~~~~~~~~~~~~~~~~~~~

The hazard tracker decides much of a shard's timing, and the pins do not
show what it holds. Two rules of the design bound that freedom, and a shard
keeps both at its pins to the cycle.

Tracker entries are interchangeable. The ``TRACKER_ENTRIES`` entries differ
only in their place in the rotation, so which entry holds a word changes no
pin, with one exception. The words that one write leaves waiting for one
bank became dirty in the same cycle, and they retire lowest entry first
rather than in rotation order. The room rule counts every entry that is
dirty or held by a lookup, so holding a word that still waits costs it
nothing, while holding one that has retired costs one entry. Where the next
request holds one of those words, their order can keep a write stage waiting
for room one cycle longer.

The first full-tracker pattern of the occupancy run shows this when it is
played after a filler prefix without its due flows, with flow k inserted k
entries past the rotation start and the 64 refreshes then sent back to back
(every read a hit in bank 0). Refresh 10, counting from 0, leaves the words
of flows 18 to 21 waiting. From rotation start 2, flow 21 sits in entry 23
and its word retires last of the four. From start 3 it sits in entry 0 and
retires first. Refresh 20, of flow 21, holds that entry while refresh 19
waits for room, so from start 3 refresh 19 writes one cycle later and one
request credit comes a cycle late.

So one episode started with the rotation pointer at different entries gives
the same pins to the cycle when

* the tracker holds only clean copies of nodes that the episode never
  touches, and the wheel and the ticks are in the same state,
* in no start does a write of the episode leave waiting words of one bank
  in entries on both sides of entry 0.

A prefix of inserts on other nodes, drained before the episode and with no
tick since a core reset, sets the pointer and fills the tracker with such
copies. A crowded one-bank episode such as the pattern above can be compared
only between starts from which none of its writes leaves waiting words
across entry 0.

A read that hits the tracker leaves its bank to others. A read that finds
its word in the tracker, clean or dirty, takes no bank cycle and does not
wait for its bank, so the other reads and the retirements of that bank keep
the cycles that they would have without it. A cascade move whose target
head is held by the tracker, for example, moves in the same cycles whether
or not a word of the head's bank waits to retire. A node's bank therefore
reaches the pins only through the reads of it that miss and through its
writes. One episode gives the same pins to the cycle when a node is
exchanged for one of a bank that the episode leaves idle, with its index
exchanged in the records, if every read of that node in the episode hits
the tracker and each of its writes goes straight to its bank in both. A
read that misses does not qualify, because a cascade move that reads its X
from the bank waits while that bank retires.

Timebase and ticks
------------------

The timebase counter is a 4-bit Gray-coded counter in the ``tb_clk``
domain, and it steps once every ``tb_clk`` cycle. A run bit goes with it,
low while the counter is in reset and high from one ``tb_clk`` cycle before
its first step, so 5 bits cross into ``clk`` through two synchronizer stages.
A sample counts as a step only when the next sample confirms it, it lies
exactly one step ahead of the last confirmed sample, and both were taken with
the run bit high. Any other change is taken as the new reference without
counting, so a timebase reset cannot fake a step, not even one from the last
Gray code to zero. After a core reset the first confirmed sample is taken as
the reference.

``tb_clk`` may stop at either level and start again at any time, and it may
stay idle from power-up. No step is counted while it stands still, counting
goes on with its first step after the restart, and both ports keep working
throughout.

Confirmed steps are counted toward the next tick, and every (divider + 1)
steps one ``tick`` pulse goes to all eight shards. The pulse reaches the shards
at most 10 ``clk`` cycles after the ``tb_clk`` edge of the step that completed
the count. Ticks are at least 5 ``clk`` cycles apart, since a step lasts 5.76
cycles.

Resets and initialization
-------------------------

Both resets may be asserted and released at any time, in any phase of either
clock and in any order.

A core reset (``rst_n``) clears the top and every shard. Every handle becomes
free without a record, the configuration registers return to their reset
values, the step count toward the next tick is cleared, and records waiting in
the merge are abandoned. The timebase counter keeps counting.

A timebase reset (``tb_rst_n``) clears the timebase counter. No tick is
produced while it is held, and the jump to zero is not counted. Wheels,
flows, configuration, the step count and both ports carry on, and ticks resume
with the steps that follow the release.

Minimum lengths
~~~~~~~~~~~~~~~

``rst_n`` must be low for at least 4 ``clk`` cycles, and ``tb_rst_n`` for at
least 4 ``tb_clk`` cycles. Both resets are synchronized on both edges by two
flops, and a first sample taken as the pin falls can be either value, so one
clean low sample needs 2 cycles. Once the synchronized core reset has been
low for one cycle, the top holds the distributed reset on its own (see
`Port closing and initialization`_), so the pipelines, credit loops and the
``init_done`` return are cleared by the distributed reset and not by the
length of ``rst_n``. The minimum keeps the pin low through the port closing
and the assertion of the distributed reset, even after an uncertain first
sample, so a testbench sees both ports closed before a reset of minimum
length ends. For ``tb_rst_n`` the 2 cycles of synchronization are
followed by at least 2 ``tb_clk`` cycles in which the counter stands at zero,
which the ``clk`` side samples at least 10 times and takes as its new
reference.

Port closing and initialization
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Edges here are rising edges of ``clk``, counted from the first one that
samples ``rst_n`` low. ``cmd_ready`` and ``del_valid`` fall at the third edge,
and the reset distributed to the top units and the shards is asserted at the
fourth, after both ports have closed. Both ports fall from ``clk``-domain
registers, so they never change between edges, and no transfer is accepted
while the logic behind a port is in reset. Commands accepted before the port
closed are cleared with the rest of the state, and a record offered and not
taken is abandoned.

Each shard takes the distributed reset through a spine register next to it
and its own pin register, so the shard control outputs (``req_credit``,
``exp_valid``, ``init_done``) are known from the seventh edge, even when every
register started unknown.

The distributed reset is stretched past its own distribution and the
``init_done`` return. It stays asserted for 8 cycles after the synchronized
reset ends, behind two registers, so it is released at the twelfth edge that
samples ``rst_n`` high, and the shards leave reset two edges later. Each shard
then clears its head tables and node live bits in 256 cycles (four node banks
in parallel) and raises ``init_done``. ``cmd_ready`` rises only when all eight
shards have raised ``init_done`` after having been seen low since the reset,
and it rises no earlier than 256 and no later than 320 ``clk`` cycles after
``rst_n`` rises.
``del_valid`` stays low until the first record.

Test modes
----------

In scan shift ``scan_en`` and ``test_mode`` are 1, both clocks run at
100 MHz, and every flop except the reset and timebase synchronizers is on a
chain. With ``test_mode`` high the reset synchronizers are bypassed, so
``rst_n`` and ``tb_rst_n`` act directly, and the memory macros are held idle
while ``scan_en`` is also high. Port values in test modes carry no function.
