# Metal-only change (LOWREL_LEVEL) on the routed release 1.2 layout of each
# grade; the Makefile includes this file.

METAL := $(BUILD)/metal
METAL_SRC := $(METAL)/src
METAL_PATCHES := eco/lowrel_rtl.patch eco/lowrel_bench.patch eco/lowrel_doc.patch
METAL_SOURCES := $(addprefix $(METAL_SRC)/,$(SOURCES))
METAL_BENCH := $(METAL_SRC)/tb/pasni_det_model.sv $(METAL_SRC)/tb/pasni_det_tb.sv
METAL_DOCS := $(METAL_SRC)/doc/plan.rst $(METAL_SRC)/doc/interface.rst
METAL_SYNTH := $(METAL)/synth/$(TOP).v

.PHONY: metal_rtl metal_synth

# Patched copies
$(eval $(call stamp_rule,metal/src,$(SOURCES) tb/pasni_det_model.sv tb/pasni_det_tb.sv doc/plan.rst doc/interface.rst \
    $(METAL_PATCHES),))
metal_rtl: $(METAL_SOURCES) $(METAL_BENCH) $(METAL_DOCS)
$(METAL_SOURCES) $(METAL_BENCH) $(METAL_DOCS) &: $(METAL_SRC)/inputs.sha256
	rm -rf $(METAL_SRC)/rtl $(METAL_SRC)/tb $(METAL_SRC)/doc
	cp -r rtl tb doc $(METAL_SRC)/
	for patch in $(METAL_PATCHES); do patch -p1 -d $(METAL_SRC) --no-backup-if-mismatch --forward -s < $$patch; done

# Synthesis of the patched RTL
# The sign-off's register proof compares the changed layout with this
# netlist, and the patch takes its changed cones from it.
$(eval $(call stamp_rule,metal/synth,$(METAL_SOURCES) tools/synth.tcl tools/tools.mk $(SDC_FILES),\
    $(TOP) $(SYNTH_VT) $(DEFINES) $(DONT_USE) $(TOOL_VERSIONS)))
metal_synth: $(METAL_SYNTH)
$(METAL_SYNTH): private SOURCES := $(METAL_SOURCES)
$(METAL_SYNTH): $(METAL)/synth/inputs.sha256
	$(call synthesize,$(METAL)/synth,$(METAL)/synth/synth.log)
