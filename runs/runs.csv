run,rtl,ports,stage,wns_ps,tns_ns,hold_ps,overflow,drc,area_um2,utilization_pct,record
r01,33fb99d+,1,detail place,-328.5,-86.2,-9.6,,,14723.5,52.2,r01_first_placement.rst
r02,4d0f66b+,1,detail place,-330.8,-13.2,-9.7,,,15044.3,52.5,r02_port_buffers.rst
r03,aa42049,1,detail place,1.6,0.0,-9.9,0,,14972.2,52.4,r03_registered_ports.rst
r04,aa42049,1,detail place,0.6,0.0,-9.7,0,,14961.7,52.4,r04_no_routability_mode.rst
r05,aa42049,1,detailed route (stopped in iteration 1),-153.5,-57.0,6.6,0,54303,16470.2,52.4,r05_first_full_pass.rst
r06,8e38f65,1,global route (detailed route stopped in iteration 0),-32.0,-0.191,9.1,0,,16631.2,52.2,r06_check_state_after_tree.rst
r07,7417be3,1,hold repair (global route stopped),-115.0,-3.841,2.0,,,16766.2,52.6,r08_padded_first_route.rst
r08,7417be3,1,detailed route iteration 0 (global-route timing before repair),-457.2,-51.159,-143.2,0,37466,16839.2,52.2,r08_padded_first_route.rst
r09,7417be3,1,detailed route iteration 0 and ECO repair (sign-off trial stopped),-426.9,-42.887,-110.6,0,37466,,,r09_first_signoff.rst
r10,7417be3,1,sign-off from a clean checkout (route iteration 0; no ECO),-426.9,-42.887,-110.6,0,37466,16705.3,55.4,r10_clean_signoff.rst
r11,7417be3,1,global route (grid with macro M5 straps and M7 at 5.44 um),-234.3,-37.198,-56.3,0,,,,r10_clean_signoff.rst
r11,7417be3,1,global route with the clock gates split (scratch build on r11's placement),-289.7,-75.042,-59.6,0,,,,r11_gate_split.rst
r12,275a87b,1,global route (first pass: macros on leaves that drive gates),-37.0,-0.165,-17.4,0,,,,r12_column_order.rst
r12,275a87b,1,global route (macros on leaves that drive flops),-2.6,-0.007,-12.2,0,,,,r12_column_order.rst
r13,275a87b,1,global route (four masters barred; grid stacks on tracks; trunk-only clock spacing),-5.3,-0.008,-12.1,0,,,,r13_routing_fixes.rst
r13,275a87b,1,sign-off of the routed block (detailed route to 0 violations; no timing ECO),-38.8,-0.064,0.2,0,0,17903.9,57.8,r13_routing_fixes.rst
r13,275a87b,1,timing ECO with the whole block routed again (trial on a copy of r13's route),-17.7,-0.018,-3.9,0,0,,,r13_routing_fixes.rst
r14,275a87b,1,timing ECO with the whole block routed again; scan_in buffers (sign-off of slack and electrical only),-7.6,-0.014,3.8,0,0,,,r14_eco.rst
r15,275a87b,1,timing ECO with margins; whole block rerouted on a new global route (sign-off of slack and electrical only),3.0,0.0,-3.1,0,0,,,r15_eco_margins.rst
r16,275a87b,1,timing ECO with repeaters behind new cells; whole block rerouted on kept guides (sign-off of slack and electrical only),16.2,0.0,3.5,0,0,,,r16_eco_guides.rst
r14b,275a87b,1,revision B ECO trial on run r14's final database (sign-off of slack electrical and frozen only),-44.0,-0.049,4.6,0,0,,,r14b_revb_trial.rst
r17,275a87b,1,release: make signoff on a clean checkout of 62344e7; revision A SIGNOFF PASS,16.2,0.0,3.5,0,0,17933.6,,r17_release.rst
r17b,275a87b,1,release: revision B from r17's final database; SIGNOFF FAIL (frozen except entry and a stale pending row; llr_valid open),-28.3,-0.028,4.0,0,0,17958.2,,r17_release.rst
r18,275a87b,1,revision B rebuilt on 70177f5 with the cofactor split of ready_q (OpenROAD extracted; not signed off),15.1,,3.7,0,,,,r18_revb_cofactors.rst
r19,275a87b,1,make signoff on a clean clone of 96824da; revision A SIGNOFF PASS with run r17's figures,16.2,0.0,3.5,0,0,17933.6,,r19_revb_signoff.rst
r19b,275a87b,1,revision B with the cofactor split of ready_q on run r19's database; SIGNOFF PASS (signoff run started beside make signoff),10.9,0.0,3.7,0,0,17960.4,,r19_revb_signoff.rst
r20,275a87b,1,revision B route keeping revision A's clock wires (held as special nets) on run r19's databases; 0 router violations; OpenROAD extracted; not signed off,7.8,,-3.3,0,0,,,r20_revb_clock_wires.rst
r21,275a87b,1,revision B hold stage (threshold-voltage swaps) on run r20's route; signoff: slack and every other ended item pass but LVS (1 short: a new flop's SE M2 bar on a kept clock wire),1.7,0.0,3.2,0,0,,,r21_revb_hold.rst
r23,275a87b,1,make signoff on a clean clone of ad96fff (release try); revision A SIGNOFF PASS with run r17's figures and the lock compared; revision B stopped in its hold stage (stale incremental worst slack; exit status 2),16.2,0.0,3.5,0,0,17934,,r23_release_try.rst
r24,275a87b,1,revision B on run r23's route with the hold stage that retimes after each swap (1977314); SIGNOFF PASS; own checks and test-check-revb pass,8.3,0.0,3.2,0,0,17960,,r23_release_try.rst
r25,275a87b,1,revision B routed again with the trunk held at its rule's double spacing on run r23's ECO database; no swaps needed; SIGNOFF PASS,10.3,0.0,4.6,0,0,17960,,r23_release_try.rst
r26,275a87b,1,make signoff on a clean clone of 69b4d0a (release run of 1.1); revision A SIGNOFF PASS with the lock compared,16.2,0.0,3.5,0,0,17934,,r26_release.rst
r26b,275a87b,1,revision B in the same make signoff (route keeping revision A's clock wires with the trunk at its rule's spacing); SIGNOFF PASS with the lock compared; exit status 0 in 3 h 16 min,10.3,0.0,4.6,0,0,17960,,r26_release.rst
r27,8564283,2,detail place (two-port derivative),4.1,0.0,-3.8,,,23363.6,52.3,r27_2port_first_pass.rst
r27b,8564283,2,global route with repair,-99.7,-2.2,-114.1,0,,,,r27_2port_first_pass.rst
r27c,8564283,2,final after the ECO; SIGNOFF FAIL (slack clocks electrical record),-233.0,-5.3,-38.3,0,0,26375,,r27_2port_first_pass.rst
r28,9fdbc6a,1,revision A from an empty build folder in a clean clone of 9fdbc6a to the ECO's reroute (setup lost to the ECO's hold cells),-81.6,-0.219,7.0,0,0,,,r28_release.rst
r28b,9fdbc6a,1,make signoff on c9290e4 from the swap stage on (20 threshold-voltage swaps); revision A SIGNOFF PASS with the lock compared,10.6,0.0,7.0,0,0,17981,,r28_release.rst
r28c,9fdbc6a,1,revision B in the same make signoff; SIGNOFF FAIL on frozen (an exception matching no change); sign-off again on 19fedc1 with the list narrowed: SIGNOFF PASS with the lock compared,10.3,0.0,8.6,0,0,18000,,r28_release.rst
