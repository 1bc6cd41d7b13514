=============
Design review
=============

The plan was reviewed before design work, by reviewers who had no part in it
and worked only from the requirements and the plan. Each finding below comes
with the case that fails, and each fix is now part of ``plan.rst``. A second
reading of the plan found six more cases (S1 to S6), which were fixed the same
way. The last column names the testbench run (``+test=NAME``), model check or
flow run that shows the fix holds, and its state at the commit that last
touched this page.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - At full input rate a position entered slot 0 only after its last beat
       and was decided in the pass after the sixth shift, so its last payload
       beat came about 115 cycles past the limit of six shifts plus 16 cycles.
     - high
     - Ports take slots oldest first, slot 0 is streamed (a shift needs only
       the next position's first beat), and payload words leave as their
       columns are decided.
     - Latency assertion on every position in every bench run.
   * - R2
     - After a shift the newest position's rows still held the old copy of the
       position that used the same registers, so 45 of 270 edge words a pass
       carried a stale check message.
     - medium
     - Edges into a row in its first pass, or into a row not stored, carry no
       message, and each row's new copy restarts at every shift.
     - ``workload`` (bit-exact against the model over 104 positions, which
       reuses every row register many times).
   * - R3
     - Masking edges at a frame end left the last position's columns with
       degree 1, and two flipped bits meeting one check formed a codeword.
     - medium
     - Two termination positions after every ``L`` data positions, so every
       payload column keeps degree 3.
     - Model check of column and row degrees across frame boundaries and of
       the bit error rate at the frame end against the middle; ``frames``.
   * - R4
     - Three ports give 99 cycles a pass against a proportional 96, because
       drain and shift do not scale.
     - medium
     - ``PORTS`` is 1 or 2, and the bench measures the interval.
     - ``workload`` prints ``cycles_per_position`` and ``ports``; the
       throughput goal in the limits.
   * - R5
     - With ``payload_ready`` low for 96 cycles after a shift, the next
       position's decisions overwrote the decision buffer before it had left.
     - high
     - A shift waits until the decision buffer is empty.
     - ``gaps`` (backpressure held for hundreds of cycles).
   * - R6
     - A toggle handshake with one side in reset re-fired a commit of a
       half-written set, lost a commit made just after ``rst_n``, or loaded
       the default tables on ``hresetn``.
     - high
     - Four-phase request and acknowledge for commit and snapshot, staging
       writes refused while a commit is pending, ``rst_n`` loads the default
       active set. In a decoder reset the snapshot acknowledge never rises
       and the capture holds, so the AHB copy never meets a changing capture.
     - ``commit_reset``, ``bus_reset``; ``make snapshot-reset-sim``
       (``rst_n`` at every ``clk`` phase between the acknowledge and the
       copy).
   * - R7
     - Handshake outputs with a synchronous reset completed a transfer at the
       first edge of reset, and a two-flop release of ``hresetn`` lost the
       first AHB transfer.
     - high
     - ``llr_ready`` and ``payload_valid`` gated by the asynchronously
       asserted reset; ``hresetn`` used directly as a synchronous reset.
     - Assertion in every run that no handshake completes in reset;
       ``decoder_reset`` and ``bus_reset`` make an access in the first cycle
       after the reset.
   * - R8
     - ``rst_n`` in mid-position left the source and decoder out of step, so
       every later position mixed two.
     - medium
     - ``llr_frame_start`` marks a frame's first beat, and after ``rst_n`` the
       writer drops beats until one carries it.
     - ``decoder_reset``.
   * - R9
     - The check state with a role swap cost about 43,000 cells, so the block
       was about 87,000 cells in a 265 x 165 um outline.
     - medium
     - The new copy is loaded into the old at the shift, with no swap, and the
       outline is sized with scan flops counted.
     - First synthesis, cell count by unit at both ``PORTS`` values.
   * - R10
     - The middle band held about 62,000 cells in 16,900 um2, 59% before the
       tree and repair.
     - medium
     - Macros flush with the edges, and lanes spread west between the LLR
       macro pairs.
     - Placement density of the middle band in the placement run record.
   * - R11
     - With the table broadcast inside the variable-node stage, that stage
       took 853 ps at LVT, and all-SLVT lanes broke the 35% SLVT share.
     - medium
     - Local table copies per group of 8 lanes, loaded before the slot
       change.
     - Placed timing at SS within 5% of the period; SLVT share.

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - After a decoder reset, or a flush after T2, the decoder never saw the
       previous frame's T1 and T2, whose parity is generally non-zero, yet
       the first two positions' rows included it. About half their checks had
       the wrong sign.
     - high
     - The encoder starts each frame from a zero state, and edges across a
       frame boundary carry no message. ``FLUSH`` inserts empty positions
       only after a T2.
     - Model checks; ``decoder_reset`` (bit-exact after realignment);
       ``frames`` (``FLUSH`` set inside a frame waits for its T2).
   * - S2
     - ``TERM_SPACING`` crossed bit by bit through synchronizers and was reset
       by ``hresetn``, so the decoder could change frame length mid-frame or
       read a torn value.
     - high
     - ``TERM_SPACING`` is staged and committed with the tables, applied at
       the next frame start, and untouched by ``hresetn``.
     - ``midcommit``, ``bus_reset``.
   * - S3
     - A source running ahead filled the incoming position before its shift,
       so its last beat came before it entered slot 0, and its payload left
       about 12 cycles after the limit.
     - high
     - The writer takes only the first beat of the incoming position before
       the shift.
     - Latency assertion in ``workload`` (source always valid).
   * - S4
     - ``hresetn`` during a commit reset the staging set while the decoder
       could still be copying it under a request that had not yet fallen
       through the synchronizer.
     - medium
     - The request falls at once and the staging set is restored four
       ``hclk`` cycles later; ``hresetn`` must last four cycles.
     - ``bus_reset`` (``hresetn`` right after ``COMMIT``). It checks that
       the decoder keeps a whole set, but the set it keeps equals the one
       committed, so a mix of old and new entries is the only failure it
       can see.
   * - S5
     - A commit made before traffic waited for a shift, which waited for
       traffic, which software held back until the commit was done.
     - high
     - A commit is served at once when no pass is running, even with an
       empty window, and in a running pass once the last slot group's
       column 0 has issued, which comes before slot 0 can wait for a paused
       source.
     - ``frames`` (commit before the first beat), ``paused_commit`` (source
       stopped after beat 0 and after beat 1 of slot 0's position).
   * - S6
     - The ports fetch the tables of the next pass's first slots before the
       shift, so the first pass after a commit used the old set for slots 4
       and 5.
     - medium
     - The active set is loaded during the last slot group, after that
       group's tables are fetched and before the next pass's are.
     - ``midcommit`` (bit-exact with the set changing between two passes).
   * - S7
     - The first register map refused a zero ``TERM_SPACING`` and a second
       ``COMMIT`` by ERROR, so ``hresp`` depended on ``hwdata`` within the
       data phase, with no time left inside 1.0 ns in and 1.0 ns out (the
       first placement read -329 ps). Deciding from the address phase alone
       then let a staging write right after ``COMMIT`` land after the
       request was up.
     - high
     - ERROR is decided from the address phase, a write of 0 to
       ``TERM_SPACING`` stores 1, and a ``COMMAND`` write takes one wait
       state so its request is up before the next address phase.
     - ``registers`` (every OKAY but ``COMMAND`` without a wait state, a
       staging write right after ``COMMIT`` refused); placement run r03.
   * - S8
     - ``WINDOW_EMPTY`` was the NOR of the six slot flags, taken straight
       into the ``hclk`` synchronizer. During a flush shift (flags
       ``000001`` to ``000010``) the NOR can pulse high, so software polling
       for the drain could read a false 1. Found by the sign-off crossings
       check on the placed netlist.
     - medium
     - The status bit is registered on ``clk`` (reset to 1) and that flop is
       synchronized; the shift decision keeps the combinational value.
     - Sign-off crossings (synchroniser entry for the status flop);
       ``frames`` (drained and stopped windows) and ``registers`` (after reset) read ``WINDOW_EMPTY``.
   * - S9
     - ``payload_last`` came from entry flops without a reset, so it was
       unknown from reset until the first payload word. Found by the
       four-state simulation of the netlist.
     - low
     - ``payload_last`` is gated with ``payload_valid``, so it is 0 whenever
       no word is offered.
     - ``make four-state-sim`` on the netlist; every bench run checks
       ``payload_last`` with each word.
   * - S10
     - After the clock tree, one ``shift`` flop and one merge-hit flop per row
       fed every clock gate and state select of the check state, and the
       inverse shift, the merge and its fanout to 18 rows shared one cycle.
       The gate enables missed 889 ps by 122 ps and the merge by 85 ps on
       1,041 endpoints (run r05).
     - high
     - Each 80-bit chunk has its own copies of the two flops, and the merge
       reads a registered copy of the shifter's output one stage later. The
       bank write and the 8-cycle loop are unchanged.
     - Run r06 (-0.7 ps after the tree, -32.0 ps at global route); all bench
       runs bit-exact; a temporary monitor put the last merge of every pass
       three cycles before the shift's copy.
   * - S11
     - The write data of the message macros had 1.7 to 102 ps to spare
       with ideal clocks and misses by up to 65 ps after the tree (run r08,
       placement parasitics after hold repair). On extracted parasitics
       (run r10) the loop stages that cross the macro field miss by
       426.9 ps at the write data, where the inverse shift (340 ps), the
       bank write select (140 ps) and 370 ps of wire share cycle 8, and by
       399 ps at the read select ``select_q``, whose bank compare drives
       1,152 gates in cycle 1.
     - high
     - Bank words are kept in column order, so neither crossing stage
       carries a cyclic shift. The row's old check state is selected in
       cycle 0 and shifted into column order in cycle 1, and the c2v are
       formed lane by lane. The first read of a pass selects the old copy in
       the cycle after the shift, so the new copy is loaded into the old one
       in the cycle after a pass instead of at the shift. Read selects,
       write enables and write selects come from registered one-hot copies,
       one for each bank and group of 8 lanes. The 8-cycle loop and the
       merge in row order are unchanged. A later clock for the macros
       alone, tried on run r08's placement, only traded the setup misses
       for hold misses on the same writes.
     - All bench runs pass at ``PORTS`` = 1, with 279 cycles a position
       (with the old copy loaded at the shift, ``workload`` and ``frames``
       fail). Global-route timing of the next run: pending.

Review of the loop change
=========================

The change that closes S11 alters the message loop, so the changed plan was
reviewed again in the same way, from the requirements and the plan alone.
The review worked a column's three edges through cycles 0 to 9, the pass
boundary with empty, skipped and flush slots and a late beat, a new
position's first pass, decided edges, two ports and resets in mid-pass. It
found no functional fault in the loop. Its findings were in the plan's text
and figures, and each fix below is now in ``plan.rst``.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - The plan defined a pass's end only as 8 cycles after its last read,
       so a pass after the sixth flush shift, with no read, would never end
       and the next shift would never come.
     - medium
     - The plan states that a shift which leaves every slot empty starts no
       pass and loads nothing (the sequencer starts a pass only when a slot
       group is occupied).
     - ``frames`` (a drain at a frame end, followed by further frames).
   * - C2
     - The one-hot row copies, read-select copies and flag copies have equal
       inputs, and a flat synthesis would merge each set into one flop,
       bringing the fanout back into cycles 0 and 1.
     - medium
     - Every copy carries a keep attribute; the plan says so.
     - Flat synthesis of the flow: 48 read-select, 72 row-select and 72
       load flag copies kept.
   * - C3
     - The text named the old-copy load both "at the pass end" and "after
       the pass", which in steady state name the same cycle, and a load
       taken from the registered shift flag would come a cycle too late.
     - low
     - The plan gives the cycles by number: last read in ``L``, load at the
       edge that ends ``L+9``, earliest shift in ``L+10``.
     - All bench runs bit-exact (with the load at the shift, ``workload``
       and ``frames`` fail).
   * - C4
     - With three ports the last command of a pass would merge after the
       old-copy load.
     - low
     - None in the design, since ``PORTS`` is 1 or 2 (R4); the plan names
       this as a further reason.
     - Not applicable.
   * - C5
     - The reset section did not say that a decoder reset cancels commands
       in flight, so a stale merge could land in a row of the first position
       after the reset.
     - low
     - The plan states that the reset clears the stage valid flags, the
       registered write enables, the merge-hit flags and a pending load, as
       the RTL does.
     - ``decoder_reset`` (reset in mid-position, bit-exact after
       realignment).
   * - C6
     - The plan's cell and flop figures for the change did not add up.
     - low
     - A table by unit from ``make cells`` before and after the change.
     - ``make cells``.

Review of the two-port derivative
=================================

The plan's section on the two-port derivative was reviewed in the same way,
against the requirements and the plan alone, across normal operation, limits
and mode changes, and budgets. It reported four cases. Two of them (D2 and
D3) were checked against the specification of the built block and do not
occur there.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix, or why none
     - covered by
   * - D1
     - Once the chip's revised floorplan is approved it needs the south-edge
       payload pins and the 470/445 ps budgets, but only the single-port
       slice has a revision B, and 72 of those carry 279 Gb/s coded.
     - high
     - The derivative keeps revision B's room: no macro or pin on the east
       half of the south edge, and free rows in the south-east for cloned
       payload flops. Its south-west LLR pair is stacked so that the south
       message row ends west of the middle. Revision B of the derivative
       follows its own sign-off.
     - The floorplan check of the derivative holds the south edge's east
       half free of macros and pins, and fails on a macro planted there
       (``make test-check-floorplan``). ``make south-pin-trial`` spread the
       67 payload pins over 3,007 free M5 tracks from x = 171.2 to 327.4 um
       and routed the whole block globally without overflow (run r27).
   * - D2
     - A source that runs ahead writes all 15 beats of the next position
       while the previous one is still in slot 0, so its last payload word
       leaves 26 cycles after six shifts plus 16 (two ports).
     - high, as stated
     - None needed: the interface holds ``llr_ready`` low after a
       position's first beat until the shift that brings it into slot 0, so
       no beat after the first can arrive a pass early.
     - The latency assertion on every position in every bench run, now at
       both port counts. The worst at two ports is 746 cycles against
       6 x 144 + 16 = 880 (``make function-2port``).
   * - D3
     - ``hresetn`` during a pending commit returns the staging copy to its
       defaults while the decoder may still see the request for up to two
       ``clk`` cycles, so a shift could load a mixed set.
     - medium, as stated
     - None needed: the staging set returns to its defaults only after four
       ``hclk`` cycles of reset, by when the decoder has seen the request
       fall (3.6 ns against 8 ns), and ``hresetn`` must be held for four
       cycles. The number of shifts a reset takes does not depend on
       ``PORTS``.
     - ``commit_reset`` and ``bus_reset`` pass at both port counts (``make
       function``, ``make function-2port``).
   * - D4
     - Two termination positions follow every ``L`` data positions and each
       takes a full pass, so 72 two-port slices carry 432 x L / (L + 2) Gb/s
       of payload: 384 Gb/s at ``L`` = 16, under 400.
     - medium
     - The plan states the payload rate with termination, and the
       integration notes give ``L`` of 25 or more for 400 Gb/s at 72 slices
       (415 Gb/s at the default ``L`` = 50).
     - The integration notes (throughput and termination spacing), and the
       workload run at two ports: 144 cycles a position.
