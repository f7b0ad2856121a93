# Mulgara model correlation

CORRELATION_VIEWS ?= build/views
CORRELATION_DB ?= build/mulgara/6_final.odb
CORRELATION_OUT ?= build/correlation
CORRELATION_THREADS ?= 4
CORRELATION_LIMIT_PS ?= 50

.PHONY: model-correlation test-model-correlation
model-correlation test-model-correlation: SHELL := /bin/bash

# The views and the database are read as they stand. Neither is a prerequisite, so that this never runs a flow stage.
# The models are judged without derates on either side, and the difference with derates is printed for information.
model-correlation:
	bash scripts/model_correlation/run.sh --views $(CORRELATION_VIEWS) --db $(CORRELATION_DB) \
	    --out $(CORRELATION_OUT) --threads $(CORRELATION_THREADS) --limit-ps $(CORRELATION_LIMIT_PS)

# The check must fail on a fast model whose tx_valid delay is scaled by 1.5, on a line it can't parse and on a reset
# that the model times pessimistic.
test-model-correlation:
	bash tests/model_correlation/scaled_arc.sh $(CORRELATION_VIEWS) $(CORRELATION_DB) $(CORRELATION_OUT)-test \
	    $(CORRELATION_THREADS)
