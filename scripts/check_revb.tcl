# Holds the revision B database to the ECO rules against revision A's final database.
# CHECK_ODB names the revision B database and CHECK_START_ODB revision A's.

set failures 0
proc verdict {item ok detail} {
  global failures
  if {$ok} {
    puts "PASS $item: $detail"
  } else {
    puts "FAIL $item: $detail"
    incr failures
  }
}

proc load {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return [[$db getChip] getBlock]
}
set after [load $::env(CHECK_ODB)]
set before [load $::env(CHECK_START_ODB)]
set dbu [expr {double([$after getDefUnits])}]

proc place_of {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
proc is_fill {inst} {
  return [string match FILLER* [[$inst getMaster] getName]]
}
proc is_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

# Macros
set bad {}
set count 0
foreach inst [$before getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  incr count
  set other [$after findInst [$inst getName]]
  if {$other eq "NULL"} {
    lappend bad "[$inst getName] missing"
  } elseif {[place_of $other] ne [place_of $inst]} {
    lappend bad "[$inst getName] [place_of $other], was [place_of $inst]"
  }
}
foreach inst [$after getInsts] {
  if {[[$inst getMaster] isBlock] && [$before findInst [$inst getName]] eq "NULL"} { lappend bad "[$inst getName] added" }
}
verdict "macros" [expr {![llength $bad]}] [expr {[llength $bad] ? [join $bad ", "] : "$count macros with the same master, place and orientation"}]

# Clock tree
# The tree is traced from the clock ports through buffers and clock gates. Its cells are keyed by
# name, and each net of the tree by the cell that drives it, since repair may rename nets.
proc clock_tree {block} {
  set cells {}
  set sinks {}
  set nets {}
  set pending {}
  foreach port {clk hclk} { lappend pending [list "port $port" [[$block findBTerm $port] getNet]] }
  while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry driver net
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|ICG)} $master]} {
        dict set cells [$inst getName] [place_of $inst]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [list [$inst getName] [$output getNet]] }
        }
      } else {
        lappend loads "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
    dict set sinks $driver [lsort $loads]
    dict set nets $driver $net
  }
  return [list $cells $sinks $nets]
}
lassign [clock_tree $before] cells_before sinks_before nets_before
lassign [clock_tree $after] cells_after sinks_after nets_after

set bad {}
dict for {name place} $cells_before {
  if {![dict exists $cells_after $name]} {
    lappend bad "$name removed"
  } elseif {[dict get $cells_after $name] ne $place} {
    lappend bad "$name [dict get $cells_after $name], was $place"
  }
}
dict for {name place} $cells_after {
  if {![dict exists $cells_before $name]} { lappend bad "$name added" }
}
set added_sinks {}
dict for {driver loads} $sinks_before {
  if {![dict exists $sinks_after $driver]} continue
  set now [dict get $sinks_after $driver]
  foreach load $loads {
    if {$load ni $now} { lappend bad "$load left the net of $driver" }
  }
  foreach load $now {
    if {$load in $loads} continue
    set inst [$after findInst [lindex [split $load /] 0]]
    if {[$before findInst [$inst getName]] ne "NULL" || ![is_flop $inst]} {
      lappend bad "$load joined the net of $driver"
    } else {
      dict set added_sinks [$inst getName] $driver
    }
  }
}
verdict "clock tree" [expr {![llength $bad]}] [expr {[llength $bad] ? [join [lrange $bad 0 9] ", "] :
  "[dict size $cells_before] buffers and gates in place, [dict size $sinks_before] nets with their sinks, [dict size $added_sinks] new flops on them"}]

# Clock wires
# A clock net whose sinks are unchanged keeps exactly revision A's wire shapes: each segment as a
# rectangle on its layer, each via by name and place. A net that took new flops must keep every one of
# them and may only add shapes of its own. Shapes are compared rather than the wire's entries, since
# the same wire can be written in more than one order.
source $::env(PROJECT_DIR)/eco/wires.tcl
proc wire_geometry {net} {
  if {[$net getWire] eq "NULL"} { return {} }
  set shapes {}
  foreach shape [wire_shapes $net] {
    lassign $shape kind object
    lappend shapes [list $kind [$object getName] {*}[lrange $shape 2 end]]
  }
  return [lsort -unique $shapes]
}
set bad {}
set same 0
set grown 0
set kept_shapes 0
set added_shapes 0
dict for {driver net} $nets_before {
  if {![dict exists $nets_after $driver]} continue
  set other [dict get $nets_after $driver]
  set name [$net getName]
  set old [wire_geometry $net]
  set new [wire_geometry $other]
  set lost {}
  foreach shape $old {
    if {$shape ni $new} { lappend lost $shape }
  }
  if {[dict get $sinks_before $driver] eq [dict get $sinks_after $driver]} {
    if {$old eq $new} {
      incr same
    } else {
      lappend bad "$name: [llength $lost] of [llength $old] shapes not kept, [expr {[llength $new] - [llength $old] + [llength $lost]}] new"
    }
  } elseif {[llength $lost]} {
    lappend bad "$name: [llength $lost] of [llength $old] shapes not kept, first [lindex $lost 0]"
  } else {
    incr grown
    incr kept_shapes [llength $old]
    incr added_shapes [expr {[llength $new] - [llength $old]}]
  }
}
verdict "clock wires" [expr {![llength $bad]}] [expr {[llength $bad] ? "[llength $bad] nets: [join [lrange $bad 0 9] {, }]" :
  "$same nets with revision A's wire shapes exactly; $grown nets with new flops keep all $kept_shapes of theirs and add $added_shapes"}]

# Cells added or moved
# Fill is removed and placed again by the ECO, so it is left out of both counts.
set total 0
set moved 0
set removed 0
foreach inst [$before getInsts] {
  if {[is_fill $inst]} continue
  incr total
  set other [$after findInst [$inst getName]]
  if {$other eq "NULL"} {
    incr removed
  } elseif {[$other getLocation] ne [$inst getLocation] || [$other getOrient] ne [$inst getOrient]} {
    incr moved
  }
}
set added 0
set new_flops {}
foreach inst [$after getInsts] {
  if {[is_fill $inst] || [$before findInst [$inst getName]] ne "NULL"} continue
  incr added
  if {[is_flop $inst]} { lappend new_flops $inst }
}
set share [expr {100.0 * ($added + $moved) / $total}]
verdict "cells added or moved" [expr {$share <= 3.0}] \
  [format "%d added and %d moved of %d, %.2f%% (limit 3%%); %d removed" $added $moved $total $share $removed]

# Clearance of the clock wires
# The clock wires are revision A's and the router did not route them again, so a cell that the ECO
# added, moved or resized must not put metal on one (eco/clock_clearance.tcl): a shape of another net
# or an obstruction on M1 or M2, overlapping a clock wire or nearer than 18 nm.
source $::env(PROJECT_DIR)/eco/clock_clearance.tcl
set changed {}
foreach inst [$after getInsts] {
  if {[is_fill $inst] || [[$inst getMaster] getType] ne "CORE"} continue
  set old [$before findInst [$inst getName]]
  if {$old ne "NULL" && [place_of $old] eq [place_of $inst]} continue
  lappend changed $inst
}
set conflicts [clock_conflicts $changed [clock_shape_grid $after]]
set bad [lmap conflict [lrange $conflicts 0 4] {
  lassign $conflict cell what layer box net clock_box gap
  format "%s %s (%s) %s %s at %s" $cell $what $layer [expr {$gap > 0 ? "within $gap nm of" : "on"}] $net $clock_box
}]
verdict "clock clearance" [expr {![llength $conflicts]}] [expr {[llength $conflicts] ?
  "[llength $conflicts] places: [join $bad {; }]" :
  "[llength $changed] cells added, moved or resized keep their M1 and M2 metal clear of every clock wire"}]

# Scan chains
# Each chain is traced from scan_in[i] along SI and QN, through the buffers and delay cells of hold repair.
proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      lappend loads {*}[loads_of [[$inst findITerm Y] getNet]]
    } elseif {[[$iterm getMTerm] getName] eq "SI" && [is_flop $inst]} {
      lappend loads $inst
    }
  }
  return $loads
}
proc chains_of {block} {
  set chains {}
  for {set chain 0} {$chain < 16} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set members {}
    while {[llength [set loads [loads_of $net]]] == 1 && [llength $members] < 100000} {
      set flop [lindex $loads 0]
      lappend members [$flop getName]
      set net [[$flop findITerm QN] getNet]
    }
    dict set chains $chain $members
  }
  return $chains
}
set chains_before [chains_of $before]
set chains_after [chains_of $after]
set chain_of {}
dict for {chain members} $chains_after {
  foreach name $members { dict set chain_of $name $chain }
}
set bad {}
dict for {chain members} $chains_before {
  set kept {}
  foreach name [dict get $chains_after $chain] {
    if {[$before findInst $name] ne "NULL"} { lappend kept $name }
  }
  if {$kept ne $members} { lappend bad "chain $chain lost or reordered revision A flops" }
}
foreach flop $new_flops {
  set name [$flop getName]
  if {![dict exists $added_sinks $name]} { lappend bad "$name on no revision A clock net" }
  if {![dict exists $chain_of $name]} { lappend bad "$name on no chain" }
}
verdict "new flops" [expr {![llength $bad]}] [expr {[llength $bad] ? [join [lrange $bad 0 9] ", "] :
  "[llength $new_flops] new flops, each on a revision A clock net and a chain; revision A's chains keep their order"}]

# Pins
# Payload pins lie on the east half of the south edge, on M5 tracks and at least the M5 spacing apart.
# Every other pin keeps its revision A shapes.
set die [$after getDieArea]
set m5 [[[$after getDataBase] getTech] findLayer M5]
foreach grid [$after getTrackGrids] {
  if {[$grid getTechLayer] eq $m5} { lassign [$grid getGridPatternX 0] origin track_count pitch }
}
proc shapes {bterm} {
  set found {}
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] { lappend found [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
  }
  return $found
}
set bad {}
set payload {}
foreach bterm [$after getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set boxes [shapes $bterm]
  if {![string match payload_* $name]} {
    if {$boxes ne [shapes [$before findBTerm $name]]} { lappend bad "$name moved" }
    continue
  }
  if {[llength $boxes] != 1} { lappend bad "$name has [llength $boxes] shapes"; continue }
  lassign [lindex $boxes 0] layer x0 y0 x1 y1
  set centre [expr {($x0 + $x1) / 2}]
  if {$y0 != [$die yMin]} { lappend bad "$name off the south edge" }
  if {$x0 < ([$die xMin] + [$die xMax]) / 2 || $x1 > [$die xMax]} { lappend bad "$name outside the east half" }
  if {$layer ne "M5" || ($centre - $origin) % $pitch} { lappend bad "$name off the M5 tracks" }
  lappend payload [list $name $x0 $x1]
}
set payload [lsort -integer -index 1 $payload]
set closest ""
for {set index 1} {$index < [llength $payload]} {incr index} {
  set gap [expr {[lindex $payload $index 1] - [lindex $payload [expr {$index - 1}] 2]}]
  if {$closest eq "" || $gap < $closest} { set closest $gap }
  if {$gap < [$m5 getSpacing]} { lappend bad "[lindex $payload $index 0] [expr {$gap / $dbu}] um from its neighbour" }
}
if {[llength $payload] != 67} { lappend bad "[llength $payload] payload pins, expected 67" }
verdict "pins" [expr {![llength $bad]}] [expr {[llength $bad] ? [join [lrange $bad 0 9] ", "] :
  [format "67 payload pins on M5 tracks from x = %.3f to %.3f um of the south edge, at least %.3f um apart; other pins unchanged" \
    [expr {[lindex $payload 0 1] / $dbu}] [expr {[lindex $payload end 2] / $dbu}] [expr {$closest / $dbu}]]}]

if {$failures} {
  puts "check_revb: $failures failed"
  exit 1
}
puts "check_revb: all passed"
