# Detailed route after the ECO, on the repaired and legalized database

source $::env(PROJECT_DIR)/flow/load.tcl
read_db $build/5_3_eco_repair.odb
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
set reports $build/reports/5_3_eco
file mkdir $reports
set block [ord::get_db_block]

# The whole block is routed again on its guides
# An incremental route of run r13's 269 changed nets set up workers over the whole die, counted
# 4.9 million markers against the kept wires and left nets open (checkConnectivity). A full route of
# this block takes about 21 minutes and 19 GB at 14 threads, so every signal wire is dropped and the
# block is routed again. The guides are kept: those of the changed nets come from the repair stage's
# incremental global route, the others from the global-route stage. With new guides for every net
# (run r15), the reroute moved the worst setup endpoint by 17.6 ps and a hold endpoint by 13.1 ps.
set unguided {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && ![llength [$net getGuides]]} { lappend unguided [$net getName] }
}
if {[llength $unguided]} { error "[llength $unguided] nets without guides: [lrange $unguided 0 9]" }

# As in the detailed-route stage, a database after every iteration
set snapshots $build/5_3_snapshots
file delete -force $snapshots
file mkdir $snapshots
detailed_route_debug -snapshot_dir $snapshots
set_debug_level DRT snapshot 1
detailed_route -output_drc $reports/drc.rpt -droute_end_iter $::env(ECO_DRT_END_ITER) -drc_report_iter_step 1 -verbose 1
set_debug_level DRT snapshot 0
check_antennas -report_file $reports/antennas.txt
write_db $build/5_3_eco.odb
file delete -force $snapshots

# Timing after the ECO, extracted again
set ::clock_tree_built 1
read_constraints $::env(PROJECT_DIR)/constraints/ldpc_slice_func.sdc
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_3_eco_after.spef
foreach corner [dict keys $corners] { read_spef -corner $corner $build/5_3_eco_after.spef }
set out [open $reports/summary.txt a]
puts $out "== after the ECO, extracted"
close $out
report_worst_slack -max -digits 1 >> $reports/summary.txt
report_tns -max -digits 1 >> $reports/summary.txt
report_worst_slack -min -digits 1 >> $reports/summary.txt
report_tns -min -digits 1 >> $reports/summary.txt
set in [open $reports/summary.txt]
puts [read $in]
close $in
