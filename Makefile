# Mulgara-EC build

SHELL := /bin/bash
THREADS ?= 8
FLOW_THREADS ?= $(THREADS)

.DEFAULT_GOAL := all

include flow/flow.mk
include flow/backend.mk
include flow/views_check.mk
include flow/correlation.mk
include tb/bench.mk
include flow/bank_census.mk
include flow/census.mk
include flow/booth.mk
include tb/mutants.mk
include flow/tap_update.mk
include flow/eco_source.mk
include flow/registers.mk
include flow/eco.mk
include flow/reset_crossing.mk

SIGNOFF = signoff run signoff/mulgara.toml -j $(THREADS)
CHECK_LOG = build/checks

.PHONY: all ci ci-function ci-eco-function ci-flow ci-early signoff signoff-run own-checks eco-own-checks

# Everything from the RTL to GDS and the hand-off views
all: views

# Checks of every landing
CI_TARGETS = ci-function ci-eco-function ci-flow ci-early check-floorplan test-check-floorplan test-tap-update \
    test-tap-update-mutant test-registers test-registers-clear-wins

ci:
	@mkdir -p $(CHECK_LOG)
	@set -o pipefail; passed=0; failed=0; \
	for target in $(CI_TARGETS); do \
	    echo "=== $$target"; \
	    if $(MAKE) --no-print-directory $$target FLOORPLAN_CHECK_DB=$(GPL_DB) 2>&1 | tee $(CHECK_LOG)/$$target.log; then \
	        passed=$$((passed + 1)); echo "=== $$target: PASS"; \
	    else \
	        failed=$$((failed + 1)); echo "=== $$target: FAIL"; \
	    fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Signoff reports PARTIAL on success here, FAIL otherwise
ci-function:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff-ci

# The same checks of the release 1.2 sources, patched from the committed ones
ci-eco-function: $(ECO_SRC)/design.json
	$(ECO_SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff-eco-ci

ci-flow: gpl

ci-early: $(GPL_DB)
	$(SIGNOFF) --early $(GPL_DB) --out build/signoff-early

# Full sign-off from a clean checkout: every stage, the command, and the project's own checks
# Release 1.1's database is built and signed off first, and the release 1.2 ECO is made on it and signed off by its
# own configuration. The own checks run whatever the command's verdict, and the target fails if any step failed.
signoff: views
	status=0; $(MAKE) --no-print-directory tool-fingerprint || status=1; \
	    $(MAKE) --no-print-directory signoff-run || status=1; \
	    $(MAKE) --no-print-directory -k own-checks || status=1; \
	    $(MAKE) --no-print-directory signoff-eco-run || status=1; \
	    $(MAKE) --no-print-directory -k eco-own-checks || status=1; exit $$status

signoff-run:
	$(SIGNOFF) --out build/signoff/mulgara

# Own checks of the release 1.2 ECO, on its database, netlist and views
eco-own-checks: $(ALARM_ECO_NETLIST) $(ECO_VIEWS_DIR)/mulgara.pins
	status=0; \
	$(MAKE) --no-print-directory -k SCAN_SIM_NETLIST=$(ALARM_ECO_NETLIST) scan-sim test-scan-sim || status=1; \
	$(MAKE) --no-print-directory -k CLOCK_REPORT_DB=$(ALARM_ECO_DB) REPORTS_DIR=$(ECO_REPORTS) clock-report || status=1; \
	$(MAKE) --no-print-directory -k VIEWS_DIR=$(ECO_VIEWS_DIR) check-views test-check-views || status=1; \
	$(MAKE) --no-print-directory -k CORRELATION_VIEWS=$(ECO_VIEWS_DIR) CORRELATION_DB=$(ALARM_ECO_DB) \
	    CORRELATION_OUT=build/eco/correlation model-correlation || status=1; \
	$(MAKE) --no-print-directory -k RESET_CROSSING_DB=$(ALARM_ECO_DB) RESET_CROSSING_VIEWS=$(ECO_VIEWS_DIR) \
	    RESET_CROSSING_OUT=build/eco/reset_crossing reset-crossing test-reset-crossing || status=1; \
	$(MAKE) --no-print-directory -k eco-spare-list eco-image check-eco-views test-check-eco-views test-base-digest \
	    test-registers test-registers-clear-wins || status=1; \
	exit $$status

own-checks: check-utilization scan-sim test-scan-sim clock-report check-current test-check-current xcheck test-xcheck \
    check-views test-check-views model-correlation test-model-correlation prove-mutants test-prove-mutants \
    test-tap-update test-tap-update-mutant test-extraction
