set block [ord::get_db_block]

source [file join [file dirname [info script]] clock_align.tcl]

# CORE TAPS
# The taps sit at different depths of the spine and their leaves differ, so
# each tap gets delay in front of it until the midrange of its sinks meets
# that of the latest tap.
set core_groups [core_tap_groups]
set taps [lsort -unique [dict values $core_groups]]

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
    lassign [delay_input $name [list $pin] $target $::delay_cells [string map {. _ / _} $name]_delay] count error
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
  lassign [delay_input $tap/A [dict get $pins $tap] $target $::delay_cells ${tap}_delay] count error
  utl::info FLW 962 [format "%s: %.3f to %.3f ns, %d delay cells, %.3f ns from the target" \
    $tap {*}$before $count $error]
}

# SHIFT BALANCE
# With scan_clk at every multiplexer, the core tree, the sample and host
# trees and the flops on the raw clocks must arrive together. A temporary
# shift-mode view of the same tree finds the delay that each scan branch
# needs in front of its multiplexer.
set shift_groups [shift_groups $core_groups]
create_clock -name scan_clk -period 50.0 [get_ports scan_clk]
set_propagated_clock [get_clocks scan_clk]
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
set pins [group_pins $shift_groups]

# The core group sets the target. This stage's estimate of the sample tree
# runs 0.6 ns above its routed wires (runs r31 and r34), so a target taken
# from it delayed the whole core group, which sets scan_clk's insertion
# delay, by a delay cell that the routed tree did not need.
set target [midrange [arrival_range [dict get $pins core]]]
dict for {group pin} $::shift_branches {
  set before [arrival_range [dict get $pins $group]]
  lassign [delay_input $pin [dict get $pins $group] $target $::delay_cells scan_delay_$group] count error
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
