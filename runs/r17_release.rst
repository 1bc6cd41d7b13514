Release 1.0
===========

Run r17 is the release run: ``make signoff THREADS=7 RECORD=--record`` in a
clean clone of commit 62344e7 (tag ``v1.0``), with ``build`` linked to an
empty folder. It built revision A from the RTL to GDS, judged it, built
revision B from revision A's final database while revision A was judged,
judged revision B, and wrote the hand-off views of both. Every stage up to
the global route gave the same database, byte for byte, as the build of run
r16, and the timing ECO gave the same figures.

Revision A
----------

=========================  ===========  =====================================================
stage                      time         result
=========================  ===========  =====================================================
synthesis                  2 min 3 s    94,752 cells
floorplan to power grid    2 min 47 s
global placement           15 min 20 s  7 threads
detailed placement         4 min 20 s
clock tree, scan stitch,   5 min 20 s
repair
global route               10 min 58 s  no overflow; setup -25.5 ps, hold +2.5 ps
detailed route             22 min 24 s  31,062 markers after the first iteration, 0 at the
                                        end; 19.3 GB at 14 threads
routed, extracted                       setup -49.2 ps, hold +3.1 ps
timing ECO repair          5 min 43 s   31 slew nets, 44 setup endpoints, 147 hold
                                        endpoints, 42 long nets behind new cells; 274 cells
                                        and 458 nets changed
ECO reroute, whole block   25 min 28 s  0 violations, 20.5 GB at 14 threads
final                      4 min 9 s    setup +17.1 ps, hold +3.5 ps
=========================  ===========  =====================================================

``signoff run signoff/ldpc_slice.toml -j 8 --record``::

    PASS  slack        36 of 36 items passed, 2160 s
    PASS  electrical   13 of 13 items passed, 2151 s
    PASS  ir           2 of 2 items passed, 4212 s
    PASS  routing      5 of 5 items passed, 4347 s
    figures: ... power_mw=239.89 period_ns=0.889 setup_slack_ns=0.016216 hold_slack_ns=0.003486 ...
    SIGNOFF PASS ldpc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every own check passed on the final layout: floorplan and scan targets
(52.13% starting utilization, pin sides north 132, west 259, east 67, 16
chains holding all 22,571 scan flops), SLVT share (3.6% of cells), the clock
report (port registers within 21.5 ps of the mean at both corners), the scan
shift through all 16 chains and the four-state simulation.

=======================================  ==================  ==================
figure                                   run r13 (no ECO)    run r17
=======================================  ==================  ==================
worst setup at SS                        -38.8 ps            +16.2 ps
worst hold (FF)                          +0.2 ps             +3.5 ps
slew pins over 320 ps                    44                  0 (worst 288 ps)
port buffers                             2 ``scan_in`` fail  pass
worst port-register skew (SS, limit      pass                26.2 ps
44.45 ps)
IR drop VDD / VSS                        2.24% / 1.91%       2.24% / 1.91%
power at TT on the workload              239.9 mW            239.9 mW
verdict                                  FAIL                PASS
=======================================  ==================  ==================

Revision B
----------

=========================  ===========  =====================================================
stage                      time         result
=========================  ===========  =====================================================
ECO                        6 min 7 s    300 cells new, resized or moved and 4 removed;
                                        405 nets changed
route, whole block         38 min 53 s  0 violations, 20.0 GB at 7 threads, beside
                                        revision A's sign-off
final                      3 min 51 s   worst payload output +13.4 ps (the flow's own report)
=========================  ===========  =====================================================

``signoff run signoff/ldpc_slice_revb.toml -j 12 --record``::

    FAIL  frozen       4 of 5 items passed, 533 s
            fail listed: 1 frozen.except names that match no change: u_decision_unit.read_pointer*
    FAIL  electrical   13 of 14 items passed, 1842 s
            fail pending/slew/*: nothing fails under the pending row ldpc_slice_revb:electrical:slew/*: remove the row
    OPEN  slack        35 of 36 items passed, 1848 s
            fail setup/func/SS: -0.028342 ns (at least 0), llr_valid to u_llr_writer.ready_q$_SDFF_PN1_/D;
                 1 of 49417 endpoints miss
    figures: ... power_mw=239.94 setup_slack_ns=-0.028342 hold_slack_ns=0.003996 ... eco_cells_pct=0.29234
    SIGNOFF FAIL ldpc_slice_revb (not signed off): 26 passed; failed: frozen, electrical; open: slack

Revision B is not signed off. Its one timing miss is the one of the trial on
run r14's database (-44.0 ps there): ``llr_valid`` reaches
``u_llr_writer.ready_q``, 200 um from its pin, in 355 ps, and the register
is clocked 63 ps before the mean arrival (413.9 ps) from which the 445 ps
budget counts. The worst payload output passes by 22.7 ps and hold by
4.0 ps. The other two failures were in the project's own files. The
``[frozen]`` ``except`` list named ``read_pointer*``, which the ECO does
not change on this database, and the slew row of ``signoff/pending`` named
a miss of the trial that this database does not have (no pin over the
limit). After the run the entry and the row were removed, and
``signoff run --only frozen`` passed on this run's revision B database.
Revision B's full sign-off has not been run again.

Revision B's own checks passed: macros and clock tree unchanged (8 new
flops on existing leaves), 206 cells added and 71 moved of 112,491 (0.25%),
4 removed, the 67 payload pins on the south edge from x = 231.07 to
285.58 um, the SDC budgets (258 LLR inputs at 445 ps, 66 payload outputs at
470 ps), the scan shift through all 16 chains (22,579 flops), the
four-state simulation and the SLVT share (3.7%).

The hand-off views of both revisions were written (``make views``,
``make views-revb``). The run took 4 h 13 min in all, and ``make signoff``
ended with exit status 2, since revision B's sign-off failed.
