set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Chains 0 to 5 shift the core domain, 6 the sample domain and 7 the host
# domain, as the scan ports are specified.
set chain_domains {core_clk core_clk core_clk core_clk core_clk core_clk smp_clk host_clk}
set band_height [expr {50.0 * $dbu}]

# CLOCK DOMAINS
# A register belongs to the clock port that its clock pin reaches through
# buffers, clock gates and the functional input of each clock multiplexer.
# The multiplexers are NAND2 pairs whose A inputs carry the functional clock.
# Registers reached without passing a gate are marked early, since their
# clock arrives ahead of the gated tree.
proc clock_source {net} {
  global clock_sources
  if {[info exists clock_sources($net)]} {
    return $clock_sources($net)
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set clock_sources($net) [list [$bterm getName] 1]
      return $clock_sources($net)
    }
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    utl::error FLW 941 "Clock net [$net getName] has no driver."
  }
  set inst [$driver getInst]
  set master_name [[$inst getMaster] getName]
  switch -regexp -- $master_name {
    {__(s?dlclkp)_} { set input CLK }
    {__mux2_} { set input A0 }
    {__nand2_} { set input A }
    {__(clk)?(buf|inv|dlybuf)} { set input A }
    default {
      utl::error FLW 942 "Clock net [$net getName] is driven by $master_name, which the scan stitch cannot trace."
    }
  }
  lassign [clock_source [[$inst findITerm $input] getNet]] port early
  if {$input eq "CLK"} {
    set early 0
  }
  set clock_sources($net) [list $port $early]
  return $clock_sources($net)
}

set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL"} {
    continue
  }
  lassign [clock_source [[$inst findITerm CLK] getNet]] port early
  dict set flops $inst [list $port $early]
}

# SEGMENTS
# A register whose output feeds only the data input of another register of
# its domain shifts into that register too, so the pair stays adjacent. This
# keeps every synchronizer's first stage followed by its second stage and
# never at the end of a chain. The timing-driven placer may already have put
# a buffer between the two, so single-load buffers are followed.
proc sole_load {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return ""
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    return ""
  }
  set load [lindex $loads 0]
  set inst [$load getInst]
  if {[regexp {__(buf|clkbuf)_[0-9]+$} [[$inst getMaster] getName]]} {
    return [sole_load [[$inst findITerm X] getNet]]
  }
  return $load
}

set next [dict create]
set has_previous [dict create]
dict for {inst info} $flops {
  set load [sole_load [[$inst findITerm Q] getNet]]
  if {$load eq ""} {
    continue
  }
  set target [$load getInst]
  if {[[$load getMTerm] getName] ne "D" || ![dict exists $flops $target] || $target eq $inst} {
    continue
  }
  if {[lindex [dict get $flops $target] 0] ne [lindex $info 0] || [dict exists $has_previous $target]} {
    continue
  }
  dict set next $inst $target
  dict set has_previous $target 1
}

proc segment_from {head} {
  upvar next next
  set members [list $head]
  set inst $head
  while {[dict exists $next $inst]} {
    set inst [dict get $next $inst]
    if {$inst in $members} {
      break
    }
    lappend members $inst
  }
  return $members
}

# Segments by domain, early ones apart. A closed ring of registers has no
# head, so its first member found opens it.
set placed [dict create]
set segments [dict create]
dict for {inst info} $flops {
  if {[dict exists $has_previous $inst]} {
    continue
  }
  set members [segment_from $inst]
  foreach member $members {
    dict set placed $member 1
  }
  dict lappend segments $info $members
}
dict for {inst info} $flops {
  if {![dict exists $placed $inst]} {
    set members [segment_from $inst]
    foreach member $members {
      dict set placed $member 1
    }
    dict lappend segments $info $members
  }
}

# ORDER
# The domain's segments are split into its chains by x, in equal shares of
# registers. Each chain climbs the west half of its stripe in bands and
# comes down the east half, so it starts and ends at the bottom edge near
# the scan ports.
proc location {segment} {
  set box [[lindex $segment 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc snake {segments band_height upward} {
  set keyed {}
  foreach segment $segments {
    lassign [location $segment] x y
    set band [expr {int($y / $band_height)}]
    set along [expr {$band % 2 == 0 ? $x : -$x}]
    if {!$upward} {
      set band [expr {-$band}]
    }
    lappend keyed [list $band $along $segment]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

proc register_count {segments} {
  set count 0
  foreach segment $segments {
    incr count [llength $segment]
  }
  return $count
}

set chains [dict create]
foreach domain [lsort -unique $chain_domains] {
  set indices [lsearch -all $chain_domains $domain]
  set regular [expr {[dict exists $segments [list $domain 0]] ? [dict get $segments [list $domain 0]] : {}}]
  set early [expr {[dict exists $segments [list $domain 1]] ? [dict get $segments [list $domain 1]] : {}}]
  if {[llength $regular] + [llength $early] == 0} {
    utl::error FLW 943 "No register in the $domain domain."
  }

  set by_x {}
  foreach segment $regular {
    lappend by_x [list [lindex [location $segment] 0] $segment]
  }
  set by_x [lsort -real -index 0 $by_x]
  set share [expr {double([register_count $regular]) / [llength $indices]}]
  set count 0
  set stripes [dict create]
  foreach item $by_x {
    set segment [lindex $item 1]
    set stripe [expr {min(int($count / $share), [llength $indices] - 1)}]
    dict lappend stripes $stripe $segment
    incr count [llength $segment]
  }

  foreach stripe [lsort -integer [dict keys $stripes]] {
    set members [dict get $stripes $stripe]
    set xs {}
    foreach segment $members {
      lappend xs [lindex [location $segment] 0]
    }
    set middle [lindex [lsort -real $xs] [expr {[llength $xs] / 2}]]
    set west {}
    set east {}
    foreach segment $members {
      if {[lindex [location $segment] 0] < $middle} {
        lappend west $segment
      } else {
        lappend east $segment
      }
    }
    set order [concat [snake $west $band_height 1] [snake $east $band_height 0]]
    dict set chains [lindex $indices $stripe] $order
  }

  # Early registers shift last, after the gated ones, so no shift path runs
  # from an early clock into a late one.
  set last [lindex $indices 0]
  set order [expr {[dict exists $chains $last] ? [dict get $chains $last] : {}}]
  dict set chains $last [concat $order [snake $early $band_height 1]]
}

# STITCH
# The RTL ties each scan output low. The tie goes once its net is left with
# nothing else on it.
proc remove_tie {net} {
  set iterms [$net getITerms]
  if {[llength $iterms] != 1 || [llength [$net getBTerms]] != 0} {
    return
  }
  set tie [[lindex $iterms 0] getInst]
  if {![string match *__conb_* [[$tie getMaster] getName]]} {
    return
  }
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
      return
    }
  }
  odb::dbInst_destroy $tie
  odb::dbNet_destroy $net
}

set gate_master [[ord::get_db] findMaster sky130_fd_sc_hd__and2_2]
set test_mode_net [[$block findBTerm test_mode] getNet]

# PORT BUFFERS
# The floorplan buffered the ports before the chains existed, and run r21
# had scan_in[2] on an SCD pin and three scan outputs on their AND gates
# (signoff electrical). Each scan port gets a buffer at the port, made here
# in the database as the gates are; insert_buffer in this hook leaves the
# placer's parasitics inconsistent (EST-0104).
set port_buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4]
proc port_buffer {block master name input port} {
  set buffer [odb::dbInst_create $block $master $name]
  [$buffer findITerm A] connect $input
  set output [odb::dbNet_create $block "${name}_net"]
  [$buffer findITerm X] connect $output
  set box [$port getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 10000)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 10000)}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $output
}
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
for {set index 0} {$index < [llength $chain_domains]} {incr index} {
  if {![dict exists $chains $index]} {
    utl::error FLW 944 "Chain $index has no registers."
  }
  set port [$block findBTerm "scan_in\[$index\]"]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $port connect $net
  }
  set net [port_buffer $block $port_buffer_master "scan_in_buffer_$index" $net $port]

  set registers {}
  foreach segment [dict get $chains $index] {
    foreach inst $segment following [lrange $segment 1 end] {
      [$inst findITerm SCD] connect $net
      set output [$inst findITerm Q]
      set net [$output getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_q_[llength $registers]_$index"]
        $output connect $net
      }
      # Behind a placement buffer the pair shifts from the buffer's output,
      # so the first stage still drives one cell.
      if {$following ne "" && [dict exists $next $inst] && [dict get $next $inst] eq $following} {
        set net [[$following findITerm D] getNet]
      }
      lappend registers $inst
    }
  }

  # The last register of most chains has no reset, so the output is gated
  # by test_mode to read 0 in functional mode rather than an unknown.
  set port [$block findBTerm "scan_out\[$index\]"]
  set old [$port getNet]
  if {$old ne "NULL"} {
    $port disconnect
    remove_tie $old
  }
  # The gate sits beside the port buffer. The net between them is kept from
  # every repair with the output port buffer (flow/modes.tcl), and with the
  # gate at the chain's last register it crossed the die unbuffered: in run
  # r24, scan_out_gate_5/X drove 684 fF with 5.56 ns of slew at ss. The long
  # wire is now the one from the last register, which the repairs buffer.
  set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$index"]
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect $test_mode_net
  set net [odb::dbNet_create $block "scan_out_gated_$index"]
  [$gate findITerm X] connect $net
  $port connect [port_buffer $block $port_buffer_master "scan_out_buffer_$index" $net $port]
  $gate setLocation {*}[[$block findInst "scan_out_buffer_$index"] getLocation]
  $gate setPlacementStatus PLACED

  puts $report "chain $index [lindex $chain_domains $index] [llength $registers]"
  foreach inst $registers {
    puts $report "  [$inst getName]"
  }
  utl::info FLW 945 "Scan chain $index ([lindex $chain_domains $index]): [llength $registers] registers."
}
close $report

# SCAN ENABLE TREE
# Leaf buffers each take a run of neighbours in chain order, then the clock
# gates by location, and a second level and a root buffer close the tree.
# Each buffer starts at the centre of its loads, and detailed placement
# legalizes it.
proc centre {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

proc drive {block master name loads} {
  set buffer [odb::dbInst_create $block $master "${name}_buffer"]
  set net [odb::dbNet_create $block $name]
  [$buffer findITerm X] connect $net
  foreach load $loads {
    $load connect $net
  }
  lassign [centre $loads] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return [$buffer findITerm A]
}

set enables {}
for {set index 0} {$index < [llength $chain_domains]} {incr index} {
  foreach segment [dict get $chains $index] {
    foreach inst $segment {
      lappend enables [$inst findITerm SCE]
    }
  }
}
set gates {}
foreach inst [$block getInsts] {
  set sce [$inst findITerm SCE]
  if {$sce ne "NULL" && [$sce getNet] eq "NULL" && [[$inst getMaster] findMTerm SCD] eq "NULL"} {
    lappend gates [list $inst]
  }
}
foreach segment [snake $gates $band_height 1] {
  lappend enables [[lindex $segment 0] findITerm SCE]
}

set db [ord::get_db]
set leaf_master [$db findMaster sky130_fd_sc_hd__buf_4]
set trunk_master [$db findMaster sky130_fd_sc_hd__buf_8]
set level 0
set loads $enables
foreach {master group} [list $leaf_master 32 $trunk_master 24] {
  set inputs {}
  for {set first 0} {$first < [llength $loads]} {incr first $group} {
    set name "scan_en_${level}_[llength $inputs]"
    lappend inputs [drive $block $master $name [lrange $loads $first [expr {$first + $group - 1}]]]
  }
  set loads $inputs
  incr level
}
set root [drive $block $trunk_master scan_en_root $loads]
set port [$block findBTerm scan_en]
if {[$port getNet] eq "NULL"} {
  $port connect [odb::dbNet_create $block scan_en]
}
$root connect [$port getNet]
global_connect
utl::info FLW 946 "Scan enable tree: [llength $enables] enables under [llength $loads] trunk buffers."
