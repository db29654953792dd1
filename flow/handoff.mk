# Hand-off of the base and ECO revisions, the 950 MHz grade, the metal-only change of both grades and the
# eight-survivor derivative with its threshold ECO; the Makefile includes this file.

HANDOFF_WORK := $(HANDOFF)/work
REVISIONS := base eco 950 metal 950_metal m8 m8_eco fix 950_fix m8_fix

.PHONY: metal_abstract handoff handoff_views handoff_summary handoff_summary_bad handoff_checks views check_abstract check_abstract_bad check_sdc check_sdc_bad \
    compare_views compare_views_bad $(foreach revision,$(REVISIONS),handoff_$(revision) compare_views_$(revision))

# Sources of each revision
# The paths do not follow GRADE, so that either grade's make finds them.
base_FINAL := build/flow/final
base_REPORTS := build/signoff/$(TOP)
base_ENV := FLOW_CONFIG=flow/config.tcl FLOW_REVISION=base
base_FUNC_SDC := constraints/func.sdc
eco_FINAL := build/eco/final
eco_REPORTS := build/signoff/eco
eco_ENV := FLOW_CONFIG=flow/config.tcl FLOW_REVISION=eco
eco_FUNC_SDC := constraints/func.sdc
950_FINAL := build/950/flow/final
950_REPORTS := build/950/signoff/$(TOP)
950_ENV := FLOW_CONFIG=flow/config_950.tcl FLOW_REVISION=950 FLOW_REVISION_LABEL='950 MHz grade'
950_FUNC_SDC := constraints/func_950.sdc
metal_FINAL := build/metal_fix/final
metal_REPORTS := build/signoff/metal_fix
metal_ENV := FLOW_CONFIG=flow/config.tcl FLOW_REVISION=metal FLOW_REVISION_LABEL='metal-only change'
metal_FUNC_SDC := constraints/func.sdc
950_metal_FINAL := build/950/metal_fix/final
950_metal_REPORTS := build/950/signoff/metal_fix
950_metal_ENV := FLOW_CONFIG=flow/config_950.tcl FLOW_REVISION=950_metal FLOW_REVISION_LABEL='950 MHz grade, metal-only change'
950_metal_FUNC_SDC := constraints/func_950.sdc
m8_FINAL := build/m8/flow/final
m8_REPORTS := build/m8/signoff/$(TOP)
m8_ENV := FLOW_CONFIG=flow/config_m8.tcl FLOW_REVISION=m8 FLOW_REVISION_LABEL='eight-survivor derivative'
m8_FUNC_SDC := constraints/func.sdc
m8_eco_FINAL := build/m8/eco/final
m8_eco_REPORTS := build/m8/signoff/eco
m8_eco_ENV := FLOW_CONFIG=flow/config_m8.tcl FLOW_REVISION=m8_eco FLOW_REVISION_LABEL='eight-survivor derivative, threshold ECO'
m8_eco_FUNC_SDC := constraints/func.sdc
fix_FINAL := build/fix/final
fix_REPORTS := build/signoff/fix
fix_ENV := FLOW_CONFIG=flow/config.tcl FLOW_REVISION=fix FLOW_REVISION_LABEL='skip-count mend'
fix_FUNC_SDC := constraints/func.sdc
950_fix_FINAL := build/950/fix/final
950_fix_REPORTS := build/950/signoff/fix
950_fix_ENV := FLOW_CONFIG=flow/config_950.tcl FLOW_REVISION=950_fix FLOW_REVISION_LABEL='950 MHz grade, skip-count mend'
950_fix_FUNC_SDC := constraints/func_950.sdc
m8_fix_FINAL := build/m8/fix/final
m8_fix_REPORTS := build/m8/signoff/fix
m8_fix_ENV := FLOW_CONFIG=flow/config_m8.tcl FLOW_REVISION=m8_fix FLOW_REVISION_LABEL='eight-survivor derivative, skip-count mend'
m8_fix_FUNC_SDC := constraints/func.sdc

HANDOFF_FILES := $(TOP).odb $(TOP).def $(TOP).gds $(TOP).v $(TOP)_ss.spef $(TOP)_ff.spef \
    $(COMMITTED_VIEWS) $(TOP)_func.sdc $(TOP)_shift.sdc

# The views come from the routed database of one revision, with the
# constraints of the block and the layout settings.
VIEW_SETTINGS := $(FLOW_COMMON) $(SDC_FILES)

# $(call handoff_revision,REVISION)
define handoff_revision
$(1)_OUT := $(HANDOFF)/$(1)
$(1)_LOGS := $(HANDOFF_WORK)/$(1)
$(1)_DB := $$($(1)_FINAL)/$(TOP).odb
$(1)_SPEF := $$($(1)_FINAL)/$(TOP).spef

$$($(1)_OUT)/$(TOP).odb: $$($(1)_DB)
	@mkdir -p $$(@D)
	cp $$< $$@
$$($(1)_OUT)/$(TOP).def: $$($(1)_FINAL)/$(TOP).def
	@mkdir -p $$(@D)
	cp $$< $$@
$$($(1)_OUT)/$(TOP).gds: $$($(1)_FINAL)/$(TOP).gds
	@mkdir -p $$(@D)
	cp $$< $$@
$$($(1)_OUT)/$(TOP).v: $$($(1)_DB)
	@mkdir -p $$(@D)
	cp $$($(1)_FINAL)/$(TOP).v $$@

# The kit has one set of RC rules, so both corners get the same extraction.
$$($(1)_OUT)/$(TOP)_ss.spef $$($(1)_OUT)/$(TOP)_ff.spef: $$($(1)_SPEF)
	@mkdir -p $$(@D)
	cp $$< $$@

# One layout session per corner, so that neither view takes the other's delays.
# The abstract's obstructions cover the pins' own metal, which the open router
# takes as a pin without access, so each pin is cut out of them.
$$($(1)_OUT)/$(TOP)_ss.lib $$($(1)_OUT)/$(TOP).lef &: $$($(1)_DB) $$($(1)_SPEF) $(VIEW_SETTINGS) flow/views.tcl \
    flow/handoff_common.tcl scripts/handoff_abstract.py
	@mkdir -p $$($(1)_OUT) $$($(1)_LOGS)
	env $$($(1)_ENV) FLOW_SDC=$$($(1)_FUNC_SDC) FLOW_INPUT=$$($(1)_DB) FLOW_SPEF=$$($(1)_SPEF) FLOW_HANDOFF=$$($(1)_OUT) \
	    FLOW_CORNERS=slow FLOW_VIEW_CORNER=ss FLOW_CLOCK_TREE=1 $$(call layout,flow/views.tcl,$$($(1)_LOGS)/views_ss.log)
	python3 scripts/handoff_abstract.py --lef $$($(1)_OUT)/$(TOP).lef --tech $(TECH_LEF)
$$($(1)_OUT)/$(TOP)_ff.lib: $$($(1)_DB) $$($(1)_SPEF) $(VIEW_SETTINGS) flow/views.tcl flow/handoff_common.tcl
	@mkdir -p $$($(1)_OUT) $$($(1)_LOGS)
	env $$($(1)_ENV) FLOW_SDC=$$($(1)_FUNC_SDC) FLOW_INPUT=$$($(1)_DB) FLOW_SPEF=$$($(1)_SPEF) FLOW_HANDOFF=$$($(1)_OUT) \
	    FLOW_CORNERS=fast FLOW_VIEW_CORNER=ff FLOW_CLOCK_TREE=1 $$(call layout,flow/views.tcl,$$($(1)_LOGS)/views_ff.log)

$$($(1)_OUT)/$(TOP)_func.sdc: $$($(1)_FUNC_SDC)
$$($(1)_OUT)/$(TOP)_shift.sdc: constraints/shift.sdc
$$($(1)_OUT)/$(TOP)_%.sdc: $$($(1)_DB) $$($(1)_SPEF) $(VIEW_SETTINGS) flow/sdc_view.tcl flow/handoff_common.tcl
	@mkdir -p $$($(1)_OUT) $$($(1)_LOGS)
	env $$($(1)_ENV) FLOW_INPUT=$$($(1)_DB) FLOW_SPEF=$$($(1)_SPEF) FLOW_HANDOFF=$$($(1)_OUT) \
	    FLOW_SDC=$$(if $$(filter func,$$*),$$($(1)_FUNC_SDC),constraints/$$*.sdc) \
	    FLOW_MODE=$$* FLOW_CORNERS=slow FLOW_CLOCK_TREE=1 $$(call layout,flow/sdc_view.tcl,$$($(1)_LOGS)/sdc_$$*.log)

# Spare cells for metal-only changes
$$($(1)_OUT)/spares.csv: $$($(1)_DB) scripts/spare_map.tcl $(VIEW_SETTINGS)
	@mkdir -p $$($(1)_OUT) $$($(1)_LOGS)
	env $$($(1)_ENV) FLOW_INPUT=$$($(1)_DB) SPARE_MAP_CSV=$$@ $$(call layout,scripts/spare_map.tcl,$$($(1)_LOGS)/spare_map.log)

# Results for the channel top, from the sign-off's reports
$$($(1)_OUT)/results.txt: $$($(1)_OUT)/$(TOP)_ss.spef $$($(1)_OUT)/$(TOP)_ff.spef scripts/handoff_summary.py FORCE
	python3 scripts/handoff_summary.py --revision $(1) --reports $$($(1)_REPORTS) $$($(1)_SUMMARY_OPTIONS) \
	    --spef-slow $$($(1)_OUT)/$(TOP)_ss.spef --spef-fast $$($(1)_OUT)/$(TOP)_ff.spef --out $$@
	@cat $$@

handoff_$(1): $$(addprefix $$($(1)_OUT)/,$(HANDOFF_FILES))
endef

eco_SUMMARY_OPTIONS = --equivalence build/eco/equivalence/report.json --changes build/eco/layout/reports/changes.txt \
    --frozen build/eco/final/frozen.toml
m8_eco_SUMMARY_OPTIONS = --equivalence build/m8/eco/equivalence/report.json --changes build/m8/eco/layout/reports/changes.txt \
    --frozen build/m8/eco/final/frozen.toml

$(foreach revision,$(REVISIONS),$(eval $(call handoff_revision,$(revision))))

# The views can be built before the sign-off, which compares them with the
# committed copies, and the summary only after it.
handoff_views: $(addprefix handoff_,$(REVISIONS))
# The committed copies are renewed only on request, because the sign-off
# holds the ones that it finds in views/ to those just built.
views: handoff_views
	for revision in $(REVISIONS); do mkdir -p views/$$revision; \
	    for view in $(COMMITTED_VIEWS); do cp $(HANDOFF)/$$revision/$$view views/$$revision/$$view; done; done
handoff_summary: $(foreach revision,$(REVISIONS),$(HANDOFF)/$(revision)/results.txt)
handoff: handoff_views handoff_summary handoff_checks

# Read-back of the views as the channel top reads them, each check with the
# bad input that it must reject
handoff_checks: check_abstract check_abstract_bad check_sdc check_sdc_bad compare_views compare_views_bad \
    handoff_summary_bad metal_abstract

# A metal-only change leaves the abstract of its start as it was: size,
# pins and every obstruction but those of the layers that its new wires use.
# The abstract of the other grade, whose base layers differ, must fail.
METAL_ROUTED_LAYERS := M2 M3 M4 M5 M6
METAL_ABSTRACT_STARTS := metal:base 950_metal:950 fix:base 950_fix:950 m8_fix:m8
metal_abstract: $(foreach pair,$(METAL_ABSTRACT_STARTS),$(HANDOFF)/$(firstword $(subst :, ,$(pair)))/$(TOP).lef) \
    scripts/compare_abstract.py
	@set -e; for pair in $(METAL_ABSTRACT_STARTS); do revision=$${pair%%:*}; start=$${pair##*:}; \
	    echo "$$revision against views/$$start"; \
	    python3 scripts/compare_abstract.py --start views/$$start/$(TOP).lef --changed $(HANDOFF)/$$revision/$(TOP).lef \
	    --layers $(METAL_ROUTED_LAYERS) | tee $(HANDOFF_WORK)/$${revision}_abstract.log; done
	@if python3 scripts/compare_abstract.py --start views/base/$(TOP).lef --changed views/950/$(TOP).lef \
	    --layers $(METAL_ROUTED_LAYERS) > $(HANDOFF_WORK)/metal_abstract_bad.log; then \
	    echo "metal_abstract passed the other grade's abstract"; exit 1; fi
	@grep -m2 "^FAIL" $(HANDOFF_WORK)/metal_abstract_bad.log
	@echo "metal_abstract fails on the other grade's abstract, as it must"

# Abstract read back
# The abstract is placed alone in a small die with the technology LEF: every
# signal pin needs a way in on its layer and no obstruction over it, and the
# supply pins must lie on M9.
ABSTRACT_CASES := tests/cases/abstract_pin_under_obstruction.tcl tests/cases/abstract_signal_on_m8.tcl \
    tests/cases/abstract_supply_on_m8.tcl

# $(call read_abstract,LEF,WORK,LOG[,CASE])
define read_abstract
mkdir -p $(2) && env FLOW_TECH_LEF=$(TECH_LEF) FLOW_ABSTRACT=$(1) FLOW_WORK=$(2) FLOW_ABSTRACT_CASE="$(4)" \
    $(call layout_status,scripts/check_abstract.tcl,$(3))
endef

# The open router is stricter about pins under obstructions than the layout
# tool, and the channel top may route with it, so both read the abstract.
# $(call read_abstract_open,LEF,WORK,LOG)
define read_abstract_open
mkdir -p $(2) && env FLOW_TECH_LEF=$(TECH_LEF) FLOW_ABSTRACT=$(1) FLOW_WORK=$(2) FLOW_ABSTRACT_CASE= \
    $(VIEW_TOOL) -exit -no_init -no_splash -threads $(THREADS) scripts/check_abstract.tcl > $(3) 2>&1
endef

check_abstract: $(foreach revision,$(REVISIONS),$(HANDOFF)/$(revision)/$(TOP).lef) scripts/check_abstract.tcl
	@for revision in $(REVISIONS); do \
	    lef=$(HANDOFF)/$$revision/$(TOP).lef; work=$(HANDOFF_WORK)/$$revision; \
	    $(call read_abstract,$$lef,$$work/abstract,$$work/abstract.log) \
	    || { tail -30 $$work/abstract.log; exit 1; }; \
	    $(call read_abstract_open,$$lef,$$work/abstract_open,$$work/abstract_open.log) \
	    || { tail -30 $$work/abstract_open.log; exit 1; }; \
	    echo "$$revision, layout tool:"; grep "^PASS\|^FAIL\|^abstract:" $$work/abstract.log; \
	    echo "$$revision, open router:"; grep "^PASS\|^FAIL\|^abstract:" $$work/abstract_open.log; done

# The same check on edited copies must fail, each for its own reason, and the
# open router must find no way into a pin of the abstract as the layout tool
# writes it.
check_abstract_bad: $(HANDOFF)/base/$(TOP).lef scripts/check_abstract.tcl flow/views.tcl $(ABSTRACT_CASES)
	@for case in $(ABSTRACT_CASES); do \
	    name=$$(basename $$case .tcl); log=$(HANDOFF_WORK)/bad/$$name.log; mkdir -p $(HANDOFF_WORK)/bad; \
	    if $(call read_abstract,$(HANDOFF)/base/$(TOP).lef,$(HANDOFF_WORK)/bad/$$name,$$log,$$case); then \
	        echo "check_abstract passed $$case"; exit 1; fi; \
	    reason=$$(sed -n 's/^set abstract_fails {\(.*\)}$$/\1/p' $$case); \
	    grep -q "^FAIL $$reason" $$log || { tail -20 $$log; echo "check_abstract failed $$case for another reason"; exit 1; }; \
	    grep -A2 "^FAIL $$reason" $$log; echo "check_abstract fails on $$case, as it must"; done
	@mkdir -p $(HANDOFF_WORK)/bad/raw
	env $(base_ENV) FLOW_SDC=$(base_FUNC_SDC) FLOW_INPUT=$(base_DB) FLOW_SPEF=$(base_SPEF) FLOW_HANDOFF=$(HANDOFF_WORK)/bad/raw \
	    FLOW_CORNERS=slow FLOW_VIEW_CORNER=ss FLOW_CLOCK_TREE=1 $(call layout,flow/views.tcl,$(HANDOFF_WORK)/bad/raw/views.log)
	@if $(call read_abstract_open,$(HANDOFF_WORK)/bad/raw/$(TOP).lef,$(HANDOFF_WORK)/bad/raw,$(HANDOFF_WORK)/bad/raw_open.log); then \
	    echo "check_abstract passed the abstract without its pins cut out"; exit 1; fi
	@grep -A1 "^FAIL router finds a way into every pin" $(HANDOFF_WORK)/bad/raw_open.log \
	    || { tail -20 $(HANDOFF_WORK)/bad/raw_open.log; echo "check_abstract failed the uncut abstract for another reason"; exit 1; }
	@echo "check_abstract fails in the open router on the abstract without its pins cut out, as it must"

# Constraints read back
# Each hand-off SDC is read with the hand-off netlist in a session that knows
# nothing else; the project's own func.sdc, which sources the sign-off's
# helper, must fail the same check.
HANDOFF_MODES := func shift

# $(call read_sdc,SDC,NETLIST,LOG)
define read_sdc
env FLOW_HANDOFF_SDC=$(1) FLOW_NETLIST=$(2) FLOW_CORNERS=slow $(call layout_status,scripts/handoff_sdc_check.tcl,$(3))
endef

check_sdc: $(foreach revision,$(REVISIONS),$(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(revision)/$(TOP)_$(mode).sdc)) \
    scripts/handoff_sdc_check.tcl
	@for revision in $(REVISIONS); do for mode in $(HANDOFF_MODES); do \
	    log=$(HANDOFF_WORK)/$$revision/sdc_check_$$mode.log; \
	    $(call read_sdc,$(HANDOFF)/$$revision/$(TOP)_$$mode.sdc,$(HANDOFF)/$$revision/$(TOP).v,$$log) \
	    || { tail -20 $$log; exit 1; }; grep "^PASS\|^FAIL\|^sdc:" $$log; done; done

check_sdc_bad: $(HANDOFF)/base/$(TOP).v scripts/handoff_sdc_check.tcl
	@mkdir -p $(HANDOFF_WORK)/bad
	@if $(call read_sdc,$(FUNC_SDC),$(HANDOFF)/base/$(TOP).v,$(HANDOFF_WORK)/bad/sdc_check.log); then \
	    echo "check_sdc passed $(FUNC_SDC)"; exit 1; fi
	@grep -A2 "^FAIL" $(HANDOFF_WORK)/bad/sdc_check.log | grep "sources" \
	    || { tail -20 $(HANDOFF_WORK)/bad/sdc_check.log; echo "check_sdc failed $(FUNC_SDC) for another reason"; exit 1; }
	@echo "check_sdc fails on $(FUNC_SDC), as it must"

# Timing views read back
# The routed block gives its own slack on every port path, one corner a
# session. A small wrapper then times each Liberty view with the block's port
# budgets, and the two must agree within VIEW_TOLERANCE_PS. The ideal
# variant leaves the ports without driver, as the views are written, and so
# holds the view's own arcs to the block. The driven variant reads the
# hand-off SDC with its port drivers, as the channel top would.
VIEW_TOLERANCE_PS ?= 1.5
DRIVEN_TOLERANCE_PS ?= 4
VIEW_CORNERS := ss ff
VIEW_VARIANTS := ideal driven
view_corner = $(if $(filter ss,$(1)),slow,fast)
view_tolerance = $(if $(filter ideal,$(1)),$(VIEW_TOLERANCE_PS),$(DRIVEN_TOLERANCE_PS))
BAD_ARC := tests/cases/liberty_arc_shifted.txt

# $(call compare_corner,REVISION,CORNER,VARIANT)
define compare_corner
$(HANDOFF_WORK)/$(1)/block_$(2)_$(3).tsv: $(HANDOFF)/$(1)/$(TOP).odb $(HANDOFF)/$(1)/$(TOP)_$(2).spef \
    $(HANDOFF)/$(1)/$(TOP)_func.sdc $(VIEW_SETTINGS) scripts/handoff_port_slacks.tcl
	@mkdir -p $$(@D)
	env $($(1)_ENV) FLOW_INPUT=$(HANDOFF)/$(1)/$(TOP).odb FLOW_SPEF=$(HANDOFF)/$(1)/$(TOP)_$(2).spef \
	    $(if $(filter ideal,$(3)),FLOW_TIMING_VIEW=1 FLOW_SDC=$($(1)_FUNC_SDC),FLOW_SDC=$(HANDOFF)/$(1)/$(TOP)_func.sdc) \
	    FLOW_CORNERS=$(call view_corner,$(2)) FLOW_CLOCK_TREE=1 \
	    FLOW_PORT_SLACKS=$$@ FLOW_PORT_SDC=$(HANDOFF_WORK)/$(1)/block_$(2)_$(3).sdc \
	    $$(call layout,scripts/handoff_port_slacks.tcl,$(HANDOFF_WORK)/$(1)/block_$(2)_$(3).log)

$(HANDOFF_WORK)/$(1)/wrapper_$(2)_$(3).tsv: $(HANDOFF)/$(1)/$(TOP)_$(2).lib $(HANDOFF_WORK)/$(1)/block_$(2)_$(3).tsv \
    $(HANDOFF)/$(1)/$(TOP).v scripts/handoff_views.py scripts/handoff_port_slacks.tcl
	python3 scripts/handoff_views.py wrapper --netlist $(HANDOFF)/$(1)/$(TOP).v --top $(TOP) \
	    --block-sdc $(HANDOFF_WORK)/$(1)/block_$(2)_$(3).sdc --block $(HANDOFF_WORK)/$(1)/block_$(2)_$(3).tsv \
	    --verilog $(HANDOFF_WORK)/$(1)/wrapper.v --sdc $(HANDOFF_WORK)/$(1)/wrapper_$(2)_$(3).sdc
	env FLOW_VIEW=$(HANDOFF)/$(1)/$(TOP)_$(2).lib FLOW_WRAPPER=$(HANDOFF_WORK)/$(1)/wrapper.v \
	    FLOW_WRAPPER_SDC=$(HANDOFF_WORK)/$(1)/wrapper_$(2)_$(3).sdc FLOW_CORNERS=$(call view_corner,$(2)) FLOW_PORT_SLACKS=$$@ \
	    $$(call layout,scripts/handoff_port_slacks.tcl,$(HANDOFF_WORK)/$(1)/wrapper_$(2)_$(3).log)
endef

$(foreach revision,$(REVISIONS),$(foreach corner,$(VIEW_CORNERS),$(foreach variant,$(VIEW_VARIANTS),\
    $(eval $(call compare_corner,$(revision),$(corner),$(variant))))))

# $(call compare_tables,REVISION,CORNER,VARIANT,WRAPPER_TSV,TABLE)
define compare_tables
python3 scripts/handoff_views.py compare --block $(HANDOFF_WORK)/$(1)/block_$(2)_$(3).tsv --wrapper $(4) \
    --tolerance $(call view_tolerance,$(3)) --label "$(1) $(2) $(3)" --table $(5)
endef

# $(call compare_revision,REVISION)
define compare_revision
compare_views_$(1): $(foreach corner,$(VIEW_CORNERS),$(foreach variant,$(VIEW_VARIANTS),\
    $(HANDOFF_WORK)/$(1)/wrapper_$(corner)_$(variant).tsv)) scripts/handoff_views.py
	@status=0; $(foreach corner,$(VIEW_CORNERS),$(foreach variant,$(VIEW_VARIANTS),\
	    $(call compare_tables,$(1),$(corner),$(variant),$(HANDOFF_WORK)/$(1)/wrapper_$(corner)_$(variant).tsv,\
	    $(HANDOFF_WORK)/$(1)/compare_$(corner)_$(variant).txt) || status=1;)) exit $$$$status
endef

$(foreach revision,$(REVISIONS),$(eval $(call compare_revision,$(revision))))

compare_views: $(addprefix compare_views_,$(REVISIONS))

# One arc of the slow base view shifted must show as a fault of that arc.
compare_views_bad: $(HANDOFF)/base/$(TOP)_ss.lib $(HANDOFF_WORK)/base/wrapper_ss_ideal.tsv $(BAD_ARC)
	@mkdir -p $(HANDOFF_WORK)/bad
	python3 scripts/handoff_views.py shift --lib $(HANDOFF)/base/$(TOP)_ss.lib --case $(BAD_ARC) \
	    --out $(HANDOFF_WORK)/bad/$(TOP)_ss.lib
	env FLOW_VIEW=$(HANDOFF_WORK)/bad/$(TOP)_ss.lib FLOW_WRAPPER=$(HANDOFF_WORK)/base/wrapper.v \
	    FLOW_WRAPPER_SDC=$(HANDOFF_WORK)/base/wrapper_ss_ideal.sdc FLOW_CORNERS=slow FLOW_PORT_SLACKS=$(HANDOFF_WORK)/bad/wrapper_ss.tsv \
	    $(call layout,scripts/handoff_port_slacks.tcl,$(HANDOFF_WORK)/bad/wrapper_ss.log)
	@if $(call compare_tables,base,ss,ideal,$(HANDOFF_WORK)/bad/wrapper_ss.tsv,$(HANDOFF_WORK)/bad/compare_ss.txt) \
	    > $(HANDOFF_WORK)/bad/compare_ss.log 2>&1; then echo "compare_views passed $(BAD_ARC)"; exit 1; fi
	@port=$$(awk '!/^#/ { print $$1 }' $(BAD_ARC)); grep -F "FAIL $$port " $(HANDOFF_WORK)/bad/compare_ss.log \
	    && ! grep "^FAIL" $(HANDOFF_WORK)/bad/compare_ss.log | grep -vF "FAIL $$port " \
	    || { tail -20 $(HANDOFF_WORK)/bad/compare_ss.log; echo "compare_views failed for another port"; exit 1; }
	@echo "compare_views fails on $(BAD_ARC), as it must"
