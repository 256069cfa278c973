# Taps and scan branches aligned on the extracted wires of the routed
# database, in a session of its own ahead of the data repair. The global
# router is not started here: in run r31 its incremental update stopped on a
# resized delay cell whose wired net no longer reached the new pin position
# (GRT-0703). The changed nets lose their wires, and flow/eco_timing.tcl
# routes them globally with every other unwired net.
source $::env(SCRIPTS_DIR)/util.tcl
set session_db $::env(RESULTS_DIR)/5_route.odb
read_db $session_db
set block [ord::get_db_block]
source [file join [file dirname [info script]] pre_final_report.tcl]

# The fill leaves no site for a new or resized cell. flow/eco_route.tcl
# places it again.
remove_fillers

set scene_spef [dict create \
  slow $::env(RESULTS_DIR)/5_4_eco_slow.spef fast $::env(RESULTS_DIR)/5_4_eco_fast.spef]
source [file join [file dirname [info script]] modes.tcl]
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] clock_align.tcl]
source [file join [file dirname [info script]] eco_place.tcl]
report_scenes extracted
set cells_before [cell_state $block]
set nets_before [net_pins $block]

# DELAY CHAINS
# Delay cells in front of an input pin, nearest the pin first. The tree
# stage names them *_delay_N and scan_delay_GROUP_N, this step *_alignK_N,
# and insert_buffer appends a number to each name.
proc delay_chain {pin_name} {
  set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
  set chain {}
  while {1} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {![regexp {(_delay_|^scan_delay_[a-z_]+_|_align[0-9]+_)[0-9]+$} [$inst getName]] \
        || ![regexp {__clkdlybuf|__clkbuf_(2|8)$} [[$inst getMaster] getName]]} {
      break
    }
    lappend chain $inst
    set iterm [$inst findITerm A]
  }
  return $chain
}

# A group of sinks is moved to its target at one input pin. While a late
# group stays more than 50 ps late, the delay cell of the chain in front of
# it nearest the pin is given a shorter master or taken out, whichever comes
# closest, and an early group gets delay cells added as in the tree stage.
# A cell's own delay is read from its pins, so no trial is needed to take
# one out.
proc align_input {pin_name sinks target prefix} {
  set error [expr {$target - [midrange [arrival_range $sinks]]}]
  set removed 0
  set resized 0

  # remove_buffers refuses a buffer whose load is kept (RSZ-0097), so the
  # load and the whole chain are released while the chain is worked on.
  set load [[sta::sta_to_db_pin [get_pins $pin_name]] getInst]
  set load_held [$load isDoNotTouch]
  $load setDoNotTouch 0
  set chain [delay_chain $pin_name]
  hold_clock_tree $chain 0
  set kept {}
  set closest 0
  foreach inst $chain {
    if {$closest || $error >= -0.05} {
      lappend kept $inst
      continue
    }
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set best $master
    set best_error $error
    foreach cell [lrange $::delay_cells [expr {[lsearch $::delay_cells $master] + 1}] end] {
      replace_cell [get_cells $name] $cell
      set trial [expr {$target - [midrange [arrival_range $sinks]]}]
      if {abs($trial) < abs($best_error)} {
        set best $cell
        set best_error $trial
      }
    }
    replace_cell [get_cells $name] $master
    set delay [expr {[get_property [get_pins $name/X] arrival_max_rise] - [get_property [get_pins $name/A] arrival_max_rise]}]
    if {abs($error + $delay) < abs($best_error)} {
      remove_buffers [get_cells $name]
      if {[[ord::get_db_block] findInst $name] ne "NULL"} {
        utl::error FLW 987 "Delay cell $name was not removed."
      }
      incr removed
    } elseif {$best ne $master} {
      replace_cell [get_cells $name] $best
      lappend kept $inst
      incr resized
    } else {
      lappend kept $inst
      set closest 1
    }
    set error [expr {$target - [midrange [arrival_range $sinks]]}]
  }
  hold_clock_tree $kept 1
  $load setDoNotTouch $load_held
  set added 0
  if {$error > 0.05} {
    lassign [delay_input $pin_name $sinks $target $::delay_cells $prefix] added error
  }
  return [list [expr {$removed + $resized}] $added $error]
}

# A pin's arrival property is the latest over every scene, so the clocks of
# the other mode are moved a microsecond early while one mode is timed.
# set_mode leaves the command mode as it is in this OpenROAD, so each mode
# is reached through its slow scene.
set ::mode_clocks [dict create func {core_clk smp_clk host_clk} shift {scan_clk}]

proc time_mode {mode} {
  dict for {other clocks} $::mode_clocks {
    sta::set_cmd_scene [sta::find_scene ${other}_slow]
    if {$other eq $mode} {
      unset_clock_latency -source [get_clocks $clocks]
    } else {
      set_clock_latency -source -1000.0 [get_clocks $clocks]
    }
  }
}

proc time_both_modes {} {
  dict for {mode clocks} $::mode_clocks {
    sta::set_cmd_scene [sta::find_scene ${mode}_slow]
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

# CORE TAPS
# Func mode, at ss as the latest arrival. The latest tap with no delay cells
# sets the target, taps that arrive later have delay cells shortened or
# taken out, and every tap is then padded to the latest. Where every tap has
# delay cells, none is shortened.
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
  if {$target > -1e9 && [midrange [arrival_range $sinks]] > $target + 0.05} {
    lassign [align_input $tap/A $sinks $target ${tap}_align$align_round] removed added error
    utl::info FLW 982 [format "%s: %d delay cells shortened or out, %d in, %.3f ns from %.3f ns" $tap $removed $added $error $target]
  }
}
set target 0.0
dict for {tap sinks} $pins {
  set target [expr {max($target, [midrange [arrival_range $sinks]])}]
}
dict for {tap sinks} $pins {
  set before [arrival_range $sinks]
  lassign [align_input $tap/A $sinks $target ${tap}_align$align_round] removed added error
  utl::info FLW 983 [format "%s: %.3f to %.3f ns, %d delay cells shortened or out, %d in, %.3f ns from the target" \
    $tap {*}$before $removed $added $error]
}

# SHIFT BRANCHES
# Shift mode, at ss. The delay on the scan_clk inputs of the multiplexers
# acts in shift mode alone, since test_mode = 0 blocks those inputs. As for
# the taps, a group with no delay cells sets the target, later groups lose
# delay cells, and every group is then padded to the latest.
time_mode shift
set pins [group_pins [shift_groups $core_groups]]
set target -1e9
dict for {group pin} $::shift_branches {
  if {[llength [delay_chain $pin]] == 0} {
    set target [expr {max($target, [midrange [arrival_range [dict get $pins $group]]])}]
  }
}
dict for {group pin} $::shift_branches {
  if {$target > -1e9 && [midrange [arrival_range [dict get $pins $group]]] > $target + 0.05} {
    lassign [align_input $pin [dict get $pins $group] $target scan_${group}_align$align_round] removed added error
    utl::info FLW 984 [format "scan_clk to %s: %d delay cells shortened or out, %d in, %.3f ns from %.3f ns" $group $removed $added $error $target]
  }
}
set target 0.0
dict for {group sinks} $pins {
  set target [expr {max($target, [midrange [arrival_range $sinks]])}]
}
dict for {group pin} $::shift_branches {
  set before [arrival_range [dict get $pins $group]]
  lassign [align_input $pin [dict get $pins $group] $target scan_${group}_align$align_round] removed added error
  utl::info FLW 984 [format "scan_clk to %s: %.3f to %.3f ns, %d delay cells shortened or out, %d in, %.3f ns from the target" \
    $group {*}$before $removed $added $error]
}
time_both_modes
report_scenes aligned

# PLACEMENT AND WIRES
legalize_changed $block $cells_before
set stream [open $::env(RESULTS_DIR)/5_4_eco_aligned.txt w]
puts $stream [join [changed_cells $block $cells_before] \n]
close $stream
set changed [release_changed_nets $block $nets_before]
utl::info FLW 988 "Alignment: [llength [changed_cells $block $cells_before]] cells new, resized or moved, $changed nets to route again."
hold_clock_tree [clock_tree_cells] 0
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
