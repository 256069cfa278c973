source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name scan_clk -period 50.0 [get_ports scan_clk]

set_clock_uncertainty -setup 0.4 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Shift mode selects scan_clk at every clock multiplexer and opens every clock
# gate through its test enable, so scan_clk reaches each flop through the
# functional trees.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
# The tester holds the resets inactive while shifting, and test_mode routes
# the pins straight to the reset nets.
set_case_analysis 1 [get_ports {core_rst_n smp_rst_n host_rst_n}]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM macros have a typical view only, so they get twice the margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_*]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_transition 1.5 [current_design]

# TESTER PORTS
# Every synchronous port is timed at the pin against scan_clk, with 20 ns of
# the 50 ns period outside the block on either side, as the port limits of
# shift mode set them (signoff/clarion_corr.limits.toml). The tester drives
# and samples at the pins, so the block's own scan_clk insertion delay counts
# against its input hold, and input paths carry that delay. The functional
# clock pins are deselected at their multiplexers and carry nothing in this
# mode.
set tester_side [list -clock scan_clk]
set async_inputs [get_ports {core_stop_req smp_stop_req}]
set async_outputs [get_ports {core_stop_ack smp_stop_ack}]
set tester_inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_name $port] ni {core_clk smp_clk host_clk core_stop_req smp_stop_req}} {
    lappend tester_inputs $port
  }
}
set tester_outputs {}
foreach port [all_outputs] {
  if {[get_name $port] ni {core_stop_ack smp_stop_ack}} {
    lappend tester_outputs $port
  }
}
set_input_delay {*}$tester_side -max 20.0 $tester_inputs
set_input_delay {*}$tester_side -min 0.0 $tester_inputs
set_output_delay {*}$tester_side -max 20.0 $tester_outputs
set_output_delay {*}$tester_side -min 0.0 $tester_outputs

# ASYNCHRONOUS PORTS
# The stop requests reach only two-stage synchronizers, and the acknowledges
# are read through the requester's own synchronizer, in this mode as in func
# mode. They keep the functional bound on the net.
set_max_delay 6.0 -ignore_clock_latency -from $async_inputs
set_false_path -hold -from $async_inputs ;# an outside event has no hold relation to scan_clk
set_max_delay 6.0 -ignore_clock_latency -to $async_outputs
set_false_path -hold -to $async_outputs ;# the requester samples them asynchronously

# ROOT GATE
# core_clk drives only the core root gate in this mode, and the multiplexer
# at B deselects the gate's output, so the pin is held low for timing and
# shifting does not depend on it. The gate's enable then has no check.
set_case_analysis 0 [get_ports core_clk]
