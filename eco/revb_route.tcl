# Detailed route of revision B, with revision A's clock wires kept

source $::env(PROJECT_DIR)/flow/load.tcl
source $::env(PROJECT_DIR)/eco/wires.tcl
read_db $build/1_eco.odb
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
set reports $build/reports/2_route
file mkdir $reports
set block [ord::get_db_block]

# Leaf nets that took new flops
# The ECO stage dropped the wires of these nets, since their sinks changed. Each gets revision A's wire
# back, held with the rest of the tree below, and the new flops are routed as a branch of their own:
# during the route, their clock pins and that of the old sink nearest to them form a separate net on
# the leaf's guides. The branch's wire is then added to the leaf's, and the pins go back to the leaf.
set revision_a [odb::dbDatabase_create]
odb::read_db $revision_a $::env(REVB_START)
set block_a [[$revision_a getChip] getBlock]
set tech [ord::get_db_tech]

proc same_object {object block} {
  global tech
  switch -glob $object {
    *dbTechLayer { return [$tech findLayer [$object getName]] }
    *dbTechVia { return [$tech findVia [$object getName]] }
    *dbVia { return [$block findVia [$object getName]] }
    *dbITerm { return [[$block findInst [[$object getInst] getName]] findITerm [[$object getMTerm] getName]] }
    *dbBTerm { return [$block findBTerm [$object getName]] }
    *dbTechLayerRule {
      set rule [$object getNonDefaultRule]
      set own [$block findNonDefaultRule [$rule getName]]
      if {$own eq "NULL"} { set own [$tech findNonDefaultRule [$rule getName]] }
      return [$own getLayerRule [$tech findLayer [[$object getLayer] getName]]]
    }
  }
  return $object
}

set branches {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getWire] ne "NULL"} continue
  set old [$block_a findNet [$net getName]]
  if {$old eq "NULL" || [$old getWire] eq "NULL"} continue
  set new_pins {}
  set old_pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[$block_a findInst [[$iterm getInst] getName]] eq "NULL"} {
      lappend new_pins $iterm
    } elseif {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      lappend old_pins $iterm
    }
  }
  if {![llength $new_pins] || ![llength $old_pins]} { error "[$net getName]: a changed clock net without new flops" }

  set entries {}
  foreach entry [wire_entries $old] {
    lappend entries [lmap item $entry { same_object $item $block }]
  }
  write_wire $net $entries ROUTED

  set x 0
  set y 0
  foreach iterm $new_pins {
    lassign [[$iterm getInst] getLocation] px py
    incr x $px
    incr y $py
  }
  set x [expr {$x / [llength $new_pins]}]
  set y [expr {$y / [llength $new_pins]}]
  set anchor [lindex [lsort -integer -index 1 [lmap iterm $old_pins {
    lassign [[$iterm getInst] getLocation] px py
    list $iterm [expr {abs($px - $x) + abs($py - $y)}]
  }]] 0 0]

  set branch [odb::dbNet_create $block "[$net getName]_branch"]
  $branch setSigType CLOCK
  foreach iterm [concat [list $anchor] $new_pins] {
    $iterm disconnect
    $iterm connect $branch
  }
  foreach guide [$net getGuides] {
    odb::dbGuide_create $branch [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested]
  }
  dict set branches [$net getName] [list $branch $anchor $new_pins]
  puts "[$net getName]: [llength $new_pins] new flops branch from [[$anchor getInst] getName]"
}

# Clock wires are held
# Each clock net first gets revision A's wire exactly as revision A's database has it: the ECO stage's
# extraction wrote the wires again in another order, with segments split and widened differently.
# Every clock net is then held as a special net whose special wires are its wire's shapes. The
# router takes those as fixed obstructions, and neither routes nor checks such a net. Held as FIXED
# wires instead, 13 of the 8,009 were read back as open, and the route stopped with DRT-0206. After the
# route the special wires go, and each wire is written again from its saved entries.
# A net under a non-default rule (the trunk's clock_trunk: double spacing on M4 to M7) is held with its
# metal on those layers widened on each side by the rule's spacing less the layer's, so that the router,
# keeping the layer's spacing from the held shapes, keeps the rule's spacing from the wire. Held at its
# own width, run r23's route laid signal wires on the tracks next to the trunk, and the 83 trunk nets
# took 21.4% more capacitance than in revision A with the same resistance.
proc rule_margin {net layer} {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL"} { return 0 }
  set layer_rule [$rule getLayerRule $layer]
  if {$layer_rule eq "NULL"} { return 0 }
  return [expr {max(0, [$layer_rule getSpacing] - [$layer getSpacing])}]
}
set widened 0
set clock_wires {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} continue
  if {![dict exists $branches [$net getName]]} {
    set old [$block_a findNet [$net getName]]
    if {$old eq "NULL" || [$old getWire] eq "NULL"} { error "[$net getName]: no wire in revision A" }
    set entries {}
    foreach entry [wire_entries $old] {
      lappend entries [lmap item $entry { same_object $item $block }]
    }
    write_wire $net $entries ROUTED
  }
  set entries [wire_entries $net]
  dict set clock_wires [$net getName] $entries
  set swire [odb::dbSWire_create $net ROUTED]
  foreach shape [wire_shapes $net] {
    lassign $shape kind layer x0 y0 x1 y1
    set margin [expr {$kind eq "rect" ? [rule_margin $net $layer] : 0}]
    if {$margin} {
      odb::dbSBox_create $swire $layer [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] \
        [expr {$y1 + $margin}] STRIPE
      incr widened
    } else {
      odb::dbSBox_create $swire {*}[lrange $shape 1 end] STRIPE
    }
  }
  odb::dbWire_destroy [$net getWire]
  $net clearGuides
  $net setSpecial
}
puts "clock nets held: [dict size $clock_wires]; trunk shapes widened by their rule's spacing: $widened"

# The held nets' cell pins are taken off them for the route, and every cell's access points are
# dropped, so that the router computes all of them again. With the pins on the special nets, the route
# ended with 0 violations and then crashed in writing the access points (dbITerm::setAccessPoint).
set held_pins {}
dict for {name entries} $clock_wires {
  set net [$block findNet $name]
  foreach iterm [$net getITerms] {
    lappend held_pins $iterm $net
    $iterm disconnect
  }
}
set slots 0
foreach inst [$block getInsts] {
  set slots [expr {max($slots, [$inst getPinAccessIdx] + 1)}]
  $inst setPinAccessIdx -1
}
set masters {}
foreach inst [$block getInsts] { dict set masters [[$inst getMaster] getName] [$inst getMaster] }
dict for {name master} $masters {
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      for {set slot 0} {$slot < $slots} {incr slot} { $mpin clearPinAccess $slot }
    }
  }
}
foreach point [$block getAccessPoints] { odb::dbAccessPoint_destroy $point }
puts "pins taken off the held nets: [expr {[llength $held_pins] / 2}]; access points dropped for $slots classes of [dict size $masters] masters"

# Every other signal wire is dropped and the block routed again on its guides
# Routing only the changed nets among the kept wires failed twice. Run r13's repair and this ECO's
# 432 nets both ended the first iteration with millions of markers against the kept wires and
# thousands of nets broken (checkConnectivity), with or without the kept nets' guides. The full route
# takes about 66 minutes and 20 GB at 7 threads, on the guides of the ECO stage's global route.
set unguided {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [dict exists $clock_wires [$net getName]]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && ![llength [$net getGuides]]} { lappend unguided [$net getName] }
}
if {[llength $unguided]} { error "[llength $unguided] nets without guides: [lrange $unguided 0 9]" }

# No snapshots: writing one after the first iteration crashed in the router's access-point update,
# on the pins of the held nets.
detailed_route -output_drc $reports/drc.rpt -droute_end_iter $::env(REVB_DRT_END_ITER) -drc_report_iter_step 1 -verbose 1

# The held nets get their pins and wires back
foreach {iterm net} $held_pins { $iterm connect $net }
set touched {}
dict for {name entries} $clock_wires {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} { lappend touched $name }
  foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
  $net clearSpecial
  write_wire $net $entries ROUTED
}

# Each branch joins its leaf
dict for {name branch_info} $branches {
  lassign $branch_info branch anchor new_pins
  set net [$block findNet $name]
  if {[$branch getWire] eq "NULL"} { error "$name: the branch was not routed" }
  [$net getWire] append [$branch getWire]
  foreach iterm [concat [list $anchor] $new_pins] {
    $iterm disconnect
    $iterm connect $net
  }
  odb::dbNet_destroy $branch
  write_wire $net [wire_entries $net] ROUTED
}
set out [open $reports/clock_wires.txt w]
puts $out "clock nets held: [dict size $clock_wires]; given a wire by the router: [llength $touched]"
puts $out [join $touched \n]
close $out
if {[llength $touched]} { error "the router wrote [llength $touched] held clock nets: [lrange $touched 0 9]" }

check_antennas -report_file $reports/antennas.txt
write_db $build/2_route.odb
