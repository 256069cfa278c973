source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Map against the slow corner, where setup is signed off. The platform keeps
# LIB_FILES at the typical corner for the reports.
set slow_libs {}
foreach lib $::env(SLOW_LIB_FILES) {
  lappend slow_libs -liberty $lib
}

# CLOCK GATES
# Channel state has no reset and one enable for each group of a channel's
# registers, so each group gets a latch-based gate and its flops lose their
# enable multiplexers. This runs on the channel modules before flattening,
# since the pass takes whole modules. The core's stall enables are left as
# multiplexers, because a gate moves the enable's setup to the gate's clock
# pin, ahead of the leaves, and those paths have no time to give.
yosys proc
opt_expr
opt_clean
opt_dff
clockgate -pos $::env(CLOCK_GATE_CELL) GATE:CLK:GCLK -min_net_size 1 $::env(CLOCK_GATE_MODULES)

# ARITHMETIC BLOCKS
# ABC maps a module against the delay of its own worst path and trades every
# shorter path for area. Flat, the whole design's worst path set that bound,
# so the CORDIC stages, divider steps and the multiplier were mapped about
# 2.5 ns slower than alone. They keep their own module through ABC and are
# flattened afterwards.
setattr -mod -set keep_hierarchy 1 {cordic_stage$*} {divide_stage$*} {rv_mul$*}

# COARSE
synth -flatten -run :fine -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

json -o $::env(RESULTS_DIR)/mem.json
exec -- $::env(PYTHON_EXE) $::env(SCRIPTS_DIR)/mem_dump.py \
  --max-bits $::env(SYNTH_MEMORY_MAX_BITS) $::env(RESULTS_DIR)/mem.json

# FINE
# The fine step runs without ABC, which would otherwise turn the Kogge-Stone
# adders back into ripple chains before extract_fa sees them.
synth -top $::env(DESIGN_NAME) -run fine: -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete t:\$print
opt -purge

# ADDERS AND LATCHES
extract_fa
techmap -map $::env(ADDER_MAP_FILE)
techmap
opt -fast -purge
techmap -map $::env(LATCH_MAP_FILE)

# FLOPS
# Registers keep their RTL names, which makes the equivalence proof quicker
# and its failures readable.
splitnets
yosys rename -wire t:*DFF*
dfflibmap {*}$slow_libs {*}$lib_dont_use_args
opt
setundef -zero

# LOGIC
set abc_slow_args [list -script $abc_script {*}$slow_libs {*}$lib_dont_use_args \
  -constr $::env(OBJECTS_DIR)/abc.constr -D $::env(ABC_CLOCK_PERIOD_IN_PS)]
abc {*}$abc_slow_args
setattr -mod -unset keep_hierarchy
flatten
splitnets
opt_clean -purge
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# MACROS
# Logic that nothing reads takes its SRAM with it, which must stop the run.
set macro_count [llength [tee -q -s result.string select -list t:sky130_sram_*]]
if {$macro_count != 8} {
  error "synthesis kept $macro_count of the 8 SRAM macros"
}

# REPORTS
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
tee -o $::env(REPORTS_DIR)/synth_clock_gates.txt select -list t:$::env(CLOCK_GATE_CELL)
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
