# Mulgara reset-assertion crossing timing

# The release database by default; RESET_CROSSING_DB and RESET_CROSSING_VIEWS name another, such as release 1.1's.

RESET_CROSSING_DB ?= build/eco/mulgara/6_final.odb
RESET_CROSSING_VIEWS ?= build/eco/views
RESET_CROSSING_OUT ?= build/reset_crossing
RESET_CROSSING_THREADS ?= 2

.PHONY: reset-crossing test-reset-crossing

# The database and views are read as they stand. Neither is a prerequisite, so that this never runs a flow stage.
reset-crossing:
	bash scripts/reset_crossing/run.sh --db $(RESET_CROSSING_DB) --views $(RESET_CROSSING_VIEWS) \
	    --out $(RESET_CROSSING_OUT) --threads $(RESET_CROSSING_THREADS)

# The check must fail with the core reset delayed, with the clear and set arcs off, and on release 1.1's layout
test-reset-crossing:
	bash tests/reset_crossing/failing_cases.sh $(RESET_CROSSING_DB) $(RESET_CROSSING_VIEWS) \
	    $(RESET_CROSSING_OUT)-test $(RESET_CROSSING_THREADS) $(FINAL_DB) $(VIEWS_DIR)
