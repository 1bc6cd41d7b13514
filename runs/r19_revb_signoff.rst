Run r19: both revisions from a clean clone, revision B judged again
===================================================================

Run r19 is ``make signoff THREADS=7 RECORD=--record`` in a clean clone of
commit 96824da, with ``build`` linked to an empty folder. That commit differs
from run r18's only in the sign-off files of revision B: ``ready_q*`` is
listed under ``[frozen]`` ``except``, and the pending row for ``llr_valid``
is gone. The clone lay outside the working checkout, so ``signoff`` found
no lock to compare (``N/A lock``); ``signoff lock`` in the working checkout
at the same commit gave ``LOCK PASS``.

Revision B's sign-off was started by hand on the same database as soon as
its GDS was written, while revision A was still being judged, with
``signoff run signoff/ldpc_slice_revb.toml -D revb=build/revb -j 6 --record``
and an output folder of its own. The copy that ``make signoff`` starts
later was stopped, to keep the cores free for the first, and the stop took
the revision B own checks of ``make signoff`` with it. They were then run
alone (``make revb-checks THREADS=7``) on the same database.

Revision A
----------

Every stage gave the figures of the release run r17: 94,752 cells, no
overflow at global route (setup -25.5 ps, hold +2.5 ps), 31,062 markers
after the first routing iteration and 0 at the end, and +17.1 ps setup and
+3.5 ps hold after the timing ECO. This machine was slower than run r17's
(global placement 29 min 48 s against 15 min 20 s), and revision A took
2 h 42 min to GDS.

``signoff run signoff/ldpc_slice.toml -j 8 --record``::

    PASS  slack        36 of 36 items passed, 3510 s
    PASS  ir           2 of 2 items passed, 6797 s
    PASS  routing      5 of 5 items passed, 6893 s
    figures: ... power_mw=239.89 period_ns=0.889 setup_slack_ns=0.016216 hold_slack_ns=0.003486 ...
    SIGNOFF PASS ldpc_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every own check passed again with run r17's figures: floorplan and scan
targets, SLVT share (3.6% of cells), the clock report (port registers
within 21.5 ps of the mean at both corners), the scan shift through all 16
chains (22,571 flops) and the four-state simulation.

Revision B
----------

=========================  ===========  =====================================================
stage                      time         result
=========================  ===========  =====================================================
ECO                        8 min 42 s   323 cells new, resized or moved and 16 removed;
                                        432 nets changed; ``ready_q``: 19 cone cells,
                                        31 added, 12 removed
route, whole block         68 min 44 s  0 violations, 20.0 GB at 7 threads, beside
                                        revision A's sign-off
final                      7 min 10 s   setup +15.1 ps, hold +3.7 ps (the flow's own report)
=========================  ===========  =====================================================

These are run r18's figures again, routed here at 7 threads rather than 14.

``signoff run signoff/ldpc_slice_revb.toml -D revb=build/revb -j 6 --record``::

    PASS  frozen       5 of 5 items passed, 741 s
            note: logic: frozen.except allows 80 changes
    PASS  equiv        6 of 6 items passed, 783 s
    PASS  electrical   13 of 13 items passed, 4209 s
    PASS  slack        36 of 36 items passed, 4225 s
    PASS  ir           2 of 2 items passed, 6762 s
    PASS  routing      5 of 5 items passed, 6988 s
    figures: ... power_mw=239.94 setup_slack_ns=0.010899 hold_slack_ns=0.003674 ... eco_cells_pct=0.33034
    SIGNOFF PASS ldpc_slice_revb: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The split took ``llr_valid`` off ``ready_q``'s critical path. The worst
path from the pin now ends at ``u_llr_writer.in_accept``, through eight
buffers (257 ps from the pin) and a NAND2 and NOR2, with 10.9 ps to spare.

================================  ====================  ======================
figure (sign-off)                 release run r17       run r19
================================  ====================  ======================
``llr_valid`` to ``ready_q``      -28.3 ps              not among the five
                                                        worst ``clk`` paths
                                                        (the fifth is +18.7 ps)
worst setup at SS                 -28.3 ps              +10.9 ps
worst hold at FF                  +4.0 ps               +3.7 ps
``[frozen]``                      failed (an entry      passed
                                  that matched no
                                  change)
verdict                           FAIL                  PASS
================================  ====================  ======================

Revision B's own checks passed (``make revb-checks THREADS=7``)::

    PASS macros: 22 macros with the same master, place and orientation
    PASS clock tree: 9210 buffers and gates in place, 8009 nets with their sinks, 8 new flops on them
    PASS cells added or moved: 244 added and 69 moved of 112491, 0.28% (limit 3%); 16 removed
    PASS pins: 67 payload pins on M5 tracks from x = 231.072 to 285.576 um of the south edge, ...
    PASS LLR inputs: 258 ports at 445 ps
    PASS payload outputs: 66 ports at 470 ps
    PASS slvt share: 3.7% of cells (3989 of 108104, limit 35%)

The scan shift ran through all 16 chains (22,579 flops, chain 11 with the
8 clones) and the four-state simulation passed. ``make signoff`` wrote the
hand-off views of both revisions and ended with exit status 2, because of
the stopped copy of revision B's sign-off.

Revision B is signed off on this database: IR drop 2.24% on VDD and 1.91%
on VSS, 239.9 mW at TT on the workload, 0.33% of the synthesized cells
added or moved by ``signoff``'s count. Timing rests on the SRAMs' typical
view under a 10% derate, so its figures are estimates.

Not done in this run: one uninterrupted ``make signoff`` with both
verdicts, and the lock comparison inside the clone.
