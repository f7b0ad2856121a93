# Tap update unit testbench

TAP_UPDATE_DIR ?= build/tap_update
TAP_UPDATE_MUTANT_DIR ?= build/tap_update-mutant
TAP_UPDATE_BENCH = tests/tap_update/tap_update_tb.sv
TAP_UPDATE_MODULES = mulgara_tap_update.sv mulgara_tap_step.sv mulgara_clock_gate.sv
TAP_UPDATE_CELL = tb/sg13g2_slgcp_1.sv
TAP_UPDATE_SUMMARY = ^tap update: [1-9][0-9]* checks,

# Build and run the testbench on the RTL in $(1), logging to $(2)
define tap_update_run
	iverilog -g2012 -I $(1) -s tap_update_tb -o $(2)/tap_update.vvp $(TAP_UPDATE_BENCH) $(TAP_UPDATE_CELL) \
	    $(addprefix $(1)/,$(TAP_UPDATE_MODULES)) > $(2)/build.log 2>&1 || { cat $(2)/build.log; exit 1; }
	set -o pipefail; vvp -n $(2)/tap_update.vvp | tee $(2)/tap_update.log
endef

.PHONY: test-tap-update test-tap-update-mutant
test-tap-update test-tap-update-mutant: SHELL := /bin/bash

# Every directed check must pass on the committed RTL
test-tap-update:
	@mkdir -p $(TAP_UPDATE_DIR)
	$(call tap_update_run,rtl,$(TAP_UPDATE_DIR))
	@tail -n 1 $(TAP_UPDATE_DIR)/tap_update.log | grep -Eq '$(TAP_UPDATE_SUMMARY) 0 failed$$' \
	    || { echo "test-tap-update: FAIL"; exit 1; }
	@echo "test-tap-update: PASS"

# The same testbench must build, run to its summary and report failed checks on the weight mutant.
# The run's own exit status is ignored here, and the summary line alone decides.
test-tap-update-mutant:
	@rm -rf $(TAP_UPDATE_MUTANT_DIR)
	@mkdir -p $(TAP_UPDATE_MUTANT_DIR)/rtl
	cp rtl/*.sv rtl/*.svh $(TAP_UPDATE_MUTANT_DIR)/rtl/
	python3 tests/tap_update/mutate.py rtl/mulgara_tap_update.sv $(TAP_UPDATE_MUTANT_DIR)/rtl/mulgara_tap_update.sv
	@echo "test-tap-update-mutant: the bench runs on a mutant of the tap update, so the FAIL lines and the failed count" \
	    "below are the expected outcome"
	$(call tap_update_run,$(TAP_UPDATE_MUTANT_DIR)/rtl,$(TAP_UPDATE_MUTANT_DIR)) || true
	@tail -n 1 $(TAP_UPDATE_MUTANT_DIR)/tap_update.log | grep -Eq '$(TAP_UPDATE_SUMMARY) [1-9][0-9]* failed$$' \
	    || { echo "test-tap-update-mutant: FAIL, the mutant survived or the run did not complete"; exit 1; }
	@echo "test-tap-update-mutant: PASS, the mutant was caught"
