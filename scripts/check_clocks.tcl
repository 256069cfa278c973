set failures 0
proc check {condition message} {
  global failures
  if {[uplevel 1 [list expr $condition]]} {
    puts "PASS  $message"
  } else {
    puts "FAIL  $message"
    incr failures
  }
}

# LIMITS
# Insertion delay and skew at ss_100C_1v60, in ns, for each clock of a mode.
set limits [dict create \
  func {core_clk {4.0 0.8} smp_clk {3.0 0.6} host_clk {3.0 0.6}} \
  shift {scan_clk {3.0 0.6}}]
set mode $::env(MODE)
if {![dict exists $limits $mode]} {
  puts "FAIL  mode $mode is neither func nor shift"
  exit 1
}

# DESIGN AND PARASITICS
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
source [file join [file dirname [info script]] routed_wires.tcl]
if {$routed_wires} {
  puts "INFO  parasitics extracted from the routed wires"
} else {
  source $::env(SET_RC)
  estimate_parasitics -placement
  puts "INFO  parasitics estimated from the placement"
}

# The constraints of the mode, with the clocks propagated through the tree.
set ::clock_tree_built 1
source $::env(SDC)

# SINKS
# A sink is a register clock pin, flops and SRAM clock pins alike. Arrivals
# are the late rising arrivals with the constraints' derates, counted from
# each clock's pin, so insertion and skew include the 5% derate.
set sinks [dict create]
set unclocked 0
foreach pin [all_registers -clock_pins] {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    incr unclocked
    continue
  }
  dict lappend sinks [get_name [lindex $clocks 0]] $pin
}
check {$unclocked == 0} "every register clock pin has exactly one clock in $mode mode ($unclocked have none or several)"

# The flops on the raw core and sample clocks sit ahead of the root gates,
# which they control. In functional mode they are reported apart from the
# tree, and in shift mode they count like every other flop.
set root_flops {}
if {$mode eq "func"} {
  foreach net_name {u_clk_rst.core_mclk u_clk_rst.smp_mclk} {
    foreach iterm [[$block findNet $net_name] getITerms] {
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] findMTerm SCD] ne "NULL"} {
        lappend root_flops "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}

# POLARITY
# Every sink must see its clock pin's rising edge as a rising edge, so the
# inverting stages on its way from the pin must be even in number. At a clock
# multiplexer the way follows the input that carries a clock in this mode.
# A way that ends without a driver counts as broken (-1).
proc inversions {net} {
  global inversion_count
  if {[info exists inversion_count($net)]} {
    return $inversion_count($net)
  }
  set count 0
  if {[llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    set count -1
    if {$driver ne "NULL"} {
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      set step 0
      set input A
      if {[regexp {__(clk)?inv_} $master]} {
        set step 1
      } elseif {[regexp {__nand2_} $master]} {
        set step 1
        if {[llength [get_property [get_pins [$inst getName]/A] clocks]] == 0} {
          set input B
        }
      } elseif {[regexp {__s?dlclkp_} $master]} {
        set input CLK
      }
      set iterm [$inst findITerm $input]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        set before [inversions [$iterm getNet]]
        if {$before >= 0} {
          set count [expr {$before + $step}]
        }
      }
    }
  }
  set inversion_count($net) $count
  return $count
}

# FIGURES
dict for {clock limit} [dict get $limits $mode] {
  lassign $limit insertion_limit skew_limit
  if {![dict exists $sinks $clock]} {
    check 0 "$clock reaches register clock pins"
    continue
  }
  set low 1e9
  set high -1e9
  set count 0
  set inverted 0
  set unknown 0
  foreach pin [dict get $sinks $clock] {
    set name [get_full_name $pin]
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      incr unknown
      continue
    }
    set stages [inversions [[sta::sta_to_db_pin $pin] getNet]]
    if {$stages < 0 || $stages % 2 != 0} {
      incr inverted
    }
    if {$name in $root_flops} {
      puts [format "INFO  %s: root flop %s at %.3f ns, ahead of the gate" $clock $name $arrival]
      continue
    }
    if {$arrival < $low} {
      set low $arrival
      set earliest $name
    }
    if {$arrival > $high} {
      set high $arrival
      set latest $name
    }
    incr count
  }
  check {$unknown == 0} "$clock: every sink has an arrival ($unknown have none)"
  check {$inverted == 0} "$clock: every sink sees the rising edge ($inverted inverted or broken)"
  if {$count == 0} {
    check 0 "$clock has sinks to measure"
    continue
  }
  puts [format "INFO  %s: %d sinks, earliest %s at %.3f ns, latest %s at %.3f ns" \
    $clock $count $earliest $low $latest $high]
  check {$high <= $insertion_limit} [format "%s insertion delay %.3f ns (at most %.1f)" $clock $high $insertion_limit]
  check {$high - $low <= $skew_limit} [format "%s skew %.3f ns (at most %.1f)" $clock [expr {$high - $low}] $skew_limit]
}

puts ""
if {$failures > 0} {
  puts "check_clocks ($mode): $failures checks failed"
  exit 1
}
puts "check_clocks ($mode): all checks passed"
