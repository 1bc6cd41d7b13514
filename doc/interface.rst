====================
ldpc_slice interface
====================

This page gives everything that can be seen at the ports of ``ldpc_slice``:
the two streaming ports, the AHB-Lite registers, the resets and the test
ports. The decoding itself is specified in ``plan.rst``.

Ports
=====

========================  =====  =====  ======================================================
port                      dir    width  function
========================  =====  =====  ======================================================
``clk``                   in     1      decoder clock, 1.125 GHz
``rst_n``                 in     1      decoder reset, active low, asynchronous assertion
``hclk``                  in     1      AHB clock, 500 MHz, asynchronous to ``clk``
``hresetn``               in     1      AHB reset, active low, synchronous to ``hclk``
``llr_valid``             in     1      LLR beat valid
``llr_ready``             out    1      LLR beat taken when high with ``llr_valid``
``llr_frame_start``       in     1      beat is the first of a frame
``llr_data``              in     256    64 channel indices, index ``i`` in bits ``4i+3:4i``
``payload_valid``         out    1      payload word valid
``payload_ready``         in     1      payload word taken when high with ``payload_valid``
``payload_last``          out    1      word is column 11 of a position
``payload_data``          out    64     decided bits, bit ``i`` for variable ``i``
``hsel`` ... ``hrdata``   ...    ...    AHB-Lite slave, see below
``scan_en``               in     1      scan shift enable
``test_mode``             in     1      test mode, bypasses the reset synchronizers
``scan_in``               in     16     scan chain inputs
``scan_out``              out    16     scan chain outputs
========================  =====  =====  ======================================================

The LLR and payload ports are timed on ``clk`` and the AHB ports on ``hclk``.

LLR input
=========

A transfer happens on a rising edge of ``clk`` with ``llr_valid`` and
``llr_ready`` both high. A position is 15 beats, beat ``j`` carrying column
``j``. A frame is ``L`` data positions and then T1 and T2, where ``L`` is the
active ``TERM_SPACING``. The first beat of a frame carries
``llr_frame_start``.

The writer counts beats and positions. ``llr_frame_start`` on a position's
first beat starts a new frame at position 0, whatever the count. On any other
beat it is ignored. After T2 the count starts a new frame by itself.

``llr_ready`` does not depend on ``llr_valid``. It is low

* while the decoder is in reset (from the assertion of ``rst_n``, without a
  clock edge),
* after the first beat of a position has been taken, until that position
  has entered the window (see the window shift in ``plan.rst``),
* for a cycle at a time while the writer waits for a macro cycle.

After a decoder reset the writer takes and drops every beat until one
carries ``llr_frame_start``, which becomes beat 0 of position 0 of a frame.
Payload indices of T1 and T2 are replaced by 15 and the beats are otherwise
taken as usual.

Payload output
==============

A transfer happens on a rising edge of ``clk`` with ``payload_valid`` and
``payload_ready`` both high. Each data position gives 12 words, columns 0 to
11 in order, and ``payload_last`` is high with the twelfth and low whenever
``payload_valid`` is low. T1, T2 and empty positions give none. Once ``payload_valid`` is high it stays high, with the
same data, until the word is taken, unless ``rst_n`` is asserted, which drops
it at once and discards the buffer.

The last word of a position is offered before the sixth window shift after
the position's last LLR beat. The shift needs the first beat of the next
position, so the shifts can be seen at the ports. After a position's first
beat ``llr_ready`` stays low until the shift that brings the position into
slot 0, and it is high again in the cycle after that shift.

Registers
=========

The AHB-Lite slave takes word transfers only. Every OKAY response has zero
wait states, except a write to ``COMMAND``, which takes one. The request that
it makes is then up before the next transfer's address phase, so a staging
write right after a ``COMMIT`` is refused as it must be. A transfer is taken when ``hsel``, ``htrans[1]`` and
``hready`` are high. ``hburst``, ``hprot`` and ``hmastlock`` are ignored, so a
burst is a series of single transfers. Read data is driven in the data
phase, and a write takes effect at the end of its data phase, so a read right
after a write to the same register returns the written value.

An ERROR response takes two cycles, the first with ``hreadyout`` low, as
AHB-Lite requires. The response is decided from the address phase alone and
comes from registers, because the AHB budgets leave no time for a path from
``hwdata`` to ``hresp``. A transfer gets ERROR, and changes nothing, when

* ``hsize`` is not 2 (word) or ``haddr[1:0]`` is not 0,
* the address is not in the map below,
* it writes a read-only register,
* it writes a staging register (``TERM_SPACING`` or a table word) while a
  commit is pending, or
* it writes ``COMMAND`` while a commit or a snapshot is pending.

The pending bits are those of the address phase. A write of 0 to
``TERM_SPACING`` stores 1.

Register map
------------

===========  =====================  ======  ============  ====================================
address      register               access  reset         contents
===========  =====================  ======  ============  ====================================
0x000        ``ID``                 RO      0x4C445043    block identifier ("LDPC")
0x004        ``CONFIG``             RO      PORTS         bits 1:0 ``PORTS``
0x008        ``CONTROL``            RW      0             bit 0 ``FLUSH``
0x00C        ``COMMAND``            WO      --            bit 0 ``COMMIT``, bit 1 ``SNAPSHOT``;
                                                          reads as 0
0x010        ``STATUS``             RO      see below     bit 0 ``COMMIT_PENDING``, bit 1
                                                          ``SNAPSHOT_PENDING``, bit 2
                                                          ``DEFAULT_SET``, bit 3
                                                          ``WINDOW_EMPTY``
0x014        ``TERM_SPACING``       RW      50            bits 9:0 data positions per frame,
                                                          1 to 1023
0x020        ``CORRECTED_BITS``     RO      0             counter, as of the last snapshot
0x024        ``DECODED_POSITIONS``  RO      0             counter, as of the last snapshot
0x100+0x20s  ``CHAN_RECON0`` (s)    RW      default       entries 0 to 5, entry ``e`` in bits
                                                          ``5e+4:5e``, two's complement
0x104+0x20s  ``CHAN_RECON1`` (s)    RW      default       entries 6 to 11, the same way
0x108+0x20s  ``CHAN_RECON2`` (s)    RW      default       entries 12 to 15, the same way
0x10C+0x20s  ``MSG_RECON`` (s)      RW      default       label ``a`` in bits ``4a+3:4a``
0x110+0x20s  ``THRESHOLDS`` (s)     RW      default       ``T1`` in 5:0, ``T2`` in 11:6,
                                                          ``T3`` in 17:12
0x114+0x20s  ``RELABEL`` (s)        RW      default       min label ``a`` gives bits
                                                          ``2a+1:2a``
===========  =====================  ======  ============  ====================================

The table words exist for slots ``s`` = 0 to 5 (0x100 to 0x1B4). Bits that a
register does not define read as 0 and are not stored. The default table
words are those of ``plan.rst``, which gives these reset values for every
slot:

================  ==========
register          reset
================  ==========
``CHAN_RECON0``   0x379BD671
``CHAN_RECON1``   0x0E5187FD
``CHAN_RECON2``   0x0007B569
``MSG_RECON``     0x0000E841
``THRESHOLDS``    0x0000D1C3
``RELABEL``       0x000000E4
================  ==========

``STATUS`` bits:

* ``COMMIT_PENDING`` is 1 from a ``COMMIT`` write until the decoder's
  acknowledge has been seen to fall again. ``DEFAULT_SET`` has fallen by the
  time ``COMMIT_PENDING`` reads 0 after a commit.
* ``SNAPSHOT_PENDING`` is 1 from a ``SNAPSHOT`` write until the counters have
  been copied into ``CORRECTED_BITS`` and ``DECODED_POSITIONS``.
* ``DEFAULT_SET`` is 1 while the decoder runs on the default set, from its
  reset until its first commit. It reads 1 after both resets.
* ``WINDOW_EMPTY`` is 1 while the window holds no position.
* ``hresetn`` alone does not change ``DEFAULT_SET`` or ``WINDOW_EMPTY``.

A read of ``STATUS`` returns the bits as they stand in its data phase.
``DEFAULT_SET`` and ``WINDOW_EMPTY`` come through two-flop synchronizers and lag the decoder by up to
three ``hclk`` cycles. ``WINDOW_EMPTY`` is registered on ``clk`` before its
synchronizer, so it lags by one ``clk`` cycle more.

Commit
------

Software writes the staging set, then writes ``COMMAND.COMMIT``. The
decoder copies the whole staging set, ``TERM_SPACING`` included, into its
active set at the next table point (``plan.rst``), and ``COMMIT_PENDING``
falls a few cycles after that. The staging words are locked, and writes to
them refused, until it has fallen. Reads of the staging words always return
the staging values, never the active ones.

A commit needs no traffic. With the window idle it is served at once.

Snapshot
--------

``COMMAND.SNAPSHOT`` captures both counters in one ``clk`` cycle, so a
payload handshake is counted in both or in neither. When
``SNAPSHOT_PENDING`` falls, ``CORRECTED_BITS`` and ``DECODED_POSITIONS`` hold
the captured values, and they hold them until the next snapshot or
``hresetn``.

Requests that meet
==================

===============================================  ======================================================
case                                             outcome
===============================================  ======================================================
staging write while a commit is pending          ERROR, staging unchanged
``COMMAND`` write while either is pending        ERROR, the pending requests go on
``COMMIT`` and ``SNAPSHOT`` in one write         both start; they are independent
snapshot in the cycle of a payload handshake     the handshake is in both counters or in neither
``rst_n`` while a commit is pending              the decoder loads the defaults; the request, still
                                                 up, is served again from the unchanged staging set
``rst_n`` after a commit has been loaded         the active set returns to the defaults and
                                                 ``DEFAULT_SET`` rises; software must commit again
``hresetn`` while a commit is pending            the request falls at once; the active set is either
                                                 the old set or the whole staging set, never a mix;
                                                 staging returns to the defaults four cycles later
``hresetn`` while a snapshot is pending          the request falls; the counter copies read 0
``rst_n`` while a snapshot is pending            a snapshot that the decoder has taken completes with
                                                 the counters from before the reset; one not yet taken
                                                 is served after the reset with the cleared counters
``FLUSH`` set while a frame is incomplete        no empty position enters until its T2 has arrived
``FLUSH`` set and a first beat arrives           the beat's position enters; data always goes first
read and write of one register in a row          the read returns the written value
===============================================  ======================================================

Resets
======

====================  ===============================================  =========================================
reset                 decoder domain (``clk``)                         AHB domain (``hclk``)
====================  ===============================================  =========================================
``rst_n`` alone       window, decision buffer and counters cleared;    unchanged; ``DEFAULT_SET`` rises
                      active set and ``TERM_SPACING`` to defaults;
                      writer drops beats until a frame start;
                      ``llr_ready`` and ``payload_valid`` low at once
``hresetn`` alone     keeps running on its active set                  registers to defaults; staging after four
                                                                       cycles; ``hreadyout`` high during reset
====================  ===============================================  =========================================

``rst_n`` must be held low across at least two rising edges of ``clk``.

No port accepts a transfer while the logic behind it is in reset. The first
cycle after either reset ends takes a transfer. For ``rst_n`` that is the
third rising edge of ``clk`` after ``rst_n`` rises (the fourth if the rise
falls in the setup window of the first).

Test ports
==========

In the ``shift`` mode ``scan_en`` and ``test_mode`` are high and both clocks
run at 100 MHz. ``scan_out`` is low in the RTL and is driven by the chains
after scan insertion. In functional operation ``scan_en`` and ``test_mode``
must be low.
