# Mulgara trial ECO

export ECO_TRIAL_DIR = build/eco_trial
ECO_FINAL_DB = $(FLOW_OUT)/6_final.odb
ECO_CHAIN_FILE = $(FLOW_OUT)/scan_chains.tsv
export ECO_SOURCE_DB = $(ECO_TRIAL_DIR)/source.odb
export ECO_SOURCE_SPEF = $(FLOW_OUT)/reports/6_final
export ECO_TRIAL_DB = $(ECO_TRIAL_DIR)/6_final.odb
export ECO_TRIAL_DEF = $(ECO_TRIAL_DIR)/6_final.def
export ECO_TRIAL_NETLIST = $(ECO_TRIAL_DIR)/6_final.v
ECO_TRIAL_GDS = $(ECO_TRIAL_DIR)/6_final.gds
ECO_DRC = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py
ECO_DRC_REPORT = $(ECO_TRIAL_DIR)/drc/6_final_$(DESIGN_NAME)_full.lyrdb
ECO_DRC_MACRO_RULES = metal1_pin_Offgrid

# Trial settings
# The trial takes the cluster nearest the middle of the core, and two flops within 60 um whose Q nets have 1 ns of
# setup slack. The load limit is the kit's Liberty fanout limit.
export ECO_TRIAL_SPARE = spare_45
export ECO_TRIAL_RADIUS = 60
export ECO_TRIAL_SLACK = 1.0
export ECO_TRIAL_FANOUT = 8

.PHONY: eco-trial eco-trial-metal eco-trial-scan eco-trial-drc test-eco-trial-metal test-eco-trial-drc
.PHONY: check-spares test-check-spares
eco-trial $(ECO_TRIAL_DIR)/% test-eco-trial-metal test-eco-trial-drc check-spares test-check-spares: SHELL := /bin/bash

# Run the trial on a copy of the final database
# The copy stays beside the trial, so that the comparison holds the trial to exactly the cells it started from.
$(ECO_TRIAL_DB): $(ECO_FINAL_DB) $(FLOW_SCRIPTS)/eco_trial.tcl
	@mkdir -p $(ECO_TRIAL_DIR)/reports
	@echo "=== eco trial: $(notdir $@)"
	cp $(ECO_FINAL_DB) $(ECO_SOURCE_DB)
	set -o pipefail; start=$$(date +%s); \
	    REPORTS_DIR=$(ECO_TRIAL_DIR)/reports ECO_TRIAL_DB=$@.tmp $(FLOW_OPENROAD) $(FLOW_SCRIPTS)/eco_trial.tcl 2>&1 \
	    | tee $(ECO_TRIAL_DIR)/eco_trial.log && \
	    echo "=== eco trial: done in $$(( $$(date +%s) - start )) s"
	mv $@.tmp $@

$(ECO_TRIAL_DEF) $(ECO_TRIAL_NETLIST): $(ECO_TRIAL_DB) ;

# Stream the trial
# The technology file finds the LEF files relative to the DEF's folder, so the trial gets one of its own.
$(ECO_TRIAL_DIR)/klayout.lyt: $(ECO_TRIAL_DB)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt --output $@ \
	    --lef-files $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) --reference-dir $(ECO_TRIAL_DIR) \
	    --map-files $(PLATFORM_DIR)/sg13g2.map

$(ECO_TRIAL_GDS): $(ECO_TRIAL_DEF) $(ECO_TRIAL_DIR)/klayout.lyt
	@echo "=== eco trial: $(notdir $@)"
	set -o pipefail; klayout -zz -rd design_name=$(DESIGN_NAME) -rd in_def=$(ECO_TRIAL_DEF) -rd in_files="$(GDS_FILES)" \
	    -rd seal_file= -rd out_file=$(basename $@).tmp.gds -rd tech_file=$(ECO_TRIAL_DIR)/klayout.lyt -rd layer_map= \
	    -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(ECO_TRIAL_DIR)/gds.log
	@if grep -q '^\[ERROR\]' $(ECO_TRIAL_DIR)/gds.log; then echo "eco trial: the merge reported errors"; exit 1; fi
	set -o pipefail; klayout -b -rd gds=$(basename $@).tmp.gds -rd def_file=$(ECO_TRIAL_DEF) -rd top=$(DESIGN_NAME) \
	    -r $(FLOW_SCRIPTS)/check_vias.py 2>&1 | tee $(ECO_TRIAL_DIR)/gds_vias.log
	mv $(basename $@).tmp.gds $@

# Check the trial
eco-trial: eco-trial-metal eco-trial-scan eco-trial-drc

eco-trial-metal: $(ECO_TRIAL_DB)
	openroad -python -exit scripts/check_metal_only.py --before $(ECO_SOURCE_DB) --after $(ECO_TRIAL_DB)

eco-trial-scan: $(ECO_TRIAL_NETLIST) $(ECO_CHAIN_FILE)
	python3 scripts/scan_shift_sim --netlist $(ECO_TRIAL_NETLIST) --chains $(ECO_CHAIN_FILE) --work $(ECO_TRIAL_DIR)/scan-sim

# Run the kit's main rules on the trial
# Density is left out, since an unfilled block cannot meet it. The deck exits with 1 on any marker, so its run counts
# as finished only when its log says that it found violations.
$(ECO_DRC_REPORT): $(ECO_TRIAL_GDS)
	@echo "=== eco trial: DRC of $(ECO_TRIAL_GDS)"
	rm -rf $(ECO_TRIAL_DIR)/drc
	set -o pipefail; $(PYTHON_EXE) $(ECO_DRC) --path $(ECO_TRIAL_GDS) --topcell $(DESIGN_NAME) \
	    --run_dir $(ECO_TRIAL_DIR)/drc --mp $(FLOW_THREADS) --disable_extra_rules --no_density 2>&1 \
	    | tee $(ECO_TRIAL_DIR)/drc.log; status=$$?; \
	    if [ $$status -ne 0 ] && ! grep -q "DRC Check Failed: Violations were detected" $(ECO_TRIAL_DIR)/drc.log; then \
	        echo "eco trial: the DRC run did not finish"; exit 1; fi
	test -s $@

# Judge the markers
# The kit's SRAM layouts draw their Metal1 pin shapes 1 nm off the 5 nm grid and break metal1_pin_Offgrid on their
# own, so that rule's markers inside an SRAM are set aside and counted. Every other marker fails the trial.
eco-trial-drc: $(ECO_DRC_REPORT) $(ECO_TRIAL_DB)
	openroad -python -exit scripts/drc_markers.py --report $(ECO_DRC_REPORT) --database $(ECO_TRIAL_DB) \
	    --macro-rules $(ECO_DRC_MACRO_RULES)

# The marker check must fail on a marker moved into the core.
test-eco-trial-drc: $(ECO_DRC_REPORT) $(ECO_TRIAL_DB)
	bash tests/eco/stray_marker.sh $(ECO_DRC_REPORT) $(ECO_TRIAL_DB) $(ECO_TRIAL_DIR)/stray $(ECO_DRC_MACRO_RULES)

# The comparison must fail on a trial with one cell moved and one added.
test-eco-trial-metal: $(ECO_TRIAL_DB)
	bash tests/eco/moved_cell.sh $(ECO_SOURCE_DB) $(ECO_TRIAL_DB) $(ECO_TRIAL_DIR)/moved

# Spare cells
SPARES_CHECK_DB ?= $(ECO_FINAL_DB)

check-spares: $(SPARES_CHECK_DB) $(ECO_CHAIN_FILE)
	openroad -python -exit scripts/check_spares.py --database $(SPARES_CHECK_DB) --chains $(ECO_CHAIN_FILE)

# The check must fail on an untied spare gate and on a spare flop missing from the chain table.
test-check-spares: $(SPARES_CHECK_DB) $(ECO_CHAIN_FILE)
	bash tests/spares/broken_spares.sh $(SPARES_CHECK_DB) $(ECO_CHAIN_FILE) build/spares-broken

# List the spare cells and their places for the integration notes
SPARE_LIST_OUT ?= build/spares.tsv

.PHONY: spare-list
spare-list: $(ECO_FINAL_DB)
	SPARE_LIST_DB=$(ECO_FINAL_DB) SPARE_LIST_OUT=$(SPARE_LIST_OUT) openroad -no_init -exit scripts/spare_list.tcl
