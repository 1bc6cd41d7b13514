Revision B trial on run r14's database
======================================

Run r14b ran the revision B ECO that commit 62344e7 holds on run
r14's final database, through the route of the whole block, the final stage
and the own checks, and ``signoff run --only slack,electrical,frozen`` on
the result.

=========================  ===========  =====================================================
stage                      time         result
=========================  ===========  =====================================================
ECO (pins, clones, repair  6 min 24 s   300 cells new, resized or moved and 4 removed of
on placement and on                     112,376; 405 nets changed; the second repair on
global-route parasitics)                global-route parasitics found nothing left to do
route, whole block         44 min       0 violations, 19.1 GB at 7 threads while other runs
                                        shared the machine
final                      4 min 36 s   worst payload output +13.6 ps, routed and extracted
=========================  ===========  =====================================================

The port paths at the slow corner, before the ECO (revision A's layout with
revision B's budgets, extracted) and after it (global-route parasitics, then
sign-off on the routed layout):

===============================  ==========  ===============  ===============
path                             before      after, global    after, routed
                                             route            (sign-off)
===============================  ==========  ===============  ===============
worst payload output (470 ps)    -48.7 ps    +41.6 ps         passes
``payload_ready`` to a register  +115.5 ps   +93.5 ps         passes
``llr_valid`` (445 ps)           -85.8 ps    +37.6 ps         -44.0 ps
LLR data inputs (445 ps)         +11.2 ps    +18.4 ps         passes
===============================  ==========  ===============  ===============

The clones now take the nearest ungated leaf, and the worst payload path
starts 3.5 ps before the mean clock arrival, where it started 40 ps after it
on ``offer_pointer``'s own leaf. The LLR data inputs that failed on run
r10's database pass.

Sign-off::

    fail setup/func/SS: -0.043966 ns (at least 0), llr_valid to u_llr_writer.ready_q$_SDFF_PN1_/D;
         2 of 49417 endpoints miss, by 0.04853 ns in all
    fail slew/func/SS: 70 pins over; worst place10478/A 0.4158 ns (at most 0.32)
    fail slew/func/FF: 61 pins over; worst _148806_/C 0.374 ns (at most 0.32)
    fail logic: 1 changes: u_decision_unit.fill_pointer (its cell or an input differs)

``llr_valid`` reaches ``u_llr_writer.ready_q``, 200 um from its pin, in
373 ps. Sign-off's mean clock arrival is 420 ps at the slow corner, and the
register's clock arrives at 356 ps, so 445 ps of input delay leaves 329 ps.
The global-route estimate saw the register 40 ps early, not 64, and the
wire faster. The second setup endpoint is revision A's own path of run r14
(-4.6 ps), which run r16 has since closed. Of the slew pins, those at the
slow corner come with run r14's database (run r16 has none), and those at
the fast and typical corners are about 60 mux inputs behind one
high-fanout buffer whose net the reroute lengthened, outside the cones
that the ECO may repair. ``fill_pointer`` is a register of the
``payload_ready`` cone and is now listed under ``[frozen]`` ``except``.

The own checks passed: macros and clock tree unchanged (8 new flops on
existing leaves), 206 cells added and 71 moved (0.25%), the pins on the
south edge, the SDC budgets, the scan shift through all 16 chains and the
four-state simulation.

Not run on this trial: equivalence, DRC, LVS, IR and the rest of sign-off.
