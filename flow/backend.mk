# Mulgara back-end flow

STITCH_DB = $(FLOW_OUT)/5_3_stitch.odb
CTS_DB = $(FLOW_OUT)/5_4_cts.odb
GRT_DB = $(FLOW_OUT)/5_5_grt.odb
ROUTE_DB = $(FLOW_OUT)/5_6_route.odb
REPAIR_DB = $(FLOW_OUT)/5_7_repair.odb
TRIM_DB = $(FLOW_OUT)/5_8_trim.odb
ECO_DB = $(FLOW_OUT)/5_9_eco.odb
FINAL_DB = $(FLOW_OUT)/6_final.odb
FINAL_GDS = $(FLOW_OUT)/6_final.gds
export FINAL_DEF = $(FLOW_OUT)/6_final.def
export FINAL_NETLIST = $(FLOW_OUT)/6_final.v
export SCAN_CHAIN_FILE = $(FLOW_OUT)/scan_chains.tsv
export STITCH_NETLIST = $(FLOW_OUT)/5_3_stitch.v
export ROUTE_SPEF_PREFIX = $(FLOW_OUT)/5_6_route
export VIEWS_DIR = build/views
VIEW_MODES = func shift
BACKEND_UTIL = $(FLOW_SCRIPTS)/backend_util.tcl $(FLOW_SCRIPTS)/load.tcl
ROUTE_UTIL = $(FLOW_SCRIPTS)/route_util.tcl $(BACKEND_UTIL)

# Scan stitching
export STITCH_ASYNC_PORTS = rst_n aresetn
export STITCH_LOCKUP_CELL = sg13g2_dllrq_1
export STITCH_TIE_CELL = sg13g2_tiehi
export STITCH_BUFFER_CELL = sg13g2_buf_2

# Clock tree
# The kit's fanout limit of 8 binds the tree too, so no cluster may hold more than 8 sinks. The tree builder puts its
# root cell at the top of every tree, gated ones too, and uses it for the delay buffers that balance the gated branches:
# in r12, 80 sg13g2_buf_16 delay buffers on ungated branches took 1.75 mW. sg13g2_buf_8 serves as the root and halves
# their power at the tree stage (r13's census).
export CTS_BUF_LIST = sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8
export CTS_ROOT_BUF = sg13g2_buf_8
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60
export CTS_LEAF_CELL = sg13g2_buf_4
export CTS_BUF_DISTANCE = 100
export CTS_BALANCE_CELL = sg13g2_buf_8
export CTS_BALANCE_SPACING = 200
export CTS_DELAY_CELL = sg13g2_buf_2
# Release 1.0's mean insertion delays at the tree stage, in ns at the slow and fast corners. Routing and extraction
# took them to clk 2.626 and 1.116 ns, aclk 2.555 and 1.049 ns (ROUTE_INSERTION_TARGETS below).
export CTS_INSERTION_TARGETS = clk {2.960 1.452} aclk {2.856 1.365}
export SETUP_SLACK_MARGIN = 0.0
export HOLD_SLACK_MARGIN = 0.1

# Global route
# Metal2 carries the pin access and crowds first, so it gives up the most capacity.
export GRT_LAYER_ADJUSTMENTS = Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export ANTENNA_CELL = sg13g2_antennanp
export ANTENNA_ITERATIONS = 5

# Detailed route and repair
export DRT_ANTENNA_ROUNDS = 3
export ECO_BUFFER_CELL = sg13g2_buf_4
# SRAM read-data nets are buffered above 90% of the macros' 64 fF output limit.
export ROUTE_MACRO_CAP_FF = 57.6
# Release 1.0's mean insertion delays on the extracted design, in ns at the slow and fast corners, from the clock
# report of r09's database rebuilt from its commit and extracted with each corner's own factor. The integration notes
# of 1.0 gave 1.091 and 1.021 ns at the fast corner, where the extraction had scaled the fast capacitance twice. The
# root trim brings each tree to them at its port. It can take out the delay cells there or resize the last one kept,
# and can add one of the chain cells at the port.
export ROUTE_INSERTION_TARGETS = clk {2.626 1.116} aclk {2.555 1.049}
export ROUTE_TRIM_CELLS = sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export ROUTE_TRIM_CHAIN_CELLS = sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4
# The trim works in rounds, each on a new extraction, until every tree is within the band at both corners.
export ROUTE_TRIM_ROUNDS = 3
export ROUTE_TRIM_BAND = 0.010
# The route ECO repairs what is left above these margins, in ns, so that its own new wires keep the slack positive.
export ECO_SETUP_MARGIN = 0.05
export ECO_HOLD_MARGIN = 0.05

# Finish
# Decap cells break the kit's Metal1 rules, so only plain fill goes in.
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
export RCX_RULES = $(PLATFORM_DIR)/IHP_rcx_patterns.rules
# The kit's extraction rules are nominal. The slow corner takes maximum and the fast corner minimum capacitance, 12%
# either side of nominal.
export RCX_CAP_FACTOR_SLOW = 1.12
export RCX_CAP_FACTOR_FAST = 0.88
export GDS_FILES = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(ADDITIONAL_GDS)
# The SRAM views hold empty bit-cell placeholders, which the merge must accept.
export GDS_ALLOW_EMPTY = RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

STITCH_SETTINGS = FLOW_SDC SCAN_CHAINS STITCH_ASYNC_PORTS STITCH_LOCKUP_CELL STITCH_TIE_CELL STITCH_BUFFER_CELL \
    MIN_ROUTING_LAYER MAX_ROUTING_LAYER
CTS_SETTINGS = FLOW_SDC CTS_BUF_LIST CTS_ROOT_BUF CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_BUF_DISTANCE \
    CTS_BALANCE_CELL CTS_BALANCE_SPACING CTS_LEAF_CELL CTS_DELAY_CELL CTS_INSERTION_TARGETS SETUP_SLACK_MARGIN \
    HOLD_SLACK_MARGIN MIN_ROUTING_LAYER MAX_ROUTING_LAYER
GRT_SETTINGS = FLOW_SDC GRT_LAYER_ADJUSTMENTS SLEW_MARGIN CAP_MARGIN ANTENNA_CELL ANTENNA_ITERATIONS \
    SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN MIN_ROUTING_LAYER MAX_ROUTING_LAYER
ROUTE_SETTINGS = FLOW_SDC ANTENNA_CELL DRT_ANTENNA_ROUNDS MIN_ROUTING_LAYER MAX_ROUTING_LAYER RCX_RULES \
    RCX_CAP_FACTOR_SLOW RCX_CAP_FACTOR_FAST
REPAIR_SETTINGS = FLOW_SDC ECO_BUFFER_CELL ROUTE_MACRO_CAP_FF ANTENNA_CELL DRT_ANTENNA_ROUNDS SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN \
    GRT_LAYER_ADJUSTMENTS MIN_ROUTING_LAYER MAX_ROUTING_LAYER RCX_RULES RCX_CAP_FACTOR_SLOW RCX_CAP_FACTOR_FAST
TRIM_SETTINGS = FLOW_SDC ROUTE_INSERTION_TARGETS ROUTE_TRIM_CELLS ROUTE_TRIM_CHAIN_CELLS ROUTE_TRIM_ROUNDS \
    ROUTE_TRIM_BAND ANTENNA_CELL DRT_ANTENNA_ROUNDS RCX_RULES RCX_CAP_FACTOR_SLOW RCX_CAP_FACTOR_FAST \
    GRT_LAYER_ADJUSTMENTS MIN_ROUTING_LAYER MAX_ROUTING_LAYER
ECO_SETTINGS = FLOW_SDC ECO_SETUP_MARGIN ECO_HOLD_MARGIN ANTENNA_CELL DRT_ANTENNA_ROUNDS GRT_LAYER_ADJUSTMENTS \
    MIN_ROUTING_LAYER MAX_ROUTING_LAYER RCX_RULES RCX_CAP_FACTOR_SLOW RCX_CAP_FACTOR_FAST ECO_BUFFER_CELL \
    ROUTE_MACRO_CAP_FF
FINISH_SETTINGS = FLOW_SDC FILL_CELLS RCX_RULES RCX_CAP_FACTOR_SLOW RCX_CAP_FACTOR_FAST ROUTE_INSERTION_TARGETS
GDS_SETTINGS = GDS_FILES GDS_ALLOW_EMPTY
VIEWS_SETTINGS = RCX_RULES RCX_CAP_FACTOR_SLOW RCX_CAP_FACTOR_FAST CORNERS VIEW_MODES

$(VIEWS_DIR)/%: SHELL := /bin/bash
scan-sim test-scan-sim clock-report check-current test-check-current xcheck xcheck-netlist test-xcheck \
    test-gds-vias test-extraction: SHELL := /bin/bash

# Stage stamps
$(FLOW_OUT)/stitch.stamp: $(PLACE_DB) flow-stamps
	$(call flow_stamp,$(PLACE_DB) $(FLOW_SCRIPTS)/stitch.tcl $(BACKEND_UTIL) $(FLOW_CONSTRAINTS),$(STITCH_SETTINGS))

$(FLOW_OUT)/cts.stamp: $(STITCH_DB) flow-stamps
	$(call flow_stamp,$(STITCH_DB) $(FLOW_SCRIPTS)/cts.tcl $(BACKEND_UTIL) $(FLOW_CONSTRAINTS),$(CTS_SETTINGS))

$(FLOW_OUT)/grt.stamp: $(CTS_DB) flow-stamps
	$(call flow_stamp,$(CTS_DB) $(FLOW_SCRIPTS)/global_route.tcl $(BACKEND_UTIL) $(FLOW_CONSTRAINTS),$(GRT_SETTINGS))

$(FLOW_OUT)/route.stamp: $(GRT_DB) flow-stamps
	$(call flow_stamp,$(GRT_DB) $(FLOW_SCRIPTS)/detail_route.tcl $(ROUTE_UTIL) $(FLOW_CONSTRAINTS),$(ROUTE_SETTINGS))

$(FLOW_OUT)/repair.stamp: $(ROUTE_DB) flow-stamps
	$(call flow_stamp,$(ROUTE_DB) $(FLOW_SCRIPTS)/repair_route.tcl $(ROUTE_UTIL) $(FLOW_CONSTRAINTS),$(REPAIR_SETTINGS))

$(FLOW_OUT)/trim.stamp: $(REPAIR_DB) flow-stamps
	$(call flow_stamp,$(REPAIR_DB) $(FLOW_SCRIPTS)/trim.tcl $(ROUTE_UTIL) $(FLOW_CONSTRAINTS),$(TRIM_SETTINGS))

$(FLOW_OUT)/eco.stamp: $(TRIM_DB) flow-stamps
	$(call flow_stamp,$(TRIM_DB) $(FLOW_SCRIPTS)/eco.tcl $(FLOW_SCRIPTS)/extract.tcl $(ROUTE_UTIL) \
	    $(FLOW_CONSTRAINTS),$(ECO_SETTINGS))

$(FLOW_OUT)/finish.stamp: $(ECO_DB) flow-stamps
	$(call flow_stamp,$(ECO_DB) $(FLOW_SCRIPTS)/finish.tcl $(ROUTE_UTIL) $(FLOW_CONSTRAINTS),$(FINISH_SETTINGS))

$(FLOW_OUT)/gds.stamp: $(FINAL_DB) flow-stamps
	$(call flow_stamp,$(FINAL_DEF) $(FLOW_SCRIPTS)/check_vias.py $(PLATFORM_DIR)/sg13g2.lyt,$(GDS_SETTINGS))

$(VIEWS_DIR)/views.stamp: $(FINAL_GDS) flow-stamps
	$(call flow_stamp,$(FINAL_DB) $(FINAL_GDS) $(FLOW_SCRIPTS)/views.tcl $(FLOW_SCRIPTS)/views_corner.tcl \
	    $(FLOW_SCRIPTS)/views_sdc.tcl $(BACKEND_UTIL) $(FLOW_CONSTRAINTS),$(VIEWS_SETTINGS))

# Scan stitching and clock tree
$(STITCH_DB): $(FLOW_OUT)/stitch.stamp
	$(call flow_stage,stitch,$(PLACE_DB))

$(SCAN_CHAIN_FILE) $(STITCH_NETLIST): $(STITCH_DB) ;

$(CTS_DB): $(FLOW_OUT)/cts.stamp
	$(call flow_stage,cts,$(STITCH_DB))

# Routing
$(GRT_DB): $(FLOW_OUT)/grt.stamp
	$(call flow_stage,global_route,$(CTS_DB))

$(ROUTE_DB): $(FLOW_OUT)/route.stamp
	$(call flow_stage,detail_route,$(GRT_DB))

$(REPAIR_DB): $(FLOW_OUT)/repair.stamp
	$(call flow_stage,repair_route,$(ROUTE_DB))

# The root trim runs in rounds, each a session of its own, until a round makes no edit
$(TRIM_DB): $(FLOW_OUT)/trim.stamp
	@mkdir -p $(FLOW_LOGS) $(REPORTS_DIR)
	@echo "=== trim: $(notdir $@)"
	@set -o pipefail; start=$$(date +%s); previous=$(REPAIR_DB); \
	    for round in $$(seq 1 $(ROUTE_TRIM_ROUNDS)); do \
	        rm -f $@.round$$round $@.round$$round.done; \
	        TRIM_ROUND=$$round PREVIOUS_DB=$$previous STAGE_DB=$@.round$$round $(FLOW_OPENROAD) \
	            $(FLOW_SCRIPTS)/trim.tcl 2>&1 | tee $(FLOW_LOGS)/5_8_trim_round$$round.log || exit 1; \
	        previous=$@.round$$round; \
	        if [ -e $@.round$$round.done ]; then break; fi; \
	    done; \
	    cp $$previous $@.tmp && echo "=== trim: done in $$(( $$(date +%s) - start )) s"
	@mv $@.tmp $@

# The route ECO extracts the trimmed database in a session of its own and then repairs in another
$(ECO_DB): $(FLOW_OUT)/eco.stamp
	@mkdir -p $(FLOW_LOGS) $(REPORTS_DIR)
	set -o pipefail; PREVIOUS_DB=$(TRIM_DB) EXTRACT_PREFIX=$(REPORTS_DIR)/5_9_eco_before $(FLOW_OPENROAD) \
	    $(FLOW_SCRIPTS)/extract.tcl 2>&1 | tee $(FLOW_LOGS)/5_9_eco_extract.log
	$(call flow_stage,eco,$(TRIM_DB))

# Fill, final database and GDS
$(FINAL_DB): $(FLOW_OUT)/finish.stamp
	$(call flow_stage,finish,$(ECO_DB))

$(FINAL_DEF) $(FINAL_NETLIST): $(FINAL_DB) ;

# The layout tool finds the LEF files relative to the DEF's folder, and a DEF read from elsewhere loses its vias
# with only a warning, so the technology file is written for the folder that holds the DEF.
$(FLOW_OUT)/klayout.lyt: $(FLOW_OUT)/gds.stamp
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt --output $@ \
	    --lef-files $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) --reference-dir $(dir $(FINAL_DEF)) \
	    --map-files $(PLATFORM_DIR)/sg13g2.map

$(FINAL_GDS): $(FLOW_OUT)/gds.stamp $(FLOW_OUT)/klayout.lyt
	@echo "=== gds: $(notdir $@)"
	set -o pipefail; klayout -zz -rd design_name=$(DESIGN_NAME) -rd in_def=$(FINAL_DEF) -rd in_files="$(GDS_FILES)" \
	    -rd seal_file= -rd out_file=$(basename $@).tmp.gds -rd tech_file=$(FLOW_OUT)/klayout.lyt -rd layer_map= \
	    -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(FLOW_LOGS)/6_gds.log
	@if grep -q '^\[ERROR\]' $(FLOW_LOGS)/6_gds.log; then echo "gds: the merge reported errors"; exit 1; fi
	set -o pipefail; klayout -b -rd gds=$(basename $@).tmp.gds -rd def_file=$(FINAL_DEF) -rd top=$(DESIGN_NAME) \
	    -r $(FLOW_SCRIPTS)/check_vias.py 2>&1 | tee $(FLOW_LOGS)/6_gds_vias.log
	mv $(basename $@).tmp.gds $@

# Hand-off views
# Each corner's timing model is written in a session of its own, since a session with both corners loaded gives the
# fast model the slow corner's clock-to-output.
$(VIEWS_DIR)/mulgara.pins: $(VIEWS_DIR)/views.stamp
	@mkdir -p $(VIEWS_DIR) $(FLOW_LOGS)
	@for corner in $(CORNERS); do \
	    echo "=== views: $$corner corner"; \
	    FINAL_DB=$(FINAL_DB) CORNERS=$$corner VIEW_CORNER=$$corner $(FLOW_OPENROAD) $(FLOW_SCRIPTS)/views_corner.tcl \
	        > $(FLOW_LOGS)/7_views_$$corner.log 2>&1 || { tail -20 $(FLOW_LOGS)/7_views_$$corner.log; exit 1; }; \
	done
	@for mode in $(VIEW_MODES); do \
	    echo "=== views: $$mode mode"; \
	    FINAL_DB=$(FINAL_DB) VIEW_MODE=$$mode $(FLOW_OPENROAD) $(FLOW_SCRIPTS)/views_sdc.tcl \
	        > $(FLOW_LOGS)/7_views_$$mode.log 2>&1 || { tail -20 $(FLOW_LOGS)/7_views_$$mode.log; exit 1; }; \
	done
	@echo "=== views: layout, abstract, netlist and pins"
	set -o pipefail; FINAL_DB=$(FINAL_DB) FINAL_GDS=$(FINAL_GDS) $(FLOW_OPENROAD) $(FLOW_SCRIPTS)/views.tcl 2>&1 \
	    | tee $(FLOW_LOGS)/7_views.log

.PHONY: stitch cts grt route route-repair trim eco finish gds views backend
stitch: $(STITCH_DB)
cts: $(CTS_DB)
grt: $(GRT_DB)
route: $(ROUTE_DB)
route-repair: $(REPAIR_DB)
trim: $(TRIM_DB)
eco: $(ECO_DB)
finish: $(FINAL_DB)
gds: $(FINAL_GDS)
views: $(VIEWS_DIR)/mulgara.pins
backend: views

# Project checks
SCAN_SIM_NETLIST ?= $(FINAL_NETLIST)
CLOCK_REPORT_DB ?= $(FINAL_DB)
SIGNOFF_IR_DIR ?= build/signoff/mulgara/ir

.PHONY: scan-sim test-scan-sim clock-report check-utilization check-current test-check-current test-extraction
.PHONY: xcheck xcheck-netlist test-xcheck test-gds-vias backend-tests
scan-sim: $(SCAN_SIM_NETLIST) $(SCAN_CHAIN_FILE)
	python3 scripts/scan_shift_sim --netlist $(SCAN_SIM_NETLIST) --chains $(SCAN_CHAIN_FILE) --work build/scan-sim

test-scan-sim: $(SCAN_SIM_NETLIST) $(SCAN_CHAIN_FILE)
	bash tests/scan/broken_chain.sh $(SCAN_SIM_NETLIST) $(SCAN_CHAIN_FILE) build/scan-sim-broken

# The floorplan check holds the starting utilization to its target among its other items, so this runs it.
check-utilization: check-floorplan

clock-report: $(CLOCK_REPORT_DB)
	@mkdir -p $(REPORTS_DIR)
	set -o pipefail; CLOCK_REPORT_DB=$(CLOCK_REPORT_DB) $(FLOW_OPENROAD) scripts/clock_report.tcl 2>&1 \
	    | tee $(REPORTS_DIR)/clock_report.rpt

test-gds-vias: $(FINAL_GDS)
	bash tests/gds/lost_vias.sh $(FINAL_DEF) build/gds-lost-vias

# Extracts the final database as the flow does and checks each corner's capacitance against its factor
test-extraction: $(FINAL_DB)
	set -o pipefail; FINAL_DB=$(FINAL_DB) EXTRACTION_TEST_DIR=build/extraction-test $(FLOW_OPENROAD) \
	    tests/extraction/extraction_test.tcl 2>&1 | tee build/extraction-test.log

check-current:
	python3 scripts/current_density.py --lef $(TECH_LEF) --def $(FINAL_DEF) $(SIGNOFF_IR_DIR)/VDD.current.csv \
	    $(SIGNOFF_IR_DIR)/VSS.current.csv

test-check-current:
	bash tests/current/over_limit.sh $(TECH_LEF)

xcheck:
	python3 scripts/xcheck --rtl design.json --work build/xcheck

xcheck-netlist: $(FINAL_NETLIST)
	python3 scripts/xcheck --rtl design.json --netlist $(FINAL_NETLIST) --work build/xcheck-netlist

test-xcheck:
	bash tests/xcheck/lost_reset.sh build/xcheck-broken

backend-tests: test-scan-sim test-check-current test-xcheck test-gds-vias
