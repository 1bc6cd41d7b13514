Run r20: revision B keeps revision A's clock wires
==================================================

Revision B's route stage used to drop every signal wire and route the whole
block again, the clock nets included, so its clock tree kept its cells and
nets but not its wires. The rule check compared cells, places and sinks and
could not see that. On run r19's revision B database the new wire check
(below) finds 5,795 of the 8,009 clock nets with a different wire, among
them the root nets of both clocks::

    FAIL clock wires: 5795 nets: clk: wire changed, 4 of 26 paths not kept,
      clknet_0_clk: wire changed, 23 of 48 paths not kept, ...

All runs here start from run r19's revision A database and its revision B
ECO database (``1_eco.odb``, 432 changed nets), at 7 threads on a machine
shared with other jobs. Each run's log was read at its end or where it was
stopped.

Routing only the changed nets
-----------------------------

We first routed only the 432 nets that the ECO changed and kept every other
wire, as an incremental ECO route should.

=========================================  ==========================================
run                                        result
=========================================  ==========================================
every wire kept, every net with its        track assignment laid wires for all nets
guides                                     again (587,537 vertical, as in a full
                                           route); 1,934,045 markers at 40% of the
                                           first iteration, 6 min 21 s, 14.3 GB in
                                           the router; stopped
every wire kept, the kept nets' guides     track assignment on the changed nets only
dropped                                    (2,436 wires); the first iteration ended
                                           with 4,972,569 markers, then 15,473 nets
                                           were found broken (``checkConnectivity``)
                                           and the router stopped with DRT-0206;
                                           about 20 min, up to 26.1 GB in use on the
                                           machine (router and a 3 GB report)
=========================================  ==========================================

The router reads a routed net's wire back into its own shapes, and for these
wires that reading is not faithful: the nets it called broken were untouched
and are connected in revision A's layout, which ``signoff`` passed (routing,
LVS). Run r13 met the same failure on revision A's timing ECO. So on this
block and this router version an incremental route cannot keep the other
nets' wires, and the untouched signal nets are routed again, as before.

Keeping the clock wires
-----------------------

The clock wires are then kept on their own, with the rest routed again on
the ECO stage's global route.

==========================================  =========================================
run                                         result
==========================================  =========================================
clock wires written again as FIXED, the     first iteration 48 min 23 s with 203,737
other signal wires dropped                  markers (run r19's full route: 23 min,
                                            30,823); then 13 clock nets read back as
                                            broken, DRT-0206
the same, with the new flops routed as a    11 clock nets broken, DRT-0206
branch (below)
clock nets held as special nets, their      the router stopped at once with DRT-0218
shapes as special wires                     on held nets that still had guides
the same, guides of the held nets dropped   0 violations after the fifth iteration in
                                            47 min 51 s (first iteration 27,126
                                            markers), then a crash in writing the
                                            access points (``dbITerm::setAccessPoint``,
                                            signal 11); run once with snapshots, which
                                            crashed at the first one, and once
                                            without
the same, the held nets' cell pins taken    see Results
off them during the route, and every
access point computed again
==========================================  =========================================

A special net's shapes are fixed obstructions to the router, which neither
routes nor checks the net, so its wire cannot be reread wrongly. After the
route the special wires are removed, the pins go back on their nets, and
each clock wire is written again from the entries saved before
(``eco/wires.tcl``), so the database holds the same wire as revision A, path
for path.

Leaf nets that take new flops
-----------------------------

The eight clones of ``offer_pointer`` go on two existing leaf nets
(``clknet_leaf_93_clk_regs`` takes seven and ``clknet_leaf_69_clk_regs``
one), so those nets need new wire. The router cannot add to a routed net: it
routes a net whole, or skips it when it has wires. The route stage therefore
gives each of the two nets revision A's wire back, holds it with the rest of
the tree, and routes the new flops as a separate branch net made of their
clock pins and the clock pin of the old sink nearest to them, on the leaf's
guides. After the route the branch's wire is appended to the leaf's and the
pins go back to the leaf. The leaf keeps every path it had and gains the
branch.

Wire check
----------

``scripts/check_revb.tcl`` now decodes every clock net's wire in both
databases into its paths (layer, points, vias, rectangles and pin
connections). A net whose sinks did not change must have the same paths in
the same order; a net that took new flops must keep each of revision A's
paths. The planted case ``clock_wire_moved`` moves one straight segment of a
leaf net's wire by one M2 track (36 nm), and the check fails on it::

    PASS clock wires: 8009 nets with revision A's wires path for path; ...   (revision A against itself)
    FAIL clock wires: 1 nets: clknet_leaf_246_clk: wire changed, 1 of 27 paths not kept

Results
-------

The last run, ``make THREADS=7 build/revb/2_route.odb`` with this commit's
``eco/revb_route.tcl``, took 3,038 s (50.6 min) at 7 threads with a
peak of 21.9 GB (``/usr/bin/time``), and the router ended at 0 violations
after its fifth iteration (27,649 markers after the first). None of the
8,009 held nets was given a wire by the router (``reports/2_route/clock_wires.txt``).
Antenna check: 0 violations. ``make check-revb`` on the routed database::

    PASS clock tree: 9210 buffers and gates in place, 8009 nets with their sinks, 8 new flops on them
    PASS clock wires: 8007 nets with revision A's wire shapes exactly; 2 nets with new flops keep all 217 of theirs and add 72
    PASS cells added or moved: 244 added and 69 moved of 112491, 0.28% (limit 3%); 16 removed

The final stage's OpenROAD extraction (``reports/6_final/timing.txt``) reads
setup +7.8 ps and hold -3.3 ps at the corners it loads, against +10.9 and
+3.7 ps from ``signoff`` on run r19's fully rerouted database.

Not run
-------

``signoff run signoff/ldpc_slice_revb.toml`` has not been run on this
database, nor the revision B clock report, the planted-fault test
(``make test-check-revb``) or the other own checks. The hold figure above is
OpenROAD's and may be a miss at sign-off; the release run decides it.
