Run r21: revision B's hold stage, its sign-off, and a short under a kept clock wire
===================================================================================

Run r20's route of revision B kept every clock wire of revision A, and
OpenROAD's extraction read its hold at -3.3 ps. This run adds a hold stage
after the route (``eco/revb_hold.tcl``, ``make`` target
``build/revb/3_hold.odb``) and judges the result. It starts from run r20's
``2_route.odb`` (run r19's revision A database, revision B's ECO and route
of commit 8bceff6), on the slower machine, with other jobs beside it.

The miss
--------

One endpoint missed, at the fast corner::

    u_decision_unit.decoded_positions[16] (SDFHx1, leaf clknet_leaf_57_clk_regs)
      -> INVx1 -> u_decision_unit.capture[48]/D (gated branch of u_gate_capture part 1)

    revision A, its own extraction    launch 205.1 ps, capture 232.5 ps, slack +3.5 ps
    revision B, run r20's route       launch 212.7 ps, capture 247.0 ps, slack -3.3 ps

No clock cell and no clock wire changed, but every signal wire around them
was laid again. The port ``clk`` already reads 5.7 ps later at the gated
branch's first buffer (28.3 against 22.6 ps), and each tree stage 1 to 2 ps
later, from the coupling of the new signal wires.

The stage
---------

A delay buffer would need another route, and on this block that means every
signal net again (run r20). The stage swaps data cells to a slower
threshold voltage of the same footprint instead (SLVT to LVT to RVT), which
moves no wire and no cell. For each endpoint below 3 ps
(``REVB_HOLD_MARGIN``) it tries the cells of the worst hold path from the
gate next to the endpoint back to the launching register, keeps a swap only
if the endpoint's hold rises and the setup slack through the cell stays at
10 ps or more (``REVB_HOLD_SETUP_MARGIN``), and stops with an error if a
miss is left, if setup falls below zero, or if a candidate drives a clock
net.

Three versions were run before the stage was right; each was read in its
log or its check:

=========================================  ==========================================
version                                    result
=========================================  ==========================================
the path's pins taken from the wrong end   swapped three clock-tree buffers
(they run from the endpoint back to the    (``delaybuf_84_clk``, ``clkbuf_4_15_0_clk_regs``,
clock source)                              ``clkbuf_leaf_57_clk_regs``) to RVT; the
                                           tree is frozen, so this version was
                                           discarded. The walk now starts at the
                                           endpoint and stops at the launching
                                           register, and a candidate that drives a
                                           clock net stops the stage.
``-slack_max`` converted to seconds twice  only the one failing endpoint was seen
                                           (hold -3.3 to +4.9 ps), and the worst
                                           hold stayed at +1.8 ps
the extracted session's database written   hold +3.2 ps, setup +7.8 ps; but the
                                           extraction had re-encoded every wire in
                                           memory, and ``make check-revb`` failed:
                                           ``FAIL clock wires: 7669 nets: clk: 6 of
                                           26 shapes not kept, 4 new, ...``
a fresh copy of the routed database with   see Results
only the swaps made in it
=========================================  ==========================================

Results
-------

``reports/3_hold/swaps.txt`` of the last version (347 s at 7 threads)::

    before: worst setup 7.8 ps, worst hold -3.3 ps
    u_decision_unit.capture[48]/D          -3.3 -> 4.9   decoded_positions[16] SDFHx1 L -> R, setup through it 128.6
    u_port0.g_group[4].g_lane[39].arrived[1]/D   1.8 -> 11.4   c2v_q[119] SDFHx1 L -> R, setup 493.8
    u_check_state.g_row[4].g_chunk[0].new_chunk[10]/D   2.5 -> 7.2   place12807 BUFx5 L -> R, setup 286.4
    u_check_state.g_row[8].g_chunk[0].old_chunk[78]/SI  2.8 -> 15.2  hot0[10] SDFHx1 L -> R, setup 166.5
    after: 4 cells swapped; worst setup 7.8 ps, worst hold 3.2 ps

The final stage's own extraction (``reports/6_final/timing.txt``) reads the
same: setup +7.8 ps, hold +3.2 ps. ``make check-revb`` on the final
database::

    PASS clock tree: 9210 buffers and gates in place, 8009 nets with their sinks, 8 new flops on them
    PASS clock wires: 8007 nets with revision A's wire shapes exactly; 2 nets with new flops keep all 217 of theirs and add 72
    PASS cells added or moved: 244 added and 69 moved of 112491, 0.28% (limit 3%); 16 removed

Sign-off
--------

``signoff run signoff/ldpc_slice_revb.toml -D revb=... -j 6`` on that
database (with other jobs on the machine)::

    PASS  frozen       5 of 5 items passed
    PASS  equiv        6 of 6 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  power        4 of 4 items passed
    FAIL  lvs          6 of 7 items passed, 3202 s
            fail shorts: 1 shorts: clknet_1_1__leaf_u_decision_unit.g_out[1].gclk_out_part1 to net19849
    PASS  drc          3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed, 7929 s

    FAIL  routing      3 of 6 items passed, 8573 s
            fail rules/Short/M2: 1 ...: clknet_1_1__leaf_u_decision_unit.g_out[1].gclk_out_part1 and net19849 at 286.398 94.995 um
            fail rules/Lef58EolKeepOut/M2: 3 ... at 286.790 94.986 to 95.004 um (the same two nets)
            fail shorts: 1 shorts: ... on V2 at 286.029 94.995 um
    SIGNOFF FAIL ldpc_slice_revb (not signed off): 28 passed; failed: routing, lvs

Every failure of ``routing`` and ``lvs`` lies at the one place described
below; every other item passed. Its figures: setup 1.655 ps, hold 3.24 ps,
``eco_cells_pct`` 0.330. The worst paths in ``signoff``'s reports:
setup +1.7 ps at SS (``llr_valid`` to ``u_llr_writer.in_accept``), hold
+3.2 ps at FF; in shift mode setup +698 ps and hold +3.2 ps. So the hold
stage closed hold at sign-off, and the LLR path that OpenROAD reads at
+7.8 ps is 6 ps thinner there.

The short
---------

``net19849`` is the scan enable of the new flops and of the output clock
gates. Neither net's wire touches the other in the database. The GDS was
traced from the gated leaf's shapes outwards, one layer step at a time, and
the first polygon of ``net19849`` that it reached is an M2 bar inside the
cell ``SDFHx1_ASAP7_75t_L`` of ``u_decision_unit.offer_pointer_clone3``, a
flop that the ECO added: SDFHx1's SE pin has an M2 bar across the cell
(285.763 to 286.781 um at y = 94.986 um), and the leaf's kept M2 wire runs
on the same track from 286.020 to 286.794 um. The router holds the clock
wires as fixed shapes and checks nothing against them, and the rule check
compared wires, not cells against wires, so neither could see it. On run
r19, where the clock nets were routed again, the router went round the cell.

A check of every cell that the ECO added, moved or resized, against every
clock wire shape on M1 and M2 (overlap, or a gap under 18 nm), found this
place and no other among 327 cells. It is now part of the ECO's
legalization, which moves such a cell by rows until it is clear, and of
``make check-revb`` (``clock clearance``), which fails on this run's
database with the three shapes of the short::

    FAIL clock clearance: 3 places: u_decision_unit.offer_pointer_clone3 SE (M2) on
      clknet_1_1__leaf_u_decision_unit.g_out\[1\].gclk_out_part1 at 286020 94986 286794 95004; ...

Setup swaps
-----------

Since the LLR path came out 1.7 ps above its budget at sign-off, the stage
now also speeds endpoints below 10 ps of setup with faster flavors where the
hold through the cell stays at 3 ps or more. On this run's route it swapped
one gate (``_151883_``, NOR2x1 RVT to LVT) and read that path at +10.5 ps
instead of +7.8 ps, hold unchanged at +3.2 ps. That version has not been
through ``signoff``.

Clock report on the final layout
--------------------------------

``make revb-clock-report`` on this run's final database with its extracted
parasitics (``scripts/clock_report.tcl``), against revision A's final
layout (run r19's database, ``make clock-report-final``):

=====================================  ==========================  ==========================
figure                                 revision A                  revision B, run r21
=====================================  ==========================  ==========================
``clk`` registers, SS: mean, skew      385.6 ps, 89.0 ps           407.3 ps, 92.4 ps
``clk`` registers, FF: mean, skew      228.5 ps, 49.2 ps           242.4 ps, 53.3 ps
``hclk`` registers, SS: mean, skew     195.6 ps, 17.8 ps           195.3 ps, 19.3 ps
``hclk`` registers, FF: mean, skew     111.1 ps, 15.5 ps           111.0 ps, 16.0 ps
payload registers from the mean, SS    26.2 ps (136 registers)     27.3 ps (144), limit 30
LLR registers from the mean, SS        15.0 ps                     20.2 ps
=====================================  ==========================  ==========================

The tree's cells and wires are revision A's, but every signal wire around
them was laid again, and ``clk``'s insertion delay came out 21.7 ps longer
at SS (13.9 ps at FF); ``hclk``'s did not move. Why the one grew and the
other did not has not been analysed yet. The figures are estimates, since
the SRAMs' timing views are typical only.
