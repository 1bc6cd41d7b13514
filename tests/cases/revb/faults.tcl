# Planted revision B faults: FAULT names one, applied to a copy of FAULT_IN written to FAULT_OUT

read_db $::env(FAULT_IN)
set block [ord::get_db_block]
set die [$block getDieArea]
set site_width 54

proc first_inst {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} { return $inst }
  }
  error "no instance matches $pattern"
}
proc first_flop {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFHx1* [[$inst getMaster] getName]]} { return $inst }
  }
}
# A flop whose QN drives the next SI of its chain directly
proc chained_flop {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFHx1* [[$inst getMaster] getName]]} continue
    foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} { return $inst }
    }
  }
}
proc shift {inst dx} {
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + $dx}] $y
  $inst setPlacementStatus $status
}
proc move_pin {name x0 y0 x1 y1 layer} {
  set pin [lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0]
  foreach box [$pin getBoxes] { odb::dbBox_destroy $box }
  odb::dbBox_create $pin [[ord::get_db_tech] findLayer $layer] $x0 $y0 $x1 $y1
}
# A new flop beside an existing one and on its clock net, with its SI tied to its own D
proc new_flop {original name} {
  set flop [odb::dbInst_create [ord::get_db_block] [$original getMaster] $name]
  $flop setLocation {*}[$original getLocation]
  $flop setPlacementStatus PLACED
  foreach pin {D CLK SE} { [$flop findITerm $pin] connect [[$original findITerm $pin] getNet] }
  [$flop findITerm SI] connect [[$original findITerm D] getNet]
  [$flop findITerm QN] connect [odb::dbNet_create [ord::get_db_block] ${name}_q]
  return $flop
}

switch $::env(FAULT) {
  clock_wire_moved {
    # One straight segment of a leaf net's wire, one M2 track (36 nm) to the north
    source $::env(PROJECT_DIR)/eco/wires.tcl
    set net [[[first_inst clkbuf_leaf_*] findITerm Y] getNet]
    set entries [wire_entries $net]
    for {set index 0} {$index < [llength $entries] - 2} {incr index} {
      lassign [lrange $entries $index [expr {$index + 2}]] path first second
      if {[lindex $path 0] ne "path" || [lindex $first 0] ne "point" || [lindex $second 0] ne "point"} continue
      foreach offset {1 2} {
        set point [lindex $entries [expr {$index + $offset}]]
        lset entries [expr {$index + $offset}] [lreplace $point 2 2 [expr {[lindex $point 2] + 36}]]
      }
      break
    }
    write_wire $net $entries ROUTED
  }
  cell_on_clock_via {
    # A new flop moved onto an old flop of another leaf, whose clock via stack lands on its M1 pin
    set clone [first_inst u_decision_unit.offer_pointer_clone0]
    set clone_net [[$clone findITerm CLK] getNet]
    foreach inst [$block getInsts] {
      if {![string match SDFHx1* [[$inst getMaster] getName]] || [string match *offer_pointer* [$inst getName]]} continue
      if {[[$inst findITerm CLK] getNet] eq $clone_net} continue
      # The orientation first: setting it moves the cell's origin.
      $clone setOrient [$inst getOrient]
      $clone setLocation {*}[$inst getLocation]
      puts "[$clone getName] moved onto [$inst getName] at [$inst getLocation] [$inst getOrient]"
      break
    }
  }
  macro_moved {
    shift [$block findInst u_bank5.u_plane2.u_macro] 48
  }
  clock_buffer_moved {
    shift [first_inst clkbuf_leaf_*] $site_width
  }
  clock_sink_swapped {
    set flop [first_flop]
    set net [[$flop findITerm CLK] getNet]
    foreach inst [$block getInsts] {
      if {![string match clkbuf_leaf_* [$inst getName]]} continue
      set other [[$inst findITerm Y] getNet]
      if {$other ne $net} break
    }
    [$flop findITerm CLK] disconnect
    [$flop findITerm CLK] connect $other
  }
  flop_unchained {
    new_flop [first_flop] eco_unchained
  }
  flop_new_leaf {
    set original [first_flop]
    set flop [new_flop $original eco_new_leaf]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] eco_new_leaf_clkbuf]
    $buffer setLocation {*}[$original getLocation]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect [[$original findITerm CLK] getNet]
    set leaf [odb::dbNet_create $block eco_new_leaf_clk]
    [$buffer findITerm Y] connect $leaf
    [$flop findITerm CLK] disconnect
    [$flop findITerm CLK] connect $leaf
  }
  flop_stitched {
    # Passes: a clone on the clock net of the flop it copies, stitched in right after it
    set original [chained_flop]
    set flop [new_flop $original eco_stitched]
    set chain [[$original findITerm QN] getNet]
    set next [odb::dbNet_create $block eco_stitched_scan]
    foreach iterm [$chain getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        $iterm disconnect
        $iterm connect $next
      }
    }
    [$flop findITerm SI] disconnect
    [$flop findITerm SI] connect $chain
    [$flop findITerm QN] disconnect
    [$flop findITerm QN] connect $next
    odb::dbNet_destroy [$block findNet eco_stitched_q]
  }
  cells_moved {
    # One logic cell in ten, each one site to the east
    set index 0
    foreach inst [$block getInsts] {
      set master [[$inst getMaster] getName]
      if {[regexp {^(FILLER|TAPCELL|BUF|INV|ICG|fake)} $master]} continue
      if {[incr index] % 10 == 0} { shift $inst $site_width }
    }
  }
  pin_east {
    set y [expr {[$die yMax] / 4}]
    move_pin {payload_data[5]} [expr {[$die xMax] - 200}] $y [$die xMax] [expr {$y + 24}] M4
  }
  pin_west_half {
    set x [expr {[$die xMax] / 4 + 12}]
    move_pin payload_ready [expr {$x - 12}] [$die yMin] [expr {$x + 12}] [expr {[$die yMin] + 200}] M5
  }
  pin_off_track {
    set box [lindex [[lindex [[$block findBTerm payload_last] getBPins] 0] getBoxes] 0]
    move_pin payload_last [expr {[$box xMin] + 10}] [$box yMin] [expr {[$box xMax] + 10}] [$box yMax] M5
  }
  llr_pin_moved {
    set box [lindex [[lindex [[$block findBTerm {llr_data[0]}] getBPins] 0] getBoxes] 0]
    move_pin {llr_data[0]} [$box xMin] [expr {[$box yMin] + 48}] [$box xMax] [expr {[$box yMax] + 48}] M4
  }
  default { error "unknown fault $::env(FAULT)" }
}
write_db $::env(FAULT_OUT)
