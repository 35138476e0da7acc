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
$(eval $(call key,repair,$(BUILD_DIR)/3_global_place.odb flow/corners.tcl flow/acq.sdc flow/repair.tcl))
$(eval $(call stage,3_repair.odb,repair))

place: $(BUILD_DIR)/reports/synth_units.txt $(BUILD_DIR)/3_place.odb timing
$(eval $(call key,place,$(BUILD_DIR)/3_repair.odb flow/platform.tcl flow/acq.sdc flow/place.tcl))
$(eval $(call stage,3_place.odb,place))

# Placed timing in the functional mode, with scan_en held at 0.
timing: $(BUILD_DIR)/reports/place_timing.txt
$(eval $(call key,timing,$(BUILD_DIR)/3_place.odb flow/corners.tcl flow/acq.sdc flow/report_timing.tcl))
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

# PICTURE
picture: runs/img/place.png
runs/img/place.png: $(BUILD_DIR)/3_place.odb scripts/layout_picture.py
	echo "read_db $(BUILD_DIR)/3_place.odb; write_def $(BUILD_DIR)/3_place.def" > $(BUILD_DIR)/write_def.tcl
	$(OPENROAD) $(BUILD_DIR)/write_def.tcl > /dev/null
	$(PYTHON_EXE) scripts/layout_picture.py $(BUILD_DIR)/3_place.def $@ 900

# CASES
cases:
	python3 tests/gen_cases.py
	python3 tests/gen_sum_in_cases.py

# CONTINUOUS INTEGRATION
# The checks of the sources and the flow through placement run side by side.
SIGNOFF := signoff run signoff/acq.toml
.PHONY: ci ci_sources ci_flow check_floorplan_bad picture cases
ci:
	$(MAKE) -j2 ci_sources ci_flow

ci_sources:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/ci/sources
	$(MAKE) unit
	$(MAKE) power_breakdown_bad

ci_flow: scan
	$(MAKE) flow_checks flow_checks_bad
	$(SIGNOFF) --early $(BUILD_DIR)/3_scan.odb --out build/ci/early
	$(MAKE) check_floorplan check_floorplan_bad

# FLOW CHECKS
# Unmatched constraints, unconstrained endpoints, illegal macros and open supply pins stop the flow.
.PHONY: flow_checks flow_checks_bad
flow_checks: $(BUILD_DIR)/3_scan.odb
	CHECK_DB=$< $(OPENROAD) -log $(BUILD_DIR)/logs/flow_checks.log flow/flow_checks.tcl > /dev/null || \
	  { grep "FLOW CHECK" $(BUILD_DIR)/logs/flow_checks.log; exit 1; }
	@grep -h "^flow checks\|FLOW CHECKS PASS" $(BUILD_DIR)/logs/flow_checks.log

# The flow checks must fail on a copy of the scan database with one cell taken off its supplies.
flow_checks_bad: $(BUILD_DIR)/3_scan.odb
	SOURCE_DB=$< BAD_DB=$(BUILD_DIR)/bad_supply.odb \
	$(OPENROAD) -log $(BUILD_DIR)/logs/bad_supply.log tests/cases/open_supply.tcl > /dev/null
	if CHECK_DB=$(BUILD_DIR)/bad_supply.odb $(OPENROAD) -log $(BUILD_DIR)/logs/flow_checks_bad.log \
	  flow/flow_checks.tcl > /dev/null; then \
	  echo "flow_checks passed a cell without supplies"; exit 1; \
	fi
	grep -q "FLOW CHECK FAIL: 2 supply pins" $(BUILD_DIR)/logs/flow_checks_bad.log
	@echo "flow_checks fails on a cell without supplies, as it must"
	mkdir -p $(BUILD_DIR)/bad_sdc
	cp flow/platform.tcl $(BUILD_DIR)/bad_sdc/
	cat flow/acq.sdc tests/cases/unmatched.sdc > $(BUILD_DIR)/bad_sdc/acq.sdc
	if CHECK_DB=$< FLOW_DIR=$(BUILD_DIR)/bad_sdc $(OPENROAD) -log $(BUILD_DIR)/logs/flow_checks_bad_sdc.log \
	  flow/flow_checks.tcl > /dev/null; then \
	  echo "flow_checks passed a constraint that matches nothing"; exit 1; \
	fi
	grep -q "FLOW CHECK FAIL: 1 constraints match nothing" $(BUILD_DIR)/logs/flow_checks_bad_sdc.log
	@echo "flow_checks fails on a constraint that matches nothing, as it must"

# The floorplan check must fail on a database with a turned macro, and on a floorplan with a plain flop.
check_floorplan_bad: $(BUILD_DIR)/2_floorplan.odb $(BUILD_DIR)/3_place.odb
	SOURCE_DB=$(BUILD_DIR)/3_place.odb BAD_DB=$(BUILD_DIR)/bad_turned.odb \
	$(OPENROAD) -log $(BUILD_DIR)/logs/bad_turned.log tests/cases/turned_macro.tcl > /dev/null
	if FLOORPLAN_DB=$(BUILD_DIR)/2_floorplan.odb PLACED_DB=$(BUILD_DIR)/bad_turned.odb \
	  $(OPENROAD) -log $(BUILD_DIR)/logs/check_floorplan_bad.log scripts/check_floorplan.tcl > /dev/null; then \
	  echo "check_floorplan passed a turned macro"; exit 1; \
	fi
	grep -q "turned by 90 degrees" $(BUILD_DIR)/logs/check_floorplan_bad.log
	@echo "check_floorplan fails on a turned macro, as it must"
	echo "read_db $(BUILD_DIR)/2_floorplan.odb; odb::dbInst_create [ord::get_db_block]" \
	  "[[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_R] bad_plain_flop; write_db $(BUILD_DIR)/bad_plain_flop.odb" \
	  > $(BUILD_DIR)/bad_plain_flop.tcl
	$(OPENROAD) -log $(BUILD_DIR)/logs/bad_plain_flop.log $(BUILD_DIR)/bad_plain_flop.tcl > /dev/null
	if FLOORPLAN_DB=$(BUILD_DIR)/bad_plain_flop.odb PLACED_DB=$(BUILD_DIR)/3_place.odb \
	  $(OPENROAD) -log $(BUILD_DIR)/logs/check_floorplan_bad_flop.log scripts/check_floorplan.tcl > /dev/null; then \
	  echo "check_floorplan passed a flop without a scan twin"; exit 1; \
	fi
	grep -q "1 flops at the floorplan have no scan twin" $(BUILD_DIR)/logs/check_floorplan_bad_flop.log
	@echo "check_floorplan fails on a flop without a scan twin, as it must"

# OWN CHECKS
CHECKS_DIR := build/checks
FOUR_STATE_NETLIST ?= $(BUILD_DIR)/1_synth.v
SLVT_DB ?= $(BUILD_DIR)/3_place.odb
CLOCK_DB ?= $(BUILD_DIR)/4_cts.odb
.PHONY: four_state four_state_rtl four_state_bad slvt_share slvt_share_bad clock_tree clock_tree_SS clock_tree_TT clock_tree_FF \
        clock_tree_bad

$(CHECKS_DIR):
	mkdir -p $@

four_state_rtl:
	scripts/four_state.sh rtl

four_state: $(FOUR_STATE_NETLIST)
	scripts/four_state.sh $(FOUR_STATE_NETLIST)

slvt_share: $(SLVT_DB) | $(CHECKS_DIR)
	ACQ_DB=$(SLVT_DB) $(OPENROAD) -log $(CHECKS_DIR)/slvt_share.log scripts/slvt_share.tcl

clock_tree: clock_tree_SS clock_tree_TT clock_tree_FF
clock_tree_SS clock_tree_TT clock_tree_FF: clock_tree_%: $(CLOCK_DB) | $(CHECKS_DIR)
	@status=0; ACQ_DB=$(CLOCK_DB) ACQ_CORNER=$* CLOCK_REPORT=$(CHECKS_DIR)/clock_tree_$*.txt \
	$(OPENROAD) -log $(CHECKS_DIR)/clock_tree_$*.log scripts/clock_tree.tcl > /dev/null || status=$$?; \
	sed -n '/^clock tree of clk\|^CLOCK TREE/,$$p' $(CHECKS_DIR)/clock_tree_$*.log; exit $$status

# The four-state check must fail on a netlist whose cfg_ack is driven unknown.
four_state_bad: $(BUILD_DIR)/1_synth.v | $(CHECKS_DIR)
	sed '/^module acq(/,/^endmodule/s/^endmodule/  assign cfg_ack = 1'"'"'bx;\nendmodule/' $< > $(CHECKS_DIR)/cfg_ack_unknown.v
	if scripts/four_state.sh $(CHECKS_DIR)/cfg_ack_unknown.v > $(CHECKS_DIR)/four_state_bad.log; then \
	  echo "four_state passed an unknown cfg_ack"; exit 1; \
	fi
	grep -q "FOUR-STATE FAIL: cfg_ack x" $(CHECKS_DIR)/four_state_bad.log
	@echo "four_state fails on an unknown cfg_ack, as it must"

# The SLVT check must fail on a copy of the placed design with every RVT cell swapped for its SLVT twin.
slvt_share_bad: $(BUILD_DIR)/3_place.odb | $(CHECKS_DIR)
	echo 'read_db $<; foreach inst [[ord::get_db_block] getInsts] { \
	  set name [[$$inst getMaster] getName]; \
	  if {[regsub {_R$$} $$name _SL twin] && [set master [[ord::get_db] findMaster $$twin]] ne "NULL"} { \
	    $$inst swapMaster $$master } }; \
	  write_db $(CHECKS_DIR)/slvt_heavy.odb' > $(CHECKS_DIR)/slvt_heavy.tcl
	$(OPENROAD) $(CHECKS_DIR)/slvt_heavy.tcl > /dev/null
	if ACQ_DB=$(CHECKS_DIR)/slvt_heavy.odb $(OPENROAD) -log $(CHECKS_DIR)/slvt_share_bad.log \
	  scripts/slvt_share.tcl > /dev/null; then \
	  echo "slvt_share passed a design of SLVT cells"; exit 1; \
	fi
	grep -q "SLVT FAIL: SLVT share" $(CHECKS_DIR)/slvt_share_bad.log
	@echo "slvt_share fails on a design of SLVT cells, as it must"

# The clock tree check must fail on a placed database without a tree, and on a tree held to 100 ps.
clock_tree_bad: $(BUILD_DIR)/3_place.odb $(CLOCK_DB) | $(CHECKS_DIR)
	if ACQ_DB=$(BUILD_DIR)/3_place.odb ACQ_CORNER=SS CLOCK_REPORT=$(CHECKS_DIR)/clock_tree_bad.txt \
	  $(OPENROAD) -log $(CHECKS_DIR)/clock_tree_no_tree.log scripts/clock_tree.tcl > /dev/null; then \
	  echo "clock_tree passed a design without a tree"; exit 1; \
	fi
	grep -q "no clock tree has been built" $(CHECKS_DIR)/clock_tree_no_tree.log
	if ACQ_DB=$(CLOCK_DB) ACQ_CORNER=FF CLOCK_INSERTION_LIMIT_PS=100 CLOCK_REPORT=$(CHECKS_DIR)/clock_tree_bad.txt \
	  $(OPENROAD) -log $(CHECKS_DIR)/clock_tree_low_limit.log scripts/clock_tree.tcl > /dev/null; then \
	  echo "clock_tree passed an insertion delay above 100 ps"; exit 1; \
	fi
	grep -q "CLOCK TREE FAIL: insertion delay" $(CHECKS_DIR)/clock_tree_low_limit.log
	@echo "clock_tree fails without a tree and above a 100 ps limit, as it must"

# POWER BREAKDOWN
# power_breakdown tabulates a sign-off folder's power at the workload. power_breakdown_bad runs it on the
# folders that tests/gen_power_cases.py writes, one fault each, and each run must fail with its line.
SIGNOFF_OUT ?= build/signoff/acq
POWER_CASES_DIR := build/power_cases
POWER_BAD_CASES := \
  missing_table:"instances.tsv: missing" \
  empty_table:"instances.tsv: empty" \
  header_only:"instances.tsv: header only" \
  short_row:"instances.tsv:4: 5 fields, the header has 6" \
  text_value:"instances.tsv:3: internal_w is not a number" \
  missing_column:"instances.tsv: missing column leakage_w" \
  total_off:"more than 0.1% apart" \
  missing_report:"report.json: missing"
.PHONY: power_breakdown power_breakdown_bad

power_breakdown:
	python3 scripts/power_breakdown.py $(SIGNOFF_OUT)

power_breakdown_bad:
	python3 tests/gen_power_cases.py $(POWER_CASES_DIR)
	python3 scripts/power_breakdown.py $(POWER_CASES_DIR)/good > $(POWER_CASES_DIR)/good.log
	@for case in $(POWER_BAD_CASES); do \
	  name=$${case%%:*}; line=$${case#*:}; \
	  if python3 scripts/power_breakdown.py $(POWER_CASES_DIR)/$$name > $(POWER_CASES_DIR)/$$name.log 2>&1; then \
	    echo "power_breakdown passed the bad case $$name"; exit 1; \
	  fi; \
	  grep -qF -- "$$line" $(POWER_CASES_DIR)/$$name.log || \
	    { echo "power_breakdown failed $$name without: $$line"; cat $(POWER_CASES_DIR)/$$name.log; exit 1; }; \
	  echo "power_breakdown fails on $$name, as it must: $$(grep -F -m1 -- "$$line" $(POWER_CASES_DIR)/$$name.log)"; \
	done

# HOLD CELLS BY CLASS
# Reads one routed database with its SPEF, the final stage's unless named. The database is not a
# prerequisite, so that this target never starts the flow.
HOLD_DB ?= $(BUILD_DIR)/6_final.odb
HOLD_SPEF ?= $(BUILD_DIR)/6_final.spef
HOLD_OUT ?= build/hold_classes
HOLD_BAD ?= build/checks/hold_classes_bad
.PHONY: hold_classes hold_classes_bad
hold_classes:
	@test -f $(HOLD_DB) && test -f $(HOLD_SPEF) || { echo "hold_classes: $(HOLD_DB) or $(HOLD_SPEF) is missing"; exit 1; }
	mkdir -p $(HOLD_OUT)
	HOLD_DB=$(HOLD_DB) HOLD_SPEF=$(HOLD_SPEF) HOLD_OUT=$(HOLD_OUT) BUILD_DIR=$(HOLD_OUT) \
	$(OPENROAD) -log $(HOLD_OUT)/hold_paths.log scripts/hold_paths.tcl > /dev/null || { tail -20 $(HOLD_OUT)/hold_paths.log; exit 1; }
	python3 scripts/hold_buffers.py --final-only $(HOLD_OUT) | tee $(HOLD_OUT)/hold_classes_table.txt

# The class count must stop on a missing file, an empty file and a line that it cannot read, and pass the
# same files when they are whole.
hold_classes_bad:
	python3 tests/gen_hold_class_cases.py $(HOLD_BAD)
	python3 scripts/hold_buffers.py --final-only $(HOLD_BAD)/whole > $(HOLD_BAD)/whole.log
	for name in missing empty unreadable; do \
	  if python3 scripts/hold_buffers.py --final-only $(HOLD_BAD)/$$name > $(HOLD_BAD)/$$name.log 2>&1; then \
	    echo "hold_buffers.py passed the $$name case"; exit 1; \
	  fi; \
	  grep "HOLD CLASSES FAIL" $(HOLD_BAD)/$$name.log; \
	done
	@echo "hold_buffers.py --final-only fails on a missing, an empty and an unreadable file, as it must"

# LATER STAGES
include flow/scan.mk
include flow/backend.mk
include flow/views.mk

# UNIT BENCHES
# Each unit bench runs on its unit's RTL with the clock gate's kit cell, whose model is read in place.
UNIT_DIR := build/unit
VERILATOR_UNIT := verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
	-v $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
.PHONY: unit unit_acs unit_fft unit_sum_in unit_fetch
unit: unit_acs unit_fft unit_sum_in unit_fetch

unit_acs:
	mkdir -p $(UNIT_DIR)
	$(VERILATOR_UNIT) --top-module acs_unit_tb -Mdir $(UNIT_DIR)/acs rtl/acq_clock_gate.sv rtl/acq_acs_butterfly.sv \
	  rtl/acq_acs_array.sv rtl/acq_bmu.sv tb/acs_unit_tb.sv > $(UNIT_DIR).acs.log 2>&1 || { tail $(UNIT_DIR).acs.log; exit 1; }
	$(UNIT_DIR)/acs/Vacs_unit_tb | tee $(UNIT_DIR)/acs.out | grep -q "^BENCH PASS"
	@grep "^BENCH" $(UNIT_DIR)/acs.out

unit_fft:
	mkdir -p $(UNIT_DIR)
	$(VERILATOR_UNIT) --top-module fft_unit_tb -Mdir $(UNIT_DIR)/fft rtl/acq_clock_gate.sv rtl/acq_twiddle_rom.sv \
	  rtl/acq_fft_butterfly.sv rtl/acq_peak.sv rtl/acq_fft.sv tb/fft_unit_tb.sv > $(UNIT_DIR).fft.log 2>&1 || { tail $(UNIT_DIR).fft.log; exit 1; }
	$(UNIT_DIR)/fft/Vfft_unit_tb | tee $(UNIT_DIR)/fft.out | grep -q "^BENCH PASS"
	@grep "^BENCH" $(UNIT_DIR)/fft.out

unit_sum_in:
	mkdir -p $(UNIT_DIR)
	$(VERILATOR_UNIT) --top-module sum_in_unit_tb -Mdir $(UNIT_DIR)/sum_in rtl/acq_clock_gate.sv rtl/acq_rotation_rom.sv \
	  rtl/acq_soft_symbol.sv rtl/acq_sum_in.sv tb/sum_in_unit_tb.sv > $(UNIT_DIR).sum_in.log 2>&1 || { tail $(UNIT_DIR).sum_in.log; exit 1; }
	for name in whole interleave errors; do \
	  $(UNIT_DIR)/sum_in/Vsum_in_unit_tb +stim=tests/cases/sum_in_$$name.stim +expect=tests/cases/sum_in_$$name.exp \
	    > $(UNIT_DIR)/sum_in_$$name.out; \
	  grep -q "^BENCH PASS" $(UNIT_DIR)/sum_in_$$name.out || { tail -5 $(UNIT_DIR)/sum_in_$$name.out; exit 1; }; \
	  echo "sum_in $$name: $$(grep '^BENCH' $(UNIT_DIR)/sum_in_$$name.out)"; \
	done

unit_fetch:
	mkdir -p $(UNIT_DIR)
	$(VERILATOR_UNIT) --top-module fetch_unit_tb -Mdir $(UNIT_DIR)/fetch rtl/acq_symbol_fetch.sv tb/fetch_unit_tb.sv \
	  > $(UNIT_DIR).fetch.log 2>&1 || { tail $(UNIT_DIR).fetch.log; exit 1; }
	$(UNIT_DIR)/fetch/Vfetch_unit_tb | tee $(UNIT_DIR)/fetch.out | grep -q "^BENCH PASS"
	@grep "^page\|^BENCH" $(UNIT_DIR)/fetch.out

# MUTANT PROOFS
# The mutants that no bench run can kill, proved to change no output, with mutants that the bench kills
# shown to fail the same proofs. They run outside CI, in about nine minutes at two jobs.
.PHONY: mutant_proofs
mutant_proofs:
	$(MAKE) -C tests/formal
