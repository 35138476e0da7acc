# HAND-OFF VIEWS: THE SDC OF EACH MODE, AND THE CHECKS
# flow/backend.mk writes a Liberty model per corner, and at SS the LEF abstract and the SPEF. The SDC of each mode
# comes from a session of its own on the SS SPEF, with flow/acq.sdc read as sign-off reads it (the model's session
# holds its driving cells back); acq.sdc is the func one under the name that backend.mk gives it.
views: $(BUILD_DIR)/acq_func.sdc $(BUILD_DIR)/acq_shift.sdc
$(BUILD_DIR)/acq.sdc: $(BUILD_DIR)/acq_func.sdc
$(BUILD_DIR)/acq_func.sdc $(BUILD_DIR)/acq_shift.sdc: $(BUILD_DIR)/acq_%.sdc: $(BUILD_DIR)/acq_SS.lib
	VIEW_CORNER=SS VIEW_SDC=$* $(OPENROAD) -log $(BUILD_DIR)/logs/views_$*.log flow/views.tcl > /dev/null \
	  || { tail -20 $(BUILD_DIR)/logs/views_$*.log; exit 1; }

# CHECKS OF THE VIEWS
# check_views compares the views in VIEWS_DIR with the routed design there (6_final.odb, 6_final.def and each
# corner's SPEF): the LEF with the DEF and the floor-plan rules, each Liberty with the design's port timing at its
# corner, and each mode's SDC with flow/acq.sdc (scripts/check_views.py says what and how closely). The port
# timing is taken once a corner, side by side, into VIEWS_CHECK_DIR/ref_CORNER.tsv. Files are named by absolute
# path so that a missing one is reported by the check rather than built by the flow.
# check_views_bad runs the check on copies of the views with one fault each, and each run must fail with its line.
VIEWS_DIR ?= $(BUILD_DIR)
VIEWS_CHECK_DIR ?= $(VIEWS_DIR)/check_views
VIEWS_ABS := $(abspath $(VIEWS_DIR))
VIEWS_CHECK_ABS := $(abspath $(VIEWS_CHECK_DIR))
CHECK_VIEWS := python3 scripts/check_views.py --views $(VIEWS_ABS) --ref $(VIEWS_CHECK_ABS)
.PHONY: check_views check_views_bad

define views_reference
$(VIEWS_CHECK_ABS)/ref_$(1).tsv: $(wildcard $(VIEWS_ABS)/6_final.odb $(VIEWS_ABS)/6_final_$(1).spef) \
                               scripts/check_views_timing.tcl flow/acq.sdc flow/platform.tcl
	mkdir -p $(VIEWS_CHECK_ABS)
	ACQ_DB=$(VIEWS_ABS)/6_final.odb ACQ_SPEF=$(VIEWS_ABS)/6_final_$(1).spef ACQ_CORNER=$(1) REF_OUT=$$@.new \
	$(OPENROAD) -log $(VIEWS_CHECK_ABS)/ref_$(1).log scripts/check_views_timing.tcl > /dev/null \
	  || { grep -h "CHECK VIEWS FAIL" $(VIEWS_CHECK_ABS)/ref_$(1).log || tail -5 $(VIEWS_CHECK_ABS)/ref_$(1).log; exit 1; }
	mv $$@.new $$@
endef
$(foreach corner,SS TT FF,$(eval $(call views_reference,$(corner))))

check_views: $(foreach corner,SS TT FF,$(VIEWS_CHECK_ABS)/ref_$(corner).tsv)
	$(CHECK_VIEWS) --report $(VIEWS_CHECK_ABS)/check_views.txt

# Each case: a name, the fault that tests/cases/bad_views.py puts into a copy of the views, and the line that the
# check must print.
VIEWS_BAD_CASES := \
  lef_side:"sum_valid is on the east edge, not west" \
  lef_obstruction:"no obstruction on M8" \
  lef_unparsed:"acq.lef line" \
  lib_arc:"acq_TT.lib: sum_valid setup rise: model" \
  lib_arc_missing:"acq_SS.lib: res_ready hold fall: no arc in the model" \
  lib_corner:"acq_FF.lib: nominal voltage 0.63, not the FF corner's 0.77" \
  sdc_case:"SDC shift: acq_shift.sdc has 'case scan_en 0'" \
  sdc_uncertainty:"SDC func: acq_func.sdc has 'uncertainty setup clk 20.0000'" \
  sdc_unparsed:"SDC func: unparsed in acq_func.sdc: set_clock_transition" \
  missing_lib:"missing $(VIEWS_CHECK_ABS)/bad/missing_lib/acq_FF.lib"
check_views_bad: $(foreach corner,SS TT FF,$(VIEWS_CHECK_ABS)/ref_$(corner).tsv)
	@for case in $(VIEWS_BAD_CASES); do \
	  name=$${case%%:*}; line=$${case#*:}; folder=$(VIEWS_CHECK_ABS)/bad/$$name; \
	  python3 tests/cases/bad_views.py $$name $(VIEWS_ABS) $$folder || exit 1; \
	  if python3 scripts/check_views.py --views $$folder --ref $(VIEWS_CHECK_ABS) > $$folder.log 2>&1; then \
	    echo "check_views passed the bad case $$name"; exit 1; \
	  fi; \
	  grep -qF -- "$$line" $$folder.log || { echo "check_views failed $$name without: $$line"; tail -5 $$folder.log; exit 1; }; \
	  echo "check_views fails on $$name, as it must: $$(grep -F -m1 -- "$$line" $$folder.log)"; \
	done
