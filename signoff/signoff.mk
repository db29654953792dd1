# Sign-off runs that CI and make signoff share

# The bench, coverage and mutant models compile in parallel; at 4 cores the
# function checks took 524 s, at 8 they took 317 s.
SIGNOFF_CORES ?= 8

.PHONY: function
# Lock, design, bench, coverage and mutants need only the sources
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/function

# The same checks on the mended revision of the 850 MHz block, whose bench
# adds the replaced-slot case; its sources are a patched copy.
.PHONY: function_fix functions
function_fix:
	$(MAKE) --no-print-directory METAL_CHANGE=fix metal_rtl
	signoff run signoff/pasni_det_fix.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/function_fix

# One after the other, beside the layout checks
functions:
	$(MAKE) --no-print-directory function
	$(MAKE) --no-print-directory function_fix
