# Mulgara physical flow

FLOW_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
FLOW_DEFAULT_GOAL := $(.DEFAULT_GOAL)
include $(FLOW_DIR)/config.mk

FLOW_THREADS ?= 4
FLOW_OUT ?= build/mulgara
FLOW_SCRIPTS = $(FLOW_DIR)/scripts
FLOW_LOGS = $(FLOW_OUT)/logs
export REPORTS_DIR = $(FLOW_OUT)/reports
export FLOW_SDC = constraints/mulgara_flow.sdc
FLOW_CONSTRAINTS = $(wildcard constraints/*.sdc)
FLOW_OPENROAD = openroad -no_init -exit -threads $(FLOW_THREADS)
ORFS_WORK = $(FLOW_OUT)/orfs
ORFS_RESULTS = $(ORFS_WORK)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base
ORFS_REPORTS = $(ORFS_WORK)/reports/$(PLATFORM)/$(DESIGN_NICKNAME)/base

export SYNTH_NETLIST = $(FLOW_OUT)/1_synth.v
export OUTLINE_REPORT = $(REPORTS_DIR)/outline.rpt
export UNITS_REPORT = $(REPORTS_DIR)/synth_units.rpt
FLOORPLAN_DB = $(FLOW_OUT)/2_floorplan.odb
SCAN_DB = $(FLOW_OUT)/3_scan.odb
PDN_DB = $(FLOW_OUT)/4_pdn.odb
GPL_DB = $(FLOW_OUT)/5_1_gpl.odb
PLACE_DB = $(FLOW_OUT)/5_2_place.odb
FLOORPLAN_CHECK_DB ?= $(PLACE_DB)
export LAYOUT_DEF = $(FLOW_OUT)/5_2_place.def
export LAYOUT_IMAGE = $(FLOW_OUT)/5_2_place.png

# Settings each stage depends on
SYNTH_SETTINGS = DESIGN_NAME VERILOG_FILES VERILOG_INCLUDE_DIRS VERILOG_DEFINES SYNTH_HDL_FRONTEND SYNTH_HIERARCHICAL \
    SYNTH_MINIMUM_KEEP_SIZE SYNTH_KEEP_MODULES ABC_AREA ABC_CLOCK_PERIOD_IN_PS DONT_USE_CELLS ADDITIONAL_LIBS ADDITIONAL_LEFS
FLOORPLAN_SETTINGS = FLOW_SDC CORNERS SLOW_LIB_FILES FAST_LIB_FILES REMOVE_ABC_BUFFERS CORE_UTILIZATION \
    DIE_ASPECT_RATIO CORE_MARGIN CORE_WIDTH CORE_HEIGHT MACRO_GAP MACRO_HALO MACROS_SOUTH MACROS_NORTH PINS_WEST \
    PINS_NORTH_CLOCKS PINS_NORTH PINS_SOUTH IO_PLACER_H IO_PLACER_V
SCAN_SETTINGS = FLOW_SDC SCAN_CHAINS
PDN_SETTINGS = FLOW_SDC
GPL_SETTINGS = FLOW_SDC PLACE_DENSITY MIN_ROUTING_LAYER MAX_ROUTING_LAYER
PLACE_SETTINGS = TIEHI_CELL_AND_PORT TIELO_CELL_AND_PORT TIE_MAX_FANOUT TIE_MAX_DISTANCE TREE_MIN_LOADS \
    TREE_FANOUT TREE_BUFFERS SPARE_GRID SPARE_CELLS SPARE_TIE_FANOUT SPARE_CLOCK_PORT FLOW_SDC MIN_ROUTING_LAYER \
    MAX_ROUTING_LAYER

# Stamp a stage's inputs
# A stamp holds the sha256 of the stage's inputs and its settings, and is rewritten only when they change, so that a
# stage reruns on a change of content and never on a date alone.
define flow_stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(1) && printf '%s\n' $(foreach name,$(2),'$(name)=$($(name))'); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

# Run one OpenROAD stage
define flow_stage
	@mkdir -p $(FLOW_LOGS) $(REPORTS_DIR)
	@echo "=== $(1): $(notdir $@)"
	@set -o pipefail; start=$$(date +%s); \
	    PREVIOUS_DB=$(2) STAGE_DB=$@.tmp $(FLOW_OPENROAD) $(FLOW_SCRIPTS)/$(1).tcl 2>&1 \
	    | tee $(FLOW_LOGS)/$(notdir $(basename $@)).log && \
	    echo "=== $(1): done in $$(( $$(date +%s) - start )) s"
	@mv $@.tmp $@
endef

$(FLOW_OUT)/%: SHELL := /bin/bash

.PHONY: flow-stamps
flow-stamps:

$(FLOW_OUT)/synth.stamp: flow-stamps
	$(call flow_stamp,$(VERILOG_FILES) $(wildcard $(addsuffix /*.svh,$(VERILOG_INCLUDE_DIRS))),$(SYNTH_SETTINGS))

$(FLOW_OUT)/floorplan.stamp: $(SYNTH_NETLIST) flow-stamps
	$(call flow_stamp,$(SYNTH_NETLIST) $(FLOW_SCRIPTS)/floorplan.tcl $(FLOW_SCRIPTS)/load.tcl \
	    $(FLOW_CONSTRAINTS),$(FLOORPLAN_SETTINGS))

$(FLOW_OUT)/scan.stamp: $(FLOORPLAN_DB) flow-stamps
	$(call flow_stamp,$(FLOORPLAN_DB) $(FLOW_SCRIPTS)/scan.tcl $(FLOW_SCRIPTS)/load.tcl $(FLOW_CONSTRAINTS),$(SCAN_SETTINGS))

$(FLOW_OUT)/pdn.stamp: $(SCAN_DB) flow-stamps
	$(call flow_stamp,$(SCAN_DB) $(FLOW_SCRIPTS)/pdn.tcl $(FLOW_SCRIPTS)/load.tcl,$(PDN_SETTINGS))

$(FLOW_OUT)/gpl.stamp: $(PDN_DB) flow-stamps
	$(call flow_stamp,$(PDN_DB) $(FLOW_SCRIPTS)/global_place.tcl $(FLOW_SCRIPTS)/load.tcl \
	    $(FLOW_CONSTRAINTS),$(GPL_SETTINGS))

$(FLOW_OUT)/place.stamp: $(GPL_DB) flow-stamps
	$(call flow_stamp,$(GPL_DB) $(FLOW_SCRIPTS)/place.tcl $(FLOW_SCRIPTS)/spares.tcl $(FLOW_SCRIPTS)/load.tcl \
	    $(FLOW_CONSTRAINTS),$(PLACE_SETTINGS))

$(FLOW_OUT)/image.stamp: $(PLACE_DB) flow-stamps
	$(call flow_stamp,$(LAYOUT_DEF) $(FLOW_SCRIPTS)/layout_image.py,)

# Synthesis
$(SYNTH_NETLIST): $(FLOW_OUT)/synth.stamp
	@mkdir -p $(FLOW_LOGS) $(REPORTS_DIR)
	@echo "=== synth: $(notdir $@)"
	rm -rf $(ORFS_WORK)
	set -o pipefail; start=$$(date +%s); \
	    $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(FLOW_DIR)/config.mk) \
	    WORK_HOME=$(abspath $(ORFS_WORK)) NUM_CORES=$(FLOW_THREADS) synth 2>&1 | tee $(FLOW_LOGS)/1_synth.log && \
	    echo "=== synth: done in $$(( $$(date +%s) - start )) s"
	cp $(ORFS_RESULTS)/1_2_yosys.v $@.tmp
	cp $(ORFS_REPORTS)/synth_stat.txt $(REPORTS_DIR)/synth_stat.rpt
	set -o pipefail; SYNTH_NETLIST=$@.tmp $(FLOW_OPENROAD) $(FLOW_SCRIPTS)/report_units.tcl 2>&1 | tee $(FLOW_LOGS)/1_units.log
	mv $@.tmp $@

# Floorplan, scan replacement and power grid
$(FLOORPLAN_DB): $(FLOW_OUT)/floorplan.stamp
	$(call flow_stage,floorplan,$(SYNTH_NETLIST))

$(SCAN_DB): $(FLOW_OUT)/scan.stamp
	$(call flow_stage,scan,$(FLOORPLAN_DB))

$(PDN_DB): $(FLOW_OUT)/pdn.stamp
	$(call flow_stage,pdn,$(SCAN_DB))

# Placement
$(GPL_DB): $(FLOW_OUT)/gpl.stamp
	$(call flow_stage,global_place,$(PDN_DB))

$(PLACE_DB): $(FLOW_OUT)/place.stamp
	$(call flow_stage,place,$(GPL_DB))

# Layout picture
$(LAYOUT_IMAGE): $(FLOW_OUT)/image.stamp
	klayout -zz -r $(FLOW_SCRIPTS)/layout_image.py

export LAYOUT_DEF = $(FLOW_OUT)/5_2_place.def
export LAYOUT_IMAGE = $(FLOW_OUT)/5_2_place.png

.PHONY: synth floorplan scan pdn gpl place check-floorplan test-check-floorplan
synth: $(SYNTH_NETLIST)
floorplan: $(FLOORPLAN_DB)
scan: $(SCAN_DB)
pdn: $(PDN_DB)
gpl: $(GPL_DB)
place: $(PLACE_DB) $(LAYOUT_IMAGE)

# Floorplan check
FLOORPLAN_CHECK = openroad -python -exit scripts/check_floorplan.py --floorplan $(FLOORPLAN_DB) \
    --limits signoff/mulgara.limits.toml --placed

check-floorplan: $(FLOORPLAN_DB) $(FLOORPLAN_CHECK_DB)
	$(FLOORPLAN_CHECK) $(FLOORPLAN_CHECK_DB)

# The check must fail on a database with u_raw_hist turned upright, and say why.
test-check-floorplan: $(FLOORPLAN_DB) $(FLOORPLAN_CHECK_DB)
	@mkdir -p $(FLOW_OUT)/tests
	openroad -python -exit tests/floorplan/turn_macro.py $(FLOORPLAN_CHECK_DB) $(FLOW_OUT)/tests/turned_macro.odb u_raw_hist
	@if $(FLOORPLAN_CHECK) $(FLOW_OUT)/tests/turned_macro.odb > $(FLOW_OUT)/tests/turned_macro.log 2>&1; then \
	    cat $(FLOW_OUT)/tests/turned_macro.log; echo "the check passed a turned macro"; exit 1; fi
	@grep "^FAIL" $(FLOW_OUT)/tests/turned_macro.log
	@grep -q "^FAIL  u_raw_hist/u_macro is R0, wants MX" $(FLOW_OUT)/tests/turned_macro.log
	@echo "the check failed the turned macro, as it should"
	@if FREEZE_CELL_AREA=500000 $(FLOORPLAN_CHECK) $(FLOORPLAN_CHECK_DB) > $(FLOW_OUT)/tests/small_freeze.log 2>&1; then \
	    cat $(FLOW_OUT)/tests/small_freeze.log; echo "the check passed an outline sized for other cells"; exit 1; fi
	@grep "^FAIL  starting utilization at freeze" $(FLOW_OUT)/tests/small_freeze.log
	@echo "the check failed the outline sized for other cells, as it should"

include $(FLOW_DIR)/eco_trial.mk

.DEFAULT_GOAL := $(FLOW_DEFAULT_GOAL)
