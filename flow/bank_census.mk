# Register bank census

BANK_CENSUS_OUT = build/bank_census
BANK_CENSUS = python3 scripts/bank_census/bank_census.py --out $(BANK_CENSUS_OUT)
BANK_CENSUS_LOG = $(BANK_CENSUS_OUT)/bench/workload.log
BANK_CENSUS_SYNTH ?= $(SYNTH_NETLIST)

.PHONY: bank-census test-bank-census

# List the banks, bind a probe to each, run the workload and tabulate
bank-census:
	$(BANK_CENSUS) probes
	$(call bench_build,$(BANK_CENSUS_OUT)/bench,$(BANK_CENSUS_OUT)/bank_census_probes.sv)
	@echo "running the workload with the probes bound"
	$(BANK_CENSUS_OUT)/bench/obj/bench +verilator+seed+1 +test=workload +period_ns=$(BENCH_PERIOD) \
		< /dev/null > $(BANK_CENSUS_LOG) 2>&1
	$(BANK_CENSUS) table --log $(BANK_CENSUS_LOG) --command "make bank-census" \
		$(if $(wildcard $(BANK_CENSUS_SYNTH)),--synth $(BANK_CENSUS_SYNTH))
	@cat $(BANK_CENSUS_OUT)/summary.txt

# Show that a probe count matching no bank is refused
test-bank-census:
	tests/bank_census/stray_probe.sh $(BANK_CENSUS_OUT)
