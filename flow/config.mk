PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_DIR := $(PROJECT_DIR)/flow

export DESIGN_NAME = clarion_corr
export DESIGN_NICKNAME = clarion_corr
export PLATFORM = sky130hd

# DESIGN
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
export FUNC_SDC = $(PROJECT_DIR)/constraints/func.sdc
export SDC_FILE = $(FUNC_SDC)

# MACRO VIEWS
# Run-time copies written by scripts/sram_views.py, see the Makefile.
export SRAM_VIEWS = $(WORK_HOME)/views
export ADDITIONAL_LEFS = $(SRAM_VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8.lef \
                         $(SRAM_VIEWS)/sky130_sram_1kbyte_1rw1r_32x256_8.lef
export ADDITIONAL_LIBS = $(SRAM_VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
                         $(SRAM_VIEWS)/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
SRAM_GDS_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds
export ADDITIONAL_GDS = $(SRAM_GDS_DIR)/sky130_sram_2kbyte_1rw1r_32x512_8.gds \
                        $(SRAM_GDS_DIR)/sky130_sram_1kbyte_1rw1r_32x256_8.gds

# CORNERS
SC_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(SC_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(SC_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)
# The typical corner serves only the clock gate split of the routed repair
# (flow/eco_clock_gates.tcl).
export TYP_LIB_FILES = $(SC_LIB_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib $(ADDITIONAL_LIBS)

# SYNTHESIS
export SYNTH_SCRIPT = $(FLOW_DIR)/synth.tcl
export ABC_CLOCK_PERIOD_IN_PS = 13333
# The platform's area script maps for delay against the period, where the
# speed script's SOP balancing left 24-bit adds as ripple chains of 9 ns at ss.
export ABC_AREA = 1
# ABC buffers wide fanouts as serial chains of ten-load buffers, which put
# 20 ns on the worst path after placement. The floorplan removes them and
# repair_design builds proper trees.
export REMOVE_ABC_BUFFERS = 1
export CLOCK_GATE_CELL = sky130_fd_sc_hd__dlclkp_4
export CLOCK_GATE_MODULES = corr_channel*

# FLOORPLAN
# The outline was sized from the synthesized area at 45%, counted as
# doc/plan.rst counts it, at 2:1 with a 10 um margin, and is fixed at RTL
# freeze with the rows where that sizing put them (run r12).
export DIE_AREA = 0 0 3630.5 1825.25
export CORE_AREA = 10.12 10.88 3620.2 1814.24
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/pdn_pins.tcl

# PLACEMENT
# Left alone, the resizer buffers the ports with clkdlybuf4s15_1, a delay cell.
export BUFFER_PORTS_ARGS = -buffer_cell sky130_fd_sc_hd__buf_4
# At the platform's 0.60 the placed setup was -0.41 ns with 1,168 failing
# endpoints, against -0.37 ns and 866 at 0.40 (run r17).
export PLACE_DENSITY = 0.40
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/pre_place_padding.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/post_detail_place.tcl

# CLOCK TREES
# The core tree is the project's own down to its leaves (flow/clock_trunk.tcl),
# and so are the scan_clk feed and the placement of the roots. The tree
# builder makes the sample and host trees. Tap alignment, the shift balance,
# the reset trees and the timing repair follow in flow/post_cts.tcl, once the
# constraints are read again with the tree in place.
export PRE_CTS_TCL = $(FLOW_DIR)/clock_trunk.tcl
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export CLOCK_TREE_SDC = $(FUNC_SDC)
export SHIFT_SDC = $(PROJECT_DIR)/constraints/shift.sdc
export SKIP_CTS_REPAIR_TIMING = 1
# The setup repair at placement runs with ideal clocks ahead of the tree and
# stops after this many iterations. The repairs after the tree and after
# global routing run to the end.
export SETUP_REPAIR_ITERATIONS = 300
# The repairs before detailed routing see wires estimated from placement or
# global routes, without the antenna diodes that come later. On run r24's
# final database, at the pins that signoff found over 1.5 ns at ss, the
# extracted slew was on average 1.31 times the placement estimate (SRAM pins
# aside, 638 pins), so repair_design aims 30% under the slew limit and 20%
# under each capacitance limit.
export SLEW_MARGIN = 30
export CAP_MARGIN = 20
# Hold is signed off with 50 ps of uncertainty already in the constraints.
# The repair aims 50 ps further, since the routed clock differs from the
# placement estimate it is repaired against.
export HOLD_SLACK_MARGIN = 0.05

# ROUTING
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
export MIN_CLK_ROUTING_LAYER = met3
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/pre_global_route.tcl
# The flow's own repair after global routing sees the func constraints alone,
# so it is left out, and flow/repair_modes.tcl repairs on the global routes
# with both modes loaded. The antenna repair (flow/post_global_route.tcl)
# follows it there, since the flow's own runs without a ratio margin.
export SKIP_INCREMENTAL_REPAIR = 1
export SKIP_ANTENNA_REPAIR = 1
# Every antenna round after detailed routing reruns the router's early passes.
# Run r07 spent about 150 minutes in such rounds for one violation, so two
# rounds are allowed and what remains is reported.
export MAX_REPAIR_ANTENNAS_ITER_DRT = 2
# The routed repair splits a clock gate whose registers' clock pins reach
# this slew (ps) at tt on its own extracted wires (flow/eco_clock_gates.tcl),
# 10 ps under signoff's bar of 150 ps, for the wire that the repair's
# rerouting and signoff's own extraction may add.
export CLOCK_GATE_SLEW = 140

# FINISH
export USE_FILL = 1
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/pre_final_report.tcl

# RUNS
export NUM_CORES ?= 8
# The stock per-stage timing reports are left out to save run time. Timing is
# read from the project's reports and from signoff.
export SKIP_REPORT_METRICS = 1
