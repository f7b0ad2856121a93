# Register file unit testbench

REGISTERS_DIR ?= build/registers
REGISTERS_CLEAR_WINS_DIR ?= build/registers-clear-wins
REGISTERS_BENCH = tests/registers/registers_tb.sv
REGISTERS_MODULES = mulgara_registers.sv mulgara_clock_gate.sv
REGISTERS_CELL = tb/sg13g2_slgcp_1.sv
REGISTERS_SUMMARY = ^registers: [1-9][0-9]* checks,

# Build and run the testbench on the RTL in $(1), logging to $(2)
# The time-out catches a zero-delay loop, which the testbench's own watchdog cannot.
define registers_run
	iverilog -g2012 -I $(1) -s registers_tb -o $(2)/registers.vvp $(REGISTERS_BENCH) $(REGISTERS_CELL) \
	    $(addprefix $(1)/,$(REGISTERS_MODULES)) > $(2)/build.log 2>&1 || { cat $(2)/build.log; exit 1; }
	set -o pipefail; timeout 60 vvp -n $(2)/registers.vvp | tee $(2)/registers.log
endef

.PHONY: test-registers test-registers-clear-wins
test-registers test-registers-clear-wins: SHELL := /bin/bash

# Every check must pass on the release 1.2 register file
test-registers: $(ECO_SRC)/design.json
	@mkdir -p $(REGISTERS_DIR)
	$(call registers_run,$(ECO_SRC)/rtl,$(REGISTERS_DIR))
	@tail -n 1 $(REGISTERS_DIR)/registers.log | grep -Eq '$(REGISTERS_SUMMARY) 0 failed$$' \
	    || { echo "test-registers: FAIL"; exit 1; }
	@echo "test-registers: PASS"

# The same testbench must build, run to its summary and report failed checks where the clear wins.
# The run's own exit status is ignored here, and the summary line alone decides.
test-registers-clear-wins: $(ECO_SRC)/design.json
	@rm -rf $(REGISTERS_CLEAR_WINS_DIR)
	@mkdir -p $(REGISTERS_CLEAR_WINS_DIR)/rtl
	cp $(ECO_SRC)/rtl/*.sv $(ECO_SRC)/rtl/*.svh $(REGISTERS_CLEAR_WINS_DIR)/rtl/
	python3 tests/registers/clear_wins.py $(ECO_SRC)/rtl/mulgara_registers.sv \
	    $(REGISTERS_CLEAR_WINS_DIR)/rtl/mulgara_registers.sv
	$(call registers_run,$(REGISTERS_CLEAR_WINS_DIR)/rtl,$(REGISTERS_CLEAR_WINS_DIR)) || true
	@tail -n 1 $(REGISTERS_CLEAR_WINS_DIR)/registers.log | grep -Eq '$(REGISTERS_SUMMARY) [1-9][0-9]* failed$$' \
	    || { echo "test-registers-clear-wins: FAIL, the clear won unnoticed or the run did not complete"; exit 1; }
	@echo "test-registers-clear-wins: PASS, the clear-wins copy was caught"
