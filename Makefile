SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4
THREADS ?= 14
PYTHON_EXE ?= /opt/eda/bin/python3

BUILD := build/acq
VIEWS := $(BUILD)/views
LOGS := $(BUILD)/logs
RTL := $(sort $(wildcard rtl/*.sv))
SDC := constraints/acq_func.sdc constraints/acq_shift.sdc

.PHONY: all flow views synth floorplan pdn place cts groute route fix finish eco check-floorplan check-floorplan-eco eco-count port-slack early ci ci-function ci-flow ci-bridge picture congestion-map signoff signoff-base signoff-eco signoff-scripts signoff-scripts-eco views-handoff views-handoff-eco check-handoff check-handoff-eco clean FORCE
all: flow
flow: finish

# stage stamps
# Each stamp holds the hashes of a stage's sources and the settings that
# change its result, and is rewritten only when they change, so that new
# dates alone rerun nothing. The outputs of earlier stages are compared by
# date, which the build folder keeps.
STAMP = scripts/stamp.sh $@ $(filter-out FORCE,$^)
OPENROAD_SETTINGS = THREADS=$(THREADS) FLOW_HOME=$(FLOW_HOME) PDK_ROOT=$(PDK_ROOT) "OPENROAD=$$(openroad -version)"

# sram views
SRAM_MACROS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
VIEW_FILES := $(foreach macro,$(SRAM_MACROS),$(VIEWS)/$(macro).lib $(VIEWS)/$(macro).lef)

views: $(VIEW_FILES)

$(BUILD)/views.stamp: scripts/sram_views.sh FORCE
	@$(STAMP) PDK_ROOT=$(PDK_ROOT)

$(VIEW_FILES) &: $(BUILD)/views.stamp
	scripts/sram_views.sh $(VIEWS)

# synthesis by the flow scripts' synth stage
ORFS_WORK := $(BUILD)/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/sky130hd/acq/base
ORFS_NETLIST := $(ORFS_RESULTS)/1_2_yosys.v
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=flow/config.mk WORK_HOME=$(ORFS_WORK) VIEWS=$(VIEWS) NUM_CORES=$(NUM_CORES)

synth: $(BUILD)/1_synth.v

$(BUILD)/1_synth.stamp: $(RTL) $(SDC) flow/config.mk FORCE
	@$(STAMP) FLOW_HOME=$(FLOW_HOME) PDK_ROOT=$(PDK_ROOT) "YOSYS=$$(yosys -V)"

$(BUILD)/1_synth.v: $(BUILD)/1_synth.stamp $(VIEW_FILES)
	rm -f $(ORFS_RESULTS)/1_*
	$(ORFS) $(ORFS_NETLIST)
	cp $(ORFS_NETLIST) $@

# floorplan, power grid and placement
OPENROAD := BUILD_DIR=$(BUILD) THREADS=$(THREADS) openroad -exit -no_init -threads $(THREADS)
STAGE_COMMON := flow/common.tcl flow/fences.tcl $(SDC)

floorplan: $(BUILD)/2_floorplan.odb
pdn: $(BUILD)/3_pdn.odb
place: $(BUILD)/4_place.odb

$(BUILD)/2_floorplan.stamp: flow/floorplan.tcl signoff/acq.limits.toml $(STAGE_COMMON) FORCE
	@$(STAMP) $(OPENROAD_SETTINGS) MIDDLE_ROW=$(MIDDLE_ROW)

$(BUILD)/2_floorplan.odb: $(BUILD)/1_synth.v $(BUILD)/2_floorplan.stamp
	mkdir -p $(LOGS)
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(LOGS)/2_floorplan.log

$(BUILD)/3_pdn.stamp: flow/pdn.tcl $(STAGE_COMMON) FORCE
	@$(STAMP) $(OPENROAD_SETTINGS)

$(BUILD)/3_pdn.odb: $(BUILD)/2_floorplan.odb $(BUILD)/3_pdn.stamp
	mkdir -p $(LOGS)
	$(OPENROAD) flow/pdn.tcl 2>&1 | tee $(LOGS)/3_pdn.log

$(BUILD)/4_place.stamp: flow/place.tcl flow/tables.tcl flow/clock_gates.tcl flow/scan.tcl flow/derating.tcl flow/wire_budget.tcl $(STAGE_COMMON) FORCE
	@$(STAMP) $(OPENROAD_SETTINGS)

$(BUILD)/4_place.odb: $(BUILD)/3_pdn.odb $(BUILD)/4_place.stamp
	mkdir -p $(LOGS)
	$(OPENROAD) flow/place.tcl 2>&1 | tee $(LOGS)/4_place.log

cts: $(BUILD)/5_cts.odb
groute: $(BUILD)/6_1_groute.odb
route: $(BUILD)/6_2_route.odb
FINAL := $(BUILD)/6_final.odb $(BUILD)/6_final.def $(BUILD)/6_final.v $(BUILD)/6_final.gds
finish: $(FINAL)

$(BUILD)/5_cts.stamp: flow/cts.tcl flow/clock_tree.tcl $(STAGE_COMMON) FORCE
	@$(STAMP) $(OPENROAD_SETTINGS)

$(BUILD)/5_cts.odb: $(BUILD)/4_place.odb $(BUILD)/5_cts.stamp
	$(OPENROAD) flow/cts.tcl 2>&1 | tee $(LOGS)/5_cts.log

$(BUILD)/6_1_groute.stamp: flow/groute.tcl flow/groute_setup.tcl flow/derating.tcl flow/clock_tree.tcl $(STAGE_COMMON) FORCE
	@$(STAMP) $(OPENROAD_SETTINGS)

$(BUILD)/6_1_groute.odb: $(BUILD)/5_cts.odb $(BUILD)/6_1_groute.stamp
	$(OPENROAD) flow/groute.tcl 2>&1 | tee $(LOGS)/6_1_groute.log

$(BUILD)/6_2_route.stamp: flow/route.tcl flow/route_repair.tcl $(STAGE_COMMON) FORCE
	@$(STAMP) $(OPENROAD_SETTINGS)

$(BUILD)/6_2_route.odb: $(BUILD)/6_1_groute.odb $(BUILD)/6_2_route.stamp
	$(OPENROAD) flow/route.tcl 2>&1 | tee $(LOGS)/6_2_route.log

$(BUILD)/6_finish.stamp: flow/finish.tcl flow/route_repair.tcl scripts/stream_gds.py $(STAGE_COMMON) FORCE
	@$(STAMP) $(OPENROAD_SETTINGS) PYTHON_EXE=$(PYTHON_EXE)

$(FINAL) &: $(BUILD)/6_2_route.odb $(BUILD)/6_finish.stamp
	PYTHON_EXE=$(PYTHON_EXE) $(OPENROAD) flow/finish.tcl 2>&1 | tee $(LOGS)/6_finish.log

# repair on the routed database
# The stage is built on its own and is not yet part of the finish stage's
# input, because its incremental route still ends with more router markers
# than it started from (runs/closure-2.rst).
fix: $(BUILD)/6_3_fix.odb

$(BUILD)/6_3_fix.stamp: flow/route_fix.tcl flow/route_repair.tcl flow/derating.tcl $(STAGE_COMMON) FORCE
	@$(STAMP) $(OPENROAD_SETTINGS) FIX_REPAIRS=$(FIX_REPAIRS)

$(BUILD)/6_3_fix.odb: $(BUILD)/6_2_route.odb $(BUILD)/6_3_fix.stamp
	$(OPENROAD) flow/route_fix.tcl 2>&1 | tee $(LOGS)/6_3_fix.log

# ECO revision
# The ECO starts from the base revision's routed database, which the stages
# above rebuild unchanged, and writes its own build folder. Its finish stage
# is the base revision's script.
ECO_BUILD := build/acq-eco
ECO_FINAL := $(ECO_BUILD)/6_final.odb $(ECO_BUILD)/6_final.def $(ECO_BUILD)/6_final.v $(ECO_BUILD)/6_final.gds
ECO_SDC := constraints/acq_eco_func.sdc constraints/acq_eco_shift.sdc
OPENROAD_ECO := BASE_DIR=$(BUILD) BUILD_DIR=$(ECO_BUILD) THREADS=$(THREADS) openroad -exit -no_init -threads $(THREADS)

eco: $(ECO_FINAL)

$(ECO_BUILD)/6_2_route.stamp: flow/eco.tcl flow/route_repair.tcl $(ECO_SDC) $(STAGE_COMMON) FORCE
	@$(STAMP) $(OPENROAD_SETTINGS)

$(ECO_BUILD)/6_2_route.odb: $(BUILD)/6_final.odb $(ECO_BUILD)/6_2_route.stamp
	mkdir -p $(ECO_BUILD)/logs
	ln -sfn ../acq/views $(ECO_BUILD)/views
	$(OPENROAD_ECO) flow/eco.tcl 2>&1 | tee $(ECO_BUILD)/logs/6_2_route.log

$(ECO_BUILD)/6_finish.stamp: flow/finish.tcl flow/route_repair.tcl scripts/stream_gds.py $(STAGE_COMMON) FORCE
	@$(STAMP) $(OPENROAD_SETTINGS) PYTHON_EXE=$(PYTHON_EXE)

$(ECO_FINAL) &: $(ECO_BUILD)/6_2_route.odb $(ECO_BUILD)/6_finish.stamp
	PYTHON_EXE=$(PYTHON_EXE) $(OPENROAD_ECO) flow/finish.tcl 2>&1 | tee $(ECO_BUILD)/logs/6_finish.log

# the placement stage writes the tapped database on its way
$(BUILD)/4_1_taps.odb: $(BUILD)/4_place.odb ;

check-floorplan: $(BUILD)/4_place.odb $(BUILD)/4_1_taps.odb
	$(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log

# constraints and taps before routing
early: $(BUILD)/4_place.odb
	signoff run signoff/acq.toml --early $< --out build/early

# checks of every landing: the function checks and the flow run side by side
ci:
	$(MAKE) -j3 ci-function ci-flow ci-bridge

ci-function:
	signoff run signoff/acq.toml --only lock,design,bench,coverage,mutants --out build/ci/function

ci-flow:
	$(MAKE) check-floorplan early

ci-bridge:
	scripts/bridge_reset.sh -o build/ci/bridge_reset

# sign-off: the command, then the checks that it does not make
# Every check runs, and the target fails at the end if any of them failed.
SIGNOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
SIGNOFF_MODES := func shift

# Both revisions are judged side by side, each by the command and by the
# project's own checks, and the target fails if either fails.
signoff:
	$(MAKE) -k -j2 signoff-base signoff-eco

signoff-base: $(FINAL) check-floorplan
	status=0; \
	signoff run signoff/acq.toml --record -j $(THREADS) || status=1; \
	$(MAKE) signoff-scripts || status=1; \
	exit $$status

signoff-eco: $(ECO_FINAL)
	status=0; \
	signoff run signoff/acq.toml -D variant=eco --record -j $(THREADS) || status=1; \
	$(MAKE) signoff-scripts-eco || status=1; \
	exit $$status

signoff-scripts: $(FINAL)
	status=0; \
	scripts/bridge_reset.sh -o $(BUILD)/bridge_reset || status=1; \
	scripts/scan_shift.sh $(BUILD)/6_final.v $(BUILD)/scan_chains.txt $(BUILD)/scan_shift || status=1; \
	scripts/reset_x.sh -o $(BUILD)/reset_x/synth $(BUILD)/1_synth.v || status=1; \
	scripts/reset_x.sh -o $(BUILD)/reset_x/final $(BUILD)/6_final.v || status=1; \
	for corner in $(SIGNOFF_CORNERS); do \
	  for mode in $(SIGNOFF_MODES); do \
	    CORNER=$$corner MODE=$$mode ODB=$(BUILD)/6_final.odb $(OPENROAD) scripts/clock_skew.tcl || status=1; \
	  done; \
	done; \
	exit $$status

# The ECO keeps the base revision's chains, so their list serves both.
signoff-scripts-eco: $(ECO_FINAL)
	status=0; \
	scripts/scan_shift.sh $(ECO_BUILD)/6_final.v $(BUILD)/scan_chains.txt $(ECO_BUILD)/scan_shift || status=1; \
	scripts/reset_x.sh -o $(ECO_BUILD)/reset_x/final $(ECO_BUILD)/6_final.v || status=1; \
	for corner in $(SIGNOFF_CORNERS); do \
	  for mode in $(SIGNOFF_MODES); do \
	    CORNER=$$corner MODE=$$mode ODB=$(ECO_BUILD)/6_final.odb SDC=constraints/acq_eco_$$mode.sdc \
	      $(OPENROAD) scripts/clock_skew.tcl || status=1; \
	  done; \
	done; \
	$(MAKE) check-floorplan-eco eco-count || status=1; \
	exit $$status

check-floorplan-eco: $(ECO_FINAL) $(BUILD)/4_1_taps.odb
	ODB=$(ECO_BUILD)/6_final.odb REVISION=eco $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(ECO_BUILD)/logs/check_floorplan.log

# slack of the port paths that the ECO changes, from the sign-off runs'
# parasitics: the base revision with its own budgets and with the ECO's,
# then the ECO revision
port-slack:
	for corner in ss_100C_1v60 ff_n40C_1v95; do \
	  for run in "$(BUILD) acq_func acq" "$(BUILD) acq_eco_func acq" "$(ECO_BUILD) acq_eco_func acq-eco"; do \
	    set -- $$run; \
	    CORNER=$$corner ODB=$$1/6_final.odb SDC=constraints/$$2.sdc SPEF=build/signoff/$$3/parasitics/$$corner.spef \
	      openroad -exit -no_init scripts/port_slack.tcl 2>&1 | grep -E '^port slack|^  (sample|report)'; \
	  done; \
	done

eco-count: $(FINAL) $(ECO_FINAL)
	BASE=$(BUILD)/6_final.odb ECO=$(ECO_BUILD)/6_final.odb openroad -exit -no_init scripts/eco_count.tcl 2>&1 | tee $(ECO_BUILD)/logs/eco_count.log

# hand-off views
# Both revisions hand off into one folder. The ECO's views are built by the
# same rules from its own build folder, constraints and sign-off report,
# under its own name (VIEW_BUILD, VIEW_SDC, VIEW_REPORT, VIEW_NAME).
VIEW_BUILD ?= $(BUILD)
VIEW_SDC ?= constraints/acq
VIEW_REPORT ?= build/signoff/acq/report.json
VIEW_NAME ?= acq
HANDOFF := $(BUILD)/handoff
SLOW_CORNER := ss_100C_1v60
VIEW_PREFIX := $(HANDOFF)/$(VIEW_NAME)
VIEW_OPENROAD = BUILD_DIR=$(VIEW_BUILD) HANDOFF_DIR=$(HANDOFF) VIEW_NAME=$(VIEW_NAME) VIEWS=$(VIEWS) \
  openroad -exit -no_init -threads $(THREADS)
HANDOFF_LAYOUT := $(addprefix $(VIEW_PREFIX),.lef .v .pg.v _pins.csv)
HANDOFF_FILES := $(VIEW_PREFIX).gds $(HANDOFF_LAYOUT) \
  $(foreach corner,$(SIGNOFF_CORNERS),$(addprefix $(VIEW_PREFIX)_$(corner),.lib .spef .txt)) \
  $(foreach mode,$(SIGNOFF_MODES),$(VIEW_PREFIX)_$(mode).sdc)

views-handoff: $(HANDOFF_FILES)

$(VIEW_PREFIX).gds: $(VIEW_BUILD)/6_final.gds
	mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF_LAYOUT) &: $(VIEW_BUILD)/6_final.odb flow/views.tcl
	mkdir -p $(VIEW_BUILD)/logs
	$(VIEW_OPENROAD) flow/views.tcl 2>&1 | tee $(VIEW_BUILD)/logs/views.log

$(VIEW_PREFIX)_%.lib $(VIEW_PREFIX)_%.spef $(VIEW_PREFIX)_%.txt: $(VIEW_BUILD)/6_final.odb $(VIEW_SDC)_func.sdc flow/views_corner.tcl $(VIEW_FILES)
	mkdir -p $(VIEW_BUILD)/logs
	CORNER=$* SDC_FILE=$(VIEW_SDC)_func.sdc $(VIEW_OPENROAD) flow/views_corner.tcl 2>&1 | tee $(VIEW_BUILD)/logs/views_$*.log

$(VIEW_PREFIX)_%.sdc: $(VIEW_SDC)_%.sdc $(VIEW_PREFIX)_$(SLOW_CORNER).spef flow/views_mode.tcl
	mkdir -p $(VIEW_BUILD)/logs
	CORNER=$(SLOW_CORNER) MODE=$* SDC_FILE=$< $(VIEW_OPENROAD) flow/views_mode.tcl 2>&1 | tee $(VIEW_BUILD)/logs/views_$*.log

check-handoff: $(HANDOFF_FILES)
	mkdir -p $(VIEW_BUILD)/logs
	HANDOFF_DIR=$(HANDOFF) VIEW_NAME=$(VIEW_NAME) BUILD_DIR=$(VIEW_BUILD) SIGNOFF_REPORT=$(VIEW_REPORT) \
	  CORNERS="$(SIGNOFF_CORNERS)" MODES="$(SIGNOFF_MODES)" FLOW_HOME=$(FLOW_HOME) \
	  openroad -exit -no_init -threads $(THREADS) scripts/check_handoff.tcl 2>&1 | tee $(VIEW_BUILD)/logs/check_handoff.log

ECO_VIEWS := VIEW_BUILD=$(ECO_BUILD) VIEW_SDC=constraints/acq_eco VIEW_REPORT=build/signoff/acq-eco/report.json VIEW_NAME=acq-eco

views-handoff-eco:
	$(MAKE) views-handoff $(ECO_VIEWS)

check-handoff-eco:
	$(MAKE) check-handoff $(ECO_VIEWS)

# congestion map of the global route, from the router's own tile figures
# The router keeps them only in a GUI session, so the route runs again in
# one without a display. A GUI session exits with 0 even after an error,
# so the old tables go first and the map fails without new ones.
MAP ?= $(BUILD)/reports/6_1_groute_congestion.png
congestion-map: $(BUILD)/5_cts.odb flow/groute_setup.tcl flow/derating.tcl scripts/route_heatmap.tcl scripts/congestion_map.py
	rm -f $(BUILD)/reports/6_1_groute_heatmap*.csv
	QT_QPA_PLATFORM=offscreen BUILD_DIR=$(BUILD) THREADS=$(THREADS) openroad -gui -no_init -threads $(THREADS) \
	  scripts/route_heatmap.tcl 2>&1 | tee $(LOGS)/route_heatmap.log
	$(PYTHON_EXE) scripts/congestion_map.py $(BUILD)/reports/2_floorplan.rpt $(BUILD)/reports/6_1_groute_heatmap.csv $(MAP)

# layout picture of the routed block for the README
PICTURE_DEF ?= $(BUILD)/6_final.def
picture: $(PICTURE_DEF)
	$(PYTHON_EXE) scripts/layout_picture.py $(PICTURE_DEF) runs/layout.png

clean:
	rm -rf $(BUILD) $(ECO_BUILD) build/early
