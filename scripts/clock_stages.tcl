set failures 0
proc fail {message} {
  global failures
  puts "FAIL  $message"
  incr failures
}

set mode $::env(MODE)
set corner $::env(CORNER)
set measured [dict create func core_clk shift scan_clk]
if {![dict exists $measured $mode]} {
  puts "FAIL  mode $mode is neither func nor shift"
  exit 1
}
set clock [dict get $measured $mode]

# DESIGN AND PARASITICS
# Wires are extracted as scripts/check_clocks.tcl extracts them.
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(STAGE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source [file join [file dirname [info script]] routed_wires.tcl]
if {$routed_wires} {
  set wires "extracted wires"
} else {
  source $::env(SET_RC)
  estimate_parasitics -placement
  set wires "placement-estimated wires"
}
set ::clock_tree_built 1
source $::env(SDC)
puts "INFO  $clock in $mode mode at $corner, $wires, [file tail $::env(STAGE_DB)]"

# STAGE NAMES
set labels {
  {^u_clk_rst\.u_(core|smp|host)_mux_root\.}  {root multiplexer}
  {^u_clk_rst\.u_(core|smp)_gate\.}           {root gate}
  {^u_clk_rst\.u_smp_mux_leaf\.}              {sample multiplexer}
  {^clk_trunk_}                               {trunk}
  {^u_clk_rst\.u_core_mux_trunk\.}            {branch multiplexer at B}
  {^clk_spine_[a-z]+_segment_}                {spine segment}
  {^clk_spine_}                               {spine}
  {^core_tap_[0-9]+_(delay|align[0-9]+)_}     {tap alignment delay}
  {^core_tap_[0-9]+$}                         {tap}
  {(^|_)leaf_}                                {leaf}
  {^smp_drive}                                {sample driver}
  {^scan_feed}                                {scan feed}
  {^scan_(delay_|[a-z_]+_align[0-9]+_)}       {shift balance delay}
  {_delay_[0-9]+$}                            {macro pin delay}
  {^clkbuf_[0-9]+_}                           {tree builder buffer}
}

proc stage_label {inst} {
  set name [$inst getName]
  foreach {pattern label} $::labels {
    if {[regexp $pattern $name]} {
      return $label
    }
  }
  if {[regexp {__s?dlclkp_} [[$inst getMaster] getName]]} {
    return "channel gate"
  }
  return "other"
}

proc inverts {inst} {
  return [regexp {__(clk)?inv_|__nand2_} [[$inst getMaster] getName]]
}

proc flip {edge} {
  return [expr {$edge eq "rise" ? "fall" : "rise"}]
}

proc sta_pin {iterm} {
  return [[sta::find_instance [[$iterm getInst] getName]] find_pin [[$iterm getMTerm] getName]]
}

proc arrival {iterm edge} {
  return [get_property [sta_pin $iterm] arrival_max_$edge]
}

proc location {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_load {net} {
  set sta_net [sta::find_net [$net getName]]
  return [expr {[$sta_net capacitance [sta::cmd_scene] max] * 1e15}]
}

# The way back from a clock pin to the clock port, as one stage for each cell:
# its cell delay plus the wire to the next stage, for the edge that becomes
# the rising edge at the pin. At a clock multiplexer the way follows the input
# that carries a clock in this mode.
proc clock_path {iterm} {
  set stages {}
  set edge rise
  for {set step 0} {$step < 64} {incr step} {
    set net [$iterm getNet]
    if {[llength [$net getBTerms]] > 0} {
      set port [[lindex [$net getBTerms] 0] getName]
      return [list $port [arrival $iterm $edge] $stages]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list "" 0 $stages]
    }
    set inst [$driver getInst]
    set input_edge [expr {[inverts $inst] ? [flip $edge] : $edge}]
    set input ""
    set latest -1e9
    foreach candidate [$inst getITerms] {
      if {![$candidate isInputSignal] || [$candidate getNet] eq "NULL"} {
        continue
      }
      set pin [sta_pin $candidate]
      if {[llength [get_property $pin clocks]] == 0} {
        continue
      }
      set candidate_arrival [arrival $candidate $input_edge]
      if {$candidate_arrival > $latest} {
        set latest $candidate_arrival
        set input $candidate
      }
    }
    if {$input eq ""} {
      return [list "" 0 $stages]
    }
    set output_arrival [arrival $driver $edge]
    set end_arrival [arrival $iterm $edge]
    set pins 0
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        incr pins
      }
    }
    set stages [linsert $stages 0 [dict create inst $inst \
      cell [expr {$output_arrival - $latest}] wire [expr {$end_arrival - $output_arrival}] \
      arrival $end_arrival pins $pins load [net_load $net] location [location $driver]]]
    set iterm $input
    set edge $input_edge
  }
  return [list "" 0 $stages]
}

proc report_path {title iterm clock} {
  global dbu branch
  lassign [clock_path $iterm] port start stages
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  if {$port ne [get_name [get_clocks $clock]] && $port ne [get_name [get_property [get_clocks $clock] sources]]} {
    fail "$title: the way back from $name does not reach the $clock port"
    return
  }
  puts ""
  puts "$title: $name"
  puts [format "  %-26s %-34s %-26s %7s %7s %6s %8s %8s" stage instance cell cell_ns wire_ns pins load_fF at_ns]
  puts [format "  %-26s %-34s %-26s %7s %7s %6s %8s %8.3f" "port $port" "" "" "" "" "" "" $start]
  set totals [dict create]
  set order {}
  set total $start
  foreach stage $stages {
    set inst [dict get $stage inst]
    set label [stage_label $inst]
    set delay [expr {[dict get $stage cell] + [dict get $stage wire]}]
    set total [expr {$total + $delay}]
    set instance [$inst getName]
    if {[string length $instance] > 34} {
      set instance "...[string range $instance end-30 end]"
    }
    puts [format "  %-26s %-34s %-26s %7.3f %7.3f %6d %8.1f %8.3f" $label $instance \
      [string map {sky130_fd_sc_hd__ ""} [[$inst getMaster] getName]] \
      [dict get $stage cell] [dict get $stage wire] [dict get $stage pins] [dict get $stage load] [dict get $stage arrival]]
    if {![dict exists $totals $label]} {
      lappend order $label
      dict set totals $label [list 0 0.0]
    }
    lassign [dict get $totals $label] count sum
    dict set totals $label [list [incr count] [expr {$sum + $delay}]]
    if {$label eq "branch multiplexer at B"} {
      set branch_arrival [dict get $stage arrival]
    }
  }
  set sink_arrival [arrival $iterm rise]
  if {abs($total - $sink_arrival) > 0.001} {
    fail [format "%s: stages add to %.3f ns, the pin arrives at %.3f ns" $title $total $sink_arrival]
  }
  puts "  by stage:"
  foreach label $order {
    lassign [dict get $totals $label] count sum
    puts [format "    %-26s %2d  %6.3f ns" $label $count $sum]
  }
  if {[info exists branch_arrival]} {
    puts [format "    %-26s     %6.3f ns" "B to this pin" [expr {$sink_arrival - $branch_arrival}]]
  }
  lassign [location $iterm] x y
  puts [format "    pin at (%.0f, %.0f) um, %.0f um from B" [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
    [expr {(abs($x - [lindex $branch 0]) + abs($y - [lindex $branch 1])) / double($dbu)}]]
}

# SINKS
# Register clock pins of each clock. The raw-clock flops ahead of the root
# gates are reported apart in functional mode, as scripts/check_clocks.tcl
# does.
set raw_flops {}
if {$mode eq "func"} {
  foreach net_name {u_clk_rst.core_mclk u_clk_rst.smp_mclk} {
    foreach iterm [[$block findNet $net_name] getITerms] {
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] findMTerm SCD] ne "NULL"} {
        lappend raw_flops $iterm
      }
    }
  }
}
set sinks [dict create]
foreach pin [all_registers -clock_pins] {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    fail "[get_full_name $pin] has [llength $clocks] clocks"
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm in $raw_flops} {
    continue
  }
  dict lappend sinks [get_name [lindex $clocks 0]] $iterm
}
if {![dict exists $sinks $clock]} {
  puts "FAIL  $clock reaches no register clock pin"
  exit 1
}

# TREE
# A database without a tree has the sinks of each root on one net.
set leaf_nets [dict create]
set sink_pins [dict create]
dict for {name iterms} $sinks {
  foreach iterm $iterms {
    dict incr leaf_nets [$iterm getNet]
    dict set sink_pins $iterm 1
  }
}
set crowded 0
dict for {net count} $leaf_nets {
  if {$count > 64} {
    fail "net [$net getName] has $count register clock pins, so the database has no clock tree"
    incr crowded
  }
}
set taps {}
foreach inst [$block getInsts] {
  if {[regexp {^core_tap_[0-9]+$} [$inst getName]]} {
    lappend taps $inst
  }
}
if {[llength $taps] == 0} {
  fail "no core taps (core_tap_N), so the core tree was not built"
}
set branch_driver [[$block findNet core_gclk] getFirstOutput]
if {$crowded > 0 || [llength $taps] == 0 || $branch_driver eq "NULL"} {
  puts "\nclock_stages ($mode, $corner): $failures checks failed"
  exit 1
}
set branch [location $branch_driver]

# ARRIVALS
dict for {name iterms} $sinks {
  set low 1e9
  set high -1e9
  foreach iterm $iterms {
    set value [arrival $iterm rise]
    if {![string is double -strict $value] || abs($value) > 1e6} {
      fail "[[$iterm getInst] getName] has no arrival"
      continue
    }
    if {$value < $low} {
      set low $value
      set earliest($name) $iterm
    }
    if {$value > $high} {
      set high $value
      set latest($name) $iterm
    }
  }
  puts [format "INFO  %s: %d sinks, %.3f to %.3f ns, skew %.3f ns" $name [llength $iterms] $low $high [expr {$high - $low}]]
}
foreach iterm $raw_flops {
  puts [format "INFO  raw-clock flop %s at %.3f ns" [[$iterm getInst] getName] [arrival $iterm rise]]
}

# STAGES
# The farthest tap is the one farthest from B, and its path is read to its
# latest sink.
set farthest ""
set distance -1
foreach tap $taps {
  lassign [location [$tap findITerm A]] x y
  set tap_distance [expr {abs($x - [lindex $branch 0]) + abs($y - [lindex $branch 1])}]
  if {$tap_distance > $distance} {
    set distance $tap_distance
    set farthest $tap
  }
}
set pending [list [[$farthest findITerm [expr {[$farthest findITerm X] ne "NULL" ? "X" : "Y"}]] getNet]]
set tap_latest ""
set tap_high -1e9
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[dict exists $sink_pins $iterm]} {
      set value [arrival $iterm rise]
      if {[string is double -strict $value] && $value > $tap_high && abs($value) < 1e6} {
        set tap_high $value
        set tap_latest $iterm
      }
      continue
    }
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
  }
}
if {$tap_latest eq ""} {
  fail "the farthest tap [$farthest getName] reaches no register clock pin"
} else {
  report_path [format "Farthest tap %s, %.0f um from B, to its latest sink" [$farthest getName] \
    [expr {$distance / double($dbu)}]] $tap_latest $clock
}
report_path "Latest $clock sink" $latest($clock) $clock
report_path "Earliest $clock sink" $earliest($clock) $clock
foreach other {smp_clk host_clk} {
  if {$mode eq "func" && [info exists latest($other)]} {
    report_path "Latest $other sink" $latest($other) $other
  }
}

# SHIFT GROUPS
# scan_clk reaches the core tree at B and the sample, host and raw-clock
# flops through multiplexers of their own. The shift balance only adds
# delay, so the latest group sets the insertion delay and each group is
# followed to its latest and earliest sink.
if {$mode eq "shift"} {
  source [file join [file dirname [info script]] .. flow clock_align.tcl]
  set members [dict create]
  dict for {iterm group} [shift_groups [core_tap_groups]] {
    if {[dict exists $sink_pins $iterm]} {
      dict lappend members $group $iterm
    }
  }
  foreach group [dict keys $::shift_branches] {
    if {![dict exists $members $group]} {
      fail "the $group group of scan_clk has no sinks"
      continue
    }
    set low 1e9
    set high -1e9
    foreach iterm [dict get $members $group] {
      set value [arrival $iterm rise]
      if {$value < $low} {
        set low $value
        set group_earliest $iterm
      }
      if {$value > $high} {
        set high $value
        set group_latest $iterm
      }
    }
    puts [format "INFO  group %s: %d sinks, %.3f to %.3f ns, spread %.3f ns, midrange %.3f ns" $group \
      [llength [dict get $members $group]] $low $high [expr {$high - $low}] [expr {($low + $high) / 2}]]
    report_path "Latest sink of the $group group" $group_latest $clock
    report_path "Earliest sink of the $group group" $group_earliest $clock
  }
}

# LEAVES
# A leaf is the last cell ahead of register clock pins. Its span is the
# longer side of the box around its output and its sinks.
set leaves {}
dict for {net count} $leaf_nets {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  lassign [location $driver] x_low y_low
  set x_high $x_low
  set y_high $y_low
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [location $iterm] x y
    set x_low [expr {min($x_low, $x)}]
    set x_high [expr {max($x_high, $x)}]
    set y_low [expr {min($y_low, $y)}]
    set y_high [expr {max($y_high, $y)}]
  }
  set span [expr {max($x_high - $x_low, $y_high - $y_low) / double($dbu)}]
  lappend leaves [list [[$driver getInst] getName] [[[$driver getInst] getMaster] getName] $count [net_load $net] $span]
}
set leaves [lsort -real -decreasing -index 4 $leaves]
set over_120 0
set over_200 0
set most_pins 0
set most_load 0
foreach leaf $leaves {
  lassign $leaf name master count load span
  incr over_120 [expr {$span > 120}]
  incr over_200 [expr {$span > 200}]
  set most_pins [expr {max($most_pins, $count)}]
  set most_load [expr {max($most_load, $load)}]
}
puts ""
puts [format "INFO  leaves: %d, span up to %.0f um (%d over 120 um, %d over 200 um), up to %d pins and %.1f fF" \
  [llength $leaves] [lindex $leaves 0 4] $over_120 $over_200 $most_pins $most_load]
foreach leaf [lrange $leaves 0 4] {
  puts [format "INFO  leaf %s (%s): %d pins, %.1f fF, span %.0f um" {*}$leaf]
}
if {[info exists ::env(LEAF_REPORT)] && $::env(LEAF_REPORT) ne ""} {
  set channel [open $::env(LEAF_REPORT) w]
  puts $channel "leaf cell pins load_fF span_um"
  foreach leaf $leaves {
    puts $channel [format "%s %s %d %.1f %.0f" {*}$leaf]
  }
  close $channel
  puts "INFO  every leaf written to $::env(LEAF_REPORT)"
}

# CLOCK PIN SLEW
set worst 0
set worst_pin ""
set over 0
set count 0
dict for {name iterms} [dict merge $sinks [dict create raw $raw_flops]] {
  foreach iterm $iterms {
    set pin [sta_pin $iterm]
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    incr count
    if {$slew > 0.150} {
      incr over
    }
    if {$slew > $worst} {
      set worst $slew
      set worst_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
}
puts [format "INFO  clock pin slew at %s: worst %.0f ps at %s, %d of %d pins over 150 ps" \
  $corner [expr {$worst * 1000}] $worst_pin $over $count]

puts ""
if {$failures > 0} {
  puts "clock_stages ($mode, $corner): $failures checks failed"
  exit 1
}
puts "clock_stages ($mode, $corner): done"
