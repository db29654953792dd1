# Pasni-DET implementation flow

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

BUILD := build
THREADS ?= 8
DESIGN_JSON ?= design.json
FLOW_CONFIG ?= flow/config.tcl

include tools/tools.mk

# Design
json_field = $(shell python3 -c 'import json,sys; v = json.load(open(sys.argv[1])).get(sys.argv[2]) or ""; print(" ".join(v) if isinstance(v, list) else v)' $(DESIGN_JSON) $(1))
TOP := $(call json_field,top)
SOURCES := $(call json_field,files)
INCLUDES := $(call json_field,inc)
DEFINES := $(call json_field,defines)

# Platform
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef
TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
WIRE_RC := $(PLATFORM_DIR)/setRC.tcl

vt_tag = $(patsubst %VT,%,$(1))
slow_libs = $(foreach vt,$(1),\
    $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
cell_lefs = $(foreach vt,$(1),$(LEF_DIR)/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef)

MACROS := fakeram7_256x32 fakeram_32x46 fakeregfile_64x64 fakeram7_64x28
MACRO_LIBS := $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
MACRO_LEFS := $(foreach macro,$(MACROS),$(LEF_DIR)/$(macro).lef)

# Threshold voltages
# Synthesis maps to LVT alone, so flops and clock buffers are LVT. Layout
# repair may also take SLVT, within the share that the specification allows.
SYNTH_VT := LVT
PNR_VT := LVT SLVT
SYNTH_LIBS := $(call slow_libs,$(SYNTH_VT))
SYNTH_LEFS := $(call cell_lefs,$(SYNTH_VT))
PNR_LIBS := $(call slow_libs,$(PNR_VT)) $(MACRO_LIBS)
PNR_LEFS := $(TECH_LEF) $(call cell_lefs,$(PNR_VT)) $(MACRO_LEFS)

# Cells kept out
# The platform's small xp and x1p sizes crowd the lower metals. Flops must
# have a scan twin (DFFHQN to SDFH), so the Q flop, falling-edge, set-reset
# flops and latches are barred. Scan flops and clock gates come in by hand.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL*

# Constraints
FUNC_SDC := constraints/func.sdc
SHIFT_SDC := constraints/shift.sdc
SDC_FILES := constraints/common.sdc $(FUNC_SDC) $(SHIFT_SDC)

export FLOW_TOP := $(TOP)
export FLOW_CONFIG
export FLOW_LIBS := $(PNR_LIBS)
export FLOW_LEFS := $(PNR_LEFS)
export FLOW_DONT_USE := $(DONT_USE)
FLOW_SDC ?= $(FUNC_SDC)
export FLOW_SDC
export FLOW_WIRE_RC := $(WIRE_RC)
export FLOW_PLATFORM := $(PLATFORM_DIR)
export FLOW_BUILD := $(BUILD)

STAGES := synth floorplan pdn scan place stitch repair congestion

.PHONY: all $(STAGES) ci check_floorplan check_floorplan_bad picture early clean FORCE
all: congestion picture

# Content stamps
# A stage is redone when the sha256 of its inputs changes, not their dates.
# The stamp is rewritten only when its content differs.
# $(call stamp_rule,STAGE,FILES,WORDS)
define stamp_rule
$(BUILD)/$(1)/inputs.sha256: FORCE $(2)
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo '$(3)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

FLOW_COMMON := flow/common.tcl $(FLOW_CONFIG) tools/tools.mk

# Synthesis
SYNTH_NETLIST := $(BUILD)/synth/$(TOP).v
$(eval $(call stamp_rule,synth,$(SOURCES) $(DESIGN_JSON) tools/synth.tcl tools/tools.mk $(SDC_FILES),\
    $(TOP) $(SYNTH_VT) $(DEFINES) $(DONT_USE) $(TOOL_VERSIONS)))
synth: $(SYNTH_NETLIST)
$(SYNTH_NETLIST): $(BUILD)/synth/inputs.sha256
	$(call synthesize,$(BUILD)/synth,$(BUILD)/synth/synth.log)
	@grep -h "FLOW-040" $(BUILD)/synth/synth.log || true

# Layout stages
# Each stage reads the database of the one before and saves its own, with a
# DEF beside it for the viewer and the sign-off's early run.
# $(call layout_stage,STAGE,PREVIOUS_DB,SCRIPTS)
define layout_stage
$(eval $(call stamp_rule,$(1),$(2) $(3) $(FLOW_COMMON) $(FLOW_SDC) constraints/common.sdc,$(PNR_VT) $(DONT_USE) $(TOOL_VERSIONS)))
$(1): $(BUILD)/$(1)/$(1).odb
$(BUILD)/$(1)/$(1).odb: $(BUILD)/$(1)/inputs.sha256
	@rm -f $$@
	env FLOW_STAGE=$(1) FLOW_INPUT='$(2)' FLOW_SCRIPTS='$(3)' \
	    $$(call layout,flow/run_stage.tcl,$(BUILD)/$(1)/$(1).log)
	@test -s $$@
endef

$(eval $(call layout_stage,floorplan,$(SYNTH_NETLIST),flow/floorplan.tcl flow/taps.tcl))
$(eval $(call layout_stage,pdn,$(BUILD)/floorplan/floorplan.odb,flow/pdn.tcl))
$(eval $(call layout_stage,scan,$(BUILD)/pdn/pdn.odb,flow/scan_swap.tcl))
$(eval $(call layout_stage,place,$(BUILD)/scan/scan.odb,flow/place.tcl))
$(eval $(call layout_stage,stitch,$(BUILD)/place/place.odb,flow/scan_stitch.tcl))
$(eval $(call layout_stage,repair,$(BUILD)/stitch/stitch.odb,flow/repair.tcl))

# Congestion of the placed design, by a global route that later stages redo
$(eval $(call layout_stage,congestion,$(BUILD)/repair/repair.odb,flow/congestion.tcl))

# Checks
# CI runs the flow through placement, with the chains stitched, then holds
# the result to the floorplan and scan targets.
check_floorplan: $(BUILD)/repair/repair.odb
	@mkdir -p $(BUILD)/flow
	env FLOW_STAGE=check FLOW_INPUT=$(BUILD)/repair/repair.odb \
	    $(call layout,scripts/check_floorplan.tcl,$(BUILD)/flow/check_floorplan.log)
	@tail -3 $(BUILD)/flow/check_floorplan.log

# The same check on settings with a wrong macro orientation must fail, and
# for that reason.
BAD_ORIENTATION := tests/cases/config_wrong_orientation.tcl
check_floorplan_bad: $(BUILD)/repair/repair.odb
	@mkdir -p $(BUILD)/flow
	@if env FLOW_STAGE=check FLOW_INPUT=$(BUILD)/repair/repair.odb FLOW_CONFIG=$(BAD_ORIENTATION) \
	    $(call layout_status,scripts/check_floorplan.tcl,$(BUILD)/flow/check_floorplan_bad.log); then \
	    echo "check_floorplan passed $(BAD_ORIENTATION)"; exit 1; fi
	@grep -A3 "^FAIL macro orientation" $(BUILD)/flow/check_floorplan_bad.log
	@echo "check_floorplan fails on $(BAD_ORIENTATION), as it must"

ci: check_floorplan check_floorplan_bad

# Constraints and taps of the placed design, by the sign-off's early run
SIGNOFF_CONFIG ?= signoff/pasni_det.toml
early: $(BUILD)/repair/repair.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/repair/repair.def

# Picture of the placed layout
picture: $(BUILD)/flow/placed.png
$(BUILD)/flow/placed.png: $(BUILD)/repair/repair.odb flow/picture.tcl
	@mkdir -p $(@D)
	env FLOW_DEF=$(BUILD)/repair/repair.def FLOW_IMAGE=$@ $(call picture,flow/picture.tcl,$(BUILD)/flow/picture.log)

clean:
	rm -rf $(addprefix $(BUILD)/,$(STAGES))
