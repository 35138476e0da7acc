.PHONY: cts route eco final gds views signoff

# CLOCK TREE
cts: $(BUILD_DIR)/4_cts.odb
$(eval $(call key,cts,$(BUILD_DIR)/3_scan.odb flow/corners.tcl flow/clock_leaves.tcl flow/acq.sdc flow/cts.tcl))
$(eval $(call stage,4_cts.odb,cts))

# ROUTING
route: $(BUILD_DIR)/5_route.odb
$(eval $(call key,route,$(BUILD_DIR)/4_cts.odb flow/corners.tcl flow/clock_leaves.tcl flow/acq.sdc flow/route.tcl))
$(eval $(call stage,5_route.odb,route))

# ECO ON THE ROUTED DATABASE
# Nets renamed so that the netlist is legal Verilog, the clock branches reported and the clock leaves judged on
# extracted parasitics; then, on that extraction, SLVT logic cells with setup slack become LVT, the clock ECO
# resizes the drivers of the leaves that it listed, and the slew ECO splits the nets that are over the limit.
eco: $(BUILD_DIR)/5_eco_slew.odb
$(eval $(call key,eco,$(BUILD_DIR)/5_route.odb flow/corners.tcl flow/clock_leaves.tcl flow/acq.sdc flow/eco.tcl))
$(eval $(call stage,5_eco_names.odb,eco))
$(BUILD_DIR)/reports/eco_leaves.txt $(BUILD_DIR)/eco.spef: $(BUILD_DIR)/5_eco_names.odb
$(eval $(call key,eco_clock,$(BUILD_DIR)/5_eco_names.odb $(BUILD_DIR)/eco.spef $(BUILD_DIR)/reports/eco_leaves.txt flow/corners.tcl flow/clock_leaves.tcl flow/acq.sdc flow/eco_clock.tcl))
$(eval $(call stage,5_eco.odb,eco_clock))
$(eval $(call key,eco_slew,$(BUILD_DIR)/5_eco.odb $(BUILD_DIR)/eco.spef flow/corners.tcl flow/acq.sdc flow/eco_slew.tcl))
$(eval $(call stage,5_eco_slew.odb,eco_slew))

# FINAL VIEWS
final: $(BUILD_DIR)/6_final.odb $(BUILD_DIR)/6_final.gds
$(eval $(call key,final,$(BUILD_DIR)/5_eco_slew.odb flow/corners.tcl flow/acq.sdc flow/final.tcl))
$(eval $(call stage,6_final.odb,final))
$(BUILD_DIR)/6_final.def $(BUILD_DIR)/6_final.v: $(BUILD_DIR)/6_final.odb

# The layout's LEF paths in the KLayout technology count from the DEF's folder. The fakeram macros have no
# layout and stay empty cells in the GDS.
STREAM_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
               $(foreach vt,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
               $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
STREAM_GDS := $(foreach vt,L SL R,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(BUILD_DIR)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(STREAM_LEFS) --reference-dir $(BUILD_DIR)

gds: $(BUILD_DIR)/6_final.gds
$(BUILD_DIR)/6_final.gds: $(BUILD_DIR)/6_final.def $(BUILD_DIR)/klayout.lyt
	@start=$$(date +%s); \
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=acq -rd in_def=$(BUILD_DIR)/6_final.def \
	  -rd in_files="$(STREAM_GDS)" -rd seal_file= -rd out_file=$@ -rd tech_file=$(BUILD_DIR)/klayout.lyt \
	  -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py > $(BUILD_DIR)/logs/gds.log 2>&1 \
	  || { tail -20 $(BUILD_DIR)/logs/gds.log; rm -f $@; exit 1; }; \
	echo "gds $$(( $$(date +%s) - start )) s" | tee -a $(BUILD_DIR)/reports/stage_times.txt

# HAND-OFF VIEWS
# A Liberty model for each corner, each in its own session, and the LEF abstract and SDC with the slow one.
VIEW_CORNERS := SS TT FF
views: $(foreach corner,$(VIEW_CORNERS),$(BUILD_DIR)/acq_$(corner).lib)
$(BUILD_DIR)/acq_%.lib: $(BUILD_DIR)/6_final.odb flow/platform.tcl flow/acq.sdc flow/views.tcl
	VIEW_CORNER=$* $(OPENROAD) -log $(BUILD_DIR)/logs/views_$*.log flow/views.tcl > /dev/null \
	  || { tail -20 $(BUILD_DIR)/logs/views_$*.log; exit 1; }
$(BUILD_DIR)/acq.lef $(BUILD_DIR)/acq.sdc: $(BUILD_DIR)/acq_SS.lib
$(BUILD_DIR)/6_final_%.spef: $(BUILD_DIR)/acq_%.lib

# SIGN-OFF
# The command judges the final database and GDS. The project's own checks cover the clock tree at each corner,
# on the parasitics extracted for the views, the views themselves, the SLVT share of the routed design, the scan
# shift and the four-state simulation of the final netlist.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv, the figures that later runs are held to.
SIGNOFF_FLAGS ?=
signoff: final views
	@status=0; \
	$(SIGNOFF) $(SIGNOFF_FLAGS) || status=1; \
	ACQ_SPEF=$(BUILD_DIR)/6_final_SS.spef $(MAKE) clock_tree_SS CLOCK_DB=$(BUILD_DIR)/6_final.odb || status=1; \
	ACQ_SPEF=$(BUILD_DIR)/6_final_TT.spef $(MAKE) clock_tree_TT CLOCK_DB=$(BUILD_DIR)/6_final.odb || status=1; \
	ACQ_SPEF=$(BUILD_DIR)/6_final_FF.spef $(MAKE) clock_tree_FF CLOCK_DB=$(BUILD_DIR)/6_final.odb || status=1; \
	$(MAKE) check_views || status=1; \
	$(MAKE) slvt_share SLVT_DB=$(BUILD_DIR)/6_final.odb || status=1; \
	$(MAKE) scan_shift SCAN_NETLIST=$(BUILD_DIR)/6_final.v || status=1; \
	$(MAKE) four_state FOUR_STATE_NETLIST=$(BUILD_DIR)/6_final.v || status=1; \
	if [ $$status -ne 0 ]; then echo "make signoff: a check failed or is open, see above"; fi; \
	exit $$status

# PEAK-CASE IR PICTURES
# The static drop of each rail at the workload's power, from the node voltages of the sign-off's ir check, at
# the typical corner's 0.7 V.
IR_DIR ?= build/signoff/acq/ir
.PHONY: ir_pictures final_picture
ir_pictures:
	python3 scripts/ir_picture.py $(IR_DIR)/VDD.voltage.csv 0.7 runs/img/ir_VDD.png
	python3 scripts/ir_picture.py $(IR_DIR)/VSS.voltage.csv 0 runs/img/ir_VSS.png

# LAYOUT PICTURE OF THE FINAL DATABASE
# Macros and standard cells coloured by unit, drawn from the final DEF (fill and taps left out).
final_picture: runs/img/final.png
runs/img/final.png: $(BUILD_DIR)/6_final.def scripts/layout_picture.py
	$(PYTHON_EXE) scripts/layout_picture.py $(BUILD_DIR)/6_final.def $@ 900
