# Mulgara physical census

CENSUS_DB ?= build/mulgara/6_final.odb
CENSUS_SIGNOFF ?= build/signoff/mulgara
CENSUS_OUT ?= build/census
CENSUS_STAGES ?= $(dir $(CENSUS_DB))
CENSUS_THREADS ?= 2
CENSUS_LIBERTY = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(ADDITIONAL_TYP_LIBS)

.PHONY: census test-census
census test-census: SHELL := /bin/bash

# The database and the sign-off output are read as they stand, so that this never runs a flow stage.
census:
	@mkdir -p $(CENSUS_OUT)
	set -o pipefail; python3 scripts/census/census.py --db $(CENSUS_DB) --signoff $(CENSUS_SIGNOFF) \
	    --stages $(CENSUS_STAGES) --liberty $(CENSUS_LIBERTY) --out $(CENSUS_OUT) --threads $(CENSUS_THREADS) \
	    2>&1 | tee $(CENSUS_OUT)/census.log

# The sum check must fail on a database with one cell deleted and on a wrong expected total.
test-census:
	bash tests/census/lost_cell.sh $(CENSUS_DB) $(CENSUS_SIGNOFF) $(CENSUS_STAGES) $(CENSUS_OUT)-test \
	    "$(CENSUS_LIBERTY)"
