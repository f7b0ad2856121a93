# Release 1.2 metal-only ECO

# The change is made on a copy of release 1.1's final database, in a folder of its own, and signed off by its own
# configuration. Before anything is edited, the base must equal one of the committed digests of release 1.1's database,
# one for each known rebuild of it: r18's and r23's.
ECO_OUT = build/eco/mulgara
ECO_LOGS = $(ECO_OUT)/logs
ECO_REPORTS = $(ECO_OUT)/reports
export ECO_BASE_DIGESTS ?= eco/base_1_1_r18.digest eco/base_1_1_r23.digest
# Attempts at routing, each taking in the held nets that blocked the last one
export ALARM_ECO_ROUTE_ROUNDS = 3
ALARM_ECO_DB = $(ECO_OUT)/6_final.odb
ALARM_ECO_DEF = $(ECO_OUT)/6_final.def
ALARM_ECO_NETLIST = $(ECO_OUT)/6_final.v
ALARM_ECO_GDS = $(ECO_OUT)/6_final.gds
ECO_VIEWS_DIR = build/eco/views
ECO_SYNTH_OUT = build/eco/synth
ECO_SYNTH_NETLIST = $(ECO_SYNTH_OUT)/1_synth.v
ECO_SIGNOFF = signoff run signoff/mulgara_eco.toml -j $(THREADS)
ALARM_ECO_SETTINGS = FLOW_SDC GRT_LAYER_ADJUSTMENTS RCX_RULES RCX_CAP_FACTOR_SLOW RCX_CAP_FACTOR_FAST FILL_CELLS \
    ROUTE_INSERTION_TARGETS ECO_BASE_DIGESTS ALARM_ECO_ROUTE_ROUNDS

.PHONY: eco-base-digest alarm-eco eco-gds eco-views eco-synth signoff-eco signoff-eco-run test-base-digest
$(ECO_OUT)/%: SHELL := /bin/bash
$(ECO_VIEWS_DIR)/%: SHELL := /bin/bash
eco-base-digest test-base-digest: SHELL := /bin/bash

# Digest of the base
# Run on release 1.1's final database as a machine rebuilds it, to write a committed digest named for its run:
# make eco-base-digest BASE_DIGEST_OUT=eco/base_1_1_rNN.digest
eco-base-digest: $(FINAL_DB)
	test -n "$(BASE_DIGEST_OUT)"
	BASE_DIGEST_DB=$(FINAL_DB) BASE_DIGEST_OUT=$(BASE_DIGEST_OUT) $(FLOW_OPENROAD) $(FLOW_SCRIPTS)/base_digest.tcl

# Fingerprint of the tools and kit files, written first by make signoff, to compare machines that rebuild different bases
TOOL_FINGERPRINT = build/tool_fingerprint.txt

.PHONY: tool-fingerprint
tool-fingerprint:
	@mkdir -p $(dir $(TOOL_FINGERPRINT))
	bash scripts/tool_fingerprint.sh $(TOOL_FINGERPRINT) $(PLATFORM_DIR) $(SRAM_DIR)

# The digest check must pass the base as built and stop, naming the instance, on the base with one instance moved
test-base-digest: $(FINAL_DB)
	bash tests/eco/moved_base.sh $(FINAL_DB) "$(ECO_BASE_DIGESTS)" build/eco-moved-base

# The change on a copy of the base
$(ECO_OUT)/alarm_eco.stamp: $(FINAL_DB) flow-stamps
	$(call flow_stamp,$(FINAL_DB) $(ECO_BASE_DIGESTS) $(FLOW_SCRIPTS)/alarm_eco.tcl $(FLOW_SCRIPTS)/hold_util.tcl \
	    $(FLOW_SCRIPTS)/base_digest.tcl $(ROUTE_UTIL) $(FLOW_CONSTRAINTS),$(ALARM_ECO_SETTINGS))

# Each attempt starts from the base again, and routes the held nets that blocked the attempts before it too.
$(ALARM_ECO_DB): $(ECO_OUT)/alarm_eco.stamp
	@mkdir -p $(ECO_LOGS) $(ECO_REPORTS)
	@echo "=== alarm eco: $(notdir $@)"
	cp $(FINAL_DB) $(ECO_OUT)/base.odb
	rm -f $(ECO_REPORTS)/alarm_eco_blocking.txt $(ECO_LOGS)/alarm_eco_*.log
	@set -o pipefail; for attempt in $$(seq 1 $(ALARM_ECO_ROUTE_ROUNDS)); do \
	    echo "=== alarm eco: attempt $$attempt"; \
	    rm -f $@.tmp; \
	    PREVIOUS_DB=$(ECO_OUT)/base.odb BASE_DEF=$(ECO_OUT)/base.def STAGE_DB=$@.tmp REPORTS_DIR=$(ECO_REPORTS) \
	        ALARM_ECO_BLOCKING=$(ECO_REPORTS)/alarm_eco_blocking.txt FINAL_DEF=$(ALARM_ECO_DEF) \
	        FINAL_NETLIST=$(ALARM_ECO_NETLIST) $(FLOW_OPENROAD) $(FLOW_SCRIPTS)/alarm_eco.tcl 2>&1 \
	        | tee $(ECO_LOGS)/alarm_eco_$$attempt.log && break; \
	    grep -q "which the next attempt routes again" $(ECO_LOGS)/alarm_eco_$$attempt.log || exit 1; \
	done; test -e $@.tmp
	mv $@.tmp $@

$(ALARM_ECO_DEF) $(ALARM_ECO_NETLIST): $(ALARM_ECO_DB) ;

alarm-eco: $(ALARM_ECO_DB)

# Layout of the change
$(ECO_OUT)/klayout.lyt: $(ALARM_ECO_DB)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt --output $@ \
	    --lef-files $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) --reference-dir $(dir $(ALARM_ECO_DEF)) \
	    --map-files $(PLATFORM_DIR)/sg13g2.map

$(ALARM_ECO_GDS): $(ALARM_ECO_DB) $(ECO_OUT)/klayout.lyt
	@echo "=== eco gds: $(notdir $@)"
	set -o pipefail; klayout -zz -rd design_name=$(DESIGN_NAME) -rd in_def=$(ALARM_ECO_DEF) -rd in_files="$(GDS_FILES)" \
	    -rd seal_file= -rd out_file=$(basename $@).tmp.gds -rd tech_file=$(ECO_OUT)/klayout.lyt -rd layer_map= \
	    -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(ECO_LOGS)/6_gds.log
	@if grep -q '^\[ERROR\]' $(ECO_LOGS)/6_gds.log; then echo "eco gds: the merge reported errors"; exit 1; fi
	set -o pipefail; klayout -b -rd gds=$(basename $@).tmp.gds -rd def_file=$(ALARM_ECO_DEF) -rd top=$(DESIGN_NAME) \
	    -r $(FLOW_SCRIPTS)/check_vias.py 2>&1 | tee $(ECO_LOGS)/6_gds_vias.log
	mv $(basename $@).tmp.gds $@

eco-gds: $(ALARM_ECO_GDS)

# Layers that the change alters, from the base's GDS and the change's, in about 20 minutes
ECO_MASK_DIFF = $(ECO_REPORTS)/mask_diff.tsv

.PHONY: eco-mask-diff
eco-mask-diff: $(ALARM_ECO_GDS) $(FINAL_GDS)
	klayout -b -rd base=$(FINAL_GDS) -rd eco=$(ALARM_ECO_GDS) -rd out=$(ECO_MASK_DIFF) -r scripts/mask_diff.py

# Picture of the change: the nets that the last attempt routed, over the final layout
ECO_IMAGE = $(ECO_OUT)/alarm_eco.png

.PHONY: eco-image
eco-image: $(ALARM_ECO_DB)
	ECO_DEF=$(ALARM_ECO_DEF) ECO_LOG=$$(ls $(ECO_LOGS)/alarm_eco_[0-9]*.log | sort -V | tail -1) ECO_IMAGE=$(ECO_IMAGE) \
	    klayout -zz -r $(FLOW_SCRIPTS)/eco_image.py

# Hand-off views of the change, each corner's timing model in a session of its own
$(ECO_VIEWS_DIR)/mulgara.pins: $(ALARM_ECO_GDS)
	@mkdir -p $(ECO_VIEWS_DIR) $(ECO_LOGS)
	@for corner in $(CORNERS); do \
	    echo "=== eco views: $$corner corner"; \
	    FINAL_DB=$(ALARM_ECO_DB) VIEWS_DIR=$(ECO_VIEWS_DIR) CORNERS=$$corner VIEW_CORNER=$$corner $(FLOW_OPENROAD) \
	        $(FLOW_SCRIPTS)/views_corner.tcl > $(ECO_LOGS)/7_views_$$corner.log 2>&1 \
	        || { tail -20 $(ECO_LOGS)/7_views_$$corner.log; exit 1; }; \
	done
	@for mode in $(VIEW_MODES); do \
	    echo "=== eco views: $$mode mode"; \
	    FINAL_DB=$(ALARM_ECO_DB) VIEWS_DIR=$(ECO_VIEWS_DIR) VIEW_MODE=$$mode $(FLOW_OPENROAD) \
	        $(FLOW_SCRIPTS)/views_sdc.tcl > $(ECO_LOGS)/7_views_$$mode.log 2>&1 \
	        || { tail -20 $(ECO_LOGS)/7_views_$$mode.log; exit 1; }; \
	done
	@echo "=== eco views: layout, abstract, netlist and pins"
	set -o pipefail; FINAL_DB=$(ALARM_ECO_DB) FINAL_GDS=$(ALARM_ECO_GDS) VIEWS_DIR=$(ECO_VIEWS_DIR) \
	    REPORTS_DIR=$(ECO_REPORTS) $(FLOW_OPENROAD) $(FLOW_SCRIPTS)/views.tcl 2>&1 | tee $(ECO_LOGS)/7_views.log

eco-views: $(ECO_VIEWS_DIR)/mulgara.pins

# The change keeps release 1.1's abstract and pin order
BASE_VIEWS_DIR = build/views

.PHONY: check-eco-views test-check-eco-views
check-eco-views: $(ECO_VIEWS_DIR)/mulgara.pins $(BASE_VIEWS_DIR)/mulgara.pins
	bash scripts/check_eco_views.sh $(BASE_VIEWS_DIR) $(ECO_VIEWS_DIR)

test-check-eco-views: $(ECO_VIEWS_DIR)/mulgara.pins $(BASE_VIEWS_DIR)/mulgara.pins
	bash tests/eco/changed_views.sh $(BASE_VIEWS_DIR) $(ECO_VIEWS_DIR) build/eco-changed-views

# Synthesis of the patched RTL, for the equivalence check
# The flow's own synthesis stage runs in a make of its own, on the patched design description.
ifneq ($(FLOW_OUT),$(ECO_SYNTH_OUT))
$(ECO_SYNTH_NETLIST): $(ECO_SRC)/design.json
	$(MAKE) --no-print-directory FLOW_OUT=$(ECO_SYNTH_OUT) DESIGN_JSON=$(ECO_SRC)/design.json synth
endif

eco-synth: $(ECO_SYNTH_NETLIST)

# Sign-off of the change
signoff-eco-run: $(ECO_VIEWS_DIR)/mulgara.pins $(ECO_SYNTH_NETLIST)
	$(ECO_SIGNOFF) --out build/signoff/mulgara-eco

# Spare cells of the change, used and free
ECO_SPARE_LIST = $(ECO_REPORTS)/spares.tsv

.PHONY: eco-spare-list
eco-spare-list: $(ALARM_ECO_DB)
	SPARE_LIST_DB=$(ALARM_ECO_DB) SPARE_LIST_OUT=$(ECO_SPARE_LIST) openroad -no_init -exit scripts/spare_list.tcl
