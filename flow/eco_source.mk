# Release 1.2 sources

# The patches change a copy of the RTL, model, testbench and cases, so that the committed ones still build release 1.1:
# the alarm interrupts by direction, then the AXI reset taken through D by the two flops that the register file reads.
ECO_PATCH = eco/alarm_direction.patch eco/reset_crossing.patch
ECO_SRC = build/eco/src
ECO_SRC_STAMP = $(ECO_SRC).stamp
ECO_SRC_INPUTS = $(ECO_PATCH) design.json $(sort $(wildcard rtl/* model/*.py tb/* tests/cases/*/*))

.PHONY: eco-source
eco-source: $(ECO_SRC)/design.json

$(ECO_SRC_STAMP): flow-stamps
	$(call flow_stamp,$(ECO_SRC_INPUTS),)

# Copy the sources and apply the patch
# The patched design description names its files from the project root, as the committed one does.
$(ECO_SRC)/design.json: $(ECO_SRC_STAMP)
	@echo "=== eco source: $(ECO_SRC)"
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests
	cp -r rtl model tb design.json $(ECO_SRC)/
	cp -r tests/cases $(ECO_SRC)/tests/
	rm -rf $(ECO_SRC)/model/__pycache__
	for patch in $(ECO_PATCH); do \
	    patch -d $(ECO_SRC) -p1 --forward --no-backup-if-mismatch < $$patch || exit 1; \
	done
	python3 -c 'import json, sys; \
	    path = "$(ECO_SRC)/design.json"; d = json.load(open(path)); p = "$(ECO_SRC)/"; \
	    d["files"] = [p + f for f in d["files"]]; d["inc"] = [p + f for f in d.get("inc") or []]; \
	    b = d["bench"]; b["files"] = [p + f for f in b["files"]]; b["inc"] = [p + f for f in b.get("inc") or []]; \
	    b["data"] = [p + f for f in b.get("data") or []]; d["model"] = p + d["model"]; \
	    json.dump(d, open(path, "w"), indent=2); print("eco source: design description rewritten")'
