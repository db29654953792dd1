# Pasni-DET implementation flow

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

THREADS ?= 8

# Speed grade
# The 850 MHz block is the default. GRADE=950 builds the 950 MHz grade from
# the same RTL, in its own build folder, with its own constraints (period
# and budgets), layout settings (outline and pins of the 850 MHz block) and
# sign-off configuration. The settings are plain assignments, because a make
# of the grade started from the block's make inherits the block's exported
# FLOW_CONFIG and FLOW_SDC, which a conditional assignment would keep.
GRADE ?= 850
# Survivors
# SURVIVORS=8 builds the eight-survivor derivative at 850 MHz, a base-layer
# design of its own: the patched copy of m8/m8.mk, in build/m8, with its own
# outline, layout settings and sign-off configuration.
SURVIVORS ?= 6
ifeq ($(SURVIVORS),8)
ifneq ($(GRADE),850)
$(error the eight-survivor derivative is built at 850 MHz alone, not GRADE=$(GRADE))
endif
BUILD := build/m8
DESIGN_JSON := designs/pasni_det_m8.json
FLOW_CONFIG := flow/config_m8.tcl
FUNC_SDC := constraints/func.sdc
GRADE_FILES := flow/config.tcl
GRADE_REVISION := m8
SIGNOFF_CONFIG := signoff/pasni_det_m8.toml
else ifneq ($(SURVIVORS),6)
$(error SURVIVORS is 6 or 8, not $(SURVIVORS))
else ifeq ($(GRADE),850)
BUILD := build
DESIGN_JSON := design.json
FLOW_CONFIG := flow/config.tcl
FUNC_SDC := constraints/func.sdc
GRADE_FILES :=
GRADE_REVISION := base
SIGNOFF_CONFIG := signoff/pasni_det.toml
else ifeq ($(GRADE),950)
BUILD := build/950
DESIGN_JSON := design_950.json
FLOW_CONFIG := flow/config_950.tcl
FUNC_SDC := constraints/func_950.sdc
GRADE_FILES := constraints/func.sdc flow/config.tcl views/base/pasni_det.lef
GRADE_REVISION := 950
SIGNOFF_CONFIG := signoff/pasni_det_950.toml
else
$(error GRADE is 850 or 950, not $(GRADE))
endif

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
fast_libs = $(subst _SS_,_FF_,$(call slow_libs,$(1)))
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
PNR_FAST_LIBS := $(call fast_libs,$(PNR_VT)) $(MACRO_LIBS)
PNR_LEFS := $(TECH_LEF) $(call cell_lefs,$(PNR_VT)) $(MACRO_LEFS)

# Cells kept out
# The platform's small xp and x1p sizes crowd the lower metals. Flops must
# have a scan twin (DFFHQN to SDFH), so the Q flop, falling-edge, set-reset
# flops and latches are barred. Scan flops and clock gates come in by hand.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL*

# Constraints
SHIFT_SDC := constraints/shift.sdc
SDC_FILES := constraints/common.sdc $(FUNC_SDC) $(SHIFT_SDC) $(filter %.sdc,$(GRADE_FILES))

export FLOW_TOP := $(TOP)
export FLOW_CONFIG
export FLOW_LIBS := $(PNR_LIBS)
export FLOW_FAST_LIBS := $(PNR_FAST_LIBS)
export FLOW_LEFS := $(PNR_LEFS)
export FLOW_DONT_USE := $(DONT_USE)
FLOW_SDC := $(FUNC_SDC)
export FLOW_SDC
export FLOW_WIRE_RC := $(WIRE_RC)
export FLOW_PLATFORM := $(PLATFORM_DIR)
export FLOW_BUILD := $(BUILD)

STAGES := synth floorplan pdn scan place stitch repair congestion cts cts_repair groute route hold_eco hold_shift finish

.DEFAULT_GOAL := all
.PHONY: all $(STAGES) gds extract picture handoff check_floorplan check_floorplan_bad check_floorplan_final \
    check_floorplan_edge_bad check_slot check_slot_bad early equivalence equivalence_routed grade_design grade_design_bad ci_950 ci ci_layout \
    targets targets_bad signoff_run signoff_grade signoff_950 signoff_scan_shift signoff clean FORCE
all: gds picture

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

FLOW_COMMON := flow/common.tcl $(FLOW_CONFIG) tools/tools.mk $(GRADE_FILES)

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
# DEF beside it for the viewer and the sign-off's early run. From the clock
# tree on, stages time the fast corner too, with the SDC read behind the tree.
# A stage may read other constraints than the flow's (SDC).
# $(call layout_stage,STAGE,PREVIOUS_DB,SCRIPTS[,CORNERS,CLOCK_TREE,SDC])
define layout_stage
$(eval $(call stamp_rule,$(1),$(2) $(3) $(FLOW_COMMON) $(FLOW_SDC) $(6) constraints/common.sdc,$(PNR_VT) $(DONT_USE) $(TOOL_VERSIONS) $(4) $(5)))
$(1): $(BUILD)/$(1)/$(1).odb
$(BUILD)/$(1)/$(1).odb: $(BUILD)/$(1)/inputs.sha256
	@rm -f $$@
	env FLOW_STAGE=$(1) FLOW_INPUT='$(2)' FLOW_SCRIPTS='$(3)' FLOW_CORNERS='$(4)' FLOW_CLOCK_TREE='$(5)' $(if $(6),FLOW_SDC=$(6)) \
	    $$(call layout,flow/run_stage.tcl,$(BUILD)/$(1)/$(1).log)
	@test -s $$@
endef

$(eval $(call layout_stage,floorplan,$(SYNTH_NETLIST),flow/floorplan.tcl flow/taps.tcl))
$(eval $(call layout_stage,pdn,$(BUILD)/floorplan/floorplan.odb,flow/pdn.tcl))
$(eval $(call layout_stage,scan,$(BUILD)/pdn/pdn.odb,flow/scan_swap.tcl))
$(eval $(call layout_stage,place,$(BUILD)/scan/scan.odb,flow/place.tcl flow/spares.tcl))
$(eval $(call layout_stage,stitch,$(BUILD)/place/place.odb,flow/scan_stitch.tcl))
$(eval $(call layout_stage,repair,$(BUILD)/stitch/stitch.odb,flow/repair.tcl))

# Congestion of the placed design, by a global route that later stages redo
$(eval $(call layout_stage,congestion,$(BUILD)/repair/repair.odb,flow/congestion.tcl))

# Clock tree, routing and fill
$(eval $(call layout_stage,cts,$(BUILD)/repair/repair.odb,flow/cts.tcl flow/scan_restitch.tcl,slow fast,0))
$(eval $(call layout_stage,cts_repair,$(BUILD)/cts/cts.odb,flow/cts_repair.tcl,slow fast,1))
$(eval $(call layout_stage,groute,$(BUILD)/cts_repair/cts_repair.odb,flow/groute.tcl,slow fast,1))
$(eval $(call layout_stage,route,$(BUILD)/groute/groute.odb,flow/route.tcl,slow fast,1))
$(eval $(call layout_stage,hold_eco,$(BUILD)/route/route.odb,flow/hold_eco.tcl,slow fast,1))
$(eval $(call layout_stage,hold_shift,$(BUILD)/hold_eco/hold_eco.odb,flow/hold_eco.tcl,slow fast,1,$(SHIFT_SDC)))
$(eval $(call layout_stage,finish,$(BUILD)/hold_shift/hold_shift.odb,flow/finish.tcl,slow fast,1))

# Final GDS
# The memories are fakeram views without a layout, so their cells stay
# empty in the GDS.
FINAL := $(BUILD)/flow/final
FINAL_DB := $(FINAL)/$(TOP).odb
FINAL_DEF := $(FINAL)/$(TOP).def
FINAL_GDS := $(FINAL)/$(TOP).gds
FINAL_SPEF := $(FINAL)/$(TOP).spef
CELL_GDS := $(foreach vt,$(PNR_VT),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call vt_tag,$(vt))_220121a.gds)
GDS_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
GDS_ALLOW_EMPTY := fake.*
LAYOUT_VIEWER ?= klayout

$(FINAL_DB) $(FINAL_DEF): $(BUILD)/finish/finish.odb
	@test -s $@

gds: $(FINAL_GDS)
$(FINAL_GDS): $(FINAL_DEF) flow/merge_gds.py
	$(LAYOUT_VIEWER) -zz -r flow/merge_gds.py -rd def_file=$(FINAL_DEF) -rd lef_files='$(PNR_LEFS)' \
	    -rd cell_files='$(CELL_GDS)' -rd tech_file=$(GDS_TECH) -rd top_cell=$(TOP) \
	    -rd allow_empty='$(GDS_ALLOW_EMPTY)' -rd gds_file=$@ > $(BUILD)/flow/gds.log 2>&1 \
	    || { tail -20 $(BUILD)/flow/gds.log; exit 1; }
	@tail -1 $(BUILD)/flow/gds.log

# Parasitics and timing of the final layout
extract: $(FINAL_SPEF)
$(FINAL_SPEF): $(FINAL_DB) flow/extract.tcl $(FLOW_COMMON) $(SDC_FILES)
	env FLOW_INPUT=$(FINAL_DB) FLOW_SPEF=$@ FLOW_CORNERS='slow fast' FLOW_CLOCK_TREE=1 \
	    $(call layout,flow/extract.tcl,$(BUILD)/flow/extract.log)
	@grep "^timing" $(BUILD)/flow/extract.log

# Pictures
picture: $(BUILD)/flow/placed.png $(BUILD)/flow/routed.png $(BUILD)/flow/floorplan.png
$(BUILD)/flow/placed.png: $(BUILD)/repair/repair.odb flow/picture.tcl
	@mkdir -p $(@D)
	env FLOW_DEF=$(BUILD)/repair/repair.def FLOW_IMAGE=$@ $(call picture,flow/picture.tcl,$(BUILD)/flow/picture.log)
$(BUILD)/flow/routed.png: $(FINAL_DEF) flow/picture.tcl
	env FLOW_DEF=$(FINAL_DEF) FLOW_IMAGE=$@ FLOW_IMAGE_WIDTH=640 \
	    $(call picture,flow/picture.tcl,$(BUILD)/flow/picture_routed.log)

# The routed cells before fill, without wires: macros, channels and density
$(BUILD)/flow/floorplan.png: $(BUILD)/route/route.odb flow/picture.tcl
	env FLOW_DEF=$(BUILD)/route/route.def FLOW_IMAGE=$@ FLOW_IMAGE_WIDTH=1200 FLOW_IMAGE_WIRES=0 \
	    $(call picture,flow/picture.tcl,$(BUILD)/flow/picture_floorplan.log)

# Hand-off
# flow/handoff.mk writes the views of both revisions. The sign-off reads back
# the abstract and both timing views, so they are built before it runs.
HANDOFF := build/handoff
COMMITTED_VIEWS := $(TOP).lef $(TOP)_ss.lib $(TOP)_ff.lib spares.csv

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

# The floorplan check on the final layout, where it leaves the fillers out
check_floorplan_final: $(FINAL_DB)
	@mkdir -p $(BUILD)/flow
	env FLOW_STAGE=check FLOW_INPUT=$(FINAL_DB) \
	    $(call layout,scripts/check_floorplan.tcl,$(BUILD)/flow/check_floorplan_final.log)
	@sed -n '/^PASS\|^FAIL\|^check_floorplan/p' $(BUILD)/flow/check_floorplan_final.log

# A cell moved into the core's top row, one site from its neighbour, must
# fail the edge rows, and that gap must be among the ones listed.
BAD_EDGE_ROW := tests/cases/edge_row_gap.tcl
check_floorplan_edge_bad: $(BUILD)/repair/repair.odb
	@mkdir -p $(BUILD)/flow
	@if env FLOW_STAGE=check FLOW_INPUT=$(BUILD)/repair/repair.odb FLOW_CHECK_EDIT=$(BAD_EDGE_ROW) \
	    $(call layout_status,scripts/check_floorplan.tcl,$(BUILD)/flow/check_floorplan_edge_bad.log); then \
	    echo "check_floorplan passed $(BAD_EDGE_ROW)"; exit 1; fi
	@grep "^edge row case" $(BUILD)/flow/check_floorplan_edge_bad.log
	@moved=$$(sed -n 's/^edge row case: moved \([^ ]*\) .*/\1/p' $(BUILD)/flow/check_floorplan_edge_bad.log); \
	    grep -A20 "^FAIL edge rows" $(BUILD)/flow/check_floorplan_edge_bad.log | grep -F -- "$$moved"
	@echo "check_floorplan fails on $(BAD_EDGE_ROW), as it must"

# Slot of the 950 MHz grade
# The grade keeps the 850 MHz block's die, core and signal pins, and its
# constraints must clock the core at the grade's own period.
SLOT_PERIOD := 1052.6
check_slot: $(BUILD)/repair/repair.odb
	@test "$(GRADE)" = 950 || { echo "check_slot holds the 950 MHz grade to the base's slot, so it runs with GRADE=950"; exit 1; }
	@mkdir -p $(BUILD)/flow
	env FLOW_STAGE=check FLOW_INPUT=$(BUILD)/repair/repair.odb FLOW_SLOT_PERIOD=$(SLOT_PERIOD) \
	    $(call layout,scripts/check_slot.tcl,$(BUILD)/flow/check_slot.log)
	@sed -n '/^PASS\|^FAIL\|^check_slot/p' $(BUILD)/flow/check_slot.log

# The grade as its first release run laid it out, with the 850 MHz block's
# outline, a pin of its own and the 850 MHz constraints, must fail on all four.
BAD_SLOT := tests/cases/slot_of_850_settings.tcl
check_slot_bad: $(BUILD)/repair/repair.odb
	@test "$(GRADE)" = 950 || { echo "check_slot_bad runs with GRADE=950"; exit 1; }
	@mkdir -p $(BUILD)/flow
	@if env FLOW_STAGE=check FLOW_INPUT=$(BUILD)/repair/repair.odb FLOW_SLOT_PERIOD=$(SLOT_PERIOD) \
	    FLOW_SDC=constraints/func.sdc FLOW_CHECK_EDIT=$(BAD_SLOT) \
	    $(call layout_status,scripts/check_slot.tcl,$(BUILD)/flow/check_slot_bad.log); then \
	    echo "check_slot passed $(BAD_SLOT)"; exit 1; fi
	@for verdict in "die area" "core area" "signal pins" "core clock"; do \
	    grep -A1 "^FAIL $$verdict" $(BUILD)/flow/check_slot_bad.log || { echo "check_slot_bad did not fail on $$verdict"; exit 1; }; done
	@echo "check_slot fails on $(BAD_SLOT) with constraints/func.sdc, as it must"

# Constraints and taps of the placed design, by the sign-off's early run
early: $(BUILD)/repair/repair.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/repair/repair.def --out $(BUILD)/signoff/early

# Equivalence of the placed and stitched netlist with the RTL
# The check runs in the build folder's real path, with its inputs one
# folder below, and with scan held off and the scan outputs left out.
EQUIVALENCE_DIR := $(shell realpath -m $(BUILD))/equivalence
equivalence: $(BUILD)/repair/repair.odb
	$(call prove_equivalence,$(BUILD)/repair/$(TOP).v,$(EQUIVALENCE_DIR))

# The same proof on the routed netlist, which make signoff runs
EQUIVALENCE_ROUTED_DIR := $(shell realpath -m $(BUILD))/equivalence_routed
equivalence_routed: $(FINAL_DB)
	$(call prove_equivalence,$(FINAL)/$(TOP).v,$(EQUIVALENCE_ROUTED_DIR))

# The 950 MHz grade's design description follows the base's, with the
# period that its constraints set. An other period must fail the check.
GRADE_DESIGN = python3 scripts/grade_design.py --base design.json --flow-config flow/config_950.tcl --out design_950.json
GRADE_PERIOD_CHANGED := tests/cases/grade_period_changed.sdc
grade_design:
	$(GRADE_DESIGN) --sdc constraints/func_950.sdc --check
grade_design_bad:
	@if $(GRADE_DESIGN) --sdc $(GRADE_PERIOD_CHANGED) --check; then echo "grade_design passed $(GRADE_PERIOD_CHANGED)"; exit 1; fi
	@echo "grade_design fails on $(GRADE_PERIOD_CHANGED), as it must"

# The grade through placement, with its constraints and taps and the proof
# of its placed netlist
ci_950: grade_design grade_design_bad
	$(MAKE) --no-print-directory GRADE=950 check_floorplan check_slot check_slot_bad early equivalence

# The function checks need only the sources and take most of the time, so
# they run beside the layout checks, which run one after another.
CI_LAYOUT_CHECKS := check_floorplan check_floorplan_bad check_floorplan_edge_bad early equivalence ci_950 m8_ci
ci_layout:
	$(MAKE) --no-print-directory -j1 $(CI_LAYOUT_CHECKS)
ci:
	$(MAKE) --no-print-directory -j2 ci_layout functions

# Targets of the final layout that the sign-off does not measure
targets: $(FINAL_DB) $(FINAL_SPEF) scripts/check_targets.tcl $(FLOW_COMMON)
	env FLOW_INPUT=$(FINAL_DB) FLOW_SPEF=$(FINAL_SPEF) FLOW_CORNERS='slow fast' FLOW_CLOCK_TREE=1 \
	    $(call layout,scripts/check_targets.tcl,$(BUILD)/flow/targets.log)
	@sed -n '/^PASS\|^FAIL\|^check_targets/p' $(BUILD)/flow/targets.log

# The same check on settings sized for 51% must fail on utilization.
BAD_UTILIZATION := tests/cases/config_wrong_utilization.tcl
targets_bad: $(FINAL_DB) $(FINAL_SPEF) scripts/check_targets.tcl $(FLOW_COMMON) $(BAD_UTILIZATION)
	@if env FLOW_INPUT=$(FINAL_DB) FLOW_SPEF=$(FINAL_SPEF) FLOW_CORNERS='slow fast' FLOW_CLOCK_TREE=1 \
	    FLOW_CONFIG=$(BAD_UTILIZATION) $(call layout_status,scripts/check_targets.tcl,$(BUILD)/flow/targets_bad.log); then \
	    echo "check_targets passed $(BAD_UTILIZATION)"; exit 1; fi
	@grep -A1 "^FAIL utilization" $(BUILD)/flow/targets_bad.log
	@echo "check_targets fails on $(BAD_UTILIZATION), as it must"

# Whole sign-off
# Every result is rebuilt from the sources first, by the stamps above.
# SIGNOFF_OPTIONS=--record renews runs/signoff.csv, and --release applies the
# release bars; both revisions take them.
SIGNOFF_OPTIONS ?=
signoff_run: $(FINAL_GDS) $(FINAL_DEF) $(SYNTH_NETLIST) $(addprefix $(HANDOFF)/$(GRADE_REVISION)/,$(COMMITTED_VIEWS))
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_OPTIONS) --out $(BUILD)/signoff/$(TOP)

# The 950 MHz grade keeps the 850 MHz block's slot, so its sign-off
# compares its pins and outline with the base's routed layout, which must
# exist first. Its own checks are those of the base, but targets_bad.
signoff_grade: signoff_run equivalence_routed signoff_scan_shift fourstate targets check_floorplan_final spare_map hold_census
signoff_950:
	$(MAKE) --no-print-directory GRADE=950 signoff_grade SIGNOFF_OPTIONS='$(SIGNOFF_OPTIONS)'

# The clock-tree figures and the path classes read the sign-off's
# parasitics, so they run once every sign-off has finished.
signoff: signoff_run equivalence_routed signoff_scan_shift fourstate targets targets_bad check_floorplan_final spare_map \
    spare_map_bad hold_census signoff_eco signoff_950 metal_start_bad metal_xor_bad metal_nets_bad signoff_metal signoff_metal_950 \
    signoff_m8 signoff_m8_eco signoff_fix signoff_fix_950 signoff_m8_fix
	$(MAKE) --no-print-directory closure

# The scan shift picks the newest layout when make starts, which in a clean
# build is the placed one, so the sign-off names the final layout itself.
signoff_scan_shift: $(FINAL_DEF)
	$(MAKE) --no-print-directory scan_shift SCAN_LAYOUT=$(FINAL_DEF) SCAN_DEF=$(FINAL_DEF)

clean:
	rm -rf $(addprefix $(BUILD)/,$(STAGES) flow/final handoff equivalence)

-include tools/sim.mk
-include signoff/signoff.mk
-include eco/eco.mk
-include eco/metal.mk
-include scripts/closure.mk
-include scripts/hold.mk
-include flow/handoff.mk
-include formal/formal.mk
-include m8/m8.mk
