# ----------------------------------------------------------------------------
# mutants.mk : eqcheck of the surviving mutants
# ----------------------------------------------------------------------------

MUTANT_EQUIV = BUILD=$(BUILD) LIB_FILES="$(LIB_SLOW)" THREADS=$(THREADS) python3 tools/mutant_equiv.py

# Survivors whose proof closes
MUTANT_PROOFS ?= lane-8 top-16

.PHONY: mutant-equiv test-mutant-equiv
mutant-equiv:
	$(MUTANT_EQUIV) $(MUTANT_PROOFS)

# The tile's result load stuck at 1 shows at out_valid, so the proof must end
# as not equivalent
test-mutant-equiv:
	$(MUTANT_EQUIV) --expect different lane-110
