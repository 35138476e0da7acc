SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

BUILD := $(abspath ../../build/formal)
RTL := $(wildcard ../../rtl/*.sv)

# COPIES OF THE RTL
# Miters read a copy whose module names end in _mutant, the unit rules a copy with the names as in
# rtl/. Both read clock gates as enables, as mutate.py explains.
RENAMED := design result_out_mask result_out_polarity survivor_ready_reset fetch_word_count \
	fetch_word_done wipe_last_word wipe_bank_busy sum_in_owner
KEPT := design traceback_busy traceback_length survivor_length sum_in_short

$(BUILD)/mutants/%/made: mutate.py $(RTL)
	rm -rf $(@D)
	python3 mutate.py $* $(@D) --gates-as-enables
	touch $@

$(BUILD)/copies/%/made: mutate.py $(RTL)
	rm -rf $(@D)
	python3 mutate.py $* $(@D) --keep-names --gates-as-enables
	touch $@

COPIES := $(RENAMED:%=$(BUILD)/mutants/%/made) $(KEPT:%=$(BUILD)/copies/%/made)

# PROOFS
# Each task is FILE/TASK of a .sby file here. sby ends with status 0 only when the task's result is
# the one it expects: PASS for a survivor or a rule, FAIL for a mutant that a bench run kills. An
# undecided proof or one past its timeout ends the run.
TASKS := result/mask result/polarity \
	wipe/last_word wipe/bank_busy \
	trace_rules/window trace_rules/bits trace_rules/window_busy trace_rules/bits_busy \
	trace_rules/bits_length trace_rules/rule_length \
	length_rules/sum_in length_rules/survivor length_rules/sum_in_short length_rules/survivor_length \
	survivor/ready_reset survivor/word_count survivor/word_done \
	sum_in/ready_reset sum_in/owner

.PHONY: all clean
all: $(TASKS:%=$(BUILD)/%.done)
	@echo "mutant proofs: all $(words $(TASKS)) tasks ended as expected"

$(BUILD)/%.done: $(COPIES) $(wildcard *.sv) $(wildcard *.sby)
	@mkdir -p $(@D)
	@file=$(firstword $(subst /, ,$*)); task=$(lastword $(subst /, ,$*)); \
	if env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL sby -f -d $(BUILD)/$${file}_$${task} $${file}.sby $${task} > $(BUILD)/$${file}_$${task}.log 2>&1; then \
	  grep -h "summary: Elapsed clock\|DONE" $(BUILD)/$${file}_$${task}.log | sed "s/^SBY *[0-9:]* //"; \
	else \
	  tail -20 $(BUILD)/$${file}_$${task}.log; echo "mutant proofs: $* did not end as expected"; exit 1; \
	fi
	@touch $@

clean:
	rm -rf $(BUILD)
