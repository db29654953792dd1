# Clock tree figures and worst paths by class of every revision, included by the Makefile

CLOSURE := $(BUILD)/closure
CLOSURE_THREADS ?= 4
CLOSURE_REVISIONS := base eco 950 metal 950_metal m8 m8_eco fix 950_fix m8_fix
CLOSURE_CORNERS := ss ff
CLOSURE_MODES := func shift

# Layouts and their sign-off parasitics
# The databases are read where the flow and the ECO left them and are not
# prerequisites here, so that these targets never start a layout stage. The
# parasitics are those that each sign-off extracted, so these targets run
# after the sign-off of their revision.
closure_db_base := build/flow/final/$(TOP).odb
closure_db_eco := build/eco/final/$(TOP).odb
closure_db_950 := build/950/flow/final/$(TOP).odb
closure_db_metal := build/metal_fix/final/$(TOP).odb
closure_db_950_metal := build/950/metal_fix/final/$(TOP).odb
closure_db_m8 := build/m8/flow/final/$(TOP).odb
closure_db_m8_eco := build/m8/eco/final/$(TOP).odb
closure_db_fix := build/fix/final/$(TOP).odb
closure_db_950_fix := build/950/fix/final/$(TOP).odb
closure_db_m8_fix := build/m8/fix/final/$(TOP).odb
closure_spef_base := build/signoff/$(TOP)/parasitics
closure_spef_eco := build/signoff/eco/parasitics
closure_spef_950 := build/950/signoff/$(TOP)/parasitics
closure_spef_metal := build/signoff/metal_fix/parasitics
closure_spef_950_metal := build/950/signoff/metal_fix/parasitics
closure_spef_m8 := build/m8/signoff/$(TOP)/parasitics
closure_spef_m8_eco := build/m8/signoff/eco/parasitics
closure_spef_fix := build/signoff/fix/parasitics
closure_spef_950_fix := build/950/signoff/fix/parasitics
closure_spef_m8_fix := build/m8/signoff/fix/parasitics

# Constraints and settings of each revision's grade
closure_env_base := FLOW_CONFIG=flow/config.tcl
closure_env_eco := FLOW_CONFIG=flow/config.tcl
closure_env_950 := FLOW_CONFIG=flow/config_950.tcl
closure_env_metal := FLOW_CONFIG=flow/config.tcl
closure_env_950_metal := FLOW_CONFIG=flow/config_950.tcl
closure_env_m8 := FLOW_CONFIG=flow/config_m8.tcl
closure_env_m8_eco := FLOW_CONFIG=flow/config_m8.tcl
closure_env_fix := FLOW_CONFIG=flow/config.tcl
closure_env_950_fix := FLOW_CONFIG=flow/config_950.tcl
closure_env_m8_fix := FLOW_CONFIG=flow/config_m8.tcl
closure_func_base := constraints/func.sdc
closure_func_eco := constraints/func.sdc
closure_func_950 := constraints/func_950.sdc
closure_func_metal := constraints/func.sdc
closure_func_950_metal := constraints/func_950.sdc
closure_func_m8 := constraints/func.sdc
closure_func_m8_eco := constraints/func.sdc
closure_func_fix := constraints/func.sdc
closure_func_950_fix := constraints/func_950.sdc
closure_func_m8_fix := constraints/func.sdc
closure_sdc = $(if $(filter func,$(2)),$(closure_func_$(1)),constraints/$(2).sdc)
closure_side_ss := slow
closure_side_ff := fast

CLOCK_TREE_FILES := $(foreach rev,$(CLOSURE_REVISIONS),$(foreach corner,$(CLOSURE_CORNERS),$(CLOSURE)/$(rev)/clock_tree_$(corner).txt))
PATH_FILES := $(foreach rev,$(CLOSURE_REVISIONS),$(foreach mode,$(CLOSURE_MODES),\
    $(foreach corner,$(CLOSURE_CORNERS),$(CLOSURE)/$(rev)/paths_$(mode)_$(corner).txt)))

.PHONY: clock_tree clock_tree_bad closure_paths closure

clock_tree: $(CLOCK_TREE_FILES)
closure_paths: $(PATH_FILES)
closure: clock_tree clock_tree_bad closure_paths

# Clock tree, functional mode, one corner per run
$(CLOSURE)/%.txt: private THREADS = $(CLOSURE_THREADS)

# $(call closure_inputs,CHECK,DB,SPEF)
define closure_inputs
for input in $(2) $(3); do test -s $$input || { echo "FAIL $(1): $$input is missing"; exit 1; }; done
endef

define closure_clock_tree
$(CLOSURE)/$(1)/clock_tree_$(2).txt: scripts/clock_tree.tcl $(FLOW_COMMON) $(SDC_FILES) $(closure_func_$(1))
	@mkdir -p $$(@D)
	@$$(call closure_inputs,clock tree figures $(1) $(2),$(closure_db_$(1)),$(closure_spef_$(1))/$(call uc,$(2)).spef)
	env $(closure_env_$(1)) FLOW_INPUT=$(closure_db_$(1)) FLOW_SPEF=$(closure_spef_$(1))/$(call uc,$(2)).spef \
	    FLOW_SDC=$(closure_func_$(1)) \
	    FLOW_CORNERS=$(closure_side_$(2)) FLOW_CLOCK_TREE=1 CLOSURE_LABEL='$(1) $(call uc,$(2))' CLOSURE_OUT=$$@.new \
	    $$(call layout,scripts/clock_tree.tcl,$(CLOSURE)/$(1)/clock_tree_$(2).log)
	@mv $$@.new $$@
	@grep "^PASS\|^FAIL" $(CLOSURE)/$(1)/clock_tree_$(2).log
endef
uc = $(shell echo $(1) | tr a-z A-Z)
$(foreach rev,$(CLOSURE_REVISIONS),$(foreach corner,$(CLOSURE_CORNERS),\
    $(eval $(call closure_clock_tree,$(rev),$(corner)))))

# The same script on the placed database, before the tree is built, must
# fail, and for that reason.
CLOCK_TREE_BAD := $(BUILD)/repair/repair.odb
clock_tree_bad: private THREADS = $(CLOSURE_THREADS)
clock_tree_bad: scripts/clock_tree.tcl
	@mkdir -p $(CLOSURE)/bad
	@$(call closure_inputs,clock tree figures placed SS,$(CLOCK_TREE_BAD),)
	@if env FLOW_INPUT=$(CLOCK_TREE_BAD) FLOW_SPEF= FLOW_SDC=$(FUNC_SDC) FLOW_CORNERS=slow FLOW_CLOCK_TREE=1 \
	    CLOSURE_LABEL='placed SS' CLOSURE_OUT=$(CLOSURE)/bad/clock_tree_ss.txt \
	    $(call layout_status,scripts/clock_tree.tcl,$(CLOSURE)/bad/clock_tree_ss.log); then \
	    echo "clock_tree passed $(CLOCK_TREE_BAD)"; exit 1; fi
	@grep -A3 "^FAIL clock tree" $(CLOSURE)/bad/clock_tree_ss.log
	@grep -q "hang on no tree buffer" $(CLOSURE)/bad/clock_tree_ss.log
	@echo "clock_tree fails on $(CLOCK_TREE_BAD), as it must"

# Worst paths by class, one mode and corner per run
define closure_paths_rule
$(CLOSURE)/$(1)/paths_$(2)_$(3).txt: scripts/closure_paths.tcl $(FLOW_COMMON) $(SDC_FILES) $(call closure_sdc,$(1),$(2))
	@mkdir -p $$(@D)
	@$$(call closure_inputs,path classes $(1) $(2) $(3),$(closure_db_$(1)),$(closure_spef_$(1))/$(call uc,$(3)).spef)
	env $(closure_env_$(1)) FLOW_INPUT=$(closure_db_$(1)) FLOW_SPEF=$(closure_spef_$(1))/$(call uc,$(3)).spef \
	    FLOW_SDC=$(call closure_sdc,$(1),$(2)) \
	    FLOW_CORNERS=$(closure_side_$(3)) FLOW_CLOCK_TREE=1 CLOSURE_MODE=$(2) CLOSURE_LABEL='$(1) $(2) $(call uc,$(3))' \
	    CLOSURE_OUT=$$@.new $$(call layout,scripts/closure_paths.tcl,$(CLOSURE)/$(1)/paths_$(2)_$(3).log)
	@mv $$@.new $$@
	@grep "^PASS\|^FAIL" $(CLOSURE)/$(1)/paths_$(2)_$(3).log
endef
$(foreach rev,$(CLOSURE_REVISIONS),$(foreach mode,$(CLOSURE_MODES),$(foreach corner,$(CLOSURE_CORNERS),\
    $(eval $(call closure_paths_rule,$(rev),$(mode),$(corner))))))
