# Hold and setup repair of revision B on its routed database, by threshold-voltage swaps only
#
# The route stage lays every signal wire again, so the coupling on the kept clock wires and on the
# data wires differs from revision A's, and a short path that met hold on revision A by a few
# picoseconds can miss it here. Buffers would need another detailed route, which on this block means
# routing every signal net again. A cell of the same size in a slower flavor (SLVT to LVT to RVT) has
# the same footprint and pin shapes in this kit, so swapping it changes no wire and no place: only the
# cell's master, and in the GDS its threshold-voltage layer.
#
# For each endpoint below REVB_HOLD_MARGIN (ps) at either corner, the data-side cells of its worst
# hold path, from the launching flop to the last gate, are tried in turn in the next slower flavor.
# A swap stays only if the endpoint's hold slack rises and the worst setup slack through the cell
# stays at REVB_HOLD_SETUP_MARGIN (ps) or more; otherwise it is undone. The stage fails if any
# endpoint is still below zero hold slack, or if the block's worst setup slack fell below zero.
# Nothing but the swapped masters differs between the routed database and the one written here.

source $::env(PROJECT_DIR)/flow/load.tcl
read_db $build/2_route.odb
set block [ord::get_db_block]
set reports $build/reports/3_hold
file mkdir $reports

set hold_margin $::env(REVB_HOLD_MARGIN)
set setup_margin $::env(REVB_HOLD_SETUP_MARGIN)

set ::clock_tree_built 1
read_constraints $::env(PROJECT_DIR)/constraints/ldpc_slice_revb_func.sdc
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
# One read for each corner: a single read leaves the fast corner's hold a few picoseconds off.
write_spef $build/3_hold.spef
foreach corner [dict keys $corners] { read_spef -corner $corner $build/3_hold.spef }

set out [open $reports/swaps.txt w]
puts $out "hold margin $hold_margin ps, setup margin $setup_margin ps"
puts $out "before: worst setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps, worst hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"

# Next slower flavor of a master, or "" when it has none
proc slower {master_name} {
  if {![regexp {^(.*)_ASAP7_75t_(SL|L|R)$} $master_name -> base flavor]} { return "" }
  set next [dict get {SL L L R R ""} $flavor]
  if {$next eq ""} { return "" }
  set master [[ord::get_db] findMaster ${base}_ASAP7_75t_$next]
  if {$master eq "NULL"} { return "" }
  return $master
}

# Worst setup slack (ps) through an instance's output pins
proc setup_through {inst_name} {
  set worst 1e9
  foreach pin [get_pins -of_objects [get_cells $inst_name] -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $worst} { set worst $slack }
  }
  return $worst
}

# An instance that drives a clock net: never a candidate, since the tree is frozen
proc clocking {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$iterm isOutputSignal] && [$net getSigType] eq "CLOCK"} { return 1 }
  }
  return 0
}

# Registers, clock gates and macros: where a path's walk back from its endpoint ends
proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^(SDF|DFF|DHL|DLL|ICG)} [$master getName]]}]
}

proc endpoint_hold {name} {
  set object [get_pins -quiet $name]
  if {$object eq ""} { set object [get_ports $name] }
  return [get_property $object slack_min]
}

# Swap an instance's master and time the whole block again. OpenSTA's incremental update after a swap
# left its worst-slack figure stale: on run r23's route, after three setup swaps, worst_slack read
# -1144.3 ps at u_check_state.g_port[0].v2c_q[246] while path search and a full update both read
# +11.1 ps. Every slack that decides a swap, and the stage's verdict, is read after a full update
# (about 3 s on this block).
proc swap {inst master} {
  if {![$inst swapMaster $master]} { error "[$inst getName]: swap to [$master getName] failed" }
  sta::find_timing_cmd 1
}

set swapped {}
set unrepaired {}
for {set round 1} {$round <= 10} {incr round} {
  set ends [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $hold_margin]
  if {[llength $ends] == 0} break
  # Names first: a swap makes the paths found so far stale.
  set work {}
  foreach path_end $ends {
    # A path's pins run from its endpoint back to the clock source. The walk stops at the launching
    # register, so no cell of the clock network is ever a candidate.
    set pins [[$path_end path] pins]
    set endpoint [get_full_name [lindex $pins 0]]
    set cells {}
    foreach pin [lrange $pins 1 end] {
      if {[catch {sta::sta_to_db_pin $pin} iterm] || $iterm eq "NULL"} break
      set inst [$iterm getInst]
      set name [$inst getName]
      if {[lsearch -exact $cells $name] < 0} { lappend cells $name }
      if {[is_register $inst]} break
    }
    lappend work $endpoint $cells
  }
  set progress 0
  foreach {endpoint cells} $work {
    set slack [endpoint_hold $endpoint]
    if {$slack >= $hold_margin} continue
    # The gate nearest the endpoint is tried first and the launching flop last, since the flop's
    # clock-to-output serves every path that it starts.
    foreach name $cells {
      set inst [$block findInst $name]
      if {[clocking $inst]} { error "$name is on the clock network" }
      set old [$inst getMaster]
      set new [slower [$old getName]]
      if {$new eq ""} continue
      swap $inst $new
      set after [endpoint_hold $endpoint]
      set setup [setup_through $name]
      if {$after > $slack && $setup >= $setup_margin} {
        puts $out "round $round: $endpoint hold [format %.1f $slack] -> [format %.1f $after] ps: $name [$old getName] -> [$new getName], setup through it [format %.1f $setup] ps"
        lappend swapped $name
        set slack $after
        set progress 1
        if {$slack >= $hold_margin} break
      } else {
        swap $inst $old
      }
    }
    if {$slack < $hold_margin} { dict set unrepaired $endpoint $slack }
  }
  if {!$progress} break
}

# Setup by the same means, the other way
# The route moves setup as much as hold: run r20's route read the LLR input path to
# u_llr_writer.in_accept 7.8 ps above its budget here and 1.7 ps at sign-off. For each endpoint below
# REVB_SETUP_SWAP_MARGIN (ps), the data cells of its worst setup path, from the gate next to the
# endpoint back to the launching register or input port, are tried in the next faster flavor (RVT to
# LVT to SLVT). A swap stays only if the endpoint's setup slack rises and the hold slack through the
# cell stays at REVB_HOLD_MARGIN or more.
proc faster {master_name} {
  if {![regexp {^(.*)_ASAP7_75t_(SL|L|R)$} $master_name -> base flavor]} { return "" }
  set next [dict get {R L L SL SL ""} $flavor]
  if {$next eq ""} { return "" }
  set master [[ord::get_db] findMaster ${base}_ASAP7_75t_$next]
  if {$master eq "NULL"} { return "" }
  return $master
}
proc hold_through {inst_name} {
  set worst 1e9
  foreach pin [get_pins -of_objects [get_cells $inst_name] -filter "direction == output"] {
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack < $worst} { set worst $slack }
  }
  return $worst
}
proc endpoint_setup {name} {
  set object [get_pins -quiet $name]
  if {$object eq ""} { set object [get_ports $name] }
  return [get_property $object slack_max]
}
set setup_target $::env(REVB_SETUP_SWAP_MARGIN)
puts $out "setup swap margin $setup_target ps; after the hold swaps: worst setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps"
set sped {}
for {set round 1} {$round <= 10} {incr round} {
  set ends [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $setup_target]
  if {[llength $ends] == 0} break
  set work {}
  foreach path_end $ends {
    set pins [[$path_end path] pins]
    set endpoint [get_full_name [lindex $pins 0]]
    set cells {}
    foreach pin [lrange $pins 1 end] {
      if {[catch {sta::sta_to_db_pin $pin} iterm] || $iterm eq "NULL"} break
      set inst [$iterm getInst]
      set name [$inst getName]
      if {[lsearch -exact $cells $name] < 0} { lappend cells $name }
      if {[is_register $inst]} break
    }
    lappend work $endpoint $cells
  }
  set progress 0
  foreach {endpoint cells} $work {
    set slack [endpoint_setup $endpoint]
    if {$slack >= $setup_target} continue
    foreach name $cells {
      set inst [$block findInst $name]
      if {[clocking $inst]} { error "$name is on the clock network" }
      set old [$inst getMaster]
      set new [faster [$old getName]]
      if {$new eq ""} continue
      swap $inst $new
      set after [endpoint_setup $endpoint]
      set hold [hold_through $name]
      if {$after > $slack + 0.05 && $hold >= $hold_margin} {
        puts $out "setup round $round: $endpoint setup [format %.1f $slack] -> [format %.1f $after] ps: $name [$old getName] -> [$new getName], hold through it [format %.1f $hold] ps"
        lappend swapped $name
        lappend sped $name
        set slack $after
        set progress 1
        if {$slack >= $setup_target} break
      } else {
        swap $inst $old
      }
    }
  }
  if {!$progress} break
}
puts $out "setup swaps: [llength [lsort -unique $sped]] cells"

sta::find_timing_cmd 1
set worst_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set worst_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts $out "after: [llength [lsort -unique $swapped]] cells swapped; worst setup [format %.1f $worst_setup] ps, worst hold [format %.1f $worst_hold] ps"
dict for {endpoint slack} $unrepaired {
  set now [endpoint_hold $endpoint]
  if {$now < $hold_margin} { puts $out "below the margin: $endpoint [format %.1f $now] ps" }
}
close $out
puts [exec cat $reports/swaps.txt]
file delete $build/3_hold.spef

if {$worst_hold < 0} { error "hold still missed: worst hold slack [format %.1f $worst_hold] ps" }
if {$worst_setup < 0} { error "the swaps broke setup: worst setup slack [format %.1f $worst_setup] ps" }

# The database is written from a fresh copy of the routed one with only the swaps made in it. The
# extraction above re-encodes every wire in memory (the same metal in other segments), and the rule
# check compares each clock net's shapes with revision A's, so this session's wires are not stored.
set fresh [odb::dbDatabase_create]
odb::read_db $fresh $build/2_route.odb
set fresh_block [[$fresh getChip] getBlock]
foreach name [lsort -unique $swapped] {
  set master [[[$block findInst $name] getMaster] getName]
  set inst [$fresh_block findInst $name]
  if {$inst eq "NULL"} { error "$name is not in the routed database" }
  if {![$inst swapMaster [$fresh findMaster $master]]} { error "$name: swap to $master failed" }
}
odb::write_db $fresh $build/3_hold.odb
