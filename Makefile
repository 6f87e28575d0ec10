SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4
THREADS ?= 8
PYTHON_EXE ?= /opt/eda/bin/python3

BUILD := build/acq
VIEWS := $(BUILD)/views
LOGS := $(BUILD)/logs
RTL := $(sort $(wildcard rtl/*.sv))
SDC := constraints/acq_func.sdc constraints/acq_shift.sdc

.PHONY: all flow views synth floorplan pdn place groute check-floorplan early ci ci-function ci-flow picture clean
all: flow
flow: place

# sram views
SRAM_MACROS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
VIEW_FILES := $(foreach macro,$(SRAM_MACROS),$(VIEWS)/$(macro).lib $(VIEWS)/$(macro).lef)

views: $(VIEW_FILES)

$(VIEW_FILES) &: scripts/sram_views.sh
	scripts/sram_views.sh $(VIEWS)

# synthesis by the flow scripts' synth stage
ORFS_WORK := $(BUILD)/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/sky130hd/acq/base
ORFS_NETLIST := $(ORFS_RESULTS)/1_2_yosys.v
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=flow/config.mk WORK_HOME=$(ORFS_WORK) VIEWS=$(VIEWS) NUM_CORES=$(NUM_CORES)

synth: $(BUILD)/1_synth.v

$(BUILD)/1_synth.v: $(RTL) $(SDC) flow/config.mk $(VIEW_FILES)
	rm -f $(ORFS_RESULTS)/1_*
	$(ORFS) $(ORFS_NETLIST)
	cp $(ORFS_NETLIST) $@

# floorplan, power grid and placement
OPENROAD := BUILD_DIR=$(BUILD) openroad -exit -no_init -threads $(THREADS)
STAGE_COMMON := flow/common.tcl $(SDC) $(VIEW_FILES)

floorplan: $(BUILD)/2_floorplan.odb
pdn: $(BUILD)/3_pdn.odb
place: $(BUILD)/4_place.odb

$(BUILD)/2_floorplan.odb: $(BUILD)/1_synth.v flow/floorplan.tcl $(STAGE_COMMON)
	mkdir -p $(LOGS)
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(LOGS)/2_floorplan.log

$(BUILD)/3_pdn.odb: $(BUILD)/2_floorplan.odb flow/pdn.tcl $(STAGE_COMMON)
	mkdir -p $(LOGS)
	$(OPENROAD) flow/pdn.tcl 2>&1 | tee $(LOGS)/3_pdn.log

$(BUILD)/4_place.odb: $(BUILD)/3_pdn.odb flow/place.tcl $(STAGE_COMMON)
	mkdir -p $(LOGS)
	$(OPENROAD) flow/place.tcl 2>&1 | tee $(LOGS)/4_place.log

groute: $(BUILD)/5_1_groute.odb

$(BUILD)/5_1_groute.odb: $(BUILD)/4_place.odb flow/groute.tcl $(STAGE_COMMON)
	mkdir -p $(LOGS)
	$(OPENROAD) flow/groute.tcl 2>&1 | tee $(LOGS)/5_1_groute.log

# the placement stage writes the tapped database on its way
$(BUILD)/4_1_taps.odb: $(BUILD)/4_place.odb ;

check-floorplan: $(BUILD)/4_place.odb $(BUILD)/4_1_taps.odb
	$(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log

# constraints and taps before routing
early: $(BUILD)/4_place.odb
	signoff run signoff/acq.toml --early $< --out build/early

# checks of every landing: the function checks and the flow run side by side
ci:
	$(MAKE) -j2 ci-function ci-flow

ci-function:
	signoff run signoff/acq.toml --only lock,design,bench,coverage,mutants --out build/ci/function

ci-flow:
	$(MAKE) check-floorplan early

# layout picture for the README
picture: $(BUILD)/4_place.odb
	$(PYTHON_EXE) scripts/layout_picture.py $(BUILD)/4_place.def runs/layout.png

clean:
	rm -rf $(BUILD) build/early
