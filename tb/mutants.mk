# Mutant equivalence proofs

MUTANT_PROOF_DIR ?= build/mutants
MUTANT_PROOF_TIMEOUT ?= 3600

# current_fifo assumes what current_fifo_timing proves, so the two pass only together
MUTANT_PROOFS = run_keep snap current_fifo_timing current_fifo

.PHONY: prove-mutants test-prove-mutants

# Prove each surviving mutant equivalent to the committed RTL
prove-mutants:
	@passed=0; failed=0; \
	for proof in $(MUTANT_PROOFS); do \
	    if python3 tests/mutants/mutant_proof.py $$proof --work $(MUTANT_PROOF_DIR) \
	            --timeout $(MUTANT_PROOF_TIMEOUT); then \
	        passed=$$((passed + 1)); \
	    else \
	        failed=$$((failed + 1)); \
	    fi; \
	done; \
	echo "prove-mutants: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Run each proof on a design that changes an output, and pass only when every one finds a counterexample
test-prove-mutants:
	@passed=0; failed=0; \
	for proof in $(MUTANT_PROOFS); do \
	    if python3 tests/mutants/mutant_proof.py $$proof --negative --work $(MUTANT_PROOF_DIR) \
	            --timeout $(MUTANT_PROOF_TIMEOUT); then \
	        passed=$$((passed + 1)); \
	    else \
	        failed=$$((failed + 1)); \
	    fi; \
	done; \
	echo "test-prove-mutants: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
