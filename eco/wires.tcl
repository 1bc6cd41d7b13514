# Wires as lists of decoder entries, and a wire written again from such a list
# The points' properties, which only the extraction uses, are not kept.

proc wire_entries {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return {} }
  # The decoder gives no rectangle's offsets to Tcl, so they are read from the wire's own entries.
  set rects {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    if {([$wire getOpcode $index] & 0x1f) != 14} continue
    lappend rects [lmap offset {0 1 2 3} { $wire getData [expr {$index + $offset}] }]
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set entries {}
  set junction 0
  while {[set op [$decoder next]] != 12} {
    # A branch's first point is the junction's own, which the encoder writes with the branch.
    if {$junction && $op != 11} {
      if {$op != 4} { error "[$net getName]: a junction without its point (entry $op)" }
      set junction 0
      continue
    }
    switch $op {
      0 { lappend entries [list path [$decoder getLayer]] }
      1 {
        lappend entries [list junction [$decoder getJunctionValue]]
        set junction 1
      }
      2 { lappend entries [list short [$decoder getJunctionValue] [$decoder getLayer]] }
      4 { lappend entries [list point {*}[$decoder getPoint]] }
      5 { lappend entries [list point {*}[$decoder getPoint_ext]] }
      6 { lappend entries [list via [$decoder getVia]] }
      8 {
        set rects [lassign $rects rect]
        lappend entries [list rect {*}$rect]
      }
      7 { lappend entries [list tech_via [$decoder getTechVia]] }
      9 { lappend entries [list iterm [$decoder getITerm]] }
      10 { lappend entries [list bterm [$decoder getBTerm]] }
      11 { lappend entries [list rule [$decoder getRule]] }
      default { error "[$net getName]: wire entry $op is not handled" }
    }
  }
  return $entries
}

# The same entries under another wire type (ROUTED or FIXED)
proc write_wire {net entries type} {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  for {set index 0} {$index < [llength $entries]} {incr index} {
    set entry [lindex $entries $index]
    switch [lindex $entry 0] {
      path {
        set next [lindex $entries [expr {$index + 1}]]
        if {[lindex $next 0] eq "rule"} {
          $encoder newPath [lindex $entry 1] $type [lindex $next 1]
          incr index
        } else {
          $encoder newPath [lindex $entry 1] $type
        }
      }
      junction {
        set next [lindex $entries [expr {$index + 1}]]
        if {[lindex $next 0] eq "rule"} {
          $encoder newPath [lindex $entry 1] $type [lindex $next 1]
          incr index
        } else {
          $encoder newPath [lindex $entry 1] $type
        }
      }
      short {
        set next [lindex $entries [expr {$index + 1}]]
        if {[lindex $next 0] eq "rule"} {
          $encoder newPathShort [lindex $entry 1] [lindex $entry 2] $type [lindex $next 1]
          incr index
        } else {
          $encoder newPathShort [lindex $entry 1] [lindex $entry 2] $type
        }
      }
      point { $encoder addPoint {*}[lrange $entry 1 end] }
      via { $encoder addVia [lindex $entry 1] }
      rect { $encoder addRect {*}[lrange $entry 1 end] }
      tech_via { $encoder addTechVia [lindex $entry 1] }
      iterm { $encoder addITerm [lindex $entry 1] }
      bterm { $encoder addBTerm [lindex $entry 1] }
      rule { error "[$net getName]: a rule that follows no path, after [lindex $entries [expr {$index - 1}] 0]" }
    }
  }
  $encoder end
}

# The shapes of a wire, as rectangles on a layer and vias at a point
# A rectangle entry is an offset from the current point on the current layer, which each via changes.
proc wire_shapes {net} {
  set wire [$net getWire]
  set rects {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    if {([$wire getOpcode $index] & 0x1f) != 14} continue
    lappend rects [lmap offset {0 1 2 3} { $wire getData [expr {$index + $offset}] }]
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set shapes {}
  set first 0
  set point {}
  set layer NULL
  while {[set op [$decoder next]] != 12} {
    switch $op {
      0 - 1 - 2 - 3 {
        set first 1
        set layer [$decoder getLayer]
      }
      4 - 5 {
        set point [lrange [expr {$op == 4 ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
        if {$first} {
          set first 0
          continue
        }
        set shape [$wire getShape [$decoder getJunctionId]]
        if {[$shape getTechLayer] eq "NULL"} { error "[$net getName]: a segment without a layer" }
        lappend shapes [list rect [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
      6 - 7 {
        set via [expr {$op == 6 ? [$decoder getVia] : [$decoder getTechVia]}]
        lappend shapes [list via $via {*}$point]
        set layer [expr {$layer eq [$via getBottomLayer] ? [$via getTopLayer] : [$via getBottomLayer]}]
      }
      8 {
        set rects [lassign $rects rect]
        lassign $point x y
        lassign $rect x0 y0 x1 y1
        lappend shapes [list rect $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
      }
    }
  }
  return $shapes
}
