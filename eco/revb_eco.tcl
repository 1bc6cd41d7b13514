# Revision B ECO on revision A's final database: payload pins moved to the south edge, the port paths
# repaired for the new places and budgets, changed cells legalized and their nets routed globally

source $::env(PROJECT_DIR)/flow/load.tcl
read_db $::env(REVB_START)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set reports $build/reports/1_eco
file mkdir $reports

# Fill goes back in the final stage
remove_fillers

# Revision B constraints on the routed wires
set ::clock_tree_built 1
read_constraints $::env(PROJECT_DIR)/constraints/ldpc_slice_revb_func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/1_eco_before.spef
foreach corner [dict keys $corners] { read_spef -corner $corner $build/1_eco_before.spef }

set payload_out [get_ports {payload_valid payload_last payload_data[*]}]
set llr_in [get_ports {llr_valid llr_frame_start llr_data[*]}]
proc port_paths {file title} {
  set out [open $file w]
  puts $out "== $title"
  close $out
  report_checks -path_delay max -to $::payload_out -format end -endpoint_path_count 5 -digits 1 >> $file
  report_checks -path_delay max -to $::payload_out -digits 1 -fields {slew cap fanout} >> $file
  report_checks -path_delay max -from [get_ports payload_ready] -digits 1 -fields {slew cap fanout} >> $file
  report_checks -path_delay max -from $::llr_in -digits 1 -fields {slew cap fanout} >> $file
  report_checks -path_delay min -to $::payload_out -digits 1 >> $file
  report_checks -path_delay min -from [concat $::llr_in [get_ports payload_ready]] -digits 1 >> $file
}
port_paths $reports/before.txt "revision A layout, revision B budgets, extracted"

# Cells by master and place, nets by their pins, to find what the ECO changed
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

# Payload pins
# They go on free M5 tracks of the south edge, west to east in revision A's south to north order, over
# the same span as revision A's east-edge pins (0.3 of the die height) and ending 5 um short of the east
# edge, which puts them under the payload registers. They must stay 5 um clear of the south macro row.
# A track is free if an M5 strap at the edge leaves a pin of minimum width at least the minimum spacing away.
set margin [expr {5 * $dbu}]
set last [expr {[$die xMax] - $margin}]
set first [expr {$last - round(0.3 * [$die yMax])}]
set west_end [expr {[$die xMax] / 2}]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock] && [$box yMin] < [$die yMax] / 2} { set west_end [expr {max($west_end, [$box xMax])}] }
}
if {$first < $west_end + $margin} { error "payload pins reach the south macro row at x = [expr {$west_end / $dbu}] um" }

set m5 [$tech findLayer M5]
set clearance [expr {[$m5 getSpacing] + [$m5 getWidth] / 2}]
set straps {}
foreach net {VDD VSS} {
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m5 || [$box yMin] > [$die yMax] / 2} continue
      lappend straps [list [expr {[$box xMin] - $clearance}] [expr {[$box xMax] + $clearance}]]
    }
  }
}
foreach grid [$block getTrackGrids] {
  if {[$grid getTechLayer] eq $m5} { lassign [$grid getGridPatternX 0] track_origin track_count track_pitch }
}
set tracks {}
for {set x [expr {$track_origin + (($first - $track_origin + $track_pitch - 1) / $track_pitch) * $track_pitch}]} {$x <= $last} {incr x $track_pitch} {
  set free 1
  foreach strap $straps {
    if {$x >= [lindex $strap 0] && $x <= [lindex $strap 1]} { set free 0; break }
  }
  if {$free} { lappend tracks $x }
}

set payload [list payload_valid payload_ready payload_last]
for {set bit 0} {$bit < 64} {incr bit} { lappend payload "payload_data\[$bit\]" }
set count [llength $payload]
set pin_out [open $reports/pins.txt w]
puts $pin_out [format "south edge from %.3f to %.3f um, %d free M5 tracks for %d pins" \
  [expr {double($first) / $dbu}] [expr {double($last) / $dbu}] [llength $tracks] $count]
set previous {}
for {set index 0} {$index < $count} {incr index} {
  set x [lindex $tracks [expr {round(double($index) * ([llength $tracks] - 1) / ($count - 1))}]]
  set pin [lindex $payload $index]
  place_pin -pin_name $pin -layer M5 -location [list [expr {double($x) / $dbu}] 0] -pin_size {0.024 0.2} -force_to_die_boundary
  puts $pin_out [format "%-18s x = %.3f um" $pin [expr {double($x) / $dbu}]]
  if {[llength $previous]} { lappend steps [expr {$x - $previous}] }
  set previous $x
}
puts $pin_out [format "closest pitch %.3f um" [expr {double([tcl::mathfunc::min {*}$steps]) / $dbu}]]
close $pin_out

# Moved and new cells start on a site of the nearest row, so that the global router finds their pins.
set row [lindex [$block getRows] 0]
set row_origin [lindex [$row getOrigin] 0]
set row_bottom [[$row getBBox] yMin]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
proc put {inst x y} {
  global row_origin row_bottom site_width row_height
  set column [expr {max(0, ($x - $row_origin) / $site_width)}]
  set line [expr {max(0, ($y - $row_bottom) / $row_height)}]
  $inst setLocation [expr {$row_origin + $column * $site_width}] [expr {$row_bottom + $line * $row_height}]
  $inst setPlacementStatus PLACED
}

# Port buffers beside their pins
foreach pin $payload {
  set bterm [$block findBTerm $pin]
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    put $inst [expr {[$box xMin] - [[$inst getMaster] getWidth] / 2}] $row_bottom
  }
}

# Cones of the revision B ports
# The repair may change only the nets between the payload and LLR ports and their registers. Revision
# A's own misses stay with its ECO, so register-to-register paths are also left out of this repair.
proc stops_trace {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^(SDF|DFF|DHL|DLL|ICG)} [$master getName]]}]
}
set cone {}
proc trace {net direction} {
  global cone
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$direction eq "in" && ![$iterm isOutputSignal]} continue
    if {$direction eq "out" && ![$iterm isInputSignal]} continue
    if {[stops_trace $inst] || [dict exists $cone [$inst getName]]} continue
    dict set cone [$inst getName] $inst
    foreach other [$inst getITerms] {
      set next [$other getNet]
      if {$next eq "NULL" || [$next getSigType] in {POWER GROUND}} continue
      if {($direction eq "in" && [$other isInputSignal]) || ($direction eq "out" && [$other isOutputSignal])} {
        trace $next $direction
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getIoType] eq "OUTPUT" && [string match payload_* $name]} { trace [$bterm getNet] in }
  if {[$bterm getIoType] eq "INPUT" && ([string match llr_* $name] || $name eq "payload_ready")} { trace [$bterm getNet] out }
}

# Select clones
# offer_pointer picks one of the two output entries for every payload bit, through a buffer tree of its
# value and another of its inverse, which together take about 130 ps. It is cloned eight times, one
# clone for each group of about nine payload bits from west to east, and each clone drives its group's
# muxes directly and through an inverter of its own. The clones follow it on its scan chain.
# offer_pointer is clocked without a gate, so a clone may take any existing leaf of the ungated tree.
# Each takes the one whose buffer is nearest, since on offer_pointer's own leaf, 50 um away, the
# clones were clocked 40 ps after the mean and the payload paths missed by 20 ps on global-route
# parasitics. A leaf qualifies if it drives flops and no clock gate.
set leaves {}
set pending [list [[$block findBTerm clk] getNet]]
while {[llength $pending]} {
  set pending [lassign $pending net]
  set flops 0
  set gates 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[[$iterm getInst] getMaster] getName]
    if {[regexp {^(BUF|INV)} $master]} {
      set next [[[$iterm getInst] findITerm Y] getNet]
      if {$next ne "NULL"} { lappend pending $next }
    } elseif {[string match ICG* $master]} {
      incr gates
    } elseif {[string match SDFH* $master]} {
      incr flops
    }
  }
  if {$flops && !$gates} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { dict set leaves $net [[$iterm getInst] getLocation] }
    }
  }
}
if {![dict size $leaves]} { error "no ungated clock leaf" }
proc nearest_leaf {x y} {
  global leaves
  set best {}
  dict for {net place} $leaves {
    lassign $place leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {![llength $best] || $distance < [lindex $best 1]} { set best [list $net $distance] }
  }
  return [lindex $best 0]
}
set select NULL
foreach inst [$block getInsts] {
  if {[string match u_decision_unit.offer_pointer* [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} { set select $inst }
}
if {$select eq "NULL"} { error "no offer_pointer register" }
if {![dict exists $leaves [[$select findITerm CLK] getNet]]} { error "offer_pointer is not on an ungated leaf" }
set tree {}
set select_pins {}
proc select_loads {net inverted} {
  global tree select_pins cone
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV)} $master]} {
      lappend tree [$inst getName]
      select_loads [[$inst findITerm Y] getNet] [expr {[string match INV* $master] ? !$inverted : $inverted}]
    } elseif {[dict exists $cone [$inst getName]]} {
      set box [$inst getBBox]
      lappend select_pins [list $iterm $inverted [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
}
select_loads [[$select findITerm QN] getNet] 0
set select_pins [lsort -integer -index 2 $select_pins]

set groups 8
set per_group [expr {([llength $select_pins] + $groups - 1) / $groups}]
set inverter_master [[ord::get_db] findMaster INVx2_ASAP7_75t_L]
set chain_tail [[$select findITerm QN] getNet]
set successors {}
foreach iterm [$chain_tail getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} { lappend successors $iterm }
}
for {set group 0} {$group < $groups} {incr group} {
  set members [lrange $select_pins [expr {$group * $per_group}] [expr {($group + 1) * $per_group - 1}]]
  if {![llength $members]} break
  set x 0
  set y 0
  foreach member $members {
    incr x [lindex $member 2]
    incr y [lindex $member 3]
  }
  set x [expr {$x / [llength $members]}]
  set y [expr {$y / [llength $members]}]

  set name u_decision_unit.offer_pointer_clone$group
  set clone [odb::dbInst_create $block [$select getMaster] $name]
  foreach pin {D SE} { [$clone findITerm $pin] connect [[$select findITerm $pin] getNet] }
  [$clone findITerm CLK] connect [nearest_leaf $x $y]
  [$clone findITerm SI] connect $chain_tail
  set qn_net [odb::dbNet_create $block ${name}_qn]
  [$clone findITerm QN] connect $qn_net
  set chain_tail $qn_net
  set inverter [odb::dbInst_create $block $inverter_master ${name}_inverter]
  [$inverter findITerm A] connect $qn_net
  set q_net [odb::dbNet_create $block ${name}_q]
  [$inverter findITerm Y] connect $q_net
  foreach cell [list $clone $inverter] {
    put $cell $x $y
    dict set cone [$cell getName] $cell
  }
  foreach member $members {
    lassign $member iterm inverted
    $iterm disconnect
    $iterm connect [expr {$inverted ? $q_net : $qn_net}]
  }
}
foreach iterm $successors {
  $iterm disconnect
  $iterm connect $chain_tail
}

# Buffers and inverters of the old trees that drive nothing any more
set removed 1
while {$removed} {
  set removed 0
  foreach name $tree {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    set net [[$inst findITerm Y] getNet]
    if {[llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      set removed 1
    }
  }
}

# Late LLR handshake
# llr_valid and llr_frame_start enter ready_q's next state at the front of its logic, which synthesis
# built for inputs at 355 ps, and at 445 ps the register missed by 28 to 44 ps. We split the next state
# into its four cofactors in the two inputs, which depend on registers alone and are mapped here by
# Yosys and ABC, and select among them with the inputs in front of D. The function is the same.
proc reach {nets direction} {
  set found {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {$direction eq "in" ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[stops_trace $inst] || [dict exists $found [$inst getName]]} continue
      dict set found [$inst getName] $inst
      foreach other [$inst getITerms] {
        set next [$other getNet]
        if {$next eq "NULL" || [$next getSigType] in {POWER GROUND}} continue
        if {$direction eq "in" ? [$other isInputSignal] : [$other isOutputSignal]} { lappend nets $next }
      }
    }
  }
  return $found
}
set ready NULL
foreach inst [$block getInsts] {
  if {[string match u_llr_writer.ready_q* [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} { set ready $inst }
}
if {$ready eq "NULL"} { error "no ready_q register" }
set next_net [[$ready findITerm D] getNet]
set late_nets {}
set late_selects {}
foreach port {llr_valid llr_frame_start} {
  set net [[$block findBTerm $port] getNet]
  lappend late_nets $net
  set loads {}
  foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { lappend loads $iterm } }
  set select $net
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set select [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  lappend late_selects $select
}
set fanin [reach [list $next_net] in]
set fanout [reach $late_nets out]
set late_cone {}
dict for {name inst} $fanin {
  if {[dict exists $fanout $name]} { dict set late_cone $name $inst }
}

# Cone as a Verilog module, its nets named by role
set names {}
dict set names $next_net y
foreach net $late_nets index {0 1} { dict set names $net late$index }
dict for {name inst} $late_cone {
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      incr outputs
      if {![dict exists $names [$iterm getNet]]} { dict set names [$iterm getNet] n[dict size $names] }
    }
  }
  if {$outputs != 1} { error "[$inst getName] in ready_q's cone has $outputs outputs" }
}
set boundary {}
dict for {name inst} $late_cone {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [dict exists $names $net]} continue
    dict set names $net in[llength $boundary]
    lappend boundary $net
  }
}
set inputs {}
for {set index 0} {$index < [llength $boundary]} {incr index} { lappend inputs in$index }
set work $build/ready_next
file mkdir $work
set out [open $work/cone.v w]
puts $out "module ready_next ([join [concat late0 late1 $inputs y] {, }]);"
puts $out "  input [join [concat late0 late1 $inputs] {, }];"
puts $out "  output y;"
set wires {}
dict for {net name} $names { if {[string match n* $name]} { lappend wires $name } }
if {[llength $wires]} { puts $out "  wire [join $wires {, }];" }
set index 0
dict for {name inst} $late_cone {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    lappend pins ".[[$iterm getMTerm] getName]([dict get $names $net])"
  }
  puts $out "  [[$inst getMaster] getName] g[incr index] ([join $pins {, }]);"
}
puts $out "endmodule"
puts $out "module ready_cofactors ([join [concat $inputs r00 r01 r10 r11] {, }]);"
puts $out "  input [join $inputs {, }];"
puts $out "  output r00, r01, r10, r11;"
set connections {}
foreach name $inputs { lappend connections ".$name\($name\)" }
foreach valid {0 1} {
  foreach start {0 1} {
    puts $out "  ready_next c$valid$start (.late0(1'b$valid), .late1(1'b$start), [join $connections {, }], .y(r$valid$start));"
  }
}
puts $out "endmodule"
close $out

# Cofactors mapped on the primary threshold voltage at the slow corner, with the synthesis cell list
set script [open $work/map.ys w]
foreach tag $vt_tags {
  foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz} {
    puts $script "read_liberty -ignore_miss_func $platform/lib/NLDM/asap7sc7p5t_${group}_${tag}VT_SS_nldm_$release"
  }
}
puts $script "read_verilog $work/cone.v"
puts $script "hierarchy -top ready_cofactors"
puts $script "flatten"
puts $script "opt -full"
set map "abc -script $::env(FLOW_HOME)/scripts/abc_speed.script -D 889"
foreach group {AO INVBUF OA SIMPLE} {
  append map " -liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${primary_vt}VT_SS_nldm_*.lib.gz]"
}
foreach pattern $dont_use { append map " -dont_use $pattern" }
puts $script $map
puts $script "opt_clean -purge"
puts $script "write_verilog -noattr -noexpr $work/cofactors.v"
close $script
exec yosys -q -l $work/map.log -s $work/map.ys

# Mapped cells into the block
set in [open $work/cofactors.v]
set text [read $in]
close $in
set text [regsub -all {\\(\S+)\s} $text {\1}]
set alias {}
foreach {all left right} [regexp -all -inline {assign\s+(\S+)\s*=\s*([^;]+);} $text] {
  if {![regexp {^(in\d+|r\d\d|_\d+_)$} [string trim $right]]} { error "cofactor $left is [string trim $right]" }
  dict set alias $left [string trim $right]
}
set new_nets {}
proc cofactor_net {token} {
  global alias boundary new_nets block
  while {[dict exists $alias $token]} { set token [dict get $alias $token] }
  if {[regexp {^in(\d+)$} $token -> index]} { return [lindex $boundary $index] }
  if {![regexp {^(r\d\d|_\d+_)$} $token]} { error "unexpected net $token in the mapped cofactors" }
  if {![dict exists $new_nets $token]} {
    dict set new_nets $token [odb::dbNet_create $block u_llr_writer.ready_cofactor[string trim $token _]]
  }
  return [dict get $new_nets $token]
}
lassign [$ready getLocation] ready_x ready_y
set added {}
set index 0
foreach {all master_name pins} [regexp -all -inline {\n\s*(\w+_ASAP7_\w+)\s+\S+\s*\(([^;]*)\);} $text] {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} { error "no master $master_name" }
  foreach pattern $dont_use {
    if {[string match $pattern $master_name]} { error "the cofactors use $master_name, which is barred" }
  }
  set cell [odb::dbInst_create $block $master u_llr_writer.ready_cofactor_cell[incr index]]
  foreach {pin_all pin token} [regexp -all -inline {\.(\w+)\(([^)]*)\)} $pins] {
    [$cell findITerm $pin] connect [cofactor_net [string trim $token]]
  }
  lappend added $cell
}

# Selects: y = select ? one : zero
set inverters {}
proc select_mux {select one zero name} {
  global block inverters added
  if {$one eq $zero} { return $one }
  if {![dict exists $inverters $select]} {
    set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx2_ASAP7_75t_L] ${name}_inverter]
    [$inverter findITerm A] connect $select
    set inverse [odb::dbNet_create $block ${name}_inverse]
    [$inverter findITerm Y] connect $inverse
    lappend added $inverter
    dict set inverters $select $inverse
  }
  set mux [odb::dbInst_create $block [[ord::get_db] findMaster AO22x1_ASAP7_75t_L] $name]
  set result [odb::dbNet_create $block ${name}_y]
  foreach {pin net} [list A1 $select A2 $one B1 [dict get $inverters $select] B2 $zero Y $result] {
    [$mux findITerm $pin] connect $net
  }
  lappend added $mux
  return $result
}
lassign $late_selects valid_select start_select
set when_idle [select_mux $start_select [cofactor_net r01] [cofactor_net r00] u_llr_writer.ready_select_idle]
set when_valid [select_mux $start_select [cofactor_net r11] [cofactor_net r10] u_llr_writer.ready_select_valid]
set ready_next [select_mux $valid_select $when_valid $when_idle u_llr_writer.ready_select]
[$ready findITerm D] disconnect
[$ready findITerm D] connect $ready_next
foreach cell $added {
  put $cell $ready_x $ready_y
  dict set cone [$cell getName] $cell
}

# Old cone cells that drive nothing now
set removed_late 0
set removed 1
while {$removed} {
  set removed 0
  dict for {name inst} $late_cone {
    if {[$block findInst $name] eq "NULL"} continue
    set used 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      if {[llength [$net getBTerms]]} { set used 1 }
      foreach load [$net getITerms] { if {[$load isInputSignal]} { set used 1 } }
    }
    if {$used} continue
    set dead NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set dead [$iterm getNet] }
    }
    odb::dbInst_destroy $inst
    if {$dead ne "NULL" && [llength [$dead getITerms]] == 0} { odb::dbNet_destroy $dead }
    dict unset cone $name
    incr removed_late
    set removed 1
  }
}
set out [open $reports/ready_next.txt w]
puts $out "ready_q next state: [dict size $late_cone] cells behind llr_valid and llr_frame_start, [llength $boundary] register-side inputs"
puts $out "added [llength $added] cells (cofactors and selects), removed $removed_late"
foreach cell $added { puts $out "  [$cell getName] [[$cell getMaster] getName]" }
close $out

# Repair moves only touch violating paths, but slew and capacitance repair visits every net, so the
# nets outside the cones are held.
set held {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} continue
  set inside 0
  foreach iterm [$net getITerms] {
    if {[dict exists $cone [[$iterm getInst] getName]]} { set inside 1; break }
  }
  if {!$inside} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
puts "repair cone: [dict size $cone] cells"

# Repair on placement parasitics
estimate_parasitics -placement
set_false_path -from [all_registers] -to [all_registers]
unset_case_analysis [get_ports {scan_en test_mode}]
# The wires to the south pins are long enough to be slow well within the slew limit, so they get
# repeaters every 50 um as well. Setup repair keeps them: on placement parasitics it took them out
# again, and the global route then read the unbuffered 210 um wires at 170 ps.
repair_design -max_wire_length 50
repair_timing -setup -setup_margin $::env(REVB_SETUP_MARGIN) -max_iterations 500 -skip_buffer_removal -verbose
set_case_analysis 0 [get_ports {scan_en test_mode}]
# The false path between registers stays for the rest of this session, which times only port paths.
# Removing it took 38 GB.
# Hold is not repaired: the changed paths only grew longer, and on placement parasitics the LLR input
# registers read about 60 ps worse hold than on revision A's extracted wires, so the repair would add
# buffers that the layout does not need.
foreach net $held { $net setDoNotTouch 0 }

# Only new, resized and moved cells are legalized; the rest are locked meanwhile.
# Revision A's clock wires stay as they are, so no legalized cell may put metal on one
# (eco/clock_clearance.tcl). A cell that does is moved by one row, then two, then three, up and down
# in turn, then by 1 um to either side, from where legalization first put it, and legalized again.
source $::env(PROJECT_DIR)/eco/wires.tcl
source $::env(PROJECT_DIR)/eco/clock_clearance.tcl
proc legalize {block cells_before} {
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells_before $name]} continue
    if {[dict get $cells_before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  set free {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [[$inst getMaster] getType] eq "CORE"} { lappend free $inst }
  }
  detailed_placement
  if {![llength $free]} {
    foreach inst $locked { $inst setPlacementStatus PLACED }
    return
  }
  if {![info exists ::clock_grid]} { set ::clock_grid [clock_shape_grid $block] }
  set row [[[lindex $free 0] getMaster] getHeight]
  set offsets [list [list 0 $row] [list 0 -$row] [list 0 [expr {2 * $row}]] [list 0 [expr {-2 * $row}]] \
    [list 0 [expr {3 * $row}]] [list 0 [expr {-3 * $row}]] {1000 0} {-1000 0}]
  set start {}
  set out [open $::reports/clock_clearance.txt a]
  puts $out "legalization of [llength $free] cells"
  for {set round 0} {1} {incr round} {
    set conflicts [clock_conflicts $free $::clock_grid]
    foreach conflict $conflicts { puts $out "  round $round: [join $conflict { }]" }
    if {![llength $conflicts]} break
    if {$round == [llength $offsets]} {
      close $out
      error "[llength $conflicts] places where a legalized cell meets a clock wire after $round rounds"
    }
    foreach name [lsort -unique [lmap conflict $conflicts { lindex $conflict 0 }]] {
      set inst [$block findInst $name]
      if {![dict exists $start $name]} { dict set start $name [$inst getLocation] }
      lassign [dict get $start $name] x y
      lassign [lindex $offsets $round] dx dy
      $inst setLocation [expr {$x + $dx}] [expr {$y + $dy}]
      puts $out "  round $round: $name from $x $y moved by $dx $dy"
    }
    detailed_placement
  }
  puts $out "  clear of every clock wire after [expr {$round}] rounds of moves"
  close $out
  foreach inst $locked { $inst setPlacementStatus PLACED }
  check_placement -verbose
}
file delete $reports/clock_clearance.txt
set_cell_padding
legalize $block $cells_before

# Global route of the whole block with the layer adjustments of the global-route stage
# The incremental router stopped repair_timing here with GRT-0703 on nets that the repair had
# changed, and it left the nets made before it started without a guide. The route stage drops every
# signal wire and routes the block on these guides.
set_global_routing_layer_adjustment M2 0.55
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4 0.30
set_global_routing_layer_adjustment M5-$::env(MAX_ROUTING_LAYER) 0.15
pin_access
global_route -congestion_report_file $reports/congestion.rpt -verbose

# Repair again on global-route parasitics
# Placement parasitics read the payload paths up to 30 ps better than the global route did, so the
# cones are repaired once more on the guides, and the changed cells are legalized and routed again.
estimate_parasitics -global_routing
port_paths $reports/global_route.txt "after the repair on placement parasitics, global-route parasitics"
lassign [snapshot $block] cells_routed
foreach net $held { $net setDoNotTouch 1 }
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin $::env(REVB_SETUP_MARGIN) -max_iterations 500 -skip_buffer_removal -verbose
set_case_analysis 0 [get_ports {scan_en test_mode}]
foreach net $held { $net setDoNotTouch 0 }
legalize $block $cells_routed
global_route -congestion_report_file $reports/congestion_repaired.rpt -verbose

# What the ECO changed, against revision A
lassign [snapshot $block] cells_after nets_after
set changed_cells 0
set changed_nets {}
foreach pin $payload { dict set changed_nets [[[$block findBTerm $pin] getNet] getName] 1 }
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [dict get $cells_after $name]} continue
  incr changed_cells
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set changed_nets [$net getName] 1 }
  }
}
dict for {name pins} $nets_after {
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} { dict set changed_nets $name 1 }
}
set removed_cells 0
dict for {name cell} $cells_before { if {![dict exists $cells_after $name]} { incr removed_cells } }
# A changed net loses its old wires, so that a database passed on unrouted shows no stale shapes.
foreach name [dict keys $changed_nets] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
set out [open $reports/changes.txt w]
puts $out "cells new, resized or moved: $changed_cells; removed: $removed_cells; of [dict size $cells_before] before"
puts $out "nets changed: [dict size $changed_nets]"
puts $out [join [lsort [dict keys $changed_nets]] \n]
close $out
write_db $build/1_eco.odb

# Port paths on global-route parasitics
estimate_parasitics -global_routing
port_paths $reports/after.txt "after the ECO, global-route parasitics"
set cone {}
foreach pin $payload {
  set bterm [$block findBTerm $pin]
  trace [$bterm getNet] [expr {[$bterm getIoType] eq "OUTPUT" ? "in" : "out"}]
}
set cone_nets {}
dict for {name inst} $cone {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend cone_nets [[$iterm getNet] getName] }
  }
}
report_wire_length -net [get_nets [lsort -unique $cone_nets]] -global_route -file $reports/payload_wires.txt
