SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

NUM_CORES := 8
FLOW_HOME ?= /opt/orfs/flow
RTL_DIR ?= $(CURDIR)/rtl
BUILD_DIR := build/acq
ORFS_WORK := $(CURDIR)/build/flow/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/asap7/acq/base
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

export NUM_CORES
export FLOW_DIR := $(CURDIR)/flow
export BUILD_DIR
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

OPENROAD := openroad -no_init -no_splash -exit -threads $(NUM_CORES)
ORFS := $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(ORFS_WORK) \
	RTL_DIR=$(RTL_DIR) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE_CELLS)"

.PHONY: all synth floorplan pdn global_place repair place timing ir_grid check_floorplan clean_flow FORCE
all: place

$(BUILD_DIR)/reports $(BUILD_DIR)/logs:
	mkdir -p $@

# STAGE KEYS
# A stage runs again when the content of its inputs changes. Each key holds the inputs' hashes and is
# rewritten only when they differ, so that make's dates follow content.
define key
$(BUILD_DIR)/$(1).key: $(2) FORCE | $(BUILD_DIR)/reports $(BUILD_DIR)/logs
	@{ sha256sum $(2); echo '$(3)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# A stage of our own: openroad runs flow/NAME.tcl into the stage's log, and its run time goes to
# reports/stage_times.txt.
define stage
$(BUILD_DIR)/$(1): $(BUILD_DIR)/$(2).key
	@start=$$$$(date +%s); \
	$(OPENROAD) -log $(BUILD_DIR)/logs/$(2).log flow/$(2).tcl > /dev/null || { tail -20 $(BUILD_DIR)/logs/$(2).log; exit 1; }; \
	echo "$(2) $$$$(( $$$$(date +%s) - start )) s" | tee -a $(BUILD_DIR)/reports/stage_times.txt
	@grep -h "^stage" $(BUILD_DIR)/logs/$(2).log || true
endef

# SYNTHESIS
synth: $(BUILD_DIR)/1_synth.v $(BUILD_DIR)/reports/synth_units.txt
$(eval $(call key,synth,$(sort $(wildcard $(RTL_DIR)/*.sv)) flow/config.mk,$(DONT_USE_CELLS)))
$(BUILD_DIR)/1_synth.v: $(BUILD_DIR)/synth.key
	$(ORFS) clean_synth > /dev/null
	@start=$$(date +%s); \
	$(ORFS) $(ORFS_RESULTS)/1_2_yosys.v > $(BUILD_DIR)/logs/synth.log 2>&1 || { tail -20 $(BUILD_DIR)/logs/synth.log; exit 1; }; \
	echo "synth $$(( $$(date +%s) - start )) s" | tee -a $(BUILD_DIR)/reports/stage_times.txt
	cp $(ORFS_WORK)/reports/asap7/acq/base/synth_stat.txt $(BUILD_DIR)/reports/synth_stat.txt
	cp $(ORFS_RESULTS)/1_2_yosys.v $@

# Cells by unit, to size ACS_BUTTERFLIES.
$(BUILD_DIR)/reports/synth_units.txt: $(BUILD_DIR)/1_synth.v flow/unit_cells.tcl
	flow/unit_cells.tcl $(BUILD_DIR)/reports/synth_stat.txt > $@

# FLOORPLAN AND GRID
floorplan: $(BUILD_DIR)/2_floorplan.odb
$(eval $(call key,floorplan,$(BUILD_DIR)/1_synth.v flow/platform.tcl flow/pins.tcl flow/floorplan.tcl))
$(eval $(call stage,2_floorplan.odb,floorplan))

pdn: $(BUILD_DIR)/2_pdn.odb
$(eval $(call key,pdn,$(BUILD_DIR)/2_floorplan.odb flow/platform.tcl flow/pdn.tcl))
$(eval $(call stage,2_pdn.odb,pdn))

ir_grid: $(BUILD_DIR)/reports/ir_grid.txt
$(eval $(call key,ir_grid,$(BUILD_DIR)/2_pdn.odb flow/ir_grid.tcl))
$(eval $(call stage,reports/ir_grid.txt,ir_grid))

# PLACEMENT
global_place: $(BUILD_DIR)/3_global_place.odb
$(eval $(call key,global_place,$(BUILD_DIR)/2_pdn.odb flow/platform.tcl flow/pins.tcl flow/acq.sdc flow/global_place.tcl))
$(eval $(call stage,3_global_place.odb,global_place))

repair: $(BUILD_DIR)/3_repair.odb
$(eval $(call key,repair,$(BUILD_DIR)/3_global_place.odb flow/platform.tcl flow/acq.sdc flow/repair.tcl))
$(eval $(call stage,3_repair.odb,repair))

place: $(BUILD_DIR)/reports/synth_units.txt $(BUILD_DIR)/3_place.odb timing
$(eval $(call key,place,$(BUILD_DIR)/3_repair.odb flow/platform.tcl flow/acq.sdc flow/place.tcl))
$(eval $(call stage,3_place.odb,place))

# Placed timing in the functional mode, with scan_en held at 0.
timing: $(BUILD_DIR)/reports/place_timing.txt
$(eval $(call key,timing,$(BUILD_DIR)/3_place.odb flow/platform.tcl flow/acq.sdc flow/report_timing.tcl))
$(BUILD_DIR)/reports/place_timing.txt: $(BUILD_DIR)/timing.key
	ACQ_MODE=func $(OPENROAD) -log $(BUILD_DIR)/logs/timing.log flow/report_timing.tcl > /dev/null \
	  || { tail -20 $(BUILD_DIR)/logs/timing.log; exit 1; }
	@cat $@

# CHECKS
check_floorplan: $(BUILD_DIR)/2_floorplan.odb $(BUILD_DIR)/3_place.odb
	FLOORPLAN_DB=$(BUILD_DIR)/2_floorplan.odb PLACED_DB=$(BUILD_DIR)/3_place.odb \
	$(OPENROAD) -log $(BUILD_DIR)/logs/check_floorplan.log scripts/check_floorplan.tcl

clean_flow:
	rm -rf $(BUILD_DIR) $(ORFS_WORK)
