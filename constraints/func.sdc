source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name core_clk -period 13.333 [get_ports core_clk]
create_clock -name smp_clk -period 30.547 [get_ports smp_clk]
create_clock -name host_clk -period 20.0 [get_ports host_clk]

set_clock_uncertainty -setup 0.4 [get_clocks core_clk]
set_clock_uncertainty -setup 0.9 [get_clocks smp_clk]
set_clock_uncertainty -setup 0.6 [get_clocks host_clk]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Functional mode selects the raw clocks at every clock multiplexer, which also
# keeps scan_clk off the trees, and the reset synchronizers drive the domains.
set_case_analysis 0 [get_ports test_mode]
# The scan flops take their D inputs and the synthesis clock gates follow
# their enables, as in the RTL.
set_case_analysis 0 [get_ports scan_en]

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
# The SRAM address and mask pins lose their 0.04 ns limit in the flow's copy
# of the view, so this limit holds them as it holds every other pin.
set_max_transition 1.5 [current_design]

# SAMPLE PORTS
set_input_delay -clock smp_clk -max 12.2 [get_ports {smp_data[*] smp_valid}]
set_input_delay -clock smp_clk -min 0.0 [get_ports {smp_data[*] smp_valid}]

# HOST PORTS
set host_side [at_mean_arrival host_clk]
set host_inputs [get_ports {host_rx_data[*] host_rx_valid host_tx_ready}]
set host_outputs [get_ports {host_tx_data[*] host_tx_valid host_rx_ready}]
set_input_delay {*}$host_side -max 10.0 $host_inputs
set_input_delay {*}$host_side -min 0.0 $host_inputs
set_output_delay {*}$host_side -max 9.0 $host_outputs
set_output_delay {*}$host_side -min 0.0 $host_outputs

# SCAN PORTS
# The chains carry no function in this mode, but each port is still timed
# against its chain's clock, with a budget well inside every period.
set core_side [at_mean_arrival core_clk]
set smp_side [at_mean_arrival smp_clk]
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_input_delay {*}$core_side -max 5.0 $core_scan_in
set_input_delay {*}$core_side -min 0.0 $core_scan_in
set_output_delay {*}$core_side -max 5.0 $core_scan_out
set_output_delay {*}$core_side -min 0.0 $core_scan_out
set_input_delay {*}$smp_side -max 5.0 [get_ports {scan_in[6]}]
set_input_delay {*}$smp_side -min 0.0 [get_ports {scan_in[6]}]
set_output_delay {*}$smp_side -max 5.0 [get_ports {scan_out[6]}]
set_output_delay {*}$smp_side -min 0.0 [get_ports {scan_out[6]}]
set_input_delay {*}$host_side -max 5.0 [get_ports {scan_in[7]}]
set_input_delay {*}$host_side -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$host_side -max 5.0 [get_ports {scan_out[7]}]
set_output_delay {*}$host_side -min 0.0 [get_ports {scan_out[7]}]

# ASYNCHRONOUS PORTS
# Resets and stop requests arrive at any time and reach only two-stage
# synchronizers and the reset pins of the raw-clock flops that come out of
# reset in a steady state. The bound keeps each net short against the
# fastest period.
set async_inputs [get_ports {core_rst_n smp_rst_n host_rst_n core_stop_req smp_stop_req}]
set_max_delay 6.0 -ignore_clock_latency -from $async_inputs
set_false_path -hold -from $async_inputs ;# an outside event has no hold relation to our clocks

# The stop acknowledges are read through the requester's own synchronizer.
set async_outputs [get_ports {core_stop_ack smp_stop_ack}]
set_max_delay 6.0 -ignore_clock_latency -to $async_outputs
set_false_path -hold -to $async_outputs ;# the requester samples them asynchronously

# CROSSINGS
# The core domain meets the sample and host domains only through Gray
# pointers and word totals into two-stage synchronizers, FIFO words qualified
# by those pointers, gap records held across a toggle handshake, crossing
# resets and single-bit status. One core period bounds each path, so no two
# Gray bits arrive a cycle apart and a held word settles before its pointer
# or toggle is seen.
set_max_delay 13.333 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks smp_clk]
set_max_delay 13.333 -ignore_clock_latency -from [get_clocks smp_clk] -to [get_clocks core_clk] ;# as above
set_max_delay 13.333 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks host_clk] ;# as above
set_max_delay 13.333 -ignore_clock_latency -from [get_clocks host_clk] -to [get_clocks core_clk] ;# as above
# Hold has no meaning between unrelated clocks.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks {smp_clk host_clk}]
set_false_path -hold -from [get_clocks {smp_clk host_clk}] -to [get_clocks core_clk] ;# as above
