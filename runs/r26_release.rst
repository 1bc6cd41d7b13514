Run r26: the release run of 1.1, both revisions signed off in one make signoff
===============================================================================

``make signoff THREADS=7 RECORD=--record`` in a clean clone of commit
69b4d0a, laid beside the working checkout, on an empty build folder, on the
faster machine. Nothing was started or stopped by hand while it ran. It
ended after 3 h 16 min with exit status 0, with ``SIGNOFF PASS`` for
``ldpc_slice`` and for ``ldpc_slice_revb``, the lock compared in both, every
own check of both revisions passed and both sets of hand-off views written.
Peak memory was 21,371 MB by the router's own count, in revision B's route. The commit is tagged
``v1.1``.

Both final layouts are those of the earlier runs exactly: the netlists are
identical to run r23's (revision A) and run r25's (revision B), the SPEF
files differ only in their date line, and the layout pictures are
byte-identical to ``r17_final.png`` and ``r25_revb_final.png``. Every
figure below therefore equals the one that the README gave before.

Time line
---------

==========================================  ==========  ==========
step                                        start       length
==========================================  ==========  ==========
revision A, synthesis to GDS                00:55       1 h 23 min
revision A sign-off (``-j 8``)              02:18       64 min
revision A own checks and views             03:23       14 min
revision B, ECO to GDS (beside the above)   02:18       43 min
revision B sign-off (``-j 8``)              03:01       61 min
revision B own checks                       04:02       9 min
==========================================  ==========  ==========

Judging revision B as soon as it is built, beside revision A's sign-off,
took about an hour off the one-after-the-other order of run r17 (4 h 13
min).

Revision A stages:

=========================  ===========  =====================================================
stage                      time         result
=========================  ===========  =====================================================
synthesis                  95 s         94,752 cells
scan swap to power grid    2 min 41 s
global placement           13 min 29 s  7 threads
detailed placement         3 min 49 s
clock tree, scan stitch,   4 min 30 s
repair
global route               9 min 50 s
detailed route             18 min 29 s  0 violations; 19,359 MB peak at 14 threads
timing ECO repair          4 min 51 s
ECO reroute, whole block   20 min 22 s  0 violations; 20,508 MB peak at 14 threads
final                      3 min 9 s
=========================  ===========  =====================================================

Revision B stages:

=========================  ===========  =====================================================
stage                      time         result
=========================  ===========  =====================================================
ECO                        5 min 28 s   244 cells added, 69 moved, 16 removed
route                      29 min 51 s  0 violations; 21,371 MB peak at 7 threads, beside
                                        revision A's sign-off; every clock wire kept
hold stage                 3 min 25 s   ``before: worst setup 11.8 ps, worst hold 4.6 ps``,
                                        no swap needed
final                      3 min 22 s
=========================  ===========  =====================================================

Revision A
----------

``signoff run signoff/ldpc_slice.toml -j 8 --record``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        36 of 36 items passed, 2138 s
    PASS  ir           2 of 2 items passed, 3794 s
    PASS  routing      5 of 5 items passed, 3859 s
    figures: ... cell_area_um2=17934 wire_length_um=1.2775e+06 power_mw=239.89 period_ns=0.889
             setup_slack_ns=0.016216 hold_slack_ns=0.003486 timed_endpoints=99035 ...
    SIGNOFF PASS ldpc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup +16.2 ps at SS (``llr_valid`` to ``u_llr_writer.ready_q``), hold
+3.5 ps at FF, IR drop 2.24% on VDD (15.7 mV) and 1.91% on VSS (13.4 mV),
power 239.9 mW at TT.

Own checks: floorplan and scan targets, SLVT share (3.6% of cells, 3,930
of 107,876), the clock report after the tree and on the final layout, the
scan shift through all 16 chains and the four-state simulation all passed.
Final-layout clock report with the extracted parasitics::

    clock  corner sinks        count      min     mean      max     skew
    clk    slow   registers    21736    334.1    385.6    423.1     89.0
    clk    fast   registers    21736    200.7    228.5    249.9     49.2
    hclk   slow   registers      835    189.5    195.6    207.2     17.8
    hclk   fast   registers      835    107.4    111.1    122.8     15.5
    PASS port registers payload clk slow: 136 registers, 359.4 to 393.4 ps (skew 34.0), at most 26.2 ps from the clock's mean of 385.6 (limit 30.0)

Revision B
----------

``signoff run signoff/ldpc_slice_revb.toml -D revb=build/revb -j 8 --record``::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       5 of 5 items passed, 329 s
    PASS  slack        36 of 36 items passed, 1531 s
    PASS  lvs          7 of 7 items passed, 1682 s
    PASS  drc          3 of 3 items passed, 1777 s
    PASS  ir           2 of 2 items passed, 3609 s
    PASS  routing      5 of 5 items passed, 3674 s
    figures: ... cell_area_um2=17960 wire_length_um=1.2859e+06 power_mw=239.88 setup_slack_ns=0.010321
             hold_slack_ns=0.004558 timed_endpoints=99067 ... eco_cells_pct=0.33034
    SIGNOFF PASS ldpc_slice_revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Setup +10.3 ps at SS (``llr_valid`` to ``u_llr_writer.in_accept``), hold
+4.6 ps at FF, IR drop 2.24% on VDD and 1.91% on VSS, power 239.9 mW at TT.
The count is 29 here against 30 in run r25 because ``--record`` writes the
figures to ``runs/signoff.csv`` in place of comparing them.

Own checks of revision B::

    PASS clock wires: 8007 nets with revision A's wire shapes exactly; 2 nets with new flops keep all 217 of theirs and add 62
    PASS cells added or moved: 244 added and 69 moved of 112491, 0.28% (limit 3%); 16 removed
    PASS clock clearance: 323 cells added, moved or resized keep their M1 and M2 metal clear of every clock wire
    PASS new flops: 8 new flops, each on a revision A clock net and a chain; revision A's chains keep their order
    check_revb_sdc: all passed
    clock  corner sinks        count      min     mean      max     skew
    clk    slow   registers    21744    332.2    381.1    418.2     86.0
    clk    fast   registers    21744    199.7    225.8    246.9     47.2
    hclk   slow   registers      835    187.8    194.1    206.7     18.9
    hclk   fast   registers      835    106.8    110.3    122.5     15.8
    PASS port registers payload clk slow: 144 registers, 355.5 to 390.5 ps (skew 35.0), at most 25.6 ps from the clock's mean of 381.1 (limit 30.0)
    SCAN SHIFT PASS (202 s)
    FOUR STATE PASS (28 s)
    PASS slvt share: 3.7% of cells (3989 of 108104, limit 35%)

Hand-off views
--------------

Both sets were written (GDS, abstract LEF, Liberty at SS and FF, netlist,
SPEF, SDC of both modes, scan chains). The clock insertion delays in the
Liberty models are those of ``doc/integration.rst`` (revision A, rising
edge: ``clk`` 294 to 406 ps at SS and 187 to 273 ps at FF, ``hclk`` 165 to
190 and 97 to 116 ps). Revision B's are up to 3.2 ps shorter.

Why revision B's clock nets read less capacitance
-------------------------------------------------

Every clock net of revision B reads about 3.5% less capacitance than the
same net in revision A, although its wires are the same shapes. We compared
the two final layouts of this run. From the SPEF, summed over the 6,089
``clknet_*`` nets, the buffered nets of the tree:

==============================  ===========  ===========  =======
capacitance                     revision A   revision B   change
==============================  ===========  ===========  =======
total                           22.79 pF     22.01 pF     -3.4%
to ground                       10.44 pF     10.81 pF     +3.5%
coupling to other clock nets    3.23 pF      3.32 pF      +2.8%
coupling to signal nets         9.11 pF      7.88 pF      -13.5%
==============================  ===========  ===========  =======

From the DEF of each database, the length of signal wire that runs beside a
clock wire on the next track, by layer:

=====  ================  ===============  ===============
layer  clock wire        signal on the    signal on the
                         next track, A    next track, B
=====  ================  ===============  ===============
M2     16,957 um         4,348 um         3,334 um
M3     42,034 um         24,743 um        24,777 um
M4     44,347 um         28,515 um        19,021 um
M5     21,293 um         10,656 um        7,654 um
M6     2,806 um          1,832 um         1,639 um
=====  ================  ===============  ===============

The reroute of revision B leaves the track next to a kept clock wire empty
more often on M4 (a third less signal wire there), M5 and M2, and puts the
wires one or two tracks further out. The coupling to signal nets falls and
the clock nets get faster, which the sign-off of revision B includes. We
have not traced which part of the router's cost makes it keep away from the
held wires. The figures of run r25's databases are the same.

Planted faults
--------------

``make test-check-revb`` ran on this run's revision B database after the
release run had ended (12 min 3 s, exit status 0). The rule check passes
the database and fails every planted fault on its own item::

    revision B database: passes
    macro_moved: fails on macros as expected
    clock_buffer_moved: fails on clock tree as expected
    clock_sink_swapped: fails on clock tree as expected
    clock_wire_moved: fails on clock wires as expected
    cell_on_clock_via: fails on clock clearance as expected
    flop_unchained: fails on new flops as expected
    flop_new_leaf: fails on new flops as expected
    flop_stitched: passes new flops as expected
    cells_moved: fails on cells added or moved as expected
    pin_east: fails on pins as expected
    pin_west_half: fails on pins as expected
    pin_off_track: fails on pins as expected
    llr_pin_moved: fails on pins as expected

Not run
-------

The CI steps were not repeated inside this run. ``make mutant-proofs`` was
not run here.
