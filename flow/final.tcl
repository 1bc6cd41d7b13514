# Fill, supplies, the final database, DEF and netlist, then extracted timing

source $::env(PROJECT_DIR)/flow/load.tcl
read_db $build/5_4_swap.odb

# Fill
# Plain fillers only, since decap cells put in after routing can come too close to the wires.
set fillers {}
foreach tag $vt_tags {
  lappend fillers FILLERxp5_ASAP7_75t_$tag FILLER_ASAP7_75t_$tag
}
filler_placement $fillers
check_placement -verbose

# Supplies of every cell added since the grid, fill included
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "[$inst getName]/[[$iterm getMTerm] getName] has no supply"
    }
  }
}

# The database and DEF are written before extraction, which drops the router's patches. The keep-out's
# routing obstructions stay in the database but are left out of the DEF that the GDS is streamed from.
write_db $build/6_final.odb
foreach obstruction [$block getObstructions] { odb::dbObstruction_destroy $obstruction }
write_def $build/6_final.def
write_verilog -remove_cells [list {*}$fillers TAPCELL_ASAP7_75t_$primary_vt] $build/6_final.v

# Extracted timing at both corners
set ::clock_tree_built 1
read_constraints $::env(PROJECT_DIR)/constraints/ldpc_slice_func.sdc
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
foreach corner [dict keys $corners] { read_spef -corner $corner $build/6_final.spef }

set reports $build/reports/6_final
file mkdir $reports
report_worst_slack -max -digits 1 > $reports/timing.txt
report_tns -max -digits 1 >> $reports/timing.txt
report_worst_slack -min -digits 1 >> $reports/timing.txt
report_tns -min -digits 1 >> $reports/timing.txt
report_clock_skew -digits 1 >> $reports/timing.txt
report_check_types -max_slew -max_capacitance -max_fanout >> $reports/timing.txt
report_checks -path_delay max -group_path_count 5 -digits 1 -fields {slew cap fanout} >> $reports/timing.txt
report_checks -path_delay min -group_path_count 5 -digits 1 -fields {slew cap fanout} >> $reports/timing.txt
report_design_area >> $reports/timing.txt
set in [open $reports/timing.txt]
puts [read $in]
close $in
