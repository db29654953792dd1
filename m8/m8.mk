# Eight-survivor derivative (M = 8); the Makefile includes this file.
#
# The frozen RTL, bench and documents stay as they are, so that make still
# rebuilds every released layout. The derivative's sources are a patched
# copy: the LOWREL_LEVEL change of release 1.3 (eco/lowrel_*.patch), then
# the derivative's own patches (M = 8 as the default of the top and of the
# model, its ID, and the bench's directed cases). SURVIVORS=8 lays the copy
# out in build/m8 with designs/pasni_det_m8.json, flow/config_m8.tcl and
# signoff/pasni_det_m8.toml.

M8 := build/m8
M8_SRC := $(M8)/src
M8_PATCHES := eco/lowrel_rtl.patch eco/lowrel_bench.patch eco/lowrel_doc.patch m8/rtl.patch m8/bench.patch m8/doc.patch
M8_RTL := $(patsubst rtl/%,$(M8_SRC)/rtl/%,$(filter rtl/%,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')))
M8_BENCH := $(M8_SRC)/tb/pasni_det_model.sv $(M8_SRC)/tb/pasni_det_tb.sv
M8_DOCS := $(M8_SRC)/doc/plan.rst $(M8_SRC)/doc/interface.rst

.PHONY: m8_rtl m8_ci signoff_m8 signoff_m8_eco

# Patched copies
# The folder is the same whichever SURVIVORS make runs with, so that the
# derivative's design description can name it.
$(M8_SRC)/inputs.sha256: FORCE rtl/*.sv tb/pasni_det_model.sv tb/pasni_det_tb.sv doc/plan.rst doc/interface.rst $(M8_PATCHES)
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
m8_rtl: $(M8_RTL) $(M8_BENCH) $(M8_DOCS)
$(M8_RTL) $(M8_BENCH) $(M8_DOCS) &: $(M8_SRC)/inputs.sha256
	rm -rf $(M8_SRC)/rtl $(M8_SRC)/tb $(M8_SRC)/doc
	cp -r rtl tb doc $(M8_SRC)/
	for patch in $(M8_PATCHES); do patch -p1 -d $(M8_SRC) --no-backup-if-mismatch --forward -s < $$patch; done

# Sign-off of the derivative with the checks of its own that the 950 MHz
# grade runs (signoff_grade in the Makefile)
signoff_m8:
	$(MAKE) --no-print-directory SURVIVORS=8 signoff_grade m8_outline m8_outline_bad SIGNOFF_OPTIONS='$(SIGNOFF_OPTIONS)'

# Sign-off of the derivative's threshold ECO with the ECO's own checks, its
# start and write-enable slack, and the derivative's spare map and hold census
signoff_m8_eco:
	$(MAKE) --no-print-directory SURVIVORS=8 signoff_eco eco_start_bad eco_write_enable eco_nets eco_spare_map eco_hold_census m8_eco_outline \
	    SIGNOFF_OPTIONS='$(SIGNOFF_OPTIONS)'

# The derivative through placement, with its floorplan and scan targets, its
# constraints and taps, and the proof of its placed netlist
m8_ci:
	$(MAKE) --no-print-directory SURVIVORS=8 check_floorplan early equivalence

# Outline against release 1.4
include m8/outline.mk
