Run r28: both revisions laid out again on the mended RTL and signed off
======================================================================

The RTL of 9fdbc6a opens the commit window once the last slot group's column 0
has issued, and keeps the snapshot capture from changing in a decoder reset.
That changes the netlist, so revision A was laid out again from synthesis and
revision B redone on its final database.

How it ran
----------

A clean clone of 9fdbc6a, beside the working checkout, built revision A with
``make THREADS=7 ROUTE_THREADS=12 build/flow/6_final.gds`` on an empty build
folder. Its final report read -81.6 ps of setup (below). The clone was then
moved on to c9290e4, which adds the swap stage ``5_4_swap`` and changes no
input of the stages before it, and ``make signoff THREADS=7 ROUTE_THREADS=12
RECORD=--record`` ran there from ``5_4_swap`` on: final, GDS, both sign-offs,
every own check, revision B and both sets of views. The commits between
9fdbc6a and c9290e4 change only the bench, the mutant proofs, the documents,
the abstract step of the views and the swap stage. Nothing was started or
stopped by hand inside that ``make signoff``. Its exit status is 2, because
one own check fails (the clock report on the tree's estimate, below) and revision B's first verdict failed.

Revision A
----------

=========================  ===========  =====================================================
stage                      time         result
=========================  ===========  =====================================================
synthesis                  121 s        95,275 cells (``signoff`` size), was 94,752
scan swap to power grid    3 min 6 s
global placement           18 min 12 s  7 threads; +28.2 ps
detailed placement         4 min 54 s
clock tree, scan stitch,   6 min 10 s
repair
global route               12 min 9 s   -3.0 ps setup, +2.3 ps hold, no overflow
detailed route             26 min 3 s   0 violations; 20.2 GB peak at 12 threads
timing ECO repair          5 min 54 s   385 cells new, resized or moved
ECO reroute, whole block   25 min 48 s  0 violations; -81.6 ps setup, +7.0 ps hold
threshold-voltage swaps    6 min 35 s   20 cells; +10.6 ps setup, +7.0 ps hold
final                      4 min 21 s
=========================  ===========  =====================================================

The machine was slower than that of run r26: global placement took 1,092 s
against 809 s at the same 7 threads.

The ECO's setup loss
~~~~~~~~~~~~~~~~~~~~

The routed, extracted layout read -33.3 ps before the ECO, and +0.8 ps after
its repairs on their own parasitics, but -81.6 ps (TNS -219 ps, 7 endpoints)
once the changed nets were routed again::

    setup -81.6 u_port0.g_group[4].chan[53]$_DFF_P_/SI        holds: hold19892 hold19891
    setup -54.6 u_check_state.g_port[0].v2c_q[24]$_DFF_P_/D   holds: hold19880 hold15956
    setup -34.0 u_check_state.g_port[0].v2c_q[216]$_DFF_P_/D  holds: hold19880 hold15956
    hold19880 HB4xp67_ASAP7_75t_R -> 2: max_length20139/A wire20138/A

Every miss runs through hold cells of the ECO. ``scan_in[0]`` reaches the SI of
its chain's first flop through two HB4xp67 (181 and 105 ps), which left 130 ps
of hold there. Lane 7's ``v2c_q[0]`` feeds the message macros' write data and
the check state's merge through one net, and the HB4xp67 that the write data's
hold asked for sits on the shared part (152 ps, 69 ps of hold left at the
macros). The hold repair reads the nets of its new cells without parasitics
(EST-0027), so a hold cell that takes over a long wire reads too little delay
and the repair stacks more.

The new stage ``flow/swap.tcl`` tries the data cells of every path below
10 ps of setup in the next faster flavor, where the hold through the cell
stays at 5 ps or more. A flavor swap keeps the footprint and the pin shapes,
so no wire moves::

    before: worst setup -81.6 ps, worst hold 7.0 ps
    round 1: u_port0.g_group[4].chan[53]$_DFF_P_/SI setup -42.5 -> 2.3 ps: hold19891 HB4xp67_ASAP7_75t_R -> HB4xp67_ASAP7_75t_L, hold through it 108.0 ps
    round 1: u_check_state.g_port[0].v2c_q[24]$_DFF_P_/D setup 3.2 -> 18.1 ps: _108255_ OR3x1_ASAP7_75t_R -> OR3x1_ASAP7_75t_L, hold through it 107.7 ps
    after: 20 cells swapped; worst setup 10.6 ps, worst hold 7.0 ps

Sign-off
~~~~~~~~

``signoff run signoff/ldpc_slice.toml -j 8 --record``, 74 min::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        36 of 36 items passed, 2438 s
    PASS  ir           2 of 2 items passed, 3367 s
    PASS  routing      5 of 5 items passed, 4416 s
    figures: bench_ports=1 bench_cycles_per_position=279 synth_cells=95275 die_area_um2=52800 core_area_um2=51785
             cell_area_um2=17981 wire_length_um=1.2607e+06 power_mw=239.74 period_ns=0.889 setup_slack_ns=0.010649
             hold_slack_ns=0.006998 timed_endpoints=99043 ...
    SIGNOFF PASS ldpc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==========================  ==============================  ==============================
figure                      run r26 (v1.1)                  run r28
==========================  ==============================  ==============================
worst setup, SS             +16.2 ps (``llr_valid`` to      +10.6 ps (``in_frame_start`` to
                            ``ready_q``)                    LLR macro 1's ``wd_in[253]``)
worst hold, FF              +3.5 ps                         +7.0 ps (lane 13 to message
                                                            macro write data)
port registers, SS          26.2 ps from the mean           36.0 ps (limit 44.45)
clock-pin slew, TT          51.5 ps                         44.0 ps
worst slew, SS              288 ps                          308 ps (limit 320)
static drop                 2.24% VDD, 1.91% VSS            2.24% VDD, 1.91% VSS
power, TT, workload         239.9 mW                        239.7 mW
cell area                   17,933.6 um2                    17,980.6 um2
coverage                    654 lines, 275 of 276 branches  651 lines, 273 of 274 branches
mutants                     29 of 30, 19 of 20              29 of 30, 18 of 20
bench runs                  11                              12 (``paused_commit``)
==========================  ==============================  ==============================

The static drop and power figures rest on the SRAMs' typical views and are
estimates.

Own checks
~~~~~~~~~~

Pass: ``check-final`` (outline, keep-out with no cells, rows or straps,
22 macros, pin sides, 22,571 scan flops on 16 chains), ``check-vt`` (SLVT 3.7%
of cells, 3,977 of 108,606), ``clock-report-final``, ``scan-sim`` (all 16
chains) and ``four-state-sim``.

Fail: ``clock-report`` on the tree stage's database, whose parasitics are
estimated from placement::

    FAIL port registers payload clk slow: 136 registers, 384.2 to 424.5 ps (skew 40.4), at most 31.2 ps from the clock's mean of 415.4 (limit 30.0)

The same registers on the final, extracted layout::

    PASS port registers payload clk slow: 136 registers, 364.7 to 403.3 ps (skew 38.6), at most 29.3 ps from the clock's mean of 394.0 (limit 30.0)

The 30 ps is the project's own bar, below the 44.45 ps that ``signoff``
holds, and ``signoff`` clocks passes at 36.0 ps. The miss stands in
``signoff/pending``.

Clock latency at the registers of the final layout (``clock-report-final``):
``clk`` 394.0 ps mean and 79.3 ps skew at SS (233.2 and 58.6 at FF).

Revision B
----------

=========================  ===========  =====================================================
stage                      time         result
=========================  ===========  =====================================================
ECO                        6 min 10 s   250 cells new, resized or moved, 17 removed
route                      32 min 58 s  0 violations; 21.8 GB peak at 7 threads, beside
                                        revision A's sign-off; every clock wire kept
hold stage                 4 min 21 s   before: -2.9 ps setup, +8.6 ps hold; 7 setup swaps;
                                        after: +10.3 ps, +8.6 ps
final                      3 min 49 s
=========================  ===========  =====================================================

The same ``make signoff`` judged revision B with
``signoff run signoff/ldpc_slice_revb.toml -j 8 --record`` beside revision
A's checks::

    FAIL  frozen       4 of 5 items passed, 385 s
            fail listed: 1 frozen.except names that match no change: u_decision_unit.fill_pointer
    SIGNOFF FAIL ldpc_slice_revb (not signed off): 28 passed; failed: frozen; not applicable: antenna, rebuilt, levels, faults, record

On this layout the port repair leaves ``fill_pointer`` as it was. Commit
19fedc1 takes it out of the exceptions, and the same command on the same
database, run after ``make signoff`` had ended (65 min), gave::

    PASS  frozen       5 of 5 items passed, 401 s
    PASS  slack        36 of 36 items passed, 2128 s
    PASS  routing      5 of 5 items passed, 3879 s
    figures: ... cell_area_um2=18000 wire_length_um=1.2694e+06 power_mw=239.71 period_ns=0.889
             setup_slack_ns=0.010335 hold_slack_ns=0.008558 timed_endpoints=99075 ... eco_cells_pct=0.2561
    SIGNOFF PASS ldpc_slice_revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Worst setup is +10.3 ps (lane 7's ``v2c_q[0]`` into the check state), worst
hold +8.6 ps at FF, the worst output +12.3 ps (``payload_valid`` at its
470 ps budget), port registers 36.0 ps from the ``clk`` mean at SS, clock-pin
slew 42.2 ps at TT, static drop 2.24% and 1.91%. Every own check of revision
B passed: ``check-revb`` (176 cells added and 68 moved of 113,221, 0.22%,
17 removed; 7,992 clock nets with revision A's wire shapes exactly, the one
leaf with new flops keeping its 55 shapes and adding 55; 8 new flops on
existing leaves and chain 14; payload pins from x = 231.072 to 285.576 um),
``check-revb-sdc``, the clock report on its final layout (payload registers
within 28.5 ps, ``clk`` 390.2 ps mean and 76.6 ps skew at SS), the scan
shift through all 16 chains (22,579 flops), four-state and SLVT (3.7%, 4,005
of 108,765).

Hand-off views
--------------

Both revisions' views were written by the same ``make signoff``. The abstract
of each has, on every layer that the block uses (the six threshold-voltage
implants and M1 to M7), the same two rectangles, and an ``OVERLAP`` polygon::

    LAYER M7 ;
      RECT 0 0 290.574 136.35 ;
      RECT 0 136.35 232.47 181.71 ;
    LAYER OVERLAP ;
      POLYGON 0 0 290.574 0 290.574 136.35 232.47 136.35 232.47 181.71 0 181.71 ;

The abstract step was seen to stop on two planted databases, one without the
keep-out's blockage ("expected one keep-out blockage in the north-east
corner, found 0") and one with an ``hclk`` pin shape at (280, 170) um ("a pin
shape reaches into the keep-out").

What was not checked
--------------------

The two-port derivative was not laid out again on this RTL: its figures stay
those of run r27, on the RTL before 9fdbc6a. Both of its function steps pass on
the new RTL in CI.
