# Metal-only changes on a routed layout whose base layers stay; the Makefile
# includes this file.
#
# METAL_CHANGE=fix is the mend of the skip count at a replaced padding slot
# (eco/skip_rtl.patch, with its bench case) on the routed release 1.2 layout
# of each grade, for the revision that keeps ID 0x50440001, in $(BUILD)/fix;
# with SURVIVORS=8 the same mend goes onto the eight-survivor derivative's
# routed layout of release 1.6. METAL_CHANGE=lowrel_fix, the default, makes
# release 1.3's LOWREL_LEVEL change again on the mended layout of its grade,
# in $(BUILD)/metal_fix, for the revision with ID 0x50440002, so that the
# mend's gates keep the spares next to the tables. METAL_CHANGE=lowrel
# rebuilds release 1.3's change as released, in $(BUILD)/metal.
ifeq ($(SURVIVORS),8)
METAL_CHANGE ?= fix
else
METAL_CHANGE ?= lowrel_fix
endif
METAL_LOWREL_PATCHES := eco/lowrel_rtl.patch eco/lowrel_bench.patch eco/lowrel_doc.patch
METAL_START := $(FINAL)
METAL_START_NETS :=
METAL_REDRIVE_DEPTH := 6
ifeq ($(SURVIVORS)-$(METAL_CHANGE),8-fix)
METAL_PATCHES := $(METAL_LOWREL_PATCHES) m8/rtl.patch m8/bench.patch m8/doc.patch eco/lowrel_skip_rtl.patch m8/skip_bench.patch
METAL_FROZEN_SOURCES := $(patsubst build/m8/src/%,%,$(SOURCES))
METAL_START_SUMS := eco/release16_m8.sha256
METAL_START_RELEASE := 1.6
METAL_SIGNOFF_CONFIG := signoff/pasni_det_m8_fix.toml
METAL_REVISION := m8_fix
else ifeq ($(SURVIVORS),8)
$(error the eight-survivor derivative takes METAL_CHANGE=fix alone)
else ifeq ($(METAL_CHANGE),fix)
METAL_PATCHES := eco/skip_rtl.patch eco/skip_bench.patch
METAL_FROZEN_SOURCES := $(SOURCES)
METAL_START_SUMS := eco/release12.sha256
METAL_START_RELEASE := 1.2
METAL_SIGNOFF_CONFIG := $(if $(filter 950,$(GRADE)),signoff/pasni_det_950_fix.toml,signoff/pasni_det_fix.toml)
METAL_REVISION := $(if $(filter 950,$(GRADE)),950_fix,fix)
# In the grade the router took V6 and M7 for a branch of the mend, so there
# new wiring stays at M6 and below; the 850 MHz block and the derivative
# route below V6 without the limit.
METAL_TOP_LAYER := $(if $(filter 950,$(GRADE)),M6)
else ifeq ($(METAL_CHANGE),lowrel)
# Release 1.3's change as it was made, so that it rebuilds byte for byte
METAL_PATCHES := $(METAL_LOWREL_PATCHES)
METAL_FROZEN_SOURCES := $(SOURCES)
METAL_START_SUMS := eco/release12.sha256
METAL_START_RELEASE := 1.2
METAL_REDRIVE_DEPTH := 0
else ifeq ($(METAL_CHANGE),lowrel_fix)
METAL_PATCHES := $(METAL_LOWREL_PATCHES) eco/lowrel_skip_rtl.patch eco/lowrel_skip_bench.patch
METAL_FROZEN_SOURCES := $(SOURCES)
METAL_START_SUMS := eco/release12.sha256
METAL_START_RELEASE := 1.2
METAL_SIGNOFF_CONFIG := $(if $(filter 950,$(GRADE)),signoff/pasni_det_950_metal.toml,signoff/pasni_det_metal.toml)
METAL_REVISION := $(if $(filter 950,$(GRADE)),950_metal,metal)
METAL_TOP_LAYER := $(if $(filter 950,$(GRADE)),M6)
# In the grade the mend holds the near spares, so the choice of spares is
# refined (eco/metal_patch.py, Refinement of the spare choice). There the
# random runs took u_axi.request_address[2] for the record-valid input of
# LOWREL_COUNT's event, a base net given a new driver that the sign-off's
# register proof rejects, so the grade copies each changed end's cone, as
# release 1.3's change did.
METAL_REFINE := $(if $(filter 950,$(GRADE)),40000)
METAL_REDRIVE_DEPTH := $(if $(filter 950,$(GRADE)),0,6)
METAL_START := $(BUILD)/fix/final
METAL_START_NETS := $(BUILD)/fix/layout/changed_nets.txt
.PHONY: metal_start_layout
metal_start_layout:
	$(MAKE) --no-print-directory METAL_CHANGE=fix metal metal_gds
$(METAL_START)/$(TOP).odb $(METAL_START)/$(TOP).def $(METAL_START)/$(TOP).spef $(METAL_START_NETS): metal_start_layout
	@test -s $@
else
$(error METAL_CHANGE is fix, lowrel or lowrel_fix, not $(METAL_CHANGE))
endif
METAL_NAME := $(if $(filter lowrel,$(METAL_CHANGE)),metal,$(if $(filter lowrel_fix,$(METAL_CHANGE)),metal_fix,fix))
METAL := $(BUILD)/$(METAL_NAME)
METAL_SRC := $(METAL)/src
METAL_SOURCES := $(addprefix $(METAL_SRC)/,$(METAL_FROZEN_SOURCES))
METAL_BENCH := $(METAL_SRC)/tb/pasni_det_model.sv $(METAL_SRC)/tb/pasni_det_tb.sv
METAL_DOCS := $(METAL_SRC)/doc/plan.rst $(METAL_SRC)/doc/interface.rst
METAL_START_DB := $(METAL_START)/$(TOP).odb
METAL_START_DEF := $(METAL_START)/$(TOP).def
METAL_SYNTH := $(METAL)/synth/$(TOP).v

.PHONY: metal_rtl metal_synth

# Patched copies
$(eval $(call stamp_rule,$(METAL_NAME)/src,$(METAL_FROZEN_SOURCES) tb/pasni_det_model.sv tb/pasni_det_tb.sv doc/plan.rst doc/interface.rst \
    $(METAL_PATCHES),))
metal_rtl: $(METAL_SOURCES) $(METAL_BENCH) $(METAL_DOCS)
$(METAL_SOURCES) $(METAL_BENCH) $(METAL_DOCS) &: $(METAL_SRC)/inputs.sha256
	rm -rf $(METAL_SRC)/rtl $(METAL_SRC)/tb $(METAL_SRC)/doc
	cp -r rtl tb doc $(METAL_SRC)/
	for patch in $(METAL_PATCHES); do patch -p1 -d $(METAL_SRC) --no-backup-if-mismatch --forward -s < $$patch; done

# Synthesis of the patched RTL
# The sign-off's register proof compares the changed layout with this
# netlist, and the patch takes its changed cones from it.
$(eval $(call stamp_rule,$(METAL_NAME)/synth,$(METAL_SOURCES) tools/synth.tcl tools/tools.mk $(SDC_FILES),\
    $(TOP) $(SYNTH_VT) $(DEFINES) $(DONT_USE) $(TOOL_VERSIONS)))
metal_synth: $(METAL_SYNTH)
$(METAL_SYNTH): private SOURCES := $(METAL_SOURCES)
$(METAL_SYNTH): $(METAL)/synth/inputs.sha256
	$(call synthesize,$(METAL)/synth,$(METAL)/synth/synth.log)

# Sign-off netlist of the change
# The start's own synthesized netlist with the changed cones of the fresh
# synthesis copied in by the cone patch, as the layout takes them. A fresh
# synthesis of the whole RTL restructures unchanged logic (the survivor
# select), and the sign-off's register proof of the layout against it stays
# undecided at its conflict limit; against this netlist, which shares the
# start's structure, it decides every register. The sign-off's rtl check and
# gate-level bench hold this netlist to the patched RTL.
METAL_SIGNOFF_NETLIST := $(METAL)/signoff_netlist/$(TOP).v
$(eval $(call stamp_rule,$(METAL_NAME)/signoff_netlist,$(SYNTH_NETLIST) $(METAL_SYNTH) eco/cone_patch.py eco/netlist_patch.py \
    $(PNR_LIBS),))
.PHONY: metal_signoff_netlist
metal_signoff_netlist: $(METAL_SIGNOFF_NETLIST)
$(METAL_SIGNOFF_NETLIST): $(METAL)/signoff_netlist/inputs.sha256 $(SYNTH_NETLIST) $(METAL_SYNTH)
	python3 eco/cone_patch.py --base $(SYNTH_NETLIST) --revised $(METAL_SYNTH) --liberty $(PNR_LIBS) --exclude-port scan_out \
	    --reach-new --out $(@D)/patch.tcl --report $(@D)/report.txt > $(@D)/cone.log 2>&1 || { tail -20 $(@D)/cone.log; exit 1; }
	@cat $(@D)/cone.log
	python3 eco/netlist_patch.py --base $(SYNTH_NETLIST) --revised $(METAL_SYNTH) --patch $(@D)/patch.tcl --liberty $(PNR_LIBS) \
	    --out $@ > $(@D)/netlist.log 2>&1 || { tail -20 $(@D)/netlist.log; exit 1; }
	@cat $(@D)/netlist.log

# Start of the change
# The change starts from release 1.2's routed layout (the derivative's from
# release 1.6's), rebuilt from these sources. Its DEF and GDS must match the
# checksums of a clean build of that release, or the base layers would differ
# from the ones in the channel top.
METAL_START_BAD := tests/cases/start_moved_cell.py

.PHONY: metal_start metal_start_bad metal_start_file metal_patch metal metal_gds

# $(call check_start,FILE,AS[,SUMS,RELEASE])
# The derivative's threshold ECO (eco/eco.mk) checks its start with its own
# checksums and release.
define check_start
@sum=$$(awk -v file=$(2) '$$2 == file { print $$1 }' $(or $(3),$(METAL_START_SUMS))); \
    test -n "$$sum" || { echo "FAIL start: no checksum of $(2) in $(or $(3),$(METAL_START_SUMS))"; exit 1; }; \
    test "$$(sha256sum < $(1) | cut -d' ' -f1)" = "$$sum" || { echo "FAIL start: $(1) is not release $(or $(4),1.2)'s $(2)"; exit 1; }; \
    echo "PASS start: $(1) is release $(or $(4),1.2)'s $(2)"
endef

metal_start: $(FINAL_DEF) $(FINAL_GDS)
	$(call check_start,$(FINAL_DEF),$(FINAL_DEF),$(METAL_START_SUMS),$(METAL_START_RELEASE))
	$(call check_start,$(FINAL_GDS),$(FINAL_GDS),$(METAL_START_SUMS),$(METAL_START_RELEASE))

# A start with one cell moved by one site must fail.
metal_start_bad: $(FINAL_DEF)
	@mkdir -p $(METAL)/start_bad
	python3 $(METAL_START_BAD) $(FINAL_DEF) $(METAL)/start_bad/$(TOP).def
	@if $(MAKE) --no-print-directory -s metal_start_file START_FILE=$(METAL)/start_bad/$(TOP).def START_AS=$(FINAL_DEF) \
	    START_SUMS=$(METAL_START_SUMS) START_RELEASE=$(METAL_START_RELEASE); then \
	    echo "metal_start passed a moved cell"; exit 1; fi
	@echo "metal_start fails on a start with a moved cell, as it must"

metal_start_file:
	$(call check_start,$(START_FILE),$(START_AS),$(START_SUMS),$(START_RELEASE))

# Spare patch
# The changed cones of the patched netlist, mapped onto the spare gates and
# given the nearest free spares of the start.
METAL_PATCH_DIR := $(METAL)/patch
METAL_PATCH := $(METAL_PATCH_DIR)/patch.tcl
SPARE_GATES := INVx2_ASAP7_75t_L NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L AOI22x1_ASAP7_75t_L OAI22x1_ASAP7_75t_L \
    XOR2x1_ASAP7_75t_L BUFx4_ASAP7_75t_L
# A base net within METAL_REDRIVE_DEPTH gates of a changed end may take a
# revised driver instead, such as the table address select, whose base
# multiplexers then stay in place next to their memory.
# Moves of the refinement of the spare choice; empty keeps the nearest spare
# of each cell's own master, as the released changes have it.
METAL_REFINE ?=
# The refinement weighs its estimate of the new paths with the start's
# timing at the cuts (flow/metal_timing.tcl).
METAL_START_SPEF := $(METAL_START)/$(TOP).spef
METAL_TIMING_INPUTS := $(if $(METAL_REFINE),$(METAL_START_DB) $(METAL_START_SPEF) flow/metal_timing.tcl $(FLOW_COMMON) $(FLOW_SDC) \
    constraints/common.sdc)
$(eval $(call stamp_rule,$(METAL_NAME)/patch,$(METAL_START_DEF) $(METAL_SYNTH) eco/metal_patch.py eco/cone_patch.py tools/map_spares.tcl \
    tools/tools.mk $(PNR_LIBS) $(METAL_TIMING_INPUTS),$(SPARE_GATES) $(METAL_REDRIVE_DEPTH) $(METAL_REFINE)))
metal_patch: $(METAL_PATCH)
$(METAL_PATCH): $(METAL_PATCH_DIR)/inputs.sha256
	python3 eco/metal_patch.py cone --base $(METAL_START_DEF) --revised $(METAL_SYNTH) --liberty $(PNR_LIBS) \
	    --exclude-port scan_out --redrive-depth $(METAL_REDRIVE_DEPTH) --out-dir $(METAL_PATCH_DIR) > $(METAL_PATCH_DIR)/cone.log 2>&1 \
	    || { tail -20 $(METAL_PATCH_DIR)/cone.log; exit 1; }
	@cat $(METAL_PATCH_DIR)/cone.log
	$(call map_spares,$(METAL_PATCH_DIR)/cone.v,$(METAL_PATCH_DIR),$(METAL_PATCH_DIR)/map.log)
	$(if $(METAL_REFINE),env FLOW_INPUT=$(METAL_START_DB) FLOW_SPEF=$(METAL_START_SPEF) FLOW_METAL_QUERY=$(METAL_PATCH_DIR)/query.txt \
	    FLOW_METAL_TIMING=$(METAL_PATCH_DIR)/timing.tsv FLOW_CORNERS=slow FLOW_CLOCK_TREE=1 \
	    $(call layout,flow/metal_timing.tcl,$(METAL_PATCH_DIR)/timing.log))
	python3 eco/metal_patch.py assign --base $(METAL_START_DEF) --liberty $(PNR_LIBS) --out-dir $(METAL_PATCH_DIR) \
	    --mapped $(METAL_PATCH_DIR)/mapped.v $(if $(METAL_REFINE),--refine $(METAL_REFINE) --timing $(METAL_PATCH_DIR)/timing.tsv) \
	    --out $@ --report $(METAL_PATCH_DIR)/spares.txt > $(METAL_PATCH_DIR)/assign.log 2>&1 \
	    || { tail -20 $(METAL_PATCH_DIR)/assign.log; exit 1; }
	@cat $(METAL_PATCH_DIR)/assign.log

# Layout
# Spares joined, the changed nets routed alone in a scratch session, their
# wiring spliced into the patched DEF, then the final views and timing.
METAL_OUT := $(METAL)/layout
METAL_FINAL := $(METAL)/final
METAL_DB := $(METAL_FINAL)/$(TOP).odb
METAL_DEF := $(METAL_FINAL)/$(TOP).def
METAL_NETLIST := $(METAL_FINAL)/$(TOP).v
METAL_SPEF := $(METAL_FINAL)/$(TOP).spef
METAL_GDS := $(METAL_FINAL)/$(TOP).gds
METAL_KEEP_WIRES ?= 1
METAL_LAYERS ?= M2-M5
# Highest layer that new wiring may reach (flow/metal_route.tcl); empty
# leaves the router free, as for the released changes
METAL_TOP_LAYER ?=
METAL_SCRIPTS := flow/metal_edit.tcl flow/metal_route.tcl flow/splice_def.py flow/metal_final.tcl
$(eval $(call stamp_rule,$(METAL_NAME)/layout,$(METAL_START_DB) $(METAL_PATCH) $(METAL_SCRIPTS) $(FLOW_COMMON) $(FLOW_SDC) constraints/common.sdc,\
    $(PNR_VT) $(DONT_USE) $(TOOL_VERSIONS) $(METAL_KEEP_WIRES) $(METAL_LAYERS) $(METAL_TOP_LAYER)))
metal: $(METAL_DB) $(METAL_GDS)
$(METAL_DB) $(METAL_DEF) $(METAL_NETLIST) $(METAL_SPEF) &: $(METAL)/layout/inputs.sha256
	$(call check_start,$(FINAL_DEF),$(FINAL_DEF),$(METAL_START_SUMS),$(METAL_START_RELEASE))
	$(call check_start,$(FINAL_GDS),$(FINAL_GDS),$(METAL_START_SUMS),$(METAL_START_RELEASE))
	@rm -f $(METAL_DB)
	env FLOW_INPUT=$(METAL_START_DB) FLOW_METAL_PATCH=$(METAL_PATCH) FLOW_METAL_OUT=$(METAL_OUT) FLOW_METAL_KEEP_WIRES=$(METAL_KEEP_WIRES) \
	    $(call layout,flow/metal_edit.tcl,$(METAL_OUT)/edit.log)
	@grep "^metal:" $(METAL_OUT)/edit.log
	env FLOW_METAL_OUT=$(METAL_OUT) FLOW_METAL_LAYERS=$(METAL_LAYERS) FLOW_METAL_TOP_LAYER=$(METAL_TOP_LAYER) $(call layout,flow/metal_route.tcl,$(METAL_OUT)/route.log)
	@grep "^metal:" $(METAL_OUT)/route.log
	python3 flow/splice_def.py --patched $(METAL_OUT)/patched.def --routed $(METAL_OUT)/routed.def \
	    --changed $(METAL_OUT)/changed_nets.txt --port-order $(METAL_OUT)/port_order.txt --out $(METAL_OUT)/spliced.def
	env FLOW_METAL_PATCH=$(METAL_PATCH) FLOW_METAL_OUT=$(METAL_OUT) FLOW_METAL_FINAL=$(METAL_FINAL) \
	    FLOW_CORNERS='slow fast' FLOW_CLOCK_TREE=1 $(call layout,flow/metal_final.tcl,$(METAL_OUT)/final.log)
	@grep "^metal:\|^timing" $(METAL_OUT)/final.log
	@test -s $(METAL_DB)

metal_gds: $(METAL_GDS)
$(METAL_GDS): $(METAL_DEF) flow/merge_gds.py
	$(LAYOUT_VIEWER) -zz -r flow/merge_gds.py -rd def_file=$(METAL_DEF) -rd lef_files='$(PNR_LEFS)' \
	    -rd cell_files='$(CELL_GDS)' -rd tech_file=$(GDS_TECH) -rd top_cell=$(TOP) \
	    -rd allow_empty='$(GDS_ALLOW_EMPTY)' -rd gds_file=$@ > $(METAL)/gds.log 2>&1 \
	    || { tail -20 $(METAL)/gds.log; exit 1; }
	@tail -1 $(METAL)/gds.log

# Layer XOR against the start
# Every GDS layer is compared with release 1.2's. Only V1 to V5 and M2 to M6
# may differ; the base layers, M1 and V6 to M9 must not.
METAL_CHANGEABLE_LAYERS := 21/0 20/0 25/0 30/0 35/0 40/0 45/0 50/0 55/0 60/0
metal_xor: $(METAL_GDS) $(FINAL_GDS) scripts/layer_xor.py
	$(LAYOUT_VIEWER) -zz -r scripts/layer_xor.py -rd before=$(FINAL_GDS) -rd after=$(METAL_GDS) -rd tech_file=$(GDS_TECH) \
	    -rd report=$(METAL)/layer_xor.csv -rd changeable='$(METAL_CHANGEABLE_LAYERS)' > $(METAL)/layer_xor.log 2>&1 \
	    || { tail -20 $(METAL)/layer_xor.log; exit 1; }
	@tail -1 $(METAL)/layer_xor.log

# Equivalence of the changed netlist with the patched RTL
METAL_EQUIVALENCE_DIR := $(shell realpath -m $(METAL))/equivalence
METAL_EQUIVALENCE_START ?=
metal_equivalence: private SOURCES := $(METAL_SOURCES)
metal_equivalence: private BUILD := $(METAL)
metal_equivalence: $(METAL_NETLIST) $(METAL_SYNTH) $(METAL_SOURCES)
	$(call prove_equivalence,$(METAL_NETLIST),$(METAL_EQUIVALENCE_DIR),$(METAL_EQUIVALENCE_START),$(METAL_PATCH_DIR)/registers.tsv)

# Equivalence of the sign-off netlist with the patched RTL
# The sign-off proves the routed netlist equal to the sign-off netlist; this
# proves the sign-off netlist equal to the patched RTL, with the stages of the
# start's synthesis as hints, which it shares outside the changed cones.
# Together they carry the routed netlist to the RTL where the direct proof
# (metal_equivalence) finds no relation between the registers. The start's
# own synthesized netlist, without the change, must fail it.
METAL_SIGNOFF_EQUIVALENCE_DIR := $(shell realpath -m $(METAL))/signoff_netlist/equivalence
METAL_SIGNOFF_EQUIVALENCE_BAD_DIR := $(shell realpath -m $(METAL))/signoff_netlist/equivalence_bad
.PHONY: metal_signoff_equivalence metal_signoff_equivalence_bad
metal_signoff_equivalence: private SOURCES := $(METAL_SOURCES)
metal_signoff_equivalence: $(METAL_SIGNOFF_NETLIST) $(METAL_SOURCES) $(SYNTH_NETLIST)
	$(call prove_equivalence,$(METAL_SIGNOFF_NETLIST),$(METAL_SIGNOFF_EQUIVALENCE_DIR),$(METAL_EQUIVALENCE_START),$(METAL_PATCH_DIR)/registers.tsv)
metal_signoff_equivalence_bad: private SOURCES := $(METAL_SOURCES)
metal_signoff_equivalence_bad: $(METAL_SOURCES) $(SYNTH_NETLIST)
	@if $(MAKE) --no-print-directory metal_signoff_equivalence_run SIGNOFF_EQUIVALENCE_NETLIST=$(SYNTH_NETLIST) \
	    SIGNOFF_EQUIVALENCE_DIR=$(METAL_SIGNOFF_EQUIVALENCE_BAD_DIR); then \
	    echo "metal_signoff_equivalence passed the start's netlist without the change"; exit 1; fi
	@echo "metal_signoff_equivalence fails on the start's netlist without the change, as it must"
.PHONY: metal_signoff_equivalence_run
metal_signoff_equivalence_run: private SOURCES := $(METAL_SOURCES)
metal_signoff_equivalence_run:
	$(call prove_equivalence,$(SIGNOFF_EQUIVALENCE_NETLIST),$(SIGNOFF_EQUIVALENCE_DIR),$(METAL_EQUIVALENCE_START),$(METAL_PATCH_DIR)/registers.tsv)

# The project's own checks on the changed layout
# The sub-make keeps this make's list of frozen sources, so that it finds the
# patched copy up to date and does not copy it again under a running check.
metal_fourstate: $(METAL_SOURCES) $(METAL_BENCH)
	$(MAKE) --no-print-directory fourstate SOURCES='$(METAL_SOURCES)' METAL_FROZEN_SOURCES='$(METAL_FROZEN_SOURCES)' \
	    BENCH_FILES='$(METAL_BENCH)' SIM_DIR=$(METAL)/verif

metal_scan_shift: $(METAL_DEF)
	$(MAKE) --no-print-directory scan_shift SCAN_LAYOUT=$(METAL_DEF) SCAN_DEF=$(METAL_DEF) SCAN_DIR=$(METAL)/verif/scan

metal_targets: $(METAL_DB) $(METAL_SPEF) scripts/check_targets.tcl $(FLOW_COMMON)
	env FLOW_INPUT=$(METAL_DB) FLOW_SPEF=$(METAL_SPEF) FLOW_CORNERS='slow fast' FLOW_CLOCK_TREE=1 \
	    $(call layout,scripts/check_targets.tcl,$(METAL)/targets.log)
	@sed -n '/^PASS\|^FAIL\|^check_targets/p' $(METAL)/targets.log

metal_floorplan: $(METAL_DB) scripts/check_floorplan.tcl $(FLOW_COMMON)
	env FLOW_STAGE=check FLOW_INPUT=$(METAL_DB) $(call layout,scripts/check_floorplan.tcl,$(METAL)/check_floorplan.log)
	@sed -n '/^PASS\|^FAIL\|^check_floorplan/p' $(METAL)/check_floorplan.log

metal_spare_map: $(METAL_DB) scripts/spare_map.tcl $(FLOW_COMMON)
	env FLOW_INPUT=$(METAL_DB) SPARE_MAP_CSV=$(METAL)/spares.csv $(call layout,scripts/spare_map.tcl,$(METAL)/spare_map.log)
	@grep "^PASS\|^FAIL\|^spare\|^tie" $(METAL)/spare_map.log

metal_hold_census: $(METAL_DB) scripts/hold_census.tcl $(FLOW_COMMON)
	env FLOW_INPUT=$(METAL_DB) HOLD_CENSUS_CSV=$(METAL)/hold_census.csv \
	    $(call layout,scripts/hold_census.tcl,$(METAL)/hold_census.log)
	@sed -n '/^hold census/,$$p' $(METAL)/hold_census.log

# Sign-off of the changed layout
signoff_metal_run: $(METAL_GDS) $(METAL_DEF) $(METAL_SYNTH) $(METAL_SIGNOFF_NETLIST) $(METAL_SOURCES) $(METAL_BENCH) \
    $(addprefix $(HANDOFF)/$(METAL_REVISION)/,$(COMMITTED_VIEWS))
	signoff run $(METAL_SIGNOFF_CONFIG) $(SIGNOFF_OPTIONS) --out $(BUILD)/signoff/$(METAL_NAME)

METAL_CHECKS := metal_start metal_xor metal_nets metal_equivalence metal_signoff_equivalence metal_fourstate metal_scan_shift metal_targets metal_floorplan \
    metal_spare_map metal_hold_census
.PHONY: metal_xor metal_xor_bad metal_nets metal_nets_bad metal_equivalence metal_fourstate metal_scan_shift metal_targets metal_floorplan metal_spare_map \
    metal_hold_census signoff_metal_run signoff_metal signoff_metal_950
signoff_metal: signoff_metal_run $(METAL_CHECKS)
signoff_metal_950:
	$(MAKE) --no-print-directory GRADE=950 METAL_CHANGE=lowrel_fix signoff_metal SIGNOFF_OPTIONS='$(SIGNOFF_OPTIONS)'

# The mend alone on each grade's release 1.2 layout and on the derivative's
# release 1.6 layout
.PHONY: signoff_fix signoff_fix_950 signoff_m8_fix
signoff_fix:
	$(MAKE) --no-print-directory GRADE=850 SURVIVORS=6 METAL_CHANGE=fix signoff_metal SIGNOFF_OPTIONS='$(SIGNOFF_OPTIONS)'
signoff_fix_950:
	$(MAKE) --no-print-directory GRADE=950 SURVIVORS=6 METAL_CHANGE=fix signoff_metal SIGNOFF_OPTIONS='$(SIGNOFF_OPTIONS)'
signoff_m8_fix:
	$(MAKE) --no-print-directory GRADE=850 SURVIVORS=8 METAL_CHANGE=fix signoff_metal SIGNOFF_OPTIONS='$(SIGNOFF_OPTIONS)'

# The threshold ECO's layout adds cells to the same start, so its XOR must
# fail on the base layers.
metal_xor_bad: $(ECO_GDS) $(FINAL_GDS) scripts/layer_xor.py
	@test "$(GRADE)" = 850 || { echo "metal_xor_bad compares the threshold ECO with its start, so it runs with GRADE=850"; exit 1; }
	@if $(LAYOUT_VIEWER) -zz -r scripts/layer_xor.py -rd before=$(FINAL_GDS) -rd after=$(ECO_GDS) -rd tech_file=$(GDS_TECH) \
	    -rd report=$(METAL)/layer_xor_bad.csv -rd changeable='$(METAL_CHANGEABLE_LAYERS)' > $(METAL)/layer_xor_bad.log 2>&1; then \
	    echo "metal_xor passed a layout with added cells"; exit 1; fi
	@grep "FAIL" $(METAL)/layer_xor_bad.log
	@grep -q "FAIL.* 11/0" $(METAL)/layer_xor_bad.log || { echo "metal_xor_bad did not fail on the active layer"; exit 1; }
	@echo "metal_xor fails on the threshold ECO's layout, as it must"

# Nets against the start: only the changed nets may differ, wire for wire.
# The threshold ECO's layout, which reroutes other nets, must fail.
metal_nets: $(METAL_DEF) $(FINAL_DEF) $(METAL_START_NETS) scripts/rerouted_nets.py
	cat $(METAL_START_NETS) $(METAL_OUT)/changed_nets.txt > $(METAL)/allowed_nets.txt
	python3 scripts/rerouted_nets.py --start $(FINAL_DEF) --changed $(METAL_DEF) --allowed $(METAL)/allowed_nets.txt

metal_nets_bad: $(ECO_DEF) $(FINAL_DEF) $(METAL_DEF) scripts/rerouted_nets.py
	@if python3 scripts/rerouted_nets.py --start $(FINAL_DEF) --changed $(ECO_DEF) --allowed $(METAL_OUT)/changed_nets.txt \
	    > $(METAL)/nets_bad.log; then echo "metal_nets passed the threshold ECO's layout"; exit 1; fi
	@grep "^FAIL" $(METAL)/nets_bad.log | cut -c1-120
	@echo "metal_nets fails on the threshold ECO's layout, as it must"
