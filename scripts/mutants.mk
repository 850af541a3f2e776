# Proofs of the mutants that no test at the ports can show

MUTANT_PROOFS := build/mutants

# Survivors of sign-off's draw, each proved equal to the design
MUTANTS_EQUAL := inqueue_count_bit0 qlink_slice_reset

# Bad inputs: close relatives that change the outputs, which each proof
# must find
MUTANTS_DIFFERENT := inqueue_count_bit1 qlink_slice_clear

.PHONY: mutant-proofs mutant-proofs-bad
mutant-proofs:
	@status=0; \
	for name in $(MUTANTS_EQUAL); do \
	    THREADS=$(THREADS) scripts/mutants/prove.sh $$name $(MUTANT_PROOFS)/$$name \
	    || { status=1; echo "$$name: FAIL, not proved equal to the design"; }; \
	done; \
	[ $$status -eq 0 ] && echo "mutants: $(words $(MUTANTS_EQUAL)) of $(words $(MUTANTS_EQUAL)) proved equal"; \
	exit $$status

mutant-proofs-bad:
	@status=0; \
	for name in $(MUTANTS_DIFFERENT); do \
	    THREADS=$(THREADS) scripts/mutants/prove.sh $$name $(MUTANT_PROOFS)/$$name; result=$$?; \
	    if [ $$result -eq 1 ]; then echo "$$name: the difference was found, as it must"; \
	    else status=1; echo "$$name: FAIL, the proof did not find the difference"; fi; \
	done; \
	exit $$status
