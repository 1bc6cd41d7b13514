# Detailed route of the revision B database

source $::env(PROJECT_DIR)/flow/load.tcl
read_db $build/1_eco.odb
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
set reports $build/reports/2_route
file mkdir $reports
set block [ord::get_db_block]

# Every signal wire is dropped and the block routed again on its guides
# Routing only the changed nets among the kept wires passed 16 GB within three minutes of the first
# iteration and was stopped, as revision A's incremental route had been. The full route of this block
# takes about 20 minutes and 20 GB at 14 threads, on the guides of the ECO stage's global route.
set unguided {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && ![llength [$net getGuides]]} { lappend unguided [$net getName] }
}
if {[llength $unguided]} { error "[llength $unguided] nets without guides: [lrange $unguided 0 9]" }

set snapshots $build/2_snapshots
file delete -force $snapshots
file mkdir $snapshots
detailed_route_debug -snapshot_dir $snapshots
set_debug_level DRT snapshot 1
detailed_route -output_drc $reports/drc.rpt -droute_end_iter $::env(REVB_DRT_END_ITER) -drc_report_iter_step 1 -verbose 1
set_debug_level DRT snapshot 0
check_antennas -report_file $reports/antennas.txt
write_db $build/2_route.odb
file delete -force $snapshots
