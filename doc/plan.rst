======================
ldpc_slice design plan
======================

``ldpc_slice`` decodes one stream of a regular (3,15) spatially coupled LDPC
code with a sliding window of six positions. It takes 64 channel indices a
beat on the west edge, makes one pass over the window for every position that
enters, and sends the oldest position's 768 payload bits out on the east edge.
The block is flat, in ASAP7, clocked at 889 ps (1.125 GHz) at the slow corner.
A 400G coherent DSP carries 72 of these slices.

This document is the specification. The ports and registers are specified in
``interface.rst``, and the faults found in the plan and their fixes are kept
in ``design_review.rst``.

Code
====

A position holds 15 variable-node columns of 64 bits and 3 check rows of 64
checks. Columns 0 to 11 carry payload and columns 12 to 14 carry parity, so a
position brings 960 coded bits and 768 payload bits (rate 0.8).

Column ``j`` of position ``t`` joins row ``(j + k) mod 3`` of position
``t + k`` for ``k`` = 0, 1 and 2. We call ``k`` the edge index. Each such edge
is a 64 x 64 circulant permutation with shift ``s(k, j)``: check ``c`` of the
row is joined to bit ``(c + s(k, j)) mod 64`` of the column. A row of position
``q`` therefore sees five columns from each of positions ``q``, ``q - 1`` and
``q - 2``, which gives degree 15, and every column has degree 3.

The shift table is a constant of the RTL and of the model. It was drawn at
random (Python ``random.Random(2026)``, fourth draw) and kept because the
lifted graph has no cycle of length 4 across any three consecutive
positions. The model checks this on every run.

=====  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==
k / j   0   1   2   3   4   5   6   7   8   9  10  11  12  13  14
=====  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==
0      44  45   3   3  60  41  38  57  41  15  63  59  21  19  26
1      55  43  58  29   8  51   4  25  22   5   6  57  24  61   2
2      16  27  17  20  23  49  34  54  53  10  49  39  23  44  22
=====  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==

Encoding
--------

Parity column ``12 + i`` meets row ``i`` of its own position at ``k = 0``
and no other row of that position, so the encoder solves each row for one
column. For row ``i`` of position ``t`` it sums, check by check, every other
column joined to the row (payload of ``t``, and the columns of ``t - 1`` and
``t - 2`` that reach it), and sets bit ``(c + s(0, 12 + i)) mod 64`` of the
parity column to the sum at check ``c``.

Frames and termination
----------------------

The stream is cut into frames. A frame holds ``L`` data positions (register
``TERM_SPACING``, 50 after reset) followed by two termination positions, T1
and T2. Termination positions carry zero payload and parity computed as
usual, so the last data positions keep degree 3 in every column.

Frames are decoded independently. The encoder starts every frame from a zero
state, which means that edges from a column of one frame into a row of the
next frame are left out of the code. In the decoder such an edge carries no
message either way: its v2c is not merged into the row, and its c2v is not
added at the variable node. Rows of a frame's first position therefore have
degree 5, and rows of its second position degree 10. T1's columns keep their
``k = 0`` and ``k = 1`` edges and T2's columns only ``k = 0``. Their payload
columns are known to be zero, and their parity columns are ordinary degree-1
and degree-2 bits. We pay for this with 2/(L + 2) of the line rate, which is
3.8% at ``L`` = 50. In exchange the decoder can start on any frame, after a
reset or a flush, without having seen the previous frame's termination.

All positions, termination positions included, arrive on the LLR port. In
T1 and T2 the LLR writer replaces the indices of columns 0 to 11 with index
15, the strongest zero, and the decision unit sends no payload for them.

Messages and tables
===================

Channel indices are 4 bits. Index 0 is the most reliable one and index 15
the most reliable zero, and an index below 8 means a hard decision of one.
Messages are 3 bits: bit 2 is the sign (1 for a one) and bits 1 and 0 are a
magnitude label from 0 to 3.

Each window slot ``s`` has its own table set, so that the tables can follow
the reliability of a position as it ages in the window.

========================  =======  ==================================================
table (per slot)          entries  contents
========================  =======  ==================================================
channel reconstruction    16       signed 5-bit value for each channel index
message reconstruction    4        unsigned 4-bit magnitude for each label
requantization            3        unsigned 6-bit thresholds ``T1``, ``T2``, ``T3``
check relabeling          4        2-bit c2v label for each minimum label
========================  =======  ==================================================

A set is 122 bits and the six sets are 732 bits.

Variable node
-------------

A column is processed with the table set of the slot it is in, and that
includes the relabeling of the c2v on its edges. For each
column the variable node forms, per lane, the channel value
``ch = chan[index]`` and the three c2v values ``m_k``. A c2v with sign ``g``
and label ``a`` is worth ``msg[a]`` if ``g`` is 0 and ``-msg[a]`` if ``g`` is
1, and an edge that carries no message is worth 0. Then

* the hard decision is 1 if ``ch + m_0 + m_1 + m_2 < 0``, else 0,
* the v2c on edge ``k`` is ``E_k = ch + m_0 + m_1 + m_2 - m_k``. Its sign is 1
  if ``E_k < 0``, and its label is ``[|E_k| >= T1] + [|E_k| >= T2] +
  [|E_k| >= T3]``, counting each comparison that holds.

The sum ranges from -61 to 60 and fits 7 bits. ``|E_k|`` is at most 46. The
label rule counts comparisons, so a set with unordered thresholds is still
well defined, if not useful.

Check node and check state
--------------------------

The check state of a row holds, for each of its 64 checks, the sign parity
``p`` and the two least magnitude labels ``min1 <= min2`` of its inputs
(5 bits). Merging a v2c with sign ``g`` and label ``a`` does

* ``p = p xor g``,
* if ``a < min1``: ``min2 = min1`` and ``min1 = a``,
* else if ``a < min2``: ``min2 = a``.

For an edge whose old v2c (from the previous pass) had sign ``g`` and label
``a``, the c2v from the row's old state is sign ``p xor g`` and label
``relabel[min2]`` if ``a = min1``, else ``relabel[min1]``. A tie puts the
same label in ``min1`` and ``min2``, so no index of the minimum is needed.

Each row has an old copy, read this pass, and a new copy, merged this pass.
The new copy is loaded into the old copy when a pass ends, and at the next
window shift the new copy restarts from the row's decided parity with both
minima at 3.

Decided edges
-------------

An edge from a column of a position that has left the window counts as
decided. Its hard decision enters the row's decided parity, and its label is
taken as 3, which never lowers a minimum. The decided parity of a row is
cleared when its position enters the window, and the hard decisions of the
oldest position are added to it, through the edge's permutation, during the
pass in which that position is decided (slot 5). Edges that cross a frame
boundary add nothing.

Which edges carry a message
---------------------------

When slot ``s`` is processed, edge ``k`` of a column goes to the row of slot
``s - k``. The edge carries a c2v only if that row has finished at least one
pass, which means ``s - k >= 1``, and the edge does not cross a frame
boundary. Its v2c is merged into the row's new copy if ``s - k >= 0`` and
the edge does not cross a frame boundary. Every other edge is left out of
the variable-node sums and the merge. A new position's rows thus get their
first c2v in their second pass, with old copies that hold all the edges of
the first pass.

An edge crosses a frame boundary when the row's slot is empty or holds a
position of a later frame than the column's. Each slot keeps three flags for
this: empty, first position of its frame and second position of its frame.
Edge ``k`` crosses if the row is empty, if ``k >= 1`` and the row is a first
position, or if ``k = 2`` and the row is a second position.

Default table set
-----------------

Reset loads every slot with the same set. The values are in units of half the
LLR quantization step (see `Reference model`_).

============================  ===========================================
table                          default
============================  ===========================================
channel reconstruction         ``chan[i] = 2i - 15`` (-15, -13, ... 15)
message reconstruction         1, 4, 8, 14
requantization thresholds      3, 7, 13
check relabeling               0, 1, 2, 3
============================  ===========================================

Schedule
========

The window has six slots. Slot 0 holds the newest position and slot 5 the
oldest. A window shift moves the slot pointer, so the incoming position
becomes slot 0 and the oldest leaves. Data never moves between memories.

Between two shifts the decoder makes one pass, in which every column of
every occupied slot is processed once. With ``PORTS`` = P processing ports,
port ``p`` takes the slots with ``s mod P = p``, oldest first. With one port
the order is 5, 4, 3, 2, 1, 0. With two ports, port 0 takes 4, 2, 0 and
port 1 takes 5, 3, 1, in lockstep and at the same edge index. A slot that
holds no position is skipped, and with two ports a slot pair is skipped when
both are empty.

Within a slot, columns go in order 0 to 14, and each column reads its three
edge words (``k`` = 0, 1, 2) in three consecutive cycles. A slot takes 45
cycles of reads. The pass ends 8 cycles after its last read, when the last
write and merge are done, and the shift takes one more cycle. In steady state
a position therefore takes 6 x 45 + 9 = 279 cycles with one port and
3 x 45 + 9 = 144 cycles with two.

Message loop
------------

An edge word read from a bank is written back to the same address 8 cycles
later. Each port runs this pipeline, one edge a cycle:

=======  ====================================================================
cycle    stage
=======  ====================================================================
0        bank read (address registered into the macro), and the old copy of
         the edge's row selected and registered
1        crossbar: read word of the port's slot, registered at the port, and
         the old copy shifted from row order into column order, registered
2        c2v from the old v2c and the old copy, lane by lane, registered
3        c2v carried to the lanes and reconstructed, registered
4, 5     the lane collects the column's other two edges
6, 7     variable node for this edge: add, then requantize into the lane's
         v2c register
8        crossbar back, bank write of the lane's v2c; shift back into row
         order, registered for the merge
9        merge into the row's new state
=======  ====================================================================

Bank words are kept in column order, the order of the lanes (see
`Memories`_). The only stages that cross the macro field, 1 and 8, therefore
carry no cyclic shift. Instead the row's old copy, 5 bits a check, is
shifted into column order beside the read, and the c2v are formed lane by
lane. The shift is by the edge's ``s(k, j)``, the same as the word's.

The old copy is selected from the command's row in cycle 0, so the check
state decodes that row from the sequencer a cycle earlier, into one one-hot
copy for each 16 checks. The first command of a pass is formed in the shift
cycle, with the slot map as it stands after the shift, and selects the old
copy in the cycle after it, so the new copy cannot be loaded into the old one
at the shift itself. Take the last read of a pass in cycle ``L``. The
sequencer drains in cycles ``L+1`` to ``L+9``, and the new copy is loaded
into the old one at the clock edge that ends ``L+9``, the last drain cycle.
The earliest shift is cycle ``L+10``, so the first old-copy select of the
next pass comes in ``L+11`` or later. The last merge is written by the end
of ``L+8`` (see below), and nothing writes the new copy between the end of a
pass and the shift, so the old copy holds what a load at the shift would
give. A shift that leaves every slot empty (the sixth flush shift) starts no
pass and loads nothing, and the sequencer waits idle for the next shift.

A decoder reset clears the stage valid flags, the registered write enables,
the merge-hit flags and a pending old-copy load, so no command in flight
writes a bank or merges a row after the reset.

The crossbar selects from registers. The read select is one one-hot copy per
bank and group of 8 lanes, loaded from the stage-0 command. These copies,
the one-hot row copies and the shifters' amount copies carry a keep
attribute, so that synthesis does not merge them with their twins (the flat
netlist keeps 48 read-select, 72 row-select and 72 load flag copies). The write enable
of each bank is registered in cycle 7. With one port every bank sees the
port's v2c and its write enable decides, so the write has no select. With
two ports each bank has its own registered select between them, one copy for
each group of 8 lanes.

The merge works in row order, so the inverse shift is kept for it alone. The
merge reads the row's new state, prefetched in cycle 8, and the registered
v2c, and writes the row in cycle 9. A row is merged at most every second
cycle, so the next merge of the same row always prefetches after the
previous one is written. With one port the last two commands of a pass go
to rows below the lowest occupied slot and never merge, and with two ports
the last merging command is one cycle earlier than the last read, so the
last merge is written by the end of ``L+8``. With three ports a command in
the pass's last cycle would merge after the load, which is one more reason
that ``PORTS`` is 1 or 2.

The edges of a column leave the variable node in cycles 6, 7 and 8 after the
column's first read, so a lane is busy every cycle. No table broadcast lies
in a loop stage. Each port loads the next slot's table set into local copies,
one for each group of 8 lanes, before the slot starts.

Streaming slot 0
----------------

Slot 0 is the last slot of a pass, and its position may still be arriving.
Before it reads the edges of column ``j`` of slot 0 the port checks that beat
``j`` of that position is in the LLR memory. If it is not, both ports stall
until it is. The results do not depend on stalls, so the model has no notion
of them.

Window shift
------------

A shift takes place in the first cycle in which all of these hold:

1. no pass is running (the last one has ended, or none has started),
2. the decision buffer is empty, so the oldest position's payload has left,
3. no table load is in progress, and
4. the first beat of the next position has been accepted, or ``FLUSH`` is set,
   the last position that entered with data was a T2, and the window still
   holds a position.

The pass that follows starts in the next cycle. When the fourth condition
holds through ``FLUSH``, an empty position enters slot 0. Empty slots are
skipped and give no payload, so six flush shifts empty the window.

With the window idle, a first beat taken at ``clk`` edge e is followed by the
shift at edge e + 2, and ``llr_ready`` is high from that edge.

The LLR writer takes the first beat of the next position as soon as the
current one is complete, and then holds ``llr_ready`` low until the shift.
The other 14 beats are taken once the position is in slot 0. The last beat of
a position therefore always comes after the shift that brings it into slot 0,
which keeps the payload latency below its limit when the source runs ahead.

Payload
-------

The decision unit holds 12 words of 64 bits. During the pass in which a data
position is in slot 5, each payload column's hard decisions are written to
the buffer as the column is decided, and the word is offered on the payload
port at once, in column order. ``payload_last`` marks column 11. The shift
waits for the buffer to empty, so no position's decisions can overwrite
another's, whatever ``payload_ready`` does.

A position's last payload beat leaves before the sixth shift after its last
LLR beat. With one port and a continuous stream that is at most
6 x 279 + 16 = 1,690 cycles after the last LLR beat, and in practice about
5 x 279 + 55 - 15 = 1,435.

Table sets
----------

The active set, which the decoder uses, sits in the decoder domain. The
staging set is written over AHB in the ``hclk`` domain, and a commit copies
it into the active set in one cycle. The copy is made

* during the last slot group of a pass, once its column 0 has issued and
  before the first slot group of the next pass is fetched, or
* at once when no pass is running, even with an empty window; the next pass
  waits until the load is done.

The last group's tables are fetched before that group begins, and the ports
take them from the fetch register, which a load leaves alone. Every slot of
a pass therefore uses one set, and a pass never sees part of two sets. A
commit is served while slot 0 waits for a paused source, since that wait
comes at column 1 or later. A request that is seen in the decoder domain before the last slot
group of pass ``n`` starts is used from pass ``n + 1`` on. Pass ``n`` is
the pass after the shift that brought position ``n`` into slot 0, counting
positions from 0 after the decoder reset, and the empty positions of a flush
count too.

``TERM_SPACING`` travels with the tables. The writer reads the active value
when it takes the first beat of a frame, so a frame never changes length
halfway. A commit loaded in the same pass in which the next frame's first beat
arrives may therefore apply from that frame or from the one after, and
software that needs to know commits with the window idle.

Counters
--------

``CORRECTED_BITS`` adds, at each payload handshake, the number of bits of the
word that differ from the channel's hard decision (index below 8).
``DECODED_POSITIONS`` counts ``payload_last`` handshakes. Both are 32 bits,
wrap, and are cleared by ``rst_n`` only.

Memories
========

===========  =====================  ============================================================
instances    macro                  organization
===========  =====================  ============================================================
4            ``fakeram7_64x256``    single port, 64 words of 256 bits. A word is one column of
                                    64 channel indices. Position ``t`` lives in macro
                                    ``t mod 4`` at addresses ``16 (t div 4 mod 2) + j``.
18           ``fakeregfile_64x64``  1R1W, 64 words of 64 bits. Bank ``b`` holds the 45 edge
                                    words of position ``t`` with ``t mod 6 = b``, at address
                                    ``3j + k``. Macro ``m`` of the bank holds bit ``m`` of
                                    each 3-bit message, in column order (lane ``i`` is the
                                    edge of bit ``i`` of the column).
===========  =====================  ============================================================

Two adjacent slots never share an LLR macro. The writer uses the cycles in
which no port reads its macro, and each port reads a macro at most once in
three cycles. The 19 spare words of each bank are never read.

Both masters come with one typical Liberty view only, so their timing carries
a 10% derate, and every figure that rests on them is an estimate. The macros
are simulated with the project's own models, written from the LEF pins.

Sizes
=====

The flop count follows from the state. Each of the 18 rows has 64 checks with
an old and a new copy of 5 bits and a decided-parity bit (11,520 + 1,152
flops). The table sets take 732 flops twice (staging and active) and about
1,080 a port for the local copies, which hold the relabeling already folded
into the message magnitudes. The pipelines and shifters add about 1,500 flops
a port.

The synthesis counts cells by unit for both values of ``PORTS`` (``make
cells``: Yosys with the flow's ASAP7 settings, hierarchy kept for the count,
with the bank words in column order, see `RTL freeze`_):

=====================  ===========  ===========
unit                   PORTS = 1    PORTS = 2
=====================  ===========  ===========
``check_state``        43,255       64,691
``node_port`` (each)   28,700       28,478
cyclic shifters        6,674        13,348
``window_crossbar``    1,542        5,567
``decision_unit``      4,475        4,413
``ahb_regs``           3,342        3,452
``table_store``        2,886        3,990
``llr_store``          2,560        4,806
other units            2,002        2,099
total                  95,436       159,322
total without buffers  87,361       144,245
flops                  22,584       29,008
=====================  ===========  ===========

``PORTS`` is therefore 1, which comes nearest the 50,000 cells of the
requirements and keeps the throughput goal (279 cycles a position against
the proportional 288). Even so the block is about 95,000 cells, nearly twice
the requirements' estimate, and that is the corrected planned size. The check
state alone is 43,000 cells, because its 12,700 state flops each need a merge
or load path, and a variable-node lane comes to about 440 cells. The local
copies of the pass-end, shift and merge-hit flags, the one-hot row copies
and the registered v2c for the merge are a few hundred of the check state's
flops.
Each port has two shifters, one for the old copy (5 bits a lane, about 4,000
cells) and the inverse one for the merge (4 bits, about 2,700). The flat
synthesis of the flow gives 94,249 cells at ``PORTS`` = 1 (23,712 um2 with
the macros).

RTL freeze
==========

The RTL was frozen at commit 7417be3, at ``PORTS`` = 1. A later change needs a
reason from a report, a review or a failing test, and reopens the floorplan
below. These changes have been made since:

==========================================  ==========================================
change                                      reason
==========================================  ==========================================
bank words in column order, the old check   setup on the loop stages that cross the
state shifted into column order beside the  macro field, run r10: -426.9 ps at the
read, the old copy loaded after each pass,  message macros' write data (inverse shift
crossbar selects and write enables from     and write select in cycle 8) and -399 ps
registered one-hot copies                   at ``select_q`` (bank compare in cycle 1),
                                            design review S11
==========================================  ==========================================

At ``PORTS`` = 1, ``make cells`` counts 94,391 cells and 22,101 flops at the
frozen RTL and 95,436 cells and 22,584 flops after the change. By unit:

=====================  =========  =========  ==========
unit                   frozen     changed    difference
=====================  =========  =========  ==========
``window_crossbar``    3,497      1,542      -1,955
cyclic shifters        4,725      6,674      +1,949
``check_state``        42,742     43,255     +513
``node_port``          28,231     28,700     +469
other units            15,196     15,265     +69
total                  94,391     95,436     +1,045
=====================  =========  =========  ==========

The node port's RTL did not change, so its 469 cells are the variation of
the count itself between two syntheses, and differences of a few hundred
cells carry no meaning. The flat synthesis of the flow, which optimizes
across the units, goes the other way, from 94,810 to 94,249 cells (23,744 to
23,712 um2 with the macros). The figures below are those of the
frozen RTL until the floorplan is rebuilt.

==================================  ==================================================
figure at the frozen RTL            value
==================================  ==================================================
cells after flat synthesis          94,810 (23,744 um2 with the macros)
standard cells after the scan swap  15,156 um2
macros (4 LLR, 18 message)          10,438 um2
die (52%, 1.6:1, 1.08 um margin)    290.574 x 181.710 um (52,800 um2)
core                                288.414 x 179.550 um
keep-out (north-east corner)        from (232.470, 136.350) um to the die corner
==================================  ==================================================

The die area of 52,800 um2 is the die area goal to add to the limits. The
figures come from the floorplan stage of run r08 (a clean checkout of commit
d9af64f, whose RTL is that of 7417be3).

Clocks, resets and modes
========================

=========  ==========  ===================================  ===========
clock      port        period                               domain
=========  ==========  ===================================  ===========
``clk``    ``clk``     889 ps (func), 10 ns (shift)         decoder
``hclk``   ``hclk``    2.0 ns (func), 10 ns (shift)         AHB-Lite
=========  ==========  ===================================  ===========

The clocks are asynchronous. ``hclk`` may run at any frequency up to
500 MHz. Timing uses 27 ps of setup and 8 ps of hold
uncertainty, 5% on-chip variation at the slow corner (SS, 0.63 V, 100 C) and
the fast corner (FF), and a 10% derate on the macros.

Decoder reset
-------------

``rst_n`` is asserted asynchronously and released through a two-flop
synchronizer, and the decoder uses the synchronized reset synchronously from
there, because ASAP7's scan flops have no asynchronous reset. ``llr_ready``
and ``payload_valid`` are gated after their registers by the asynchronously
asserted reset, so no transfer completes from the assertion on. A decoder
reset empties the window and the decision buffer, clears the counters,
reloads the active tables and ``TERM_SPACING`` with the defaults, and makes
the writer drop beats until one carries ``llr_frame_start``. The AHB
registers keep their values. Software must commit again to use its own
tables, and ``STATUS.DEFAULT_SET`` shows that it has to.

The table store takes the synchronized reset through one more register of
its own, so it enters and leaves reset one cycle after the rest of the
decoder. Its slot gates then have their enables from a nearby flop instead
of the end of the reset's buffer tree. No port shows the extra cycle: a
commit request reaches the table store through a two-flop synchronizer, and
the active tables hold the default set from the second reset cycle on, so a
fetch in the first cycles after the release reads the same set either way.

AHB reset
---------

``hresetn`` is released synchronously to ``hclk`` by the fabric, as AMBA
requires, so the AHB domain uses it directly as a synchronous reset. During
reset ``hreadyout`` is high and ``hresp`` is OKAY, and a transfer in the first
cycle after reset is taken. An AHB reset restores the registers to their
defaults. The decoder keeps running on its active tables.

A pending commit request is dropped at the first reset edge, but the staging
set is restored only after ``hresetn`` has been low for four ``hclk`` cycles.
By then the decoder has seen the request fall (two ``clk`` cycles of
synchronizer and one of load decision, 3.6 ns against 8 ns), so a load never
copies a set that is changing. ``hresetn`` must therefore be held for at
least four cycles.

Crossings
---------

================================  ==============  =========================================
signal                            direction       scheme
================================  ==============  =========================================
table commit                      hclk to clk     four-phase request and acknowledge; the
                                                  staging set is held while the request is
                                                  up and copied under the synchronized
                                                  request
counter snapshot                  clk to hclk     four-phase request and acknowledge; the
                                                  decoder captures both counters in one
                                                  cycle and holds them while the
                                                  acknowledge is up
``FLUSH``                         hclk to clk     two-flop synchronizer
``DEFAULT_SET``, window empty     clk to hclk     two-flop synchronizers
``rst_n``                         asynchronous    reset synchronizer
================================  ==============  =========================================

A four-phase handshake survives a reset of either side. A request dropped by
``hresetn`` cancels a load not yet made. A request still up after ``rst_n``
is served again from the unchanged staging set. In a decoder reset the
snapshot acknowledge can fall with its request but never rises, and the
capture holds, so a snapshot already acknowledged completes with the counters
from before the reset.

DFT
---

The block has full scan with 16 chains: 15 on ``clk`` and one on ``hclk``,
and no chain mixes clocks. ``scan_in[15:0]``, ``scan_out[15:0]``, ``scan_en``
and ``test_mode`` are ports of the RTL, whose scan outputs are tied low until
the flow stitches the chains. The flow maps flops to DFFHQN and swaps them for
SDFH by its own script. Clock gates are ICGx1 with SE tied to ``scan_en``. In
test mode the reset synchronizers are bypassed. The modes are ``func`` and
``shift`` (``scan_en`` = 1, ``test_mode`` = 1).

The chains are stitched after the clock tree is built, so that each chain can
take the flops of one leaf clock net one after another. Only the links between
leaves then see clock skew in shift, which keeps the hold buffers on the SI
pins to a few thousand. The 20,819 ``clk`` flops are dealt to chains 0 to 14
leaf by leaf from west to east (about 1,388 flops a chain), and the 835
``hclk`` flops make chain 15. A chain runs south through the west half of its
leaves and back north through the east half, because all scan pins are at the
middle of the north edge. No chain ends on the first stage of a synchronizer.
SDFH has only a QN output, so each stage inverts the shifted data. The flow
writes the order of every chain to ``reports/4_2_scan_stitch/chains.txt``.

Floorplan
=========

The outline follows from the scan netlist: at the frozen RTL (see `RTL
freeze`_), 15,156 um2 of standard cells and 10,438 um2 of macros at 52%
utilization need 49,260 um2 of core, counted without the keep-out. At 1.6:1
with a 1.08 um core margin that gives a die of 290.574 x 181.710 um. The
keep-out for the process and temperature monitor takes the north-east corner
from (232.470, 136.350) um, as a hard placement blockage and a routing
obstruction on M1 to M7, with no straps inside.

===================  =====================================================================
region               contents
===================  =====================================================================
west corners         LLR macros in two pairs, the west one of each pair mirrored so both
                     pin edges face a 10 um channel; the pairs end at x = 77.6 um
north and south      message macros, nine a row (banks 0 to 2 north, 3 to 5 south), in
rows                 facing pairs across 6 um channels, from x = 81.6 to 186.8 um
middle band          the crossbar, node port, shifters and check state, between the rows
west edge            LLR pins between the LLR pairs
east edge            payload pins on the lower half
north edge           AHB-Lite pins next to the keep-out, ``clk`` at the middle with the
                     resets and the test pins around it
===================  =====================================================================

Macros are placed by a script that finds them by master and instance name,
R0 or MY only, on the M4 track pitch. The channels and their mouths carry
soft placement blockages. The grid has M1 and M2 rails, M5 and M6 straps at a
5.4 um pitch, M5 straps every 2.16 um over the message macros, and M7 straps
at 5.44 um as the block's supply pins.

Note that the south row reaches 35.5 um into the east half of the south
edge, where revision B puts the payload pins. A trial pin placement on the
free part of that half routed without overflow (see `Revision B`_).

Clock tree
==========

Each clock is built from its north pin by the tree builder with LVT BUFx12,
BUFx8 and BUFx4 cells, leaves of at most 20 sinks within 20 um, and clock
wires estimated on M5 (routed on M4 to M7). The SRAM clock pins are held off
the net while the tree is built, because the builder would otherwise give the
macros a tree of their own that arrives well before the flops they exchange
data with. Each macro then gets a BUFx12 beside its clock pins, fed from the
net that feeds the nearest leaf of ungated flops, so a macro is clocked at
leaf level and never behind a clock gate.

Before the tree is built, each of the 306 clock gates is copied once for
every group of at most 20 of its flops, the groups cut by position until
each spans at most 40 um (half perimeter), and each copy is placed at its
group's centre. A gate of the check state otherwise clocked up to 358 flops
spread across the middle band, and its branch, a tree of its own, ended up
to 160 ps away from the free flops. With about 1,800 gates that each sit
with their flops, the builder balances them like leaf buffers. Every copy
takes the gate's enable and test enable, so the logic is that of the RTL.
The builder's double-spacing rule on every branch root is replaced by one on
the trunk nets only, the nets between the clock ports and the leaf buffers
(119 in run r13).

After the tree the SDC is read again with ``::clock_tree_built`` set, so that
the port delays count from the mean register latency.

Power
=====

The block has one supply pair, ``VDD`` and ``VSS``. Its grid has M1 and M2
rails along the rows, M5 and M6 straps at a pitch of 5.4 um, and M7 straps at
a pitch of 5.44 um (53 for each net), which are the block's supply pins. The
SRAMs' M4 supply pins are reached from the M5 straps. Each message macro has
M5 pairs of its own every 2.16 um, four a macro, because the core's 5.4 um
pitch crosses each of its M4 supply stripes only once or twice and left the
north row at 5.6% of drop. No strap enters the keep-out, so the M7 straps east
of its west edge end at its south edge.

The block grid assumes that the chip feeds it from above as follows:

================================  ==============================================
chip grid over the block          assumption
================================  ==============================================
M8 straps                         east-west, 1.6 um wide, in ``VDD`` and ``VSS``
                                  pairs
pitch                             one pair every 21.6 um, from 10.8 um above the
                                  block's south edge
pair                              ``VSS`` 2.0 um north of ``VDD``
joint to the block                a via stack at every crossing of an M8 strap
                                  with a block M7 strap of the same net
above M8                          the chip's M9 straps and bumps
================================  ==============================================

That gives 402 feed points for ``VDD`` and 404 for ``VSS``. For example, the
``VDD`` strap at x = 3.728 um is fed at y = 10.8, 32.4 and so on up to
162.0 um, and the ``VDD`` straps east of the keep-out's west edge up to
y = 118.8 um. The north row of message macros lies above the last pair, which
is why the M7 pitch is half that of the first grid. A chip grid with sparser M8 straps than this needs the block's
drop to be analysed again.

Static drop is measured by sign-off on the routed database at the typical
corner, with the feed points as ideal sources at the supply voltage. The power
is that of the bench's workload run on the final netlist, taken from 2.0 to
24.5 us, while the window is full, plus 3 mW for each message macro and 5 mW
for each LLR macro. The feed points are generated from the database by
``scripts/power_feed.tcl`` into ``signoff/ldpc_slice.feed.toml``. The limit of
3% of the supply on each rail covers the block's grid from the M7 feed points
down. The drop in the chip's M8, M9 and bumps adds to it, so the chip must
budget its own share on top.

Reference model
===============

``model/`` holds a bit-exact Python model of the code and the decoder. The
channel is BPSK on an AWGN channel. The LLR ``2y / sigma^2`` is quantized with
a step of 1.0 to the index ``clamp(floor(LLR) + 8, 0, 15)``, so index ``i``
stands for LLRs near ``i - 7.5``, which is ``chan[i] / 2`` with the default
table. Eb/N0 counts the code rate of 0.8 and not the termination, so
``sigma^2 = 1 / (1.6 Eb/N0)`` with bit 0 sent as +1. The model works pass by pass, since within a pass the c2v come only
from old copies and merging is order-free. It generates the testbench's
vectors into ``tests/cases/``.

Revision B
==========

Revision B moves the payload bus (``payload_valid``, ``payload_ready``,
``payload_last`` and ``payload_data[63:0]``) to the east half of the south
edge, and raises the output delay of the payload outputs to 470 ps and the
input delay of the LLR inputs to 445 ps. ``llr_ready`` and ``payload_ready``
keep 355 ps. The RTL does not change. Revision B is an ECO on revision A's
final database, made by the scripts in ``eco/`` (``make revb``, into
``build/revb``), so ``make`` still rebuilds revision A as before. Macros and
clock tree stay as they are, at most 3% of the instances are added or moved,
and new flops go on existing clock nets and scan chains. ``make revb-checks``
holds the result to these rules and the constraints to the new budgets, and
``signoff/ldpc_slice_revb.toml`` signs it off to the same limits.

Payload pins
------------

The 67 pins sit on M5 tracks of the south edge, west to east in the order
``payload_valid``, ``payload_ready``, ``payload_last``, ``payload_data[0]``
to ``payload_data[63]``. They take the same 54.5 um span as revision A's
east-edge pins and end 5 um short of the east edge, so they run from
x = 231.08 to 285.56 um, 0.72 to 1.20 um apart, under the payload registers
(x = 240 to 287 um, y = 122 to 128 um). Tracks within the M5 spacing of a
strap are skipped. Each port buffer is moved beside its pin.

The south row of message macros ends at x = 180.82 um, 35.5 um into the east
half, and leaves 99.7 um of edge free (x = 185.82 to 285.57 um, 1,926 free
M5 tracks). We tried the pins spread over all of it on a copy of revision A's
final database. They stood 1.39 um apart, the global route of the changed
nets had no overflow on any layer, and the payload nets from the output
muxes to the pins ran up to 213 um. The intrusion does not hinder
revision B, so revision A's floorplan need not keep the east half free. The
span under the registers is what the ECO uses, since pins further west only
add wire.

Payload path budget
-------------------

The output delay counts from the mean clock arrival at the registers, so the
insertion delay (456 ps at the slow corner, extracted) drops out and only
the launch register's distance from the mean counts. A payload word leaves
through the select of the two output entries (``offer_pointer``) and a mux
for each bit. In revision A the select reached the 64 muxes through two
buffer trees, of its value and of its inverse, which took about 130 ps, and
the worst payload path missed the new budget by 75 ps before any pin moved.
The ECO clones ``offer_pointer`` eight times, one clone for each group of
about nine payload bits from west to east, each with an inverter of its own.
The clones follow it on scan chain 11. ``offer_pointer`` has no clock gate,
so each clone takes the existing leaf of the ungated tree whose buffer is
nearest to it (a leaf that drives flops and no gate). On ``offer_pointer``'s
own leaf, about 50 um away, the clones were clocked 40 ps after the mean.
The wires to the pins get repeaters every 50 um.

The repair runs twice on the cones of the revision B ports, with every other
net held: first on placement parasitics, then on the global route of the
whole block, which read the payload paths up to 30 ps worse. Both aim 10 ps
above zero (``REVB_SETUP_MARGIN``). Every signal net but the clock tree is
then routed again on that global route.

Clock wires
-----------

The clock tree keeps revision A's wires as well as its cells and nets. The
route stage writes each clock net's wire back from revision A's database and
holds it as a special net, whose shapes the router treats as fixed and
neither routes nor checks. The rest of the block is routed around them, and
then every clock net gets its wire back unchanged (``eco/revb_route.tcl``).
Routing only the nets that the ECO changed, with every other wire kept,
would have been the smaller change, but the router read many kept wires back
as broken and stopped (runs/r20_revb_clock_wires.rst).

The two leaf nets that take the clones need new wire. The router cannot add
to a routed net, so the clones' clock pins and that of the nearest old sink
on the same leaf are routed as a separate branch net while the leaf's old
wire is held. The branch is then appended to the leaf's wire. Each of the two
nets keeps every shape of revision A and gains only the branch.
``make check-revb`` compares every clock net's shapes with revision A's.

The trunk's nets (83 of ``clk``'s, under the ``clock_trunk`` rule) were
routed in revision A with double spacing on M4 to M7. A held special net
carries no rule, so the router keeps only the layer's spacing from it: on
run r23's route, signal wires took the tracks next to the trunk, and the 83
trunk nets read 748.2 fF in all against revision A's 616.4 (+21.4%) with
the same resistance, which put 21.6 ps more insertion delay on ``clk`` at
SS (407.2 against 385.6 ps). The route stage now holds each such net's
M4 to M7 metal widened on each side by the rule's spacing less the layer's
(24 nm on M4 and M5, 32 nm on M6 and M7); the real wire is written back
unchanged after the route. On the same ECO database (run r25) the trunk
nets read 594.9 fF, ``clk``'s mean insertion 381.1 ps with 86.0 ps of
skew at SS, and the route needed no hold or setup swaps (setup +11.8 ps,
hold +4.6 ps in OpenROAD's extraction, against +7.1 and -3.4 ps without
the widening).

Every clock net, the trunk included, reads about 3.5% less capacitance in
revision B than in revision A, with the same shapes. The reroute leaves the
track next to a kept clock wire empty more often (on M4, a third less
signal wire runs beside the clock), so the coupling to signal nets is 13.5%
lower, and revision B's ``clk`` reads 4.5 ps less mean insertion at SS
(381.1 against 385.6 ps). Revision B's sign-off is on that layout.

Clearance of the kept clock wires
---------------------------------

The router treats the kept clock wires as fixed and checks nothing against
them, so a cell that the ECO places under one goes unseen until sign-off.
Some cells carry metal above M1: SDFHx1's SE pin has an M2 bar across the
cell. On run r21 a new flop (``offer_pointer_clone3``) sat with that bar on
the M2 wire of a gated leaf net, and ``signoff``'s LVS found the short. The
ECO's legalization therefore checks every cell that it places against the
clock wires (``eco/clock_clearance.tcl``): each M1 and M2 shape of another
net and each obstruction, against each clock wire shape on the same layer,
with an overlap or a gap under 18 nm. A cell that meets one is moved by one,
two and three rows up and down in turn, then 1 um to either side, and
legalized again; the stage fails if any is left
(``reports/1_eco/clock_clearance.txt``). ``make check-revb`` holds the final
database to the same rule for every cell added, moved or resized.

Hold on the routed database
---------------------------

The route lays every signal wire again, so the coupling on the kept clock
wires and on the data wires is not revision A's. A path that met hold on
revision A by a few picoseconds can then miss it: on run r20's route, OpenROAD's
extraction read ``u_decision_unit.decoded_positions[16]`` to
``u_decision_unit.capture[48]`` (a flop and an inverter) at -3.3 ps at the
fast corner, against +3.5 ps on revision A, because the capturing gated
branch arrived 14.5 ps later and the launching leaf 7.6 ps later. A delay
buffer would need another route of every signal net. The hold stage
(``eco/revb_hold.tcl``) therefore works by threshold-voltage swaps only: a
cell in a slower flavor (SLVT to LVT to RVT) has the same footprint and pin
shapes in this kit, so no wire and no place changes. For each endpoint
below ``REVB_HOLD_MARGIN`` (3 ps) the data cells of its worst hold path,
from the gate next to the endpoint back to the launching register, are
tried in turn, and a swap stays only if the endpoint's hold slack rises and
the setup slack through the cell stays at ``REVB_HOLD_SETUP_MARGIN``
(10 ps) or more. The walk stops at the launching register, and a candidate
that drives a clock net stops the stage with an error, so the frozen tree is
never touched. The stage fails if any hold miss is left or if setup fell
below zero. A swap is a resize in place: the ECO's 3% counts added and
moved cells (as the requirements word it), so the swaps do not raise it, and
the stage lists each one in ``reports/3_hold/swaps.txt``. The
route moves setup too: on run r20's route with the hold swaps (run r21) the
LLR input path to ``u_llr_writer.in_accept`` read +7.8 ps here and +1.7 ps
at sign-off. So the
stage then takes each endpoint below ``REVB_SETUP_SWAP_MARGIN`` (10 ps) of
setup and tries the cells of its worst path in the next faster flavor
(RVT to LVT to SLVT), keeping a swap only if the endpoint's setup rises and
the hold slack through the cell stays at ``REVB_HOLD_MARGIN`` or more. The
database is written from a fresh copy of the routed one with only the swaps
made in it: extraction re-encodes every wire in memory (the same metal in
other segments), and a first version that wrote the extracted session's
database failed the clock-wire check on 7,669 nets.

After each swap, and before its verdict, the stage times the whole block
again (about 3 s). OpenSTA's incremental update after a swap can leave its
worst-slack figure stale: on run r23's route, after three setup swaps, it
read -1144.3 ps at ``u_check_state.g_port[0].v2c_q[246]``, which stopped the
stage in that release run, while a path search and a full update both read
+11.1 ps. With the full update the same route takes the same five swaps and
ends at +11.1 ps setup and +3.2 ps hold.

For the worst payload path of the trial below (a clone to
``payload_data[0]``, on global-route parasitics at the slow corner) the
budget is:

================================================  ======
item                                              ps
================================================  ======
period                                            889
output delay                                      -470
setup uncertainty                                 -27
left from the mean clock arrival to the pin       392
launch register's clock before the mean           3.5
clock to QN (SDFHx1)                              78
select buffer and output mux                      116
four repeaters and the port buffer                160
slack                                             42
================================================  ======

Results
-------

These figures come from run r19 (runs/r19_revb_signoff.rst). The first
column is revision A's final database timed with revision B's constraints,
the second the ECO's database on global-route parasitics, and the third
``signoff`` on the routed and extracted layout. Setup is at the slow corner
and hold at the fast one, with 5% OCV.

===============================  ==========  ===============  ===============
path                             before      after, global    after, routed
                                             route
===============================  ==========  ===============  ===============
worst payload output (470 ps)    -48.4 ps    +38.3 ps         passes
``payload_ready`` to a register  +109.9 ps   +93.9 ps         +18.6 ps
worst LLR input (445 ps)         -64.7 ps    +60.9 ps         +10.9 ps
                                 (valid)     (frame_start)    (valid)
hold, payload outputs            +40.6 ps    +66.7 ps         passes
hold, LLR inputs                 +10.8 ps    +18.4 ps         passes
===============================  ==========  ===============  ===============

Global routing reads the LLR inputs 50 ps better than the extracted layout
does. On the routed layout ``llr_valid`` passes eight buffers, 257 ps, on
its way to ``u_llr_writer.in_accept``, so that path, not ``ready_q``, now
sets the margin. An earlier version of this
table gave the LLR input hold figures as setup.

The ECO changes 323 cells (244 added, 69 moved, the rest resized) and
removes 16 of revision A's 112,491. On run r19 the whole block was routed
again, clock nets included, to 0 violations in 69 minutes at 7 threads; the
route that keeps the clock wires (run r20) took 51 minutes.

The first version of the ECO moved only the payload. It left ``llr_valid``
28.3 ps short at ``u_llr_writer.ready_q`` in the release run
(runs/r17_release.rst), because synthesis had put the handshake inputs at
the front of that register's next-state logic, seven gates deep, and the
register is clocked 64 ps before the mean arrival from which the budget
counts. The tree is frozen, so the register cannot move to a later leaf, and
moving it towards the pin would have saved only wire. The ECO now rebuilds
that next state over its cofactors in ``llr_valid`` and
``llr_frame_start``. Each cofactor is mapped by Yosys and ABC from the
cone's own cells with both inputs held constant, so it depends on registers
only, and AO22 muxes select among them in front of D, leaving the two late
inputs one mux and an inverter from the register. With ``llr_valid`` low the
next state does not depend on ``llr_frame_start``, so two muxes are enough.
On run r19's database 19 cells lay behind the two inputs; the ECO added 31
and removed 12 (``reports/1_eco/ready_next.txt`` in the revision B build
folder). ``signoff``'s equivalence proves the new cone equal to the old.

Two-port derivative
===================

The single-port block takes 279 cycles a position, 3.87 Gb/s coded at
1.125 GHz. With two ports a position takes 144 cycles (135 + 9), 7.5 Gb/s
coded. Every position takes a pass, the two termination positions after each
``L`` data positions included, so 72 slices carry 432 x L / (L + 2) Gb/s of
payload at two ports and half that at one. A 400G DSP of 72 slices therefore
needs the two-port slice, with ``L`` of 25 or more (see the integration
notes). ``ldpc_slice_2port`` is that slice: the same RTL with ``PORTS`` = 2,
its own outline and floorplan, and its own level in ``signoff/``.

The top takes ``PORTS`` = 2 as its own value when ``LDPC_SLICE_2PORT`` is
defined. The derivative's design file (``designs/ldpc_slice_2port.json``)
and its flow settings (``flow/ldpc_slice_2port.mk``) define it, so the
testbench runs unchanged, with no parameter override. The single-port
netlist is unchanged by this: its synthesis differs from that of ``v1.1``
only in the source-line attributes, and the scan netlist database of the
flow's first stage is the same file.

The derivative is built by the same stage scripts as the single-port block,
from its own settings and into ``build/flow_2port``: ``make LEVEL=ldpc_slice_2port
TARGET``, or ``make signoff-2port``, ``make function-2port`` and ``make
early-2port``.

Outline
-------

The outline is derived as for the single-port block, from the scan netlist
of the first flat synthesis:

==================================  ==================================================
figure at the first synthesis       value
==================================  ==================================================
cells after flat synthesis          156,997 (31,233 um2 with the macros)
flops                               28,645
standard cells after the scan swap  23,124 um2
macros (4 LLR, 18 message)          10,438 um2
core needed at 52%                  64,541 um2, without the keep-out
die (1.6:1, 1.08 um margin)         332.370 x 207.900 um (69,100 um2)
core                                330.210 x 205.740 um
keep-out (north-east corner)        from (265.896, 156.060) um to the die corner
starting utilization                51.94% of 64,618 um2
==================================  ==================================================

The height is found by bisection so that the core less the keep-out (0.2 W by
0.25 H at the north-east corner) holds the cells and macros at 52%, and the
core is then rounded up to whole sites and rows. The die is 69,100 um2, 1.31
times the single-port die, while the standard-cell area grows 1.53 times,
because the macros stay the same. The outline is frozen in the flow settings
(``DIE_SIZE``), and its area (69,100 um2) is the die area goal to add to the
derivative's limits.

Floorplan
---------

The derivative keeps the single-port floorplan's structure: LLR macros at
the west corners with the LLR pins between them, message rows along the
north and south edges (banks 0 to 2 north, 3 to 5 south), payload pins on
the lower east edge, and the AHB-Lite, clock, reset and test pins on the
north edge. The same scripts place macros, pins and grid, found by master,
instance and port name, and the derivative's settings change two things.

The south-west LLR pair is stacked against the west edge, one macro above the
other, both mirrored so that their pins face east into a 10 um channel
(``LLR_SOUTH_STACK``). The south message row then starts at x = 44.3 um and
its last macro ends at x = 143.6 um, west of the die's middle (166.2 um). In
the single-port block that row reached 35.5 um into the east half of the
south edge. Revision B of the derivative can therefore put its payload pins
anywhere on the south edge's east half, and the south-east quarter, which
holds the decision unit and the payload registers, has no macro at all. The
floorplan check holds this: no macro in the south quarter east of the middle
and no pin on that half of the edge (``REVB_SOUTH_EDGE_FREE``).

The LLR pins sit between the top of the stacked pair (98.7 um) and the
north-west pair (160.0 um), 5 um in from each, about 0.2 um apart. The north
row stays where it was in the single-port block, from x = 81.6 um.

Grid and drop
-------------

The grid is that of the single-port block: M1 and M2 rails, M5 and M6 straps
at 5.4 um, the message macros' own M5 pairs, and M7 straps at 5.44 um as the
supply pins. Over the derivative's taller die the chip's M8 pairs, one every
21.6 um from 10.8 um, reach y = 205.2 um, so the north message row lies under
a pair, where in the single-port block it lay above the last one. That gives
574 feed points for ``VDD`` and 525 for ``VSS``
(``signoff/ldpc_slice_2port.feed.toml``).

The drop was checked at placement with ``make ir-estimate``, which feeds the
grid at those points and draws power with every net toggling at 0.5 at the
slow corner. The same analysis ran on the single-port block's placement,
whose routed drop is known from sign-off, so that the ratio of the two gives
the derivative's drop:

=========================  ====================  ====================  ======================
figure                     single-port, placed   derivative, placed    derivative, estimated
=========================  ====================  ====================  ======================
power at 0.5 activity      206 mW                244 mW
worst ``VDD`` drop         24.0 mV               9.9 mV                6.5 mV (0.9%)
worst ``VSS`` rise         16.0 mV               12.1 mV               10.1 mV (1.4%)
=========================  ====================  ====================  ======================

The estimate scales the single-port sign-off figures (15.7 mV and 13.4 mV
at 239.9 mW) by the ratio. The single-port block's worst drop sits in the
north message row, above the last M8 pair, and the derivative has no such
place, so its worst drop is lower although it draws more. The average drop
is about the same in both (1.4 mV). The grid was therefore left as it is.
Sign-off on the routed layout of run r27 measured 2.28% (15.95 mV) at
271.8 mW, which passes but is well above the estimate, so the ratio method
understates the drop.

Clock tree and scan
-------------------

The clock tree, the gate copies and the scan chains come from the same
scripts and settings as in the single-port block: gate copies for groups of
at most 20 flops within 40 um, leaves of at most 20 sinks, and 16 chains
(15 on ``clk``, 1 on ``hclk``) stitched by leaf after the tree.
