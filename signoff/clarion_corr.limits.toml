kind = "block"
kit = "sky130hd"
cells = 74000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power.macro_mw]
sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0
sky130_sram_1kbyte_1rw1r_32x256_8 = 5.0

# CORNERS
[[corner]]
name = "ss_100C_1v60"
role = "slow"

[[corner]]
name = "tt_025C_1v80"
role = "typical"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"

# CLOCKS
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 13.333
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "smp_clk"
modes = ["func"]
period_ns = 30.547
uncertainty_ns = [0.05, 0.9]

[[timing.clock]]
name = "host_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.4]

# PORTS
[[timing.port]]
name = ["smp_data*", "smp_valid"]
modes = ["func"]
input_ns = [0.0, 12.2]
against = "pin"

[[timing.port]]
name = ["host_rx_data*", "host_rx_valid", "host_tx_ready"]
modes = ["func"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = ["host_tx_data*", "host_tx_valid", "host_rx_ready"]
modes = ["func"]
output_ns = [0.0, 9.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
against = "pin"

[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# GOALS
[[goal]]
figure = "macro_area_um2"
min = 2088000

[[goal]]
figure = "integration_samples"
value = "bench_integration_cycles * bench_samples_per_instruction"
max = 32736

[[goal]]
figure = "bench_samples_per_instruction"
min = 4
max = 8

[[goal]]
figure = "channels_per_lane"
value = "bench_channels / bench_samples_per_instruction"
min = 2

[[goal]]
figure = "bench_ms_cycles"
max = 75000

[[goal]]
figure = "bench_max_discriminator_cycles"
max = 20

[[goal]]
figure = "bench_max_restart_cycles"
max = 8

# OUTLINE
# Die of 3,630.5 by 1,825.25 um, sized at 45% utilization and 2:1 and frozen with the RTL.
[[goal]]
figure = "die_area_um2"
min = 6620000
max = 6627000
