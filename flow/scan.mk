# SCAN
.PHONY: scan scan_shift scan_shift_bad
scan: $(BUILD_DIR)/3_scan.odb
$(eval $(call key,scan,$(BUILD_DIR)/3_place.odb flow/platform.tcl flow/acq.sdc flow/scan.tcl))
$(eval $(call stage,3_scan.odb,scan))

# The floorplan check traces the chains of the scan stage too.
check_floorplan check_floorplan_bad: $(BUILD_DIR)/3_scan.odb
check_floorplan check_floorplan_bad: export SCAN_DB := $(BUILD_DIR)/3_scan.odb

# SHIFT SIMULATION
# Every chain is shifted on a netlist written from the scan database, or on SCAN_NETLIST, against the chain
# list of the scan stage.
SCAN_DIR := build/scan
SCAN_NETLIST ?= $(SCAN_DIR)/3_scan.v
SCAN_CHAINS ?= $(BUILD_DIR)/reports/scan_chains.txt

$(SCAN_DIR):
	mkdir -p $@

$(SCAN_DIR)/3_scan.v: $(BUILD_DIR)/3_scan.odb | $(SCAN_DIR)
	echo "read_db $<; write_verilog $@" > $(SCAN_DIR)/write_netlist.tcl
	$(OPENROAD) $(SCAN_DIR)/write_netlist.tcl > /dev/null

scan_shift: $(SCAN_NETLIST)
	FLOW_HOME=$(FLOW_HOME) scripts/scan_shift.py $(SCAN_NETLIST) $(SCAN_CHAINS)

# The shift simulation must fail on a netlist in which the first flops of chains 3 and 4 take each other's
# scan input.
scan_shift_bad: $(SCAN_DIR)/3_scan.v
	sed -e 's/\.SI(scan_input3_net)/.SI(swapped)/' -e 's/\.SI(scan_input4_net)/.SI(scan_input3_net)/' \
	  -e 's/\.SI(swapped)/.SI(scan_input4_net)/' $< > $(SCAN_DIR)/swapped_inputs.v
	[ "$$(diff $< $(SCAN_DIR)/swapped_inputs.v | grep -c '^>')" -eq 2 ]
	if FLOW_HOME=$(FLOW_HOME) scripts/scan_shift.py $(SCAN_DIR)/swapped_inputs.v $(SCAN_CHAINS) \
	  > $(SCAN_DIR)/scan_shift_bad.log; then \
	  echo "scan_shift passed a netlist with two SI pins swapped"; exit 1; \
	fi
	grep -q "SCAN SHIFT FAIL: chain 3 after" $(SCAN_DIR)/scan_shift_bad.log
	grep -q "SCAN SHIFT FAIL: chain 4 after" $(SCAN_DIR)/scan_shift_bad.log
	@echo "scan_shift fails on two swapped SI pins, as it must"
