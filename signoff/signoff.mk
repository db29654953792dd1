# Sign-off runs that CI and make signoff share

SIGNOFF_CONFIG := signoff/pasni_det.toml
SIGNOFF_CORES ?= 4

.PHONY: function
# Lock, design, bench, coverage and mutants need only the sources
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/function
