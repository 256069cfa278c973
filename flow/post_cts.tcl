set block [ord::get_db_block]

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
set delay_cells {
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

# CORE TAPS
# The taps sit at different depths of the spine and their leaves differ, so
# each tap gets delay in front of it until the midrange of its sinks meets
# that of the latest tap.
set core_groups [dict create]
set taps {}
foreach inst [$block getInsts] {
  if {[regexp {^core_tap_[0-9]+$} [$inst getName]]} {
    lappend taps [$inst getName]
    foreach iterm [clock_sinks [$block findNet [$inst getName]]] {
      dict set core_groups $iterm [$inst getName]
    }
  }
}
if {[llength $taps] == 0} {
  utl::error FLW 961 "No core taps found; the trunk script has not run."
}

set pins [group_pins $core_groups]

# MACRO CLOCK PINS
# An SRAM clock pin has a leaf to itself, which drives far less than a flop
# leaf, so it gets delay up to the midrange of its tap's flops.
dict for {tap sinks} $pins {
  set macro_pins {}
  set flop_pins {}
  foreach pin $sinks {
    if {[[[sta::sta_to_db_pin $pin] getInst] isBlock]} {
      lappend macro_pins $pin
    } else {
      lappend flop_pins $pin
    }
  }
  if {[llength $flop_pins] == 0} {
    continue
  }
  set target [midrange [arrival_range $flop_pins]]
  foreach pin $macro_pins {
    set name [get_full_name $pin]
    set before [lindex [arrival_range [list $pin]] 0]
    lassign [delay_input $name [list $pin] $target $delay_cells [string map {. _ / _} $name]_delay] count error
    utl::info FLW 966 [format "%s: %.3f ns, %d delay cells, %.3f ns from the flops of %s" $name $before $count $error $tap]
  }
}

# TAP ALIGNMENT
set target 0.0
dict for {tap sinks} $pins {
  set target [expr {max($target, [midrange [arrival_range $sinks]])}]
}
foreach tap [lsort -dictionary $taps] {
  set before [arrival_range [dict get $pins $tap]]
  lassign [delay_input $tap/A [dict get $pins $tap] $target $delay_cells ${tap}_delay] count error
  utl::info FLW 962 [format "%s: %.3f to %.3f ns, %d delay cells, %.3f ns from the target" \
    $tap {*}$before $count $error]
}

# SHIFT BALANCE
# With scan_clk at every multiplexer, the core tree, the sample and host
# trees and the flops on the raw clocks must arrive together. A temporary
# shift-mode view of the same tree finds the delay that each scan branch
# needs in front of its multiplexer.
set shift_groups $core_groups
set branches [dict create \
  core u_clk_rst.u_core_mux_trunk.u_nand_clk1/A \
  sample u_clk_rst.u_smp_mux_leaf.u_nand_clk1/A \
  host u_clk_rst.u_host_mux_root.u_nand_clk1/A \
  core_raw u_clk_rst.u_core_mux_root.u_nand_clk1/A \
  sample_raw u_clk_rst.u_smp_mux_root.u_nand_clk1/A]
dict for {iterm tap} $core_groups {
  dict set shift_groups $iterm core
}
foreach {group net_name} {sample smp_gclk host host_gclk core_raw u_clk_rst.core_mclk sample_raw u_clk_rst.smp_mclk} {
  foreach iterm [clock_sinks [$block findNet $net_name]] {
    dict set shift_groups $iterm $group
  }
}

create_clock -name scan_clk -period 50.0 [get_ports scan_clk]
set_propagated_clock [get_clocks scan_clk]
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
set pins [group_pins $shift_groups]
set target 0.0
dict for {group sinks} $pins {
  set target [expr {max($target, [midrange [arrival_range $sinks]])}]
}
dict for {group pin} $branches {
  set before [arrival_range [dict get $pins $group]]
  lassign [delay_input $pin [dict get $pins $group] $target $delay_cells scan_delay_$group] count error
  utl::info FLW 963 [format "scan_clk to %s: %.3f to %.3f ns, %d delay cells, %.3f ns from the target" \
    $group {*}$before $count $error]
}
delete_clock [get_clocks scan_clk]

# CONSTRAINTS WITH THE TREE
set ::clock_tree_built 1
source $::env(CLOCK_TREE_SDC)

# RESET TREES
# The placer buffered the reset nets before any clock existed. Those buffers
# go, and the resizer builds the trees again from the placed loads.
set reset_buffers {}
foreach net_name {core_rst_sync_n smp_rst_sync_n host_rst_sync_n} {
  set pending [list [$block findNet $net_name]]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {__buf_[0-9]+$} [[$inst getMaster] getName]]} {
        lappend reset_buffers [$inst getName]
        lappend pending [[$inst findITerm X] getNet]
      }
    }
  }
}
utl::info FLW 964 "Reset nets: [llength $reset_buffers] placement buffers removed."
if {[llength $reset_buffers] > 0} {
  remove_buffers {*}[get_cells $reset_buffers]
}
estimate_parasitics -placement
repair_design_helper
detailed_placement
check_placement -verbose

# SUPPLIES
# The trunk, tap, scan feed, reset and repair buffers of this stage were
# created without supply connections.
global_connect
