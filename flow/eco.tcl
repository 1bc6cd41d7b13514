# Timing ECO on the routed database
#
# Slew, capacitance, setup and hold are repaired on parasitics extracted from the routed wires, at
# both corners, with scan_en and test_mode released as in the earlier repairs. Cells that the repair leaves alone are
# locked while the new and resized ones are legalized, and only the nets whose pins or cells changed
# lose their wires and are routed again. ECO_SETUP_MARGIN and ECO_HOLD_MARGIN are in ps;
# ECO_MAX_ITERATIONS bounds each repair, since hold repair on global-route parasitics was seen to
# stall on one endpoint for 25 minutes.

source $::env(PROJECT_DIR)/flow/load.tcl
read_db $build/5_2_detail_route.odb
set_cell_padding
set ::clock_tree_built 1
read_constraints $::env(PROJECT_DIR)/constraints/ldpc_slice_func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]
set reports $build/reports/5_3_eco
file mkdir $reports

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_3_eco_before.spef
foreach corner [dict keys $corners] { read_spef -corner $corner $build/5_3_eco_before.spef }

proc summary {file title} {
  set out [open $file a]
  puts $out "== $title"
  close $out
  report_worst_slack -max -digits 1 >> $file
  report_tns -max -digits 1 >> $file
  report_worst_slack -min -digits 1 >> $file
  report_tns -min -digits 1 >> $file
}
file delete $reports/summary.txt
summary $reports/summary.txt "routed, extracted"

# What the repair may change: cells by master and place, nets by their pins
proc snapshot {block} {
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins {}
    foreach iterm [$net getITerms] { lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
    dict set nets [$net getName] [lsort $pins]
  }
  return [list $cells $nets]
}
lassign [snapshot $block] cells_before nets_before

global_route -start_incremental
unset_case_analysis [get_ports {scan_en test_mode}]
# Slew and capacitance first: the global-route estimate of the padded run showed a 27-sink net whose
# sinks had drifted 70 um apart, at 1.3 ns of slew after repair_design.
# The margins cover the full reroute that follows. In run r14 it moved the worst endpoint from +5.4
# to -10.4 ps, and put 29 pins up to 98 ps over the slew limit, most of them within 15 ps of it.
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -max_iterations $::env(ECO_MAX_ITERATIONS) -verbose
set hold_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_iterations $::env(ECO_MAX_ITERATIONS) -verbose
set_dont_use $dont_use

# Long wires behind new cells
# The nets that the repair makes have no parasitics in this session, so their slew reads as if they
# had no wire. A hold cell is a weak driver, and one that took over an 81 um net read 380 ps of slew
# after the reroute (run r15). Every net driven by a new cell and longer than ECO_MAX_NEW_WIRE (um,
# half-perimeter of its pins) gets repeaters by length, with all other nets held.
set dbu [$block getDefUnits]
set long_nets {}
foreach inst [$block getInsts] {
  if {[dict exists $cells_before [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} continue
    set xs {}
    set ys {}
    foreach pin [$net getITerms] {
      lassign [$pin getAvgXY] found x y
      if {$found} {
        lappend xs $x
        lappend ys $y
      }
    }
    if {![llength $xs]} continue
    set length [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
    if {$length > $::env(ECO_MAX_NEW_WIRE)} { dict set long_nets [$net getName] $length }
  }
}
set out [open $reports/summary.txt a]
puts $out "== nets of new cells over $::env(ECO_MAX_NEW_WIRE) um: [dict size $long_nets]"
dict for {name length} $long_nets { puts $out [format "%-40s %6.1f um" $name $length] }
close $out
if {[dict size $long_nets]} {
  set held {}
  foreach net [$block getNets] {
    if {[dict exists $long_nets [$net getName]] || [$net isDoNotTouch] || [$net getSigType] in {POWER GROUND}} continue
    $net setDoNotTouch 1
    lappend held $net
  }
  repair_design -max_wire_length $::env(ECO_MAX_NEW_WIRE)
  foreach net $held { $net setDoNotTouch 0 }
}

# Slew once more, for the cells that the repairs resized or added
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_iterations $::env(ECO_MAX_ITERATIONS) -verbose
set_dont_use $dont_use
set_case_analysis 0 [get_ports {scan_en test_mode}]
summary $reports/summary.txt "repaired, before legalization"

# Only new and resized cells move: the others are locked while the placer legalizes.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells_before $name]} continue
  if {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# Nets that lose their wires: those of new, resized or moved cells, and those whose pins changed
lassign [snapshot $block] cells_after nets_after
set changed_cells 0
set reroute {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [dict get $cells_after $name]} continue
  incr changed_cells
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set reroute [$net getName] 1 }
  }
}
dict for {name pins} $nets_after {
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} { dict set reroute $name 1 }
}
set removed_cells 0
dict for {name cell} $cells_before { if {![dict exists $cells_after $name]} { incr removed_cells } }
foreach name [dict keys $reroute] {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
set out [open $reports/summary.txt a]
puts $out "== changes"
puts $out "cells new, resized or moved: $changed_cells; removed: $removed_cells; nets routed again: [dict size $reroute]"
close $out

global_route -end_incremental -congestion_report_file $reports/congestion.rpt
write_db $build/5_3_eco_repair.odb
