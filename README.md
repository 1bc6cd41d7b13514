# ldpc_slice

`ldpc_slice` is a windowed decoder for a regular (3,15) spatially coupled LDPC
code, one of 72 slices of a 400G coherent optical DSP. It takes 64 4-bit
channel indices a beat, decodes with 3-bit table-based messages over a window
of six positions, and sends 768 payload bits a position. It is one flat block
in ASAP7 at 889 ps (1.125 GHz), with 4 single-port and 18 1R1W SRAM macros.
Revision B is an engineering change on revision A's routed database that
moves the payload bus to the south edge and raises two port budgets.

![final layout of run r17: cells, macros and M7 straps](runs/r17_final.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), the review of the plan is in
[doc/design_review.rst](doc/design_review.rst), and what chip integration
needs is in [doc/integration.rst](doc/integration.rst).

## Targets and results

Revision A's figures come from run r17, the release run: `make signoff
THREADS=7 RECORD=--record` on a clean clone of commit 62344e7 (tag `v1.0`),
which built both revisions from the RTL to GDS, judged them and wrote their
hand-off views ([runs/r17_release.rst](runs/r17_release.rst)). Revision A
is signed off: `signoff run signoff/ldpc_slice.toml` ended with `SIGNOFF
PASS ldpc_slice: 28 passed`, and every own check passed. Run r19 built both
revisions again from a clean clone of commit 96824da and gave revision A the
same figures and the same verdict.

Revision B's figures come from run r19
([runs/r19_revb_signoff.rst](runs/r19_revb_signoff.rst)), on the database
that its `make signoff` built, with the ECO that splits `ready_q`'s next
state into cofactors. Revision B is signed off too: its `signoff run
signoff/ldpc_slice_revb.toml` ended with `SIGNOFF PASS ldpc_slice_revb: 28
passed`, and its own checks passed. That database rerouted the clock nets;
the flow at this commit keeps revision A's clock wires, and its revision B
is not signed off (see State), so revision B's column gives run r19's
sign-off figures except where a row names run r21. Both verdicts rest on the
SRAMs' typical view (see below). The two revisions have not yet passed in
one uninterrupted `make signoff`.

Timing is at SS with 5% OCV and 27 ps setup uncertainty. The SRAMs have a
typical view only, under a 10% derate, so every timing and power figure that
includes them is an estimate.

| target (requirements) | revision A | revision B | source |
|---|---|---|---|
| decoder clock 889 ps at SS with OCV | passes: worst setup +16.2 ps (`llr_valid` to `u_llr_writer.ready_q`) | passes: worst setup +10.9 ps (`llr_valid` to `u_llr_writer.in_accept` at the 445 ps budget) | `signoff` slack |
| hold, 8 ps uncertainty | +3.5 ps at FF | +3.7 ps at FF | `signoff` slack |
| LLR input and payload output budgets | 355 ps: passes, worst payload output +75.7 ps | 445 ps and 470 ps: pass, worst LLR input path +10.9 ps (`llr_valid`); the SDC states exactly these budgets | `signoff` slack, `make check-revb-sdc` |
| one position per 144 cycles with 2 ports, in proportion | 279 cycles with `PORTS` = 1 (279 x 1 <= 288) | same RTL | `signoff` bench and goals |
| payload within six shifts plus 16 cycles | worst 1,428 cycles, inside the fifth shift | same RTL | bench, every run |
| about 50,000 cells | 94,752 cells after flat synthesis, 87,219 without buffers and ties (`PORTS` = 1); corrected planned size about 95,000 | same netlist | `signoff` size |
| 52% starting utilization, 1.6:1 | 52.13% of the outline frozen at RTL freeze, 290.574 x 181.710 um (52,800 um2, within the 52,270 to 53,330 um2 goal) | same outline | `make check-final`, `signoff` goals |
| keep-out 0.2 W x 0.25 H at the north-east | blockage on M1 to M7, no straps, nothing inside | same | `make check-final` |
| pin edges | LLR west, payload east, AHB, clocks and scan north | payload on the east half of the south edge, x = 231.1 to 285.6 um | `make check-final`, `make check-revb` |
| SLVT at most 35% of cells | 3.6% of cells (3,930 of 107,876; 2.3% of cell area) | 3.7% of cells (3,989 of 108,104) | `make check-vt` |
| port registers within 5% of the clock's mean | 26.2 ps at most at SS (limit 44.45 ps); own report on the final layout: within 26.2 ps (payload, SS; limit 30 ps) | own report on run r21's final layout (not signed off): within 27.3 ps (payload, SS; limit 30 ps) | `signoff` clocks, `make clock-report-final`, `make revb-clock-report` |
| clock insertion delay and skew at the registers, final layout | `clk`: 385.6 ps mean, 89.0 ps skew at SS (228.5 and 49.2 at FF); `hclk`: 195.6 and 17.8 at SS (111.1 and 15.5 at FF) | run r21's final layout (not signed off): `clk` 407.3 ps mean, 92.4 ps skew at SS (242.4 and 53.3 at FF); `hclk` 195.3 and 19.3 at SS (111.0 and 16.0 at FF) | `make clock-report-final`, `make revb-clock-report` |
| clock-pin slew 60 ps at TT | 51.5 ps | same tree | `signoff` clocks |
| slew, capacitance, fanout | no pin over at any corner (worst slew 288 ps of 320 ps) | no pin over at any corner | `signoff` electrical |
| scan: 16 chains, no chain mixing clocks | 15 chains on `clk` (1,441 to 1,456 flops), 835 flops on `hclk`; all 22,571 flops shift | all 22,579 flops shift; chain 11 takes the 8 clones (1,458 flops) | `make scan-sim`, `make revb-scan-sim` |
| no control output unknown after reset | pass | pass | `make four-state-sim`, `make revb-four-state-sim` |
| gate-level simulation, equivalence, crossings | gatesim 22 of 22, equiv 6 of 6, crossings 12 of 12 | gatesim 22 of 22, equiv 6 of 6 against the synthesized netlist, crossings 12 of 12 | `signoff` |
| coverage at least 90% of lines and branches | 100% of lines (654), 99.6% of branches (275 of 276) | same RTL | `signoff` coverage |
| mutants | 29 of 30 and 19 of 20 control mutants caught; the survivors are shown unobservable or open in [tb/README.rst](tb/README.rst) | same RTL | `signoff` mutants |
| static IR drop under 3% per rail | VDD 2.24% (15.7 mV), VSS 1.91% (13.4 mV); power 239.9 mW at TT on the workload | VDD 2.24%, VSS 1.91%; power 239.9 mW (r19) | `signoff` ir and power |
| routing, DRC, LVS | 0 router violations; no DRC rule beyond the stock blocks' classes; LVS clean (ASAP7 has no device deck: metal traced to the cells' pins) | 0 router violations (whole block routed again), DRC and LVS pass | `signoff` routing, drc, lvs |
| revision B ECO rules: macros and tree frozen, at most 3% of cells added or moved, new flops on existing leaves and chains | | 244 cells added and 69 moved of 112,491 (0.28%; 0.33% of the synthesized cells by `signoff`), 16 removed; macros and clock tree unchanged; 8 new flops on existing leaves and chain 11; `signoff` frozen passes | `make check-revb`, `signoff` frozen |

## State

Revision A is signed off (runs r17 and r19). Revision B was signed off in
run r19 on a route that rerouted its clock nets; its route stage now keeps
revision A's clock wires (run r20,
[runs/r20_revb_clock_wires.rst](runs/r20_revb_clock_wires.rst)), and
revision B is not signed off at this commit.

Run r21 ([runs/r21_revb_hold.rst](runs/r21_revb_hold.rst)) added a hold
stage after that route (`eco/revb_hold.tcl`: threshold-voltage swaps of the
same footprint, which move no wire) and ran `signoff` on the result. Hold
and setup passed at sign-off (+3.2 ps hold at FF, +1.7 ps setup at SS on
`llr_valid`), as did every other item but two: LVS and the routing check
both failed at one short (`SIGNOFF FAIL ldpc_slice_revb: 28 passed; failed:
routing, lvs`), a new flop that the ECO had placed with its SE pin's M2 bar
on a kept clock wire, which the router, holding the clock wires as fixed,
could not see. The
ECO's legalization now keeps every cell it places clear of the clock wires
on M1 and M2 (`eco/clock_clearance.tcl`), `make check-revb` checks the same
(it fails on run r21's database), and the hold stage also speeds endpoints
below 10 ps of setup. Revision B has been built again with these changes
(run r22, below); `signoff` has not judged it.

Closed: the specification, the reference model with its checks, the RTL at
`PORTS` = 1 and 2, the testbench with coverage in CI, the flow from
synthesis to GDS with the timing ECO on the routed database, revision B as a
scripted ECO on revision A's final database, the hand-off views of both
revisions (`make views`, `make views-revb`), and `make signoff`, which
builds and judges both revisions and runs the project's own checks. The
flow resumes by content: each stage depends on a key of its inputs' content
in the build folder, so a new checkout with the build folder restored
rebuilds nothing, and a detailed route cut off between iterations resumes
from its last snapshot.

The RTL was frozen at commit 7417be3 and changed once after freeze, at
commit 275a87b: bank words are kept in column order, so that neither loop
stage that crosses the macro field carries a shift or a bank compare (design
review S11, and the review of the change, C1 to C6). The outline of RTL
freeze stays (`DIE_SIZE`, 52,800 um2, the die area goal of the limits).

What closed revision A since run r10, the first full pass:

- Clock gates are copied by place, one for every group of at most 20 flops,
  so each gate sits with its flops, and hold repair after the tree finishes
  ([runs/r11_gate_split.rst](runs/r11_gate_split.rst)).
- Setup and hold are repaired again on global-route parasitics
  ([runs/r12_column_order.rst](runs/r12_column_order.rst)).
- Four cell masters are barred for their pin shapes, the grid's via stacks
  sit on the routing tracks and only the clock trunk keeps double spacing.
  The first routing iteration went from 37,466 markers in 39 minutes to
  31,062 in 7.5, and the full schedule ends at 0 in about 22 minutes and
  19.3 GB ([runs/r10_route_markers.rst](runs/r10_route_markers.rst),
  [runs/r13_routing_fixes.rst](runs/r13_routing_fixes.rst)).
- The grid's macro M5 straps and M7 pitch of 5.44 um hold the drop under 3%.
- A buffer at every `scan_in` port ([runs/r14_eco.rst](runs/r14_eco.rst)).
- The timing ECO on the routed database repairs slew, setup and hold with
  margins for the reroute, puts repeaters on every long net behind a cell
  that it adds, and routes the whole block again on the guides it already
  had. Setup went from -49.2 ps after the route to +16.2 ps after the ECO
  ([runs/r15_eco_margins.rst](runs/r15_eco_margins.rst),
  [runs/r16_eco_guides.rst](runs/r16_eco_guides.rst)).

Open:

- Revision B is not signed off on the route that keeps the clock wires.
  Run r21's database failed LVS with one short under a kept clock wire; the
  fix (clearance in the ECO's legalization) and the setup swaps have not
  been through `signoff`. The release run, one uninterrupted clean-clone
  `make signoff` for both revisions, is still to be run; on this machine it
  is expected to take about six hours.
- The kept `clk` tree reads 21.7 ps more insertion delay at SS on revision
  B's route than on revision A's (run r21); the cause has not been analysed.
- On run r21 `signoff` read the LLR input path to `u_llr_writer.in_accept`
  at +1.7 ps, 6 ps below OpenROAD's figure for the same database.
- CI takes about 40 minutes, over the 20 that the requirements aim at,
  because global placement alone takes about 25 minutes.
- Run r19's `make signoff` did not finish as one run. Revision B's sign-off
  was started by hand on its database while revision A was judged, and the
  copy that `make signoff` starts was stopped, so that run ended with exit
  status 2 and revision B's own checks were run alone after it. The release
  tag stays on run r17's commit until one clean-checkout `make signoff`
  passes both revisions.
- The clean clone of run r19 lay outside the working checkout, so its
  sign-off compared no lock (`N/A lock`); `signoff lock` in the working
  checkout passed at the same commit.
- Mutant 91 (the sequencer's fetch point) moves `COMMIT_PENDING` by one
  `hclk` cycle, a moment that the interface leaves open; mutant 15 (an LLR
  macro's clock inverted) is shown unobservable in
  [tb/README.rst](tb/README.rst).
- The M2 end-of-line markers and the scan-enable nets on M2 and M3 are the
  largest causes left in the first routing iteration (31,062 markers, all
  cleared by the later iterations).
- The block is about 95,000 cells, against the requirements' 50,000.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module a file |
| `sim/` | simulation models of the two SRAM macros, written from their LEF pins |
| `tb/` | the self-checking testbench (`tb/run.sh` runs it alone) and the mutant proofs |
| `model/` | the bit-exact Python model, its checks and the vector generator |
| `tests/cases/` | vectors generated by `model/gen_cases.py`, and floorplan check cases |
| `constraints/` | SDC by mode (`func`, `shift`), for revision A and revision B |
| `flow/` | synthesis settings and the Tcl stages from floorplan to GDS and the hand-off views |
| `scripts/` | own checks: floorplan and scan, SLVT share, clock tree, scan shift and four-state simulations, revision B rules and budgets, chip feed points |
| `eco/` | revision B: the ECO stages on revision A's final database and their make rules |
| `signoff/` | sign-off configuration and the locked limits |
| `runs/` | the run table and a record of each run that decided something |

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only `SIGNOFF PASS` from `signoff run signoff/ldpc_slice.toml` signs the
block off. It also needs Verilator 5, Icarus Verilog, Yosys with
`read_slang`, OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) with the
ASAP7 platform, KLayout, and Python 3 with numpy.

## Test command

```
make ci
```

This is what `.ci/run` calls. It runs the model checks, regenerates the
vectors and compares them, runs `signoff run --only
lock,design,bench,coverage,mutants`, synthesizes and places the block, runs
`signoff run --early` on the placed database, and holds the placement to the
floorplan and scan targets. `.ci/run` passed in 28 minutes on commit
34a8198, at the default 8 threads and with no HOME set, in 49 minutes on
commit ad1dd52 on a slower machine, and in 41 minutes (2,468 s) on commit
8bceff6.

The testbench now runs beside synthesis and placement, and the three checks
of the placed database run side by side, each step with its own log and
time. On commit c06dc60, on the slower machine with a detailed route of 7
threads beside it, the steps took: synthesis 216 s, scan swap to power grid
312 s, global placement 1,517 s, the testbench, coverage and mutants 322 s
beside them, and the placed-database checks 258 s (from commit ba5aa79,
after a race between them on the key files was fixed; that run rebuilt
nothing and passed in 376 s). Global placement alone is longer than the 20
minutes that the requirements aim at, so CI takes about 40 minutes on this
machine (41 minutes on commit 8bceff6, above).

`make signoff` builds revision A from the RTL to GDS, with the timing ECO
on the routed database, and runs `signoff run signoff/ldpc_slice.toml` in
both modes at all corners, then the project's own checks on the final
layout: floorplan and scan targets, SLVT share, clock latency and
port-register skew (after the tree, and on the final layout with its
extracted parasitics at both corners), the scan shift simulation through
all 16 chains and the four-state simulation. Revision B is built from revision A's final database
meanwhile (`make revb`: the ECO, which keeps the cells it places clear of
the clock wires, the route that keeps revision A's clock wires, the hold and
setup swaps, and the final stage) and judged as soon as it is
built, beside revision A's checks, by `signoff run
signoff/ldpc_slice_revb.toml` and its own checks (ECO rules with every
clock net's wire shapes, SDC budgets, the clock report on its final layout,
scan shift, four-state, SLVT share); its output goes to
`build/revb_signoff.log` and is printed when it ends. The hand-off views of
both revisions are written too. It runs outside CI, and took 4 h 13 min in
run r17 at `THREADS=7` (14 for routing): about 1 h 40 min to revision A's
GDS, 72 minutes for its sign-off beside revision B's build, and
64 minutes for revision B's sign-off, which then came after revision A's. On
the slower machine of run r19, revision A took 2 h 42 min to GDS and 1 h 55
min for its sign-off; judging revision B beside revision A's checks is meant
to take the one-after-the-other wait out of such a run, which has not been
timed yet. `RECORD=--record` writes the
figures to `runs/signoff.csv`, and what is not met yet stands in
`signoff/pending`.

Every stage's result depends on a key file in `build/flow/keys` that lists
the content of its inputs (the result it starts from, its scripts and
constraints, the settings it reads, the tool version), so `make` reruns a
stage only when one of them changed, and stops when a rerun stage gives the
same result. `make -n` shows what a stage target would run; a target whose
recipe calls make, such as `signoff` or `revb-signoff`, runs those calls
even under `-n`. `DRT_END_ITER` bounds the
detailed router's iterations (0 to `DRT_END_ITER`), and a route that is cut
off resumes from its last iteration's snapshot. `ROUTE_THREADS` (14) sets
the routing stages' threads, and `ECO=0` passes the routed database to the
final stage without the timing ECO. `make revb` and `make revb-signoff`
build and judge revision B from revision A's final database, `make views`
and `make views-revb` write the hand-off views, and `make mutant-proofs`
runs the proofs behind the surviving mutants (about 10 minutes).
