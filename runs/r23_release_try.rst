Runs r23 to r25: a release run that stopped at revision B's hold stage, and revision B signed off
==================================================================================================

Run r22, revision B's ECO, route and hold stage with the clock clearance of
commit f5c1973 on the working build, was cut off in its route when the
machine stopped; it has no result.

Run r23: the release run
------------------------

``make signoff THREADS=7 RECORD=--record`` in a clean clone of commit
ad96fff, laid beside the working checkout, on an empty build folder, on the
faster machine. It ended after 2 h 56 min with exit status 2 (peak memory
21.9 GB, in revision B's route). Revision A was signed off; revision B
stopped in its hold stage, so it was not judged and its views were not
written.

Revision A
~~~~~~~~~~

=========================  ===========  =====================================================
stage                      time         result
=========================  ===========  =====================================================
synthesis                  99 s         94,752 cells
floorplan to power grid    2 min 37 s
global placement           13 min 2 s   7 threads
detailed placement         4 min 5 s
clock tree, scan stitch,   4 min 50 s
repair
global route               10 min 4 s
detailed route             19 min 59 s  31,062 markers after the first iteration, 0 at the
                                        end; 19.3 GB peak at 14 threads
timing ECO repair          4 min 57 s
ECO reroute, whole block   21 min 48 s  0 violations, 20.5 GB peak at 14 threads
final                      3 min 45 s
=========================  ===========  =====================================================

``signoff run signoff/ldpc_slice.toml -j 8 --record``, lock compared::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        36 of 36 items passed, 2795 s
    PASS  routing      5 of 5 items passed, 4258 s
    PASS  ir           2 of 2 items passed, 4359 s
    figures: ... cell_area_um2=17934 wire_length_um=1.2775e+06 power_mw=239.89 period_ns=0.889
             setup_slack_ns=0.016216 hold_slack_ns=0.003486 timed_endpoints=99035 ...
    SIGNOFF PASS ldpc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

These are run r17's figures, unchanged. Every own check of revision A passed
(floorplan and scan targets, SLVT share 3.6%, the clock report after the
tree and on the final layout, the scan shift through all 16 chains, the
four-state simulation), and its hand-off views were written. The clock
report on the final layout with extracted parasitics::

    clock  corner sinks        count      min     mean      max     skew
    clk    slow   registers    21736    334.1    385.6    423.1     89.0
    clk    fast   registers    21736    200.7    228.5    249.9     49.2
    hclk   slow   registers      835    189.5    195.6    207.2     17.8
    hclk   fast   registers      835    107.4    111.1    122.8     15.5
    PASS port registers payload clk slow: 136 registers, ... at most 26.2 ps from the clock's mean of 385.6 (limit 30.0)

Revision B
~~~~~~~~~~

=========================  ===========  =====================================================
stage                      time         result
=========================  ===========  =====================================================
ECO                        6 min 20 s   323 cells new, resized or moved, 16 removed, 432 nets
                                        changed; ``offer_pointer_clone3`` moved 2 rows off a
                                        kept clock wire (clear after 3 rounds)
route                      30 min 26 s  0 violations; 21.9 GB peak at 7 threads, beside
                                        revision A's sign-off; every clock net kept
hold stage                 failed       ``the swaps broke setup: worst setup slack -1144.3 ps``
=========================  ===========  =====================================================

The hold stage made the same five swaps as on run r20's route (two
launching flops to RVT for hold, three cells faster for setup), and then
read the block's worst setup slack at -1144.3 ps. Run again in a session of
its own with a report of every trial, the same sequence gave the same
figure from OpenSTA's worst-slack query, at
``u_check_state.g_port[0].v2c_q[246]``, while a path search over every
group read +11.1 ps and a full timing update read +11.1 ps too. The
incremental update after ``swapMaster`` had left the worst-slack figure
stale. The stage now times the whole block again after every swap and
before its verdict (commit 1977314); on this route it then made the same
five swaps and ended at setup +11.1 ps and hold +3.2 ps, in 210 s.

Run r24: revision B on run r23's route, with the hold stage fixed
-----------------------------------------------------------------

The release clone, brought to commit 1977314, built revision B's hold,
final and GDS stages again from run r23's route (``make THREADS=7 revb``;
make rebuilt nothing before the hold stage), and ran ``make revb-signoff
SIGNOFF_JOBS=12``, ``make views-revb`` and ``make test-check-revb`` beside
it::

    PASS  frozen       5 of 5 items passed, 476 s
    PASS  slack        36 of 36 items passed, 1748 s
    PASS  lvs          7 of 7 items passed, 3064 s
    PASS  ir           2 of 2 items passed, 4066 s
    PASS  routing      5 of 5 items passed, 4179 s
    figures: ... cell_area_um2=17960 wire_length_um=1.2855e+06 power_mw=239.98 setup_slack_ns=0.008287
             hold_slack_ns=0.003198 ... eco_cells_pct=0.33034
    SIGNOFF PASS ldpc_slice_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults

Setup +8.3 ps at SS (``llr_valid`` to ``u_llr_writer.in_accept``), hold
+3.2 ps at FF, IR drop 2.24% on VDD and 1.91% on VSS, 0 routing violations,
LVS clean: the short of run r21 is gone. Revision B's own checks passed:
macros and clock tree in place, 8,007 clock nets with revision A's wire
shapes exactly and the 2 nets with new flops keeping all 217 of theirs and
adding 66, 244 cells added and 69 moved (0.28%), 328 cells added, moved or
resized clear of every clock wire, the SDC budgets, the scan shift through
all 16 chains (22,579 flops), the four-state simulation and the SLVT share.
``make test-check-revb`` passed in 779 s: the rule check passes this
database and fails each planted fault on its own item, the new
``cell_on_clock_via`` on clock clearance among them. Its views were written.

The clock report on this final layout read ``clk`` at 407.2 ps mean and
92.2 ps skew at SS (242.4 and 53.5 at FF), 21.6 ps later than revision A.

Why the kept trunk is slower
----------------------------

Revision B's route keeps every clock wire, so the resistance of each clock
net is revision A's. Their capacitance is not (SPEF of each final layout,
summed by net)::

    nets                       revision A   run r23/r24 route   change
    83 trunk nets of clk       616.4 fF     748.2 fF            +21.4%
    (rule clock_trunk)
    7,810 other clock nets     22,714.4 fF  21,907.8 fF         -3.6%

Revision A routed the trunk under the ``clock_trunk`` rule, with double
spacing on M4 to M7. The route of revision B holds each clock net as a
special net, which carries no rule, so the router kept only the layer's
spacing from the trunk and laid signal wires on the tracks next to it. The
route stage now holds the M4 to M7 metal of a net under a rule widened on
each side by the rule's spacing less the layer's: 24 nm on M4 and M5, 32 nm
on M6 and M7 (1,996 shapes). The real wire is written back unchanged.

Run r25: the trunk held at its rule's spacing
---------------------------------------------

A clone of commit 1977314 with that change, with run r23's revision A and
ECO databases, routed revision B again (``eco/revb_route.tcl`` run by hand
with the make rule's settings, then ``make THREADS=7 revb-signoff
SIGNOFF_JOBS=10``, which built the hold, final and GDS stages):

==========================  ===================  ===================
figure                      run r23/r24 route    run r25 route
==========================  ===================  ===================
route                       0 violations, 30 min 0 violations, 32 min
                            26 s, 21.9 GB        (beside r24's
                                                 sign-off), 21.9 GB
trunk nets' capacitance     748.2 fF             594.9 fF
OpenROAD after the route    setup +7.1 ps,       setup +11.8 ps,
                            hold -3.4 ps         hold +4.6 ps
hold and setup swaps        5                    none needed
``clk`` mean, skew at SS    407.2, 92.2 ps       381.1, 86.0 ps
``clk`` mean, skew at FF    242.4, 53.5 ps       225.8, 47.2 ps
payload registers from the  27.4 ps              25.6 ps
mean (SS, limit 30)
==========================  ===================  ===================

``signoff run signoff/ldpc_slice_revb.toml -j 10``::

    PASS  frozen       5 of 5 items passed, 415 s
    PASS  drc          3 of 3 items passed, 1138 s
    PASS  lvs          7 of 7 items passed, 1183 s
    PASS  slack        36 of 36 items passed, 2281 s
    PASS  ir           2 of 2 items passed, 2374 s
    PASS  routing      5 of 5 items passed, 3607 s
    figures: ... cell_area_um2=17960 wire_length_um=1.2859e+06 power_mw=239.88 setup_slack_ns=0.010321
             hold_slack_ns=0.004558 ... eco_cells_pct=0.33034
    SIGNOFF PASS ldpc_slice_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults

Setup +10.3 ps at SS (``llr_valid`` to ``u_llr_writer.in_accept``), the
worst payload output +20.5 ps, hold +4.6 ps at FF (the path of run r20's
miss, ``decoded_positions[16]`` to ``capture[48]``, with no swap), port
registers of ``clk`` within 27.2 ps of the mean at SS (limit 44.45), IR
drop 2.24% on VDD and 1.91% on VSS, power 239.9 mW at TT. ``make revb-signoff`` ended with
exit status 0 after 4,424 s: every own check of revision B passed, with
8,007 clock nets with revision A's wire shapes exactly and the 2 nets with
new flops keeping all 217 of theirs and adding 62, 244 cells added and 69
moved (0.28%), 323 cells added, moved or resized clear of every clock wire,
the SDC budgets, the clock report on the final layout (payload registers
within 25.6 ps of the mean at SS), the scan shift through all 16 chains, the
four-state simulation and the SLVT share (3.7% of cells, 3,989 of 108,104).
The layout is in ``r25_revb_final.png``. ``make test-check-revb`` passed on this
database too (681 s), each planted fault failing on its own item.

This database was built with the route change by hand on a working clone;
the release run, one clean-clone ``make signoff`` of both revisions, has
still to be run on the commit that carries it.
