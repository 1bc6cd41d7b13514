Run r18: revision B with ready_q's next state split into cofactors
==================================================================

Revision A was rebuilt to GDS from commit 70177f5 at 7 threads (routing at
14), with the same flow inputs as the release commit, and revision B was
built on it with ``make revb THREADS=7 REVB_ROUTE_THREADS=14``. The route
thread count differs from the default of 7, so this revision B database is
not the one that ``make signoff`` would give.

Cause and fix
-------------

In the release run ``llr_valid`` reached ``u_llr_writer.ready_q`` 28.3 ps
late. On the placed database of this build, with ideal clocks and placement
parasitics, the path took 243 ps in seven gates after the input buffers
(NAND2, OR5, OA21, XOR2, AO21, OA211, OAI21), because synthesis placed the
handshake inputs at the front of the next-state logic. Moving the register
towards the pin would have saved wire only.

The ECO now splits the next state into its cofactors in ``llr_valid`` and
``llr_frame_start``. Yosys and ABC map them from the cone's own cells with
both inputs held constant, so they depend on registers alone, and AO22
muxes select among them in front of D. With ``llr_valid`` low the next state
does not depend on ``llr_frame_start``, so two muxes suffice. On the database
of this run, 19 cells lay behind the two inputs, 31 were added and 12
removed (``build/revb/reports/1_eco/ready_next.txt``). A scratch proof with
Yosys ``sat`` on the synthesized cone showed the split equal to the original
cone, and failed when two cofactors were swapped; ``signoff``'s equivalence
is the proof that counts and has not been run on this database.

Results
-------

================================  ====================  ======================
path (slow corner)                before (placed,       after (r18, extracted,
                                  ideal clocks)         OpenROAD)
================================  ====================  ======================
``llr_valid`` to ``ready_q``      -80.3 ps              no longer the worst
worst ``llr_valid`` path          -80.3 ps              +19.4 ps (to
                                                        ``in_accept``)
whole block, setup                                      +15.1 ps
whole block, hold                                       +3.7 ps
================================  ====================  ======================

The ECO changed 323 cells (new, resized or moved) and removed 16 of 112,491.
The ECO rules held (``make check-revb THREADS=7``)::

    PASS macros: 22 macros with the same master, place and orientation
    PASS clock tree: 9210 buffers and gates in place, 8009 nets with their sinks, 8 new flops on them
    PASS cells added or moved: 244 added and 69 moved of 112491, 0.28% (limit 3%); 16 removed
    PASS new flops: 8 new flops, each on a revision A clock net and a chain; revision A's chains keep their order
    PASS pins: 67 payload pins on M5 tracks from x = 231.072 to 285.576 um of the south edge, at least 0.696 um apart; other pins unchanged

Not run
-------

The full revision B sign-off was not run on this database. The extracted
figures above are OpenROAD's report from ``eco/revb_final.tcl``, not
``signoff``'s, and the pending row for ``llr_valid`` stays until a
sign-off run clears it. ``signoff run --only slack,frozen`` was started on
this database; its verdict is not in this record.
