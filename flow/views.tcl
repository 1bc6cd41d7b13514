# Hand-off views of a routed database, one step a session

set database $::env(VIEWS_DB)
set handoff $::env(HANDOFF)
set step $::env(VIEW_STEP)
file mkdir $handoff

# Constraints of one mode, resolved
# The session has both corners, so that the register picked for the mean clock arrival is the one
# nearest it at both, as in the flow. write_sdc names each corner's copy of a macro library, and
# those names are put back to the masters' own.
if {$step eq "sdc"} {
  set mode $::env(VIEW_MODE)
  set source_sdc $::env(VIEW_SDC)
  source $::env(PROJECT_DIR)/flow/load.tcl
  read_db $database/6_final.odb
  foreach corner [dict keys $corners] { read_spef -corner $corner $database/6_final.spef }
  set ::clock_tree_built 1
  # With scan_en held high OpenSTA passes no clock through a clock gate, so in shift mode the gated
  # flops have no clock here, and only the functional mode is held to a clean check_setup.
  if {$mode eq "func"} {
    read_constraints $source_sdc
  } else {
    tee -variable messages [list read_sdc $source_sdc]
    if {[regexp {STA-\d+[^\n]*not found} $messages line]} { error "constraint matches nothing: $line" }
  }
  set_propagated_clock [all_clocks]

  set written $build/ldpc_slice_${mode}_written.sdc
  write_sdc -no_timestamp -digits 3 $written
  set in [open $written]
  set lines [split [read $in] "\n"]
  close $in
  set kept {}
  foreach line $lines {
    set line [regsub -all {(fakeram7_64x256|fakeregfile_64x64)_(slow|fast)/} $line {\1/}]
    if {[regexp {^set_timing_derate .*get_lib_cells} $line] && $line in $kept} continue
    lappend kept $line
  }
  set out [open $handoff/ldpc_slice_$mode.sdc w]
  puts $out "# ldpc_slice, $mode mode: written by flow/views.tcl from [file tail $source_sdc] on [file tail $database]/6_final.odb"
  puts $out "# Port delays count from the mean clock arrival at the registers, which the -reference_pin register"
  puts $out "# stands for. The means in this layout are:"
  foreach clock {clk hclk} {
    foreach corner [dict keys $corners] {
      puts $out [format "#   %-5s %-5s %6.1f ps" $clock $corner [mean_clock_arrival $clock $corner]]
    }
  }
  puts $out "set_units -time ps -capacitance fF"
  puts $out [join $kept "\n"]
  close $out
  exit
}

# Abstract
# Each layer that the block uses gets one L-shaped obstruction over the outline less the monitor's
# keep-out, and an OVERLAP polygon of the same shape gives the footprint. The tool's rectangles stop
# short of the south edge (by 37 nm in revision A), which leaves room for a top-level wire over the
# lowest rails, so they are stretched to the outline. Its rectangles also take in the keep-out's own
# routing obstructions, which are dropped with them.
if {$step eq "lef"} {
  read_db $database/6_final.odb
  set lef $handoff/ldpc_slice.lef
  write_abstract_lef -bloat_occupied_layers $lef

  set block [ord::get_db_block]
  set dbu [expr {double([$block getDefUnits])}]
  set die [$block getDieArea]
  set die_w [expr {[$die xMax] / $dbu}]
  set die_h [expr {[$die yMax] / $dbu}]

  # keep-out: the one hard placement blockage in the north-east corner
  set keepouts {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} { lappend keepouts $box }
  }
  if {[llength $keepouts] != 1} { error "expected one keep-out blockage in the north-east corner, found [llength $keepouts]" }
  set keepout [lindex $keepouts 0]
  set keepout_x [expr {[$keepout xMin] / $dbu}]
  set keepout_y [expr {[$keepout yMin] / $dbu}]

  set in [open $lef]
  set text [read $in]
  close $in
  set at [string first "\n  OBS\n" $text]
  if {$at < 0} { error "the abstract has no obstructions" }
  set obs_end [string first "\n  END\n" $text $at]
  if {$obs_end < 0} { error "the abstract's obstructions have no end" }

  # No pin shape may reach into the keep-out.
  foreach {match x0 y0 x1 y1} [regexp -all -inline {RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} [string range $text 0 $at]] {
    if {max($x0, $x1) > $keepout_x && max($y0, $y1) > $keepout_y} { error "a pin shape reaches into the keep-out: $match" }
  }

  set layers [regexp -all -inline {LAYER\s+\S+} [string range $text $at $obs_end]]
  if {[llength $layers] == 0} { error "the abstract's obstructions name no layer" }
  set south [format "RECT %g %g %g %g ;" 0 0 $die_w $keepout_y]
  set west [format "RECT %g %g %g %g ;" 0 $keepout_y $keepout_x $die_h]
  set obs "\n  OBS\n"
  foreach layer $layers {
    append obs "    $layer ;\n      $south\n      $west\n"
  }
  append obs "    LAYER OVERLAP ;\n"
  append obs [format "      POLYGON %g %g %g %g %g %g %g %g %g %g %g %g ;\n" 0 0 $die_w 0 $die_w $keepout_y \
    $keepout_x $keepout_y $keepout_x $die_h 0 $die_h]
  set out [open $lef w]
  puts -nonewline $out [string range $text 0 $at-1]$obs[string range $text $obs_end+1 end]
  close $out
  puts [format "abstract: %d layers, keep-out from (%.3f, %.3f) left free" [llength $layers] $keepout_x $keepout_y]
  exit
}

# Liberty model of one corner
# Each corner has a session of its own, because with both loaded the fast model takes the slow
# clock-to-output.
set platform $::env(FLOW_HOME)/platforms/asap7
set kit_corner [dict get {slow SS fast FF} $step]
suppress_message STA 1212
suppress_message STA 1111
foreach vt $::env(ASAP7_USE_VT) {
  set tag [string map {VT ""} $vt]
  foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${tag}VT_${kit_corner}_nldm_$release
  }
}
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib

read_db $database/6_final.odb
read_spef $database/6_final.spef

# The model is written from the hand-off constraints without their driving cells. A driver on the
# clock port would add its delay to every arc, which the top level then counts a second time.
set in [open $handoff/ldpc_slice_func.sdc]
set model_sdc [regsub -all -line {^set_driving_cell .*$} [read $in] ""]
close $in
set model_sdc_file $::env(BUILD_DIR)/ldpc_slice_func_model.sdc
set out [open $model_sdc_file w]
puts $out $model_sdc
close $out
read_sdc $model_sdc_file

write_timing_model -library_name ldpc_slice_$step $handoff/ldpc_slice_$step.lib
