# Clearance between revision A's clock wires and the cells that revision B adds or moves
#
# Revision B keeps every clock wire of revision A, and the router treats them as fixed, so it cannot
# see a cell that the ECO placed under one. Some cells carry metal above M1: SDFHx1's SE pin has an
# M2 bar across the cell. On the first route that kept the clock wires, a new flop's SE bar lay on a
# leaf net's M2 wire, a short that only the sign-off LVS found. These procedures find such places:
# each pin shape of another net and each obstruction of a cell, on M1 and M2, against each clock
# wire shape on the same layer, with an overlap or a gap under the layer's minimum spacing.
# Requires eco/wires.tcl (wire_shapes).

# Clock wire shapes on M1 and M2 of a block, in a dict keyed by layer and 2 um tile
proc clock_shape_grid {block} {
  set grid {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} continue
    foreach shape [wire_shapes $net] {
      if {[lindex $shape 0] eq "rect"} {
        lassign $shape - layer x0 y0 x1 y1
        set boxes [list [list [$layer getName] $x0 $y0 $x1 $y1]]
      } else {
        lassign $shape - via x y
        set boxes {}
        foreach box [$via getBoxes] {
          if {[$box getTechLayer] eq "NULL"} continue
          lappend boxes [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
      }
      foreach box $boxes {
        lassign $box layer x0 y0 x1 y1
        if {$layer ni {M1 M2}} continue
        for {set tx [expr {$x0 / 2000}]} {$tx <= $x1 / 2000} {incr tx} {
          for {set ty [expr {$y0 / 2000}]} {$ty <= $y1 / 2000} {incr ty} {
            dict lappend grid "$layer,$tx,$ty" [list $x0 $y0 $x1 $y1 [$net getName]]
          }
        }
      }
    }
  }
  return $grid
}

# M1 and M2 shapes of a placed cell: obstructions, and signal pins with the net each is on
proc cell_metal {inst} {
  set master [$inst getMaster]
  set bbox [$inst getBBox]
  set width [$master getWidth]
  set height [$master getHeight]
  set orient [$inst getOrient]
  set raw {}
  foreach box [$master getObstructions] {
    if {[$box getTechLayer] eq "NULL"} continue
    lappend raw [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] "" obstruction]
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set net [[$inst findITerm [$mterm getName]] getNet]
    set net [expr {$net eq "NULL" ? "" : [$net getName]}]
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] eq "NULL"} continue
        lappend raw [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $net [$mterm getName]]
      }
    }
  }
  set shapes {}
  foreach shape $raw {
    lassign $shape layer x0 y0 x1 y1 net what
    if {$layer ni {M1 M2}} continue
    if {$orient in {MX R180}} { lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1 }
    if {$orient in {MY R180}} { lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1 }
    if {$orient ni {R0 MX MY R180}} { error "[$inst getName]: orientation $orient is not handled" }
    lappend shapes [list $layer [expr {[$bbox xMin] + $x0}] [expr {[$bbox yMin] + $y0}] \
      [expr {[$bbox xMin] + $x1}] [expr {[$bbox yMin] + $y1}] $net $what]
  }
  return $shapes
}

# Places where a cell's metal meets a clock wire of another net: a list of
# {cell what layer cell_box clock_net clock_box gap}. A gap of 0 or less is an overlap.
proc clock_conflicts {insts grid {spacing 18}} {
  set found {}
  foreach inst $insts {
    foreach shape [cell_metal $inst] {
      lassign $shape layer x0 y0 x1 y1 net what
      set seen {}
      for {set tx [expr {($x0 - $spacing) / 2000}]} {$tx <= ($x1 + $spacing) / 2000} {incr tx} {
        for {set ty [expr {($y0 - $spacing) / 2000}]} {$ty <= ($y1 + $spacing) / 2000} {incr ty} {
          if {![dict exists $grid "$layer,$tx,$ty"]} continue
          foreach clock [dict get $grid "$layer,$tx,$ty"] {
            lassign $clock cx0 cy0 cx1 cy1 clock_net
            if {$clock_net eq $net || [dict exists $seen $clock]} continue
            set gap_x [expr {max($cx0 - $x1, $x0 - $cx1)}]
            set gap_y [expr {max($cy0 - $y1, $y0 - $cy1)}]
            # Shapes apart in both directions meet only at a corner, which this check leaves out.
            if {$gap_x >= $spacing || $gap_y >= $spacing || ($gap_x > 0 && $gap_y > 0)} continue
            dict set seen $clock 1
            lappend found [list [$inst getName] $what $layer [list $x0 $y0 $x1 $y1] $clock_net \
              [list $cx0 $cy0 $cx1 $cy1] [expr {max($gap_x, $gap_y)}]]
          }
        }
      }
    }
  }
  return $found
}
