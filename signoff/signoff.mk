# Sign-off runs that CI and make signoff share

# The bench, coverage and mutant models compile in parallel; at 4 cores the
# function checks took 524 s, at 8 they took 317 s.
SIGNOFF_CORES ?= 8

.PHONY: function
# Lock, design, bench, coverage and mutants need only the sources
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/function
