# Sourced by flow/eco_timing.tcl once the extracted wires are read, ahead of
# the data repair.
source [file join [file dirname [info script]] clock_align.tcl]

# CLOCK TREE CELLS
# Buffers, inverters and delay cells that carry a clock, found from the
# clock pins through every cell that passes a clock and through the clock
# multiplexers. They and their nets are kept from the data repair, and
# released again before the database is written, so that the antenna rounds
# of flow/eco_route.tcl can reach the nets.
proc clock_tree_cells {} {
  set block [ord::get_db_block]
  set cells {}
  set seen [dict create]
  set pending {}
  foreach port {core_clk smp_clk host_clk scan_clk} {
    lappend pending [[$block findBTerm $port] getNet]
  }
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set multiplexer [string match u_clk_rst.*_mux_*.u_nand_* [$inst getName]]
      if {![passes_clock $inst] && !$multiplexer} {
        continue
      }
      if {[regexp {__(clk)?(buf|inv)_|__clkdlybuf|__dly(gate|metal)} [[$inst getMaster] getName]]} {
        lappend cells $inst
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return [lsort -unique $cells]
}

proc hold_clock_tree {cells flag} {
  foreach inst $cells {
    $inst setDoNotTouch $flag
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        [$iterm getNet] setDoNotTouch $flag
      }
    }
  }
}

# DELAY CHAINS
# Delay cells in front of an input pin, nearest the pin first. The tree
# stage names them *_delay_N and this step *_alignK_N.
proc delay_chain {pin_name} {
  set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
  set chain {}
  while {1} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {![regexp {_(delay|align[0-9]+)_[0-9]+$} [$inst getName]] \
        || ![regexp {__clkdlybuf|__clkbuf_(2|8)$} [[$inst getMaster] getName]]} {
      break
    }
    lappend chain $inst
    set iterm [$inst findITerm A]
  }
  return $chain
}

# A group of sinks is moved to its target at one input pin. Delay cells of
# the chain in front of it are taken out, nearest first, while that brings a
# late group closer, and an early group gets delay cells added as in the
# tree stage. Each cell's own delay is read from its pins, so no trial is
# needed to take one out.
proc align_input {pin_name sinks target prefix} {
  set error [expr {$target - [midrange [arrival_range $sinks]]}]
  set removed 0
  foreach inst [delay_chain $pin_name] {
    if {$error >= -0.05} {
      break
    }
    set delay [expr {[get_property [get_pins [$inst getName]/X] arrival_max_rise] \
      - [get_property [get_pins [$inst getName]/A] arrival_max_rise]}]
    if {abs($error + $delay) >= abs($error)} {
      break
    }
    set cell [get_cells -quiet [$inst getName]]
    if {[llength $cell] != 1} {
      utl::error FLW 981 "Delay cell [$inst getName] not found by the timer."
    }
    hold_clock_tree [list $inst] 0
    remove_buffers $cell
    set error [expr {$target - [midrange [arrival_range $sinks]]}]
    incr removed
  }
  set added 0
  if {$error > 0.05} {
    lassign [delay_input $pin_name $sinks $target $::delay_cells $prefix] added error
  }
  return [list $removed $added $error]
}

# A pin's arrival property is the latest over every scene, so the clocks of
# the other mode are moved a microsecond early while one mode is timed.
set ::mode_clocks [dict create func {core_clk smp_clk host_clk} shift {scan_clk}]

proc time_mode {mode} {
  dict for {other clocks} $::mode_clocks {
    set_mode $other
    if {$other eq $mode} {
      unset_clock_latency -source [get_clocks $clocks]
    } else {
      set_clock_latency -source -1000.0 [get_clocks $clocks]
    }
  }
}

proc time_both_modes {} {
  dict for {mode clocks} $::mode_clocks {
    set_mode $mode
    unset_clock_latency -source [get_clocks $clocks]
  }
}

# Index of this step's cell names, one more than any earlier round's.
set align_round 1
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {_align([0-9]+)_[0-9]+$} [$inst getName] -> index]} {
    set align_round [expr {max($align_round, $index + 1)}]
  }
}

set tree_cells [clock_tree_cells]
hold_clock_tree $tree_cells 1
utl::info FLW 980 "[llength $tree_cells] clock tree cells kept from the repair."

# CORE TAPS
# Func mode, at ss as the latest arrival. A tap with no delay cells sets the target, taps that
# arrive later lose delay cells, and every tap is then padded to the latest.
time_mode func
set core_groups [core_tap_groups]
set pins [group_pins $core_groups]
set target -1e9
dict for {tap sinks} $pins {
  if {[llength [delay_chain $tap/A]] == 0} {
    set target [expr {max($target, [midrange [arrival_range $sinks]])}]
  }
}
dict for {tap sinks} $pins {
  if {[midrange [arrival_range $sinks]] > $target + 0.05} {
    lassign [align_input $tap/A $sinks $target ${tap}_align$align_round] removed added error
    utl::info FLW 982 [format "%s: %d delay cells out, %d in, %.3f ns from %.3f ns" $tap $removed $added $error $target]
  }
}
set target 0.0
dict for {tap sinks} $pins {
  set target [expr {max($target, [midrange [arrival_range $sinks]])}]
}
dict for {tap sinks} $pins {
  set before [arrival_range $sinks]
  lassign [align_input $tap/A $sinks $target ${tap}_align$align_round] removed added error
  utl::info FLW 983 [format "%s: %.3f to %.3f ns, %d delay cells out, %d in, %.3f ns from the target" \
    $tap {*}$before $removed $added $error]
}

# SHIFT BRANCHES
# Shift mode, at ss. The delay on the scan_clk inputs of the multiplexers
# acts in shift mode alone, since test_mode = 0 blocks those inputs. Late
# groups lose delay cells first, towards the core group, and every group is
# then padded to the latest.
time_mode shift
set pins [group_pins [shift_groups $core_groups]]
set target [midrange [arrival_range [dict get $pins core]]]
dict for {group pin} $::shift_branches {
  if {$group ne "core"} {
    lassign [align_input $pin [dict get $pins $group] $target scan_${group}_align$align_round] removed added error
  }
}
set target 0.0
dict for {group sinks} $pins {
  set target [expr {max($target, [midrange [arrival_range $sinks]])}]
}
dict for {group pin} $::shift_branches {
  set before [arrival_range [dict get $pins $group]]
  lassign [align_input $pin [dict get $pins $group] $target scan_${group}_align$align_round] removed added error
  utl::info FLW 984 [format "scan_clk to %s: %.3f to %.3f ns, %d delay cells out, %d in, %.3f ns from the target" \
    $group {*}$before $removed $added $error]
}
time_both_modes
