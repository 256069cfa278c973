FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
BUILD ?= build/flow
NUM_CORES ?= 8
# Placement, the tree and routing give a different result at another thread
# count, so each stage runs at a fixed count: that of runs r21 to r24 for
# placement and the tree, and 12 for routing from run r25 on, which leaves
# three cores for the checks that run beside it.
PLACE_CORES := 6
TREE_CORES := 8
ROUTE_CORES := 12

WORK := $(abspath $(BUILD))
RESULTS := $(WORK)/results/sky130hd/clarion_corr/base
REPORTS := $(WORK)/reports/sky130hd/clarion_corr/base
# The platform sets KLAYOUT_TECH_FILE after the design's settings are read, so
# the run-time copy with the fill layers is named here.
KLAYOUT_LYT := $(WORK)/views/sky130hd.lyt
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(WORK) NUM_CORES=$(NUM_CORES) \
  KLAYOUT_TECH_FILE=$(KLAYOUT_LYT)

SRAM_VIEWS := $(WORK)/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef

.PHONY: all ci fw fw-check cases cases-check function views synth floorplan global-place place cts route eco eco-route finish eco-supplies handoff signoff signoff-tool own-checks check-floorplan check-floorplan-faults clock-check clock-check-faults clock-stages clock-wires hold-cells early scan-shift scan-shift-faults reset-sim reset-sim-faults restart-check restart-check-zero restart-check-faults pin-table unit-size cordic-proof image clean-flow

all: place

ci: fw-check cases-check function place check-floorplan check-floorplan-faults early

# FIRMWARE AND CASES
fw:
	fw/build.sh

fw-check:
	fw/build.sh check

cases:
	python3 -m model.gen tests/cases

cases-check:
	python3 tests/model_check.py
	python3 tests/gap_corners.py --check
	python3 tests/host_corners.py --check
	python3 tests/crossing_corners.py --check

# FUNCTION
function:
	signoff run signoff/clarion_corr.toml --only lock,design,bench,coverage,mutants --out $(abspath build/signoff_function)

# STAGES
views: $(SRAM_VIEWS) $(KLAYOUT_LYT)

$(SRAM_VIEWS): scripts/sram_views.py
	python3 scripts/sram_views.py --pdk-root $(PDK_ROOT) --out $(WORK)/views

$(KLAYOUT_LYT): scripts/fill_layers.py
	python3 scripts/fill_layers.py --lyt $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt --out $@

synth: views
	$(ORFS) synth

floorplan: synth
	$(ORFS) floorplan

global-place: floorplan
	$(ORFS) NUM_CORES=$(PLACE_CORES) $(RESULTS)/3_3_place_gp.odb

place: floorplan
	$(ORFS) NUM_CORES=$(PLACE_CORES) place

# Setup and hold are repaired in a session of their own with the func and
# shift constraints loaded together (flow/repair_modes.tcl), after the tree
# step and again after global routing. Each rewrites its stage's database,
# so a stamp tells whether it has run on it.
CTS_STAMP := $(RESULTS)/4_2_repair_modes.stamp
GRT_STAMP := $(RESULTS)/5_1_repair_modes.stamp

cts: place
	$(ORFS) NUM_CORES=$(TREE_CORES) $(RESULTS)/4_1_cts.odb
	test $(CTS_STAMP) -nt $(RESULTS)/4_1_cts.odb || { \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/repair_modes.tcl RUN_LOG_NAME_STEM=4_2_repair_modes REPAIR_STAGE=cts NUM_CORES=$(TREE_CORES) && \
	  touch $(CTS_STAMP); }
	$(ORFS) NUM_CORES=$(TREE_CORES) cts

route: cts
	$(ORFS) NUM_CORES=$(ROUTE_CORES) $(RESULTS)/5_1_grt.odb
	test $(GRT_STAMP) -nt $(RESULTS)/5_1_grt.odb || { \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/repair_modes.tcl RUN_LOG_NAME_STEM=5_1_repair_modes REPAIR_STAGE=grt NUM_CORES=$(ROUTE_CORES) && \
	  touch $(GRT_STAMP); }
	$(ORFS) NUM_CORES=$(ROUTE_CORES) route

# The routed database is repaired with extracted wires, with both modes
# loaded, and the changed nets are routed again (flow/eco_*, see
# doc/plan.rst). Each round first splits the clock gates whose registers'
# clock pins come near the clock slew bar at tt (flow/eco_clock_gates.tcl). The last step rewrites 5_route.odb, whose state before the
# repair stays in 5_3_fillcell.odb, so a stamp tells whether the repair has
# run on it.
ECO_STAMP := $(RESULTS)/5_4_eco.stamp
LOGS := $(WORK)/logs/sky130hd/clarion_corr/base

# The router can stop on a pin of an untouched net that has lost its access
# point (DRT-1231, run r22). Each such pin is listed in 5_4_eco_access.txt,
# whose nets flow/eco_route.tcl then routes again, and the routing starts
# again from 5_4_eco_placed.odb, at most six times. Any other failure stops.
ECO_ACCESS := $(RESULTS)/5_4_eco_access.txt

# The repair sees the wires of the cells that it adds only as wire-load
# estimates (EST-0027), so its buffers can still miss slew on extracted
# wires: run r21 left 714 pins over 1.5 ns at ss, 199 of them behind one
# scan_en buffer that its repair had added. A second round extracts the
# first round's wires and repairs them.
ECO_ROUNDS := 2

eco: route
	test $(ECO_STAMP) -nt $(RESULTS)/5_route.odb || \
	for round in $$(seq 1 $(ECO_ROUNDS)); do \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract_$$round NUM_CORES=$(ROUTE_CORES) && \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_clock_gates.tcl RUN_LOG_NAME_STEM=5_4_eco_clock_gates_$$round NUM_CORES=$(ROUTE_CORES) && \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_timing.tcl RUN_LOG_NAME_STEM=5_5_eco_timing_$$round NUM_CORES=$(ROUTE_CORES) && \
	  $(MAKE) --no-print-directory eco-route ECO_ROUND=$$round || exit 1; \
	done

ECO_ROUND ?= 1
eco-route:
	: > $(ECO_ACCESS)
	for attempt in 1 2 3 4 5 6; do \
	  if $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=5_6_eco_route_$(ECO_ROUND)_$$attempt NUM_CORES=$(ROUTE_CORES); then \
	    touch $(ECO_STAMP); exit 0; \
	  fi; \
	  sed -n 's/.*\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' \
	    $(LOGS)/5_6_eco_route_$(ECO_ROUND)_$$attempt.log > $(ECO_ACCESS).new; \
	  test -s $(ECO_ACCESS).new || exit 1; \
	  cat $(ECO_ACCESS).new >> $(ECO_ACCESS); \
	done; \
	exit 1

finish: eco
	$(ORFS) NUM_CORES=$(ROUTE_CORES) finish

# ECO
# Joins cells that a routed database left on no supply net, in place.
eco-supplies:
	ECO_DB=$(RESULTS)/6_final.odb openroad -exit -no_splash flow/eco_supplies.tcl

# HAND-OFF VIEWS
# Everything comes from the final database into $(HANDOFF): the netlists,
# abstract and parasitics (flow/handoff_views.tcl), each mode's constraints
# written out resolved (flow/resolve_sdc.tcl), and a Liberty view for each
# corner and mode in a session of its own (flow/handoff_liberty.tcl).
HANDOFF := $(RESULTS)/handoff
SC_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd
SRAM_LIBS = $(wildcard $(WORK)/views/*.lib)
HANDOFF_ENV = RESULTS_DIR=$(RESULTS) HANDOFF_DIR=$(HANDOFF) PLATFORM_DIR=$(FLOW_HOME)/platforms/sky130hd

handoff: finish
	mkdir -p $(HANDOFF)
	$(HANDOFF_ENV) openroad -exit -no_splash flow/handoff_views.tcl > $(HANDOFF)/views.log
	for mode in func shift; do \
	  $(HANDOFF_ENV) RESOLVE_DB=$(RESULTS)/6_final.odb RESOLVE_SDC=constraints/$$mode.sdc \
	    RESOLVE_OUT=$(HANDOFF)/clarion_corr_$$mode.sdc SLOW_LIB_FILES="$(SC_LIB)__ss_100C_1v60.lib $(SRAM_LIBS)" \
	    openroad -exit -no_splash flow/resolve_sdc.tcl > $(HANDOFF)/sdc_$$mode.log || exit 1; \
	done
	for corner in ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95; do \
	  for mode in func shift; do \
	    $(HANDOFF_ENV) HANDOFF_CORNER=$${corner%%_*} HANDOFF_MODE=$$mode \
	      HANDOFF_LIBS="$(SC_LIB)__$$corner.lib $(SRAM_LIBS)" \
	      openroad -exit -no_splash flow/handoff_liberty.tcl > $(HANDOFF)/lib_$${mode}_$$corner.log || exit 1; \
	  done; \
	done
	cp $(RESULTS)/6_final.gds $(RESULTS)/6_final.odb $(HANDOFF)/
	ls -l $(HANDOFF)

# Pin table of doc/integration.rst, on the database named by DB. The
# command is not echoed, so the output is the table alone.
pin-table:
	@DB=$(DB) openroad -exit -no_splash scripts/pin_table.tcl

# SIGN-OFF
# Rebuilds the design to GDS, then runs signoff, the project's own checks on
# the final database and the hand-off views side by side (each target's
# output is printed when it ends). Every check runs, and the target fails if
# any of them failed.
FINAL_DB = $(RESULTS)/6_final.odb

# SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv.
SIGNOFF_ARGS ?=

signoff: finish
	$(MAKE) --no-print-directory -k -j 3 --output-sync=target signoff-tool own-checks handoff

signoff-tool:
	signoff run signoff/clarion_corr.toml $(SIGNOFF_ARGS)

own-checks:
	status=0; \
	$(MAKE) check-floorplan || status=1; \
	$(MAKE) clock-check CLOCK_DB=$(FINAL_DB) || status=1; \
	$(MAKE) scan-shift DB=$(FINAL_DB) || status=1; \
	$(MAKE) reset-sim DB=$(FINAL_DB) || status=1; \
	$(MAKE) restart-check DB=$(FINAL_DB) || status=1; \
	$(MAKE) restart-check-zero DB=$(FINAL_DB) || status=1; \
	exit $$status

# CHECKS
# The checks read the legalized placement, since keep-outs mean nothing before it.
CHECK_DB ?= $(RESULTS)/3_place.odb

check-floorplan:
	PLACED_DB=$(CHECK_DB) SYNTH_STAT=$(REPORTS)/synth_stat.txt FLOW_CONFIG=flow/config.mk \
	  openroad -exit -no_splash scripts/check_floorplan.tcl

# The check must fail on a placement with a rotated macro, a pin on the wrong
# edge and a broken chain.
check-floorplan-faults:
	PLACED_DB=$(CHECK_DB) BAD_DB=$(WORK)/floorplan_faults.odb \
	  openroad -exit -no_splash tests/cases/floorplan_faults.tcl
	! PLACED_DB=$(WORK)/floorplan_faults.odb SYNTH_STAT=$(REPORTS)/synth_stat.txt FLOW_CONFIG=flow/config.mk \
	  openroad -exit -no_splash scripts/check_floorplan.tcl

# Insertion delay and skew at ss in both modes, on a database with a built
# tree: 4_cts.odb by default, or 6_final.odb, whose wires are then extracted.
CLOCK_DB ?= $(RESULTS)/4_cts.odb
CLOCK_ENV = SLOW_LIBS="$(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(wildcard $(WORK)/views/*.lib)" \
  SET_RC=$(FLOW_HOME)/platforms/sky130hd/setRC.tcl RCX_RULES=$(FLOW_HOME)/platforms/sky130hd/rcx_patterns.rules

# Both modes run, and the target fails if either does.
clock-check:
	status=0; \
	$(CLOCK_ENV) CHECK_DB=$(CLOCK_DB) MODE=func SDC=constraints/func.sdc \
	  openroad -exit -no_splash scripts/check_clocks.tcl || status=1; \
	$(CLOCK_ENV) CHECK_DB=$(CLOCK_DB) MODE=shift SDC=constraints/shift.sdc \
	  openroad -exit -no_splash scripts/check_clocks.tcl || status=1; \
	exit $$status

# The check must fail on a tree with a delay cell in place of a clock buffer,
# and fail on the skew of core_clk, not on a crash.
clock-check-faults:
	CHECK_DB=$(CLOCK_DB) BAD_DB=$(WORK)/clock_faults.odb \
	  openroad -exit -no_splash tests/cases/clock_faults.tcl
	! $(CLOCK_ENV) CHECK_DB=$(WORK)/clock_faults.odb MODE=func SDC=constraints/func.sdc \
	  openroad -exit -no_splash scripts/check_clocks.tcl > $(WORK)/clock_faults.log
	grep "^PASS\|^FAIL\|^check_clocks" $(WORK)/clock_faults.log
	grep -q "^FAIL  core_clk skew" $(WORK)/clock_faults.log

# Delay of every stage on the way to the farthest tap and to the latest and
# earliest sinks, for core_clk in func mode and scan_clk in shift mode, at ss
# and tt, with each leaf's span and load and the clock pin slew.
STAGE_DB ?= $(CLOCK_DB)
STAGE_OUT ?= $(WORK)/clock_stages
SS_LIBS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(wildcard $(WORK)/views/*.lib)
TT_LIBS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib $(wildcard $(WORK)/views/*.lib)

clock-stages:
	mkdir -p $(STAGE_OUT)
	status=0; \
	for corner in ss tt; do \
	  for mode in func shift; do \
	    LIBS="$$(test $$corner = ss && echo '$(SS_LIBS)' || echo '$(TT_LIBS)')" CORNER=$$corner MODE=$$mode \
	      SDC=constraints/$$mode.sdc STAGE_DB=$(STAGE_DB) LEAF_REPORT=$(STAGE_OUT)/leaves_$$mode.txt \
	      SET_RC=$(FLOW_HOME)/platforms/sky130hd/setRC.tcl RCX_RULES=$(FLOW_HOME)/platforms/sky130hd/rcx_patterns.rules \
	      openroad -threads 1 -exit -no_splash scripts/clock_stages.tcl > $(STAGE_OUT)/$${mode}_$$corner.log || status=1; \
	    grep "^FAIL\|^INFO  .*sinks\|^INFO  clock pin\|^clock_stages" $(STAGE_OUT)/$${mode}_$$corner.log; \
	  done; \
	done; \
	exit $$status

# Routed wire by layer of every trunk, spine and scan feed net, on WIRE_DB
# (the final database by default). A report: it fails only when a net has no
# wire or none is found.
WIRE_DB ?= $(FINAL_DB)

clock-wires:
	WIRE_DB=$(WIRE_DB) openroad -exit -no_splash scripts/clock_wires.tcl

# Setup slack in func mode through every hold buffer, against the margin that
# the repairs keep (0 ns), on CLOCK_DB with placement parasitics or with the
# slow SPEF named by HOLD_SPEF.
hold-cells:
	CHECK_DB=$(CLOCK_DB) LIBS="$(SS_LIBS)" SDC=constraints/func.sdc MARGIN=0.0 \
	  SET_RC=$(FLOW_HOME)/platforms/sky130hd/setRC.tcl $(if $(HOLD_SPEF),SPEF=$(HOLD_SPEF)) \
	  openroad -exit -no_splash scripts/hold_cells.tcl

early:
	signoff run signoff/clarion_corr.toml --early $(CHECK_DB)

# GATE-LEVEL SIMULATION
# The simulations read NETLIST, which by default is written from DB, the
# routed database once it exists and the placed one before. They are not
# part of ci because the scan shift alone takes minutes.
DB ?= $(firstword $(wildcard $(RESULTS)/6_final.odb) $(RESULTS)/3_place.odb)
SIM_WORK ?= $(WORK)/gate_sim
NETLIST ?= $(SIM_WORK)/clarion_corr.v
STITCH_REPORT ?= $(REPORTS)/scan_chains.txt
GATE_SIM = python3 scripts/gate_sim.py
FAULTS = python3 tests/cases/netlist_faults.py

$(SIM_WORK)/clarion_corr.v: $(DB)
	mkdir -p $(SIM_WORK)
	DB=$(DB) NETLIST=$@ openroad -threads 1 -exit -no_splash scripts/sim_netlist.tcl

scan-shift: $(NETLIST)
	$(GATE_SIM) scan-shift --netlist $(NETLIST) --work $(SIM_WORK)/scan_shift \
	  $(if $(STITCH_REPORT),--stitch-report $(STITCH_REPORT))

reset-sim: $(NETLIST)
	$(GATE_SIM) reset --netlist $(NETLIST) --work $(SIM_WORK)/reset

restart-check: $(NETLIST)
	$(GATE_SIM) restart --netlist $(NETLIST) --work $(SIM_WORK)/restart

# The same run with every flop without a reset starting at 0, one power-up
# state of the silicon, beside the four-state run above, not in its place.
restart-check-zero: $(NETLIST)
	$(GATE_SIM) restart --flops-at-zero --netlist $(NETLIST) --work $(SIM_WORK)/restart_zero

# Each simulation must report a miss (status 1, not 2 for a run that could
# not finish) on a netlist damaged where it looks, and name the damage.
scan-shift-faults: $(NETLIST)
	$(FAULTS) scan-cut --chain 2 $(NETLIST) $(SIM_WORK)/scan_cut.v
	$(GATE_SIM) scan-shift --netlist $(SIM_WORK)/scan_cut.v --work $(SIM_WORK)/scan_cut; test $$? -eq 1
	grep -q "^FAIL chain 2 breaks" $(SIM_WORK)/scan_cut/report.txt
	grep -q "^FIGURE scan_chain 2 .* FAIL" $(SIM_WORK)/scan_cut/report.txt
	$(FAULTS) scan-swap --chain 5 $(NETLIST) $(SIM_WORK)/scan_swap.v
	$(GATE_SIM) scan-shift --netlist $(SIM_WORK)/scan_swap.v --work $(SIM_WORK)/scan_swap; test $$? -eq 1
	grep -q "^FAIL [0-9]* scan flops are on no chain" $(SIM_WORK)/scan_swap/report.txt
	$(FAULTS) gate-enable --chain 6 $(NETLIST) $(SIM_WORK)/gate_enable.v
	$(GATE_SIM) scan-shift --netlist $(SIM_WORK)/gate_enable.v --work $(SIM_WORK)/gate_enable; test $$? -eq 1
	grep -q "^FAIL chain 6 breaks" $(SIM_WORK)/gate_enable/report.txt

reset-sim-faults: $(NETLIST)
	$(FAULTS) reset-tie --output host_tx_valid $(NETLIST) $(SIM_WORK)/reset_tie.v
	$(GATE_SIM) reset --netlist $(SIM_WORK)/reset_tie.v --work $(SIM_WORK)/reset_tie; test $$? -eq 1
	grep -q "^FAIL host_tx_valid unknown" $(SIM_WORK)/reset_tie/report.txt

restart-check-faults: $(NETLIST)
	$(FAULTS) gate-and --domain core $(NETLIST) $(SIM_WORK)/gate_and.v
	$(GATE_SIM) restart --netlist $(SIM_WORK)/gate_and.v --work $(SIM_WORK)/gate_and; test $$? -eq 1
	grep -q "^FAIL core root gate: high pulse" $(SIM_WORK)/gate_and/report.txt
	$(GATE_SIM) restart --flops-at-zero --netlist $(SIM_WORK)/gate_and.v --work $(SIM_WORK)/gate_and_zero; test $$? -eq 1
	grep -q "^FAIL core root gate: high pulse" $(SIM_WORK)/gate_and_zero/report.txt

# FORMAL
# The carry-save CORDIC stage against the ripple-carry stage it replaced, for
# every FIRST that the discriminator uses, and a damaged copy that must fail.
# The old stage comes from the git history, so a shallow clone fails here.
cordic-proof:
	python3 scripts/formal/cordic_proof.py --work $(abspath build/formal/cordic)

# UNIT SIZE
# ORFS's synth_preamble.tcl would read a period file that only the flow's synth
# target writes, so its period variable is emptied and the script gives ABC the
# period itself.
unit-size: synth
	$(ORFS) FLOW_VARIANT=unit_size SDC_FILE_CLOCK_PERIOD= UNIT_FLAT_STAT=$(REPORTS)/synth_stat.txt \
	  run-yosys RUN_YOSYS_ARGS="-c $(CURDIR)/scripts/unit_size.tcl"

image:
	QT_QPA_PLATFORM=offscreen PLACED_DB=$(RESULTS)/3_place.odb IMAGE=$(WORK)/clarion_corr_place.png \
	  openroad -exit -no_splash scripts/save_image.tcl

clean-flow:
	rm -rf $(WORK)/results $(WORK)/logs $(WORK)/reports $(WORK)/objects
