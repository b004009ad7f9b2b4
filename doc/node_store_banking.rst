Haar-TWE node-store banking
===========================

Each shard keeps the words of its 1,024 flows, the nodes of its timer-wheel
lists, in four ``fakeram_256x64`` banks behind the ``twe_node_store``
wrapper. Before the current memory release the node store was two
``fakeram_256x128`` per shard with two nodes in each word. That shape is
withdrawn, so we store one node per word and spread the nodes over four banks
by the low bits of the node index. Each bank has its own port, so the link
pipeline can touch four nodes in one cycle where the two wide macros gave it
two.

Node word and mapping
---------------------

A node word is 40 bits (``node_t`` in the shard package). The banks are 64
bits wide and have no write mask, so every change to a node is a
read-modify-write of its whole word, and bits [63:40] are written as zero.

=========  =======  ==================================================
field      bits     meaning
=========  =======  ==================================================
live       [39]     the flow is on a list
residual   [38:31]  fine slot to move to when its coarse slot cascades
slot       [30:23]  fine slot (0 to 255) or coarse slot (0 to 63)
level      [22]     0 fine, 1 coarse
prev       [21:11]  valid [21] and index [20:11] of the previous node
next       [10:0]   valid [10] and index [9:0] of the next node
=========  =======  ==================================================

Node ``i`` (the local index ``H[9:0]`` of its handle) lives in bank
``i[1:0]`` at word ``i[9:2]``. Consecutive indices fall in different banks,
and the hash spreads handles over the indices, so the nodes of one list land
in banks that are close to random. Some examples, with the handles taken from
the worked hash values of the Haar-TWE interface specification (section
Handle hash):

=============  =====  ===========  ====  ====
handle         shard  local index  bank  word
=============  =====  ===========  ====  ====
``0x0000``     0      0            0     0
``0x0002``     1      64           0     16
``0x0123``     1      561          1     140
``0x0ABC``     1      906          2     226
``0x1FFF``     6      495          3     123
(any)          (any)  1,023        3     255
=============  =====  ===========  ====  ====

After a core reset the shard writes zero to the same word of all four banks
in each cycle, so 256 cycles clear every live bit, as two 256-word macros
would have taken. While scan shifts (``scan_en`` and ``test_mode`` high) the
wrapper holds every chip enable low, so the chain contents make no access.

The two shapes have the same Liberty timing, 218 ps from the clock to the
read data and 50 ps of setup on every input. Four 256x64 banks have
4 x 688.0 = 2,751.9 um² of Liberty area, the same as two 256x128. Each bank
is 16.72 by 42.0 um, which fits the shard's single macro row under the logic
band. Standing upright like the other macros, the 84.0 um tall 256x128
would not fit the 81.27 um core of the routed 24-entry shard (run 22).

Bank ports
----------

In every cycle each bank serves one access, chosen in this order:

========  ======================================================  =====================================
priority  access                                                  when
========  ======================================================  =====================================
1         write of zero at the initialization address             the 256 cycles after reset
2         write of the oldest word that waits in the tracker       a tracker entry of that bank is dirty
3         read of P, then N, then H                               the operation in the neighbour stage
4         read of X                                               the operation in the read stage
5         write straight from the write stage, X, P, N, H         the bank is idle otherwise; X of a
                                                                  write of four words to one bank
                                                                  goes ahead of priority 4
========  ======================================================  =====================================

X is the node that an operation acts on, P and N its neighbours on its old
list, and H the head of the list that it joins. The older operation is served
first, since it is the one in the neighbour stage. An assertion in
``twe_link_pipe`` checks on every bench run that no bank gets two accesses in
one cycle.

The bank select is the other half of this. A read's data comes back in the
next cycle, so the link pipe keeps the bank of each word that it asked for
(X, P, N and H) for one cycle and takes that word from the four read buses
through a 4:1 select, two AO332 cells on the worst path below.

Read timing
-----------

A read is issued in cycle n (address and enable at the bank's inputs before
the edge) and its data is used in cycle n + 1, straight off the macro's
outputs. In that cycle the word goes through the bank select and the tracker's
forwarding mux, the operation decides what to change, and the new word goes
either into a tracker entry or straight into a bank's write inputs. The word
is also captured in a register in that cycle, so nothing relies on the macro
holding its outputs.

That makes a loop of one cycle from a bank's read data to a bank's inputs,
the node loop that the plan names as the shard's critical path. On the
routed shard of run 22, in the sign-off command's slack check of run 25 at
SS in functional mode, the worst path of the loop runs from the read data
of bank 1 to the write data of bank 2. The steps below are those of our own
timing run on run 25's sign-off database and extraction (OpenROAD's timer
with the sign-off's libraries and the shard's SDC), which gives the same
slack:

==========================================================================  =========
step of the worst path, bank 1 ``rd_out[16]`` to bank 2 ``wd_in[14]``       time (ps)
==========================================================================  =========
clock at bank 1                                                             220.8
read (218 ps with the 10% derate of a typical-only view)                    239.8
bank select (two AO332)                                                     100.4
14 cells of link-pipe logic and the bank's write-data select (two buffers)  602.3
wire to the pin                                                             6.2
arrival                                                                     1,169.5
required, 1,111 + 194.1 (clock at bank 2) - 35 + 7.7 - 50                   1,227.9
slack                                                                       +58.4
==========================================================================  =========

The required time takes off 35 ps of setup uncertainty and 50 ps of setup,
and gives back 7.7 ps of clock pessimism on the common part of the tree.

The slack check of run 25 gives the worst setup path into each bank's
inputs:

=====  =================================  =========================================
bank   worst slack at its inputs (ps)     start of that path
=====  =================================  =========================================
0      +76.0                              read data of bank 3
1      +72.7                              a tracker entry's dirty bit
2      +58.4                              read data of bank 1
3      +62.9                              a tracker entry's node index
=====  =================================  =========================================

The plan estimated about 550 ps for the loop. The routed loop takes 998.7 ps
from the clock at the reading bank to the setup at the writing bank, and
the writing bank sees its clock 26.6 ps before the reading bank, so the
loop is left with 58.4 ps. The 8-entry shard of release 1.1 left it
+125.2 ps (run 6), and the first 24-entry shard +52.3 ps (run 5). The
shard's worst setup path of all (+23.0 ps) is a scan chain input, not the
loop. Every figure that runs through an SRAM is an estimate, because the
kit gives the macros a typical view only, which the constraints derate by
10%.

Write forwarding
----------------

The hazard tracker is the node store's write-back buffer. Its entries each
hold a node index and that node's newest word.

* Every word that the write stage makes goes into an entry, the node's own if
  it has one (a later write merges into it) or a free one. Where the node's
  bank is idle in that cycle (priority 5 above), the word also goes straight to
  the bank and the entry stays clean. Otherwise it is dirty and waits.
* A dirty word retires to its bank, oldest first, ahead of any read on that
  bank (priority 2), so a word never waits behind new reads.
* Every read looks in the tracker first. X is compared with every entry in
  the admission cycle, and P, N and H in the cycle that the operation learns
  them from X's word. On a hit, clean or dirty, the entry's word is used and
  the bank is not read.

An operation is admitted only when it touches no node that the operation
ahead of it is still changing, and the operation ahead owns all its entries
by then. The Murphi pipeline model checks these rules with four banks and
five tracker entries (Haar-TWE plan, section Verification).

Since retirement wins every cycle of its bank, a dirty word waits one cycle in
most cases. The tracker also keeps retired words as clean copies, and a read
that hits one skips its bank, so a refresh onto a list whose head was just
written reads that head without a bank cycle. The tracker has 24 entries,
taken in rotation, and in ordinary traffic every entry is written (Haar-TWE
plan, sections Size and Tracker).

Latency and throughput
----------------------

Latency is unchanged because each bank has the read latency of the withdrawn
shape and the pipeline has the same stages. X is read in the cycle after
admission, P, N and H in the next, and the writes follow in the cycle after
that.
When all four nodes of a refresh sit in one bank, that bank serves them one
per cycle, reads in cycles 4 to 7 and writes in cycles 8 to 11 after
acceptance, so the commit bound of 12 cycles still holds (Haar-TWE plan,
section Commit bound).

Throughput is unchanged, and has more headroom than before, because the
engine now has four node ports where it had two. A refresh needs up to four
reads and four writes, and a pop two of each. At the specification's rates of
one command every four cycles and one pop every six, a shard makes about
8 / 4 + 4 / 6 = 2.7 node accesses per cycle, two thirds of what four banks
offer and more than two wide macros could have served. Bank conflicts are
common (a refresh finds its four nodes in four banks only 24 / 256 = 9.4% of
the time), and the tracker absorbs them, since a write that finds its bank
busy waits in an entry without holding up the pipeline.

=============================  ==================  ===================================  =======
figure                         required            measured                             commit
=============================  ==================  ===================================  =======
lone refresh committed         within 12 cycles    last write at cycle 11 with every    dc7ec34
                                                   node in one bank, also with a
                                                   follower in that bank, cycle 6 with
                                                   four banks (RTL assertion, every
                                                   run)
commands in one shard          0.25 per cycle      0.321 (top shard run)                dc7ec34
commands in one node bank      0.25 per cycle      0.272 (top bank run)                 dc7ec34
commands at the block input    1 per cycle         1.000 (workload bench run)           dc7ec34
delete records                 1 per cycle         1.000 (burst bench run)              dc7ec34
node loop at SS                slack of 0 or more  +58.4 ps, estimate (run 25)          c8ec089
=============================  ==================  ===================================  =======

The bench figures are those of the README's table of targets, run by the
sign-off command on the RTL at 24 tracker entries with our own SRAM models.
The timing figure is the worst setup slack of the sign-off slack check at
any node bank input on a path from a bank's read data, on the layout of
run 22.
The one-bank run sends every command to the 256 nodes of one bank of one
shard. The timing figure rests on the typical-only SRAM view.
