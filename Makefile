FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
BUILD ?= build/flow
NUM_CORES ?= 8

WORK := $(abspath $(BUILD))
RESULTS := $(WORK)/results/sky130hd/clarion_corr/base
REPORTS := $(WORK)/reports/sky130hd/clarion_corr/base
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(WORK) NUM_CORES=$(NUM_CORES)

SRAM_VIEWS := $(WORK)/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef

.PHONY: all ci fw fw-check cases cases-check function views synth floorplan global-place place cts route finish check-floorplan check-floorplan-faults early image clean-flow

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

# FUNCTION
function:
	signoff run signoff/clarion_corr.toml --only lock,design,bench,coverage,mutants --out $(abspath build/signoff_function)

# STAGES
views: $(SRAM_VIEWS)

$(SRAM_VIEWS): scripts/sram_views.py
	python3 scripts/sram_views.py --pdk-root $(PDK_ROOT) --out $(WORK)/views

synth: views
	$(ORFS) synth

floorplan: synth
	$(ORFS) floorplan

global-place: floorplan
	$(ORFS) $(RESULTS)/3_3_place_gp.odb

place: floorplan
	$(ORFS) place

cts: place
	$(ORFS) cts

route: cts
	$(ORFS) route

finish: route
	$(ORFS) finish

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

early:
	signoff run signoff/clarion_corr.toml --early $(CHECK_DB)

image:
	QT_QPA_PLATFORM=offscreen PLACED_DB=$(RESULTS)/3_place.odb IMAGE=$(WORK)/clarion_corr_place.png \
	  openroad -exit -no_splash scripts/save_image.tcl

clean-flow:
	rm -rf $(WORK)/results $(WORK)/logs $(WORK)/reports $(WORK)/objects
