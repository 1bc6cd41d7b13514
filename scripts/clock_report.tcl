# Clock latency and skew of clk and hclk at the slow and fast corners

# Port registers must sit within 5% of the period or 30 ps of their clock's mean arrival, and we hold
# them to the smaller of the two. Everything else is reported only.
set port_pct 5.0
set port_ps 30.0
set neighbours 16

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

source $::env(PROJECT_DIR)/flow/load.tcl
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# Constraints and parasitics
# A routed database comes with its extracted parasitics (CHECK_SPEF), read once for each corner. After
# the tree, the wires are estimated from placement as the flow estimates them there.
set ::clock_tree_built 1
if {[info exists ::env(CHECK_SDC)]} {
  read_constraints $::env(CHECK_SDC)
} else {
  read_constraints $::env(PROJECT_DIR)/constraints/ldpc_slice_func.sdc
}
set_propagated_clock [all_clocks]
if {[info exists ::env(CHECK_SPEF)]} {
  foreach corner [dict keys $corners] { read_spef -corner $corner $::env(CHECK_SPEF) }
  puts "parasitics: $::env(CHECK_SPEF), extracted"
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  puts "parasitics: estimated from placement"
}

# The timer searches arrivals only on demand, so both searches run before the path iterators below.
sta::worst_slack_cmd max
sta::worst_slack_cmd min

# Clock sinks
# Every clock pin of a macro is a sink. Clock gates are not, since all_registers leaves them out.
set flops {}
set macros {}
foreach pin [all_registers -clock_pins] {
  if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
  lappend flops $pin
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {[get_property $pin is_clock]} { lappend macros $pin }
  }
}

# A tree exists
set loads {}
foreach pin [concat $flops $macros] {
  dict incr loads [[[sta::sta_to_db_pin $pin] getNet] getName]
}
set widest [lrange [lsort -stride 2 -index 1 -integer -decreasing $loads] 0 1]
verdict "clock tree" [expr {[lindex $widest 1] <= 100}] \
  "[dict size $loads] leaf nets, the largest ([lindex $widest 0]) drives [lindex $widest 1] clock pins"

# Latency of each sink
# It is taken midway between the early and late arrival of the rising edge, which takes out the
# spread of the 5% derate, as the port budgets do.
proc latency {pin} {
  set vertex [lindex [$pin vertices] 0]
  set bounds {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> corner clock]} continue
      set time [expr {1e12 * ([$path arrival] - [[sta::find_clock $clock] time rise])}]
      set key [list $clock $corner $side]
      if {[dict exists $bounds $key]} { set time [tcl::mathfunc::$side $time [dict get $bounds $key]] }
      dict set bounds $key $time
    }
    $paths finish
  }
  set found {}
  dict for {key time} $bounds {
    lassign $key clock corner side
    if {$side eq "min" && [dict exists $bounds [list $clock $corner max]]} {
      dict set found $clock $corner [expr {($time + [dict get $bounds [list $clock $corner max]]) / 2}]
    }
  }
  return $found
}

set corner_names [dict keys $corners]
set latencies {}
set clock_of {}
set missing {}
foreach pin [concat $flops $macros] {
  set found [latency $pin]
  set name [get_full_name $pin]
  if {[dict size $found] != 1 || [dict size [lindex $found 1]] != [llength $corner_names]} {
    lappend missing $name
    continue
  }
  dict set clock_of $name [lindex $found 0]
  dict set latencies $name [lindex $found 1]
}
verdict "clock arrivals" [expr {![llength $missing]}] [expr {[llength $missing] ?
  "[llength $missing] clock pins lack one propagated clock at every corner, for example [lindex $missing 0]" :
  "[dict size $latencies] clock pins, one propagated clock each at $corner_names"}]

proc spread {names corner} {
  global latencies
  set values {}
  foreach name $names {
    if {[dict exists $latencies $name]} { lappend values [dict get $latencies $name $corner] }
  }
  if {![llength $values]} { return {} }
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [llength $values] [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
}

proc on_clock {pins clock} {
  global clock_of
  set names {}
  foreach pin $pins {
    set name [get_full_name $pin]
    if {[dict exists $clock_of $name] && [dict get $clock_of $name] eq $clock} { lappend names $name }
  }
  return $names
}

# Insertion delay and skew
set clocks {clk hclk}
set means {}
puts "\nlatency at the clock pins, ps"
puts [format "%-6s %-6s %-10s %7s %8s %8s %8s %8s" clock corner sinks count min mean max skew]
foreach clock $clocks {
  set flop_names [on_clock $flops $clock]
  set macro_names [on_clock $macros $clock]
  foreach corner $corner_names {
    foreach {kind names} [list registers $flop_names macros $macro_names] {
      set figures [spread $names $corner]
      if {![llength $figures]} {
        if {$kind eq "registers"} { verdict "$clock registers" 0 "no register on $clock at $corner" }
        continue
      }
      lassign $figures count low mean high
      if {$kind eq "registers"} { dict set means $clock $corner $mean }
      puts [format "%-6s %-6s %-10s %7d %8.1f %8.1f %8.1f %8.1f" $clock $corner $kind $count $low $mean $high [expr {$high - $low}]]
    }
  }
}
puts ""

# Port registers
# A register is on a port path if an input reaches it without another register between, or if it
# starts a path to an output.
set interfaces {
  LLR {llr_valid llr_frame_start llr_data[*] llr_ready}
  payload {payload_ready payload_valid payload_last payload_data[*]}
  AHB {hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hmastlock hwdata[*] hready hresetn hreadyout hresp hrdata[*]}
}
set clock_pin_of {}
foreach pin $flops {
  dict set clock_pin_of [get_full_name [get_cells -of_objects $pin]] $pin
}
dict for {interface patterns} $interfaces {
  set pins {}
  foreach port [get_ports $patterns] {
    if {[get_property $port direction] eq "input"} {
      set ends [get_fanout -from $port -flat -endpoints_only]
    } else {
      set ends [get_fanin -to $port -flat -startpoints_only]
    }
    foreach end $ends {
      if {[get_property $end is_port]} continue
      set cell [get_full_name [get_cells -of_objects $end]]
      if {[dict exists $clock_pin_of $cell]} { dict set pins $cell [dict get $clock_pin_of $cell] }
    }
  }
  if {![dict size $pins]} {
    verdict "port registers $interface" 0 "no register found on the port paths"
    continue
  }
  foreach clock $clocks {
    set names [on_clock [dict values $pins] $clock]
    if {![llength $names]} continue
    set limit [expr {min($port_pct / 100 * [[sta::find_clock $clock] period] * 1e12, $port_ps)}]
    foreach corner $corner_names {
      lassign [spread $names $corner] count low mean high
      set centre [dict get $means $clock $corner]
      set worst [expr {max($high - $centre, $centre - $low)}]
      verdict "port registers $interface $clock $corner" [expr {$worst <= $limit}] [format \
        "%d registers, %.1f to %.1f ps (skew %.1f), at most %.1f ps from the clock's mean of %.1f (limit %.1f)" \
        $count $low $high [expr {$high - $low}] $worst $centre $limit]
    }
  }
}

# Macro clock pins against their nearest registers
set places {}
foreach pin $flops {
  set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
  lappend places [list [get_full_name $pin] [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
puts "\nmacro clock pins against the mean of their $neighbours nearest registers, ps"
puts [format "%-34s %s" pin [join [lmap corner $corner_names { format "%9s %9s" "$corner" "offset" }] " "]]
foreach pin $macros {
  set name [get_full_name $pin]
  if {![dict exists $latencies $name]} continue
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] ok x y
  set near {}
  foreach place $places {
    lassign $place flop fx fy
    lappend near [list $flop [expr {hypot($fx - $x, $fy - $y)}]]
  }
  set near [lmap item [lrange [lsort -real -index 1 $near] 0 [expr {$neighbours - 1}]] { lindex $item 0 }]
  set columns {}
  foreach corner $corner_names {
    set own [dict get $latencies $name $corner]
    set mean [lindex [spread $near $corner] 2]
    lappend columns [format "%9.1f %+9.1f" $own [expr {$own - $mean}]]
  }
  puts [format "%-34s %s" $name [join $columns " "]]
}
puts ""

if {$failures} {
  puts "clock_report: $failures failed"
  exit 1
}
puts "clock_report: all passed"
