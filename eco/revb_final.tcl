# Fill, supplies, the revision B database, DEF, netlist and scan chains, then extracted timing

source $::env(PROJECT_DIR)/flow/load.tcl
read_db $build/3_hold.odb
set block [ord::get_db_block]
set reports $build/reports/6_final
file mkdir $reports

# Fill
set fillers {}
foreach tag $vt_tags {
  lappend fillers FILLERxp5_ASAP7_75t_$tag FILLER_ASAP7_75t_$tag
}
filler_placement $fillers
check_placement -verbose

# Supplies of the new cells and the fill
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "[$inst getName]/[[$iterm getMTerm] getName] has no supply"
    }
  }
}

# Database, DEF without the keep-out's routing obstructions, netlist
write_db $build/6_final.odb
foreach obstruction [$block getObstructions] { odb::dbObstruction_destroy $obstruction }
write_def $build/6_final.def
write_verilog -remove_cells [list {*}$fillers TAPCELL_ASAP7_75t_$primary_vt] $build/6_final.v

# Scan chains as stitched, for the shift simulation
# Each chain is traced from scan_in[i] along SI and QN, through hold buffers and delay cells.
proc next_flop {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      set flop [next_flop [[$inst findITerm Y] getNet]]
      if {$flop ne "NULL"} { return $flop }
    } elseif {[[$iterm getMTerm] getName] eq "SI"} {
      return $inst
    }
  }
  return NULL
}
set out [open $reports/chains.txt w]
for {set chain 0} {$chain < 16} {incr chain} {
  set flops {}
  set flop [next_flop [[$block findBTerm "scan_in\[$chain\]"] getNet]]
  while {$flop ne "NULL"} {
    lappend flops [$flop getName]
    set flop [next_flop [[$flop findITerm QN] getNet]]
  }
  puts $out "chain $chain [expr {$chain < 15 ? "clk" : "hclk"}] [llength $flops]"
  puts $out [join $flops \n]
}
close $out

# Extracted timing of the revision B ports and of the whole block
set ::clock_tree_built 1
read_constraints $::env(PROJECT_DIR)/constraints/ldpc_slice_revb_func.sdc
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
foreach corner [dict keys $corners] { read_spef -corner $corner $build/6_final.spef }
set file $reports/timing.txt
report_worst_slack -max -digits 1 > $file
report_worst_slack -min -digits 1 >> $file
set payload_out [get_ports {payload_valid payload_last payload_data[*]}]
set llr_in [get_ports {llr_valid llr_frame_start llr_data[*]}]
report_checks -path_delay max -to $payload_out -format end -endpoint_path_count 5 -digits 1 >> $file
report_checks -path_delay max -to $payload_out -digits 1 -fields {slew cap fanout} >> $file
report_checks -path_delay max -from [get_ports payload_ready] -digits 1 >> $file
report_checks -path_delay max -from $llr_in -digits 1 >> $file
report_checks -path_delay min -to $payload_out -digits 1 >> $file
report_checks -path_delay min -from [concat $llr_in [get_ports payload_ready]] -digits 1 >> $file
report_check_types -max_slew -max_capacitance -max_fanout >> $file
set in [open $file]
puts [read $in]
close $in
