# Cells that pass a clock on to the next net rather than end it.
proc passes_clock {inst} {
  return [regexp {__(clk)?(buf|inv)_|__clkdlybuf|__dly(gate|metal)|__s?dlclkp_} [[$inst getMaster] getName]]
}

proc clock_sinks {net} {
  set sinks {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[passes_clock $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } else {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

# Register clock pins of each group, found from the sinks that the group
# holds in the database.
proc group_pins {groups} {
  set pins [dict create]
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[dict exists $groups $iterm]} {
      dict lappend pins [dict get $groups $iterm] $pin
    }
  }
  return $pins
}

# Earliest and latest rising arrival at a set of clock pins, in ns.
proc arrival_range {pins} {
  set low 1e9
  set high -1e9
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    set low [expr {min($low, $arrival)}]
    set high [expr {max($high, $arrival)}]
  }
  return [list $low $high]
}

proc midrange {range} {
  return [expr {([lindex $range 0] + [lindex $range 1]) / 2.0}]
}

# Delay cells are tried one at a time in front of an input pin, longest
# first, and the one that brings the midrange of the sinks closest to the
# target is kept, until the sinks are within 50 ps of the target or no cell
# brings them closer. Once a cell falls short of the target the shorter ones
# are not tried, which saves most of the timing updates.
set ::delay_cells {
  sky130_fd_sc_hd__clkdlybuf4s50_1
  sky130_fd_sc_hd__clkdlybuf4s25_1
  sky130_fd_sc_hd__clkdlybuf4s18_1
  sky130_fd_sc_hd__clkbuf_2
  sky130_fd_sc_hd__clkbuf_8
}

proc delay_input {pin_name sinks target cells prefix} {
  set pin [get_pins $pin_name]
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  set load [$iterm getInst]
  set held [list [$net isDoNotTouch] [$load isDoNotTouch]]
  $net setDoNotTouch 0
  $load setDoNotTouch 0
  set box [$iterm getBBox]
  set location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  set error [expr {$target - [midrange [arrival_range $sinks]]}]
  set kept {}
  while {[llength $kept] < 8 && $error > 0.05} {
    set best ""
    foreach cell $cells {
      insert_buffer -buffer_cell $cell -load_pins $pin -location $location -buffer_name ${prefix}_[llength $kept]
      set added [[[$iterm getNet] getFirstOutput] getInst]
      set trial [expr {$target - [midrange [arrival_range $sinks]]}]
      remove_buffers [get_cells [$added getName]]
      if {abs($trial) < abs($error)} {
        set error $trial
        set best $cell
      }
      if {$trial >= 0} {
        break
      }
    }
    if {$best eq ""} {
      break
    }
    insert_buffer -buffer_cell $best -load_pins $pin -location $location -buffer_name ${prefix}_[llength $kept]
    set added [[[$iterm getNet] getFirstOutput] getInst]
    lappend kept $added
    set iterm [$added findITerm A]
    set pin [get_pins [$added getName]/A]
  }
  $net setDoNotTouch [lindex $held 0]
  $load setDoNotTouch [lindex $held 1]
  foreach inst $kept {
    $inst setDoNotTouch 1
  }
  return [list [llength $kept] $error]
}

# TREE GROUPS
# Sinks of each core tap, as a dict from sink to tap name. The tap's output
# net is found from its pin, since the routed flow renames it.
proc core_tap_groups {} {
  set groups [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^core_tap_[0-9]+$} [$inst getName]]} {
      foreach iterm [clock_sinks [[$inst findITerm Y] getNet]] {
        dict set groups $iterm [$inst getName]
      }
    }
  }
  if {[dict size $groups] == 0} {
    utl::error FLW 961 "No core taps found; the trunk script has not run."
  }
  return $groups
}

# Sinks of scan_clk in shift mode by group: the core tree, the sample and
# host trees and the flops on the raw core and sample clocks. Each group
# other than the core has a scan_clk input of its own at a multiplexer,
# which test_mode = 0 deselects.
set ::shift_branches [dict create \
  core u_clk_rst.u_core_mux_trunk.u_nand_clk1/A \
  sample u_clk_rst.u_smp_mux_leaf.u_nand_clk1/A \
  host u_clk_rst.u_host_mux_root.u_nand_clk1/A \
  core_raw u_clk_rst.u_core_mux_root.u_nand_clk1/A \
  sample_raw u_clk_rst.u_smp_mux_root.u_nand_clk1/A]

proc shift_groups {core_groups} {
  set block [ord::get_db_block]
  set groups [dict create]
  dict for {iterm tap} $core_groups {
    dict set groups $iterm core
  }
  foreach {group net_name} {sample smp_gclk host host_gclk core_raw u_clk_rst.core_mclk sample_raw u_clk_rst.smp_mclk} {
    foreach iterm [clock_sinks [$block findNet $net_name]] {
      dict set groups $iterm $group
    }
  }
  return $groups
}
