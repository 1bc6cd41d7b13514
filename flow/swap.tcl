# Setup by threshold-voltage swaps on the rerouted database
#
# The ECO's hold repair sees the nets of its new cells without parasitics, so a hold cell that takes
# over a long net reads too little delay, and the repair adds more. After the reroute such cells sit
# on shared nets with tens of picoseconds of hold to spare, and the setup paths through them miss.
# A cell of the same size in a faster flavor (RVT to LVT to SLVT) has the same footprint and pin
# shapes in this kit, so a swap changes no wire and no place. For each endpoint below
# SWAP_SETUP_MARGIN (ps), the data cells of its worst setup path, from the gate next to the endpoint
# back to the launching register or input port, are tried in the next faster flavor. A swap stays
# only if the endpoint's setup slack rises and the hold slack through the cell stays at
# SWAP_HOLD_MARGIN (ps) or more. What is still missed is left to the sign-off.

source $::env(PROJECT_DIR)/flow/load.tcl
read_db $build/5_3_eco.odb
set block [ord::get_db_block]
set reports $build/reports/5_4_swap
file mkdir $reports

set setup_target $::env(SWAP_SETUP_MARGIN)
set hold_margin $::env(SWAP_HOLD_MARGIN)

set ::clock_tree_built 1
read_constraints $::env(PROJECT_DIR)/constraints/ldpc_slice_func.sdc
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_4_swap.spef
foreach corner [dict keys $corners] { read_spef -corner $corner $build/5_4_swap.spef }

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

proc clocking {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$iterm isOutputSignal] && [$net getSigType] eq "CLOCK"} { return 1 }
  }
  return 0
}

proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^(SDF|DFF|DHL|DLL|ICG)} [$master getName]]}]
}

# OpenSTA's incremental worst slack was seen to go stale after a swap (eco/revb_hold.tcl), so every
# slack that decides a swap is read after a full update.
proc swap {inst master} {
  if {![$inst swapMaster $master]} { error "[$inst getName]: swap to [$master getName] failed" }
  sta::find_timing_cmd 1
}

set out [open $reports/swaps.txt w]
puts $out "setup margin $setup_target ps, hold margin $hold_margin ps"
puts $out "before: worst setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps, worst hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"

set swapped {}
for {set round 1} {$round <= 10} {incr round} {
  set ends [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $setup_target]
  if {[llength $ends] == 0} break
  # Names first: a swap makes the paths found so far stale.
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
      if {[clocking $inst] || [is_register $inst]} continue
      set old [$inst getMaster]
      set new [faster [$old getName]]
      if {$new eq ""} continue
      swap $inst $new
      set after [endpoint_setup $endpoint]
      set hold [hold_through $name]
      if {$after > $slack + 0.05 && $hold >= $hold_margin} {
        puts $out "round $round: $endpoint setup [format %.1f $slack] -> [format %.1f $after] ps: $name [$old getName] -> [$new getName], hold through it [format %.1f $hold] ps"
        lappend swapped $name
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

sta::find_timing_cmd 1
set worst_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set worst_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts $out "after: [llength [lsort -unique $swapped]] cells swapped; worst setup [format %.1f $worst_setup] ps, worst hold [format %.1f $worst_hold] ps"
close $out
puts [exec cat $reports/swaps.txt]
file delete $build/5_4_swap.spef

# The database is written from a fresh copy of the rerouted one with only the swaps made in it,
# because the extraction above re-encodes the wires in memory.
set fresh [odb::dbDatabase_create]
odb::read_db $fresh $build/5_3_eco.odb
set fresh_block [[$fresh getChip] getBlock]
foreach name [lsort -unique $swapped] {
  set master [[[$block findInst $name] getMaster] getName]
  set inst [$fresh_block findInst $name]
  if {$inst eq "NULL"} { error "$name is not in the rerouted database" }
  if {![$inst swapMaster [$fresh findMaster $master]]} { error "$name: swap to $master failed" }
}
odb::write_db $fresh $build/5_4_swap.odb
