=======================
ldpc_slice integration
=======================

``ldpc_slice`` goes into the DSP as a hard block of 290.574 x 181.710 um,
72 times. It has one supply pair, two asynchronous clocks and 458 signal
pins, all on the west, east and north edges in revision A. This page lists
what the chip needs to place, connect, time, test and power it. The ports'
behaviour is specified in ``interface.rst`` and the block itself in
``plan.rst``.

Views
=====

``make views`` writes the views of revision A from ``build/flow`` into
``build/flow/handoff``, and ``make views-revb`` writes those of revision B
from ``build/revb`` into ``build/revb/handoff`` by the same rules.

==========================  ===============================================================
file                        contents
==========================  ===============================================================
``ldpc_slice.gds``          layout, as streamed by the flow
``ldpc_slice.lef``          abstract: pins, supply straps, and on each of M1 to M7 one
                            L-shaped obstruction over the outline less the keep-out, which
                            takes in the macros. An ``OVERLAP`` polygon of the same shape
                            gives the footprint. M8 and M9 are free.
``ldpc_slice_slow.lib``     timing model at SS, 0.63 V, 100 C
``ldpc_slice_fast.lib``     timing model at FF
``ldpc_slice.v``            final netlist, without fill and tap cells
``ldpc_slice.spef``         parasitics of the final layout. The kit has one set of
                            extraction rules, so the same file serves both corners.
``ldpc_slice_func.sdc``     constraints of the functional mode, resolved to numbers
``ldpc_slice_shift.sdc``    constraints of the scan shift mode, resolved to numbers
``ldpc_slice_chains.txt``   scan order of each chain, from ``scan_in`` to ``scan_out``
==========================  ===============================================================

Each timing model is written in a session of its own corner, with the
driving cells left out of the constraints. A driver on the clock pin would
otherwise be counted in every arc, and the chip counts its own. The models
carry the block's clock insertion delay (see `Clocks`_), so the chip
balances its tree to the clock pins with them. They are written in the
functional mode, so ``scan_en`` and ``test_mode``, which it holds at 0, have
no arcs. Neither have the AHB inputs that the block does not read
(``hburst``, ``hprot``, ``hmastlock``, ``htrans[0]``, ``hwdata[31:30]``).

Note that the models carry no derate, because OpenSTA writes them without the
constraints' derates. The chip must apply its own on-chip variation to their
arcs, 5% as the block was timed. For example, on run r10's layout at the slow
corner and 4 fF the model gives ``payload_valid`` 835 ps after the rising edge at ``clk``. The
block's own timing, without the driver on ``clk``, gives 843 ps without
derates and 885 ps with them.

The SDC files stand alone. They need only the netlist and the Liberty views,
and all their numbers are resolved. Each port delay is given against the
register whose clock arrival is nearest the mean of its clock at both
corners (``-reference_pin``), which is how the budgets below are counted.
The one exception is ``rst_n``, whose delay counts from the clock pin.
The head of each file gives the mean arrivals in that layout.

Pins
====

Pins are 0.024 um wide and 0.2 um deep, on the centre line of a track. The
west and east pins are on M4 and the north pins on M5. Within a group the
order follows the bit index. The LEF of each revision gives the exact
places, and the figures below are those of revision A.

=======================================================  =====  =====  ==================
pins, in order from the first                            edge   layer  span (um)
=======================================================  =====  =====  ==================
``llr_valid``, ``llr_ready``, ``llr_frame_start``,       west   M4     y = 52.9 to 128.8,
``llr_data[0]`` to ``llr_data[255]``                                   south to north
``payload_valid``, ``payload_ready``, ``payload_last``,  east   M4     y = 18.2 to 72.7,
``payload_data[0]`` to ``payload_data[63]``                            south to north
``rst_n``, ``scan_en``, ``test_mode``, ``scan_in[0]``    north  M5     x = 133.5 to 140.3,
to ``scan_in[15]``, ``scan_out[0]`` to ``scan_out[15]``                west to east
``clk``                                                  north  M5     x = 145.3
``hclk``, ``hresetn``, ``hsel``, ``haddr``, ``htrans``,  north  M5     x = 209.1 to 227.5,
``hwrite``, ``hsize``, ``hburst``, ``hprot``,                          west to east
``hmastlock``, ``hwdata``, ``hready``, ``hreadyout``,
``hresp``, ``hrdata``
=======================================================  =====  =====  ==================

The keep-out for the die's process and temperature monitor takes the
north-east corner of the block from (232.470, 136.350) um to the corner. It
holds no pins, cells or straps, and the abstract leaves it free on every
layer. A placer takes the L-shaped footprint from the ``OVERLAP`` layer,
which the kit's technology LEF has only as a comment, so the chip's
technology LEF must define it. Without it OpenROAD reads the abstract with a
warning (ODB-0176) and takes the rectangular outline as the footprint.

Revision B moves the 67 payload pins to the east half of the south edge and
leaves the others where revision A has them. The revision B LEF is the
reference for their places.

=======================================================  ================  =====  ==================
pins, in order from the first                            edge              layer  span (um)
=======================================================  ================  =====  ==================
``payload_valid``, ``payload_ready``, ``payload_last``,  south, east half  M5     x = 231.1 to 285.6,
``payload_data[0]`` to ``payload_data[63]``                                       west to east
other pins                                               as revision A
=======================================================  ================  =====  ==================

Clocks
======

=========  ===========  ===========  ======================  ======================
clock      func         shift        insertion, slow (ps)    insertion, fast (ps)
=========  ===========  ===========  ======================  ======================
``clk``    889 ps       10 ns        311 to 441              194 to 295
``hclk``   2.0 ns       10 ns        165 to 201              97 to 116
=========  ===========  ===========  ======================  ======================

Each clock enters on the pin of its own name. The insertion delays are the
rising-edge ``min_clock_tree_path`` and ``max_clock_tree_path`` of the
revision A models of run r28's database, from the pin to the register clock pins. A new database
gives new figures, and its models are the reference.

The two clocks are asynchronous, and the chip need not relate them. ``hclk``
may stop between AHB transfers. The decoder runs on, and a pending commit or
snapshot completes once ``hclk`` runs again. The
crossings are all inside the block and go through a synchronizer or a
four-phase handshake (``plan.rst``, Crossings). No path runs from one clock
to the other through the pins.

The block was timed with 27 ps of setup and 8 ps of hold uncertainty, 5%
on-chip variation on cells and nets, and 10% on the macros.

Resets
======

``rst_n`` is asserted asynchronously and released inside the block through a
two-flop synchronizer on ``clk``, so the chip may release it at any time.
The block bounds the path from the pin to the synchronizer and to the gates of
``llr_ready`` and ``payload_valid`` to one ``clk`` period, counted from the
pin. The gates make ``llr_ready`` and ``payload_valid`` depend on ``rst_n``
without a clock, which the models show as a combinational arc.

``rst_n`` must be held low across at least two rising edges of ``clk``.

``hresetn`` must be released synchronously to ``hclk`` by the fabric and held
for at least four ``hclk`` cycles (``plan.rst``, AHB reset). It is timed as
an AHB input. At power-up, ``hresetn`` must be held for its four ``hclk``
cycles, with ``hclk`` running, before ``rst_n`` is released.

In test mode the reset synchronizers are bypassed, and the tester drives
``rst_n`` as a ``clk`` input.

Scan and test mode
==================

The block has 16 scan chains, stitched after the clock tree in the order
that ``ldpc_slice_chains.txt`` gives.

=========  ==========  ========================================
chains     clock       flops (revision A database)
=========  ==========  ========================================
0 to 14    ``clk``     1,441 to 1,456 a chain
15         ``hclk``    835
=========  ==========  ========================================

To shift, the tester holds ``scan_en`` and ``test_mode`` high and runs both
clocks at 100 MHz. In functional operation both pins must be low. The clock
gates pass the clock while ``scan_en`` is high.

The scan flops have only an inverted output, so each stage inverts. A chain
of odd length delivers the bit on ``scan_out`` inverted, ``N`` cycles after it
entered ``scan_in``, where ``N`` is the chain's length. For example, chain 1
of revision A has 1,451 flops, so a 1 shifted in comes out as a 0, and chain
3 with 1,456 flops returns it unchanged. Revision B adds 8 flops to chain 11
(1,450 to 1,458). ``scripts/scan_shift.py`` checks this on the final netlist
of each revision for all 16 chains.

Note that OpenSTA passes no clock through a clock gate whose SE is held
high. A run of ``ldpc_slice_shift.sdc`` in OpenSTA therefore leaves the gated
flops without a clock (29,641 unconstrained endpoints on run r10's layout,
29,483 of them on flops behind a gate), while sign-off times them.

Power
=====

The supply pins are the M7 straps, ``VDD`` and ``VSS``, which run north to
south. Each strap is 0.544 um wide, and a ``VSS`` and ``VDD`` pair, 0.096 um
apart, repeats every 5.44 um (53 straps of each net). The first pair has
``VSS`` centred at x = 3.088 um and ``VDD`` at 3.728 um. The straps
east of the keep-out's west edge end at its south edge. The chip's grid is
expected to join them from M8 as ``plan.rst`` (Power) assumes.

The static drop of the block and that of the chip add, so the limit of 3% of
the supply on each rail is divided between the two levels. The block's drop
is measured from its own M7 feed points, which are listed in
``signoff/ldpc_slice.feed.toml``, with each point taken as an ideal source.
That measured drop is the block's share, and the chip gets the rest of the
3% for its own drop from the bumps to those feed points. Both revisions have
the same grid and the same drop (run r28, TT at 0.70 V, with the workload's
activity and 3 mW and 5 mW for each macro, so these are estimates):

======  ====================  =====================================
rail    block, measured       left to the chip, bumps to feed points
======  ====================  =====================================
VDD     2.24% (15.7 mV)       0.76% (5.3 mV)
VSS     1.91% (13.4 mV)       1.09% (7.6 mV)
======  ====================  =====================================

The chip's grid must therefore hold its drop to the block's feed points
within 5.3 mV on ``VDD`` and 7.6 mV on ``VSS`` at the block's current, which is
about 343 mA at 239.9 mW. If the block's activity or grid changes, its share
is measured again and the chip's share follows.

Timing budgets
==============

The budgets count from the mean clock arrival at the block's registers. Each
port is driven by a BUFx4 and loaded with 4 fF. Revision B raises two of them
and keeps the others.

=========================================  =====  ========================  ==============
ports                                      clock  revision A (func)         revision B
=========================================  =====  ========================  ==============
``llr_valid``, ``llr_frame_start``,        clk    input 355 ps, min 0       input 445 ps
``llr_data``
``llr_ready``                              clk    output 355 ps, min 0      unchanged
``payload_valid``, ``payload_last``,       clk    output 355 ps, min 0      output 470 ps
``payload_data``
``payload_ready``                          clk    input 355 ps, min 0       unchanged
AHB inputs, ``hresetn``                    hclk   input 1.0 ns, min 0       unchanged
``hreadyout``, ``hresp``, ``hrdata``       hclk   output 1.0 ns, min 0      unchanged
``scan_in``, ``scan_out`` (chains 0-14)    clk    444.5 ps, min 0           unchanged
``scan_in``, ``scan_out`` (chain 15)       hclk   1.0 ns, min 0             unchanged
``rst_n``                                  clk    889 ps from the pin,      unchanged
                                                  no hold
every port in shift                        both   4.0 ns, min 0             unchanged
=========================================  =====  ========================  ==============

The scan ports carry nothing in functional mode, but the first and last flop
of each chain are still timed against them, so they take half the period of
the chain's clock.

Throughput and termination spacing
==================================

A slice decodes one position a pass. The single-port block takes 279 cycles
a position and the two-port derivative (``ldpc_slice_2port``, see
``plan.rst``) 144 cycles, which at 1.125 GHz is 3.87 and 7.5 Gb/s coded. Each
data position carries 768 payload bits, but the two termination positions
that follow every ``TERM_SPACING`` = ``L`` data positions take a pass each and
carry none. A two-port slice therefore delivers 6.0 x L / (L + 2) Gb/s of
payload, and 72 of them deliver 432 x L / (L + 2) Gb/s:

========  ================================  ==================================
``L``     72 two-port slices (Gb/s)         72 single-port slices (Gb/s)
========  ================================  ==================================
16        384                               192
25        400                               200
50        415                               208
========  ================================  ==================================

A 400G DSP of 72 slices must therefore use the two-port derivative with
``L`` of 25 or more. The default of 50 leaves 3.8% of margin. The single-port
block carries half these rates and serves only where 72 slices need no more
than about 200 Gb/s.

Estimates
=========

Both SRAM masters come with a typical view only, which the block uses at
both corners under a 10% derate. Any timing or power figure that includes
the macros is therefore an estimate. The timing models contain only the
paths from and to the pins, and none of those pass through a macro.
