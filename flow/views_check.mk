# Mulgara hand-off views check

VIEWS_DIR ?= build/views
VIEWS_CHECK_KIT = --site-lef $(SC_LEF) --layer-map $(PLATFORM_DIR)/sg13g2.map

.PHONY: check-views test-check-views

# Neither target builds the views, so both read whatever the last run left in VIEWS_DIR.
check-views:
	python3 scripts/check_views.py --views $(VIEWS_DIR) $(VIEWS_CHECK_KIT)

# The untouched views must pass first, and then every bad copy must fail with its own finding.
test-check-views:
	python3 tests/views/bad_views.py --views $(VIEWS_DIR) $(VIEWS_CHECK_KIT)
