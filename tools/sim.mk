# Simulator runs outside the sign-off bench; the Makefile includes this file.

SIM_DIR := $(BUILD)/verif
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["bench"]["files"]))')
MODEL_FILES := $(wildcard models/*.sv)
SIM_OPTIONS ?= --threads 4

.PHONY: fourstate scan_shift scan_shift_bad

# Four-state run
# The bench prints BENCH PASS last when every check held. A failed check
# ends the run with BENCH FAIL and a normal exit, so the log decides.
fourstate: $(SOURCES) $(MODEL_FILES) $(BENCH_FILES)
	@mkdir -p $(SIM_DIR)
	$(SIM_TOOL) sim $(SIM_OPTIONS) --top pasni_det_tb $(SOURCES) $(MODEL_FILES) $(BENCH_FILES) \
	    +test=fourstate +seed=10 --seed 10 > $(SIM_DIR)/fourstate.log 2>&1 || { tail -20 $(SIM_DIR)/fourstate.log; exit 1; }
	@if grep -q "BENCH FAIL" $(SIM_DIR)/fourstate.log || [ "$$(tail -1 $(SIM_DIR)/fourstate.log)" != "BENCH PASS" ]; then \
	    tail -20 $(SIM_DIR)/fourstate.log; echo "fourstate: FAIL"; exit 1; fi
	@tail -3 $(SIM_DIR)/fourstate.log

# Scan shift of the stitched netlist
# The newest layout with its chains stitched gives the netlist: the final
# one once it exists, else the placed and repaired one.
SCAN_DIR := $(SIM_DIR)/scan
ifneq ($(wildcard $(BUILD)/flow/final/$(TOP).def),)
SCAN_LAYOUT ?= $(BUILD)/flow/final/$(TOP).def
SCAN_DEF ?= $(BUILD)/flow/final/$(TOP).def
else
SCAN_LAYOUT ?= $(BUILD)/repair/repair.odb
SCAN_DEF ?= $(BUILD)/repair/repair.def
endif
SCAN_CUT := tests/cases/scan_cut_chain.tcl

# Cell models from the Liberty of the layout's cells. The clock gate has no
# function there, so it comes from models/.
$(SCAN_DIR)/cells.v: $(PNR_LIBS)
	@mkdir -p $(@D)
	{ for lib in $(filter-out $(MACRO_LIBS),$(PNR_LIBS)); do echo "read_liberty -ignore_miss_func $$lib"; done; \
	    echo "write_verilog -noattr $@"; } > $(SCAN_DIR)/cells.ys
	yosys -q -s $(SCAN_DIR)/cells.ys > $(SCAN_DIR)/cells.log 2>&1 || { tail -20 $(SCAN_DIR)/cells.log; exit 1; }

# Netlist and traced chains; the bad case cuts one chain first
$(SCAN_DIR)/$(TOP).v $(SCAN_DIR)/chains.txt &: $(SCAN_LAYOUT) tb/scan_chains.tcl
	@mkdir -p $(SCAN_DIR)
	env SCAN_LEFS='$(PNR_LEFS)' SCAN_DEF=$(SCAN_DEF) SCAN_REPORT=$(SCAN_DIR)/chains.txt SCAN_NETLIST=$(SCAN_DIR)/$(TOP).v \
	    $(call layout,tb/scan_chains.tcl,$(SCAN_DIR)/trace.log)
	@grep "^scan:" $(SCAN_DIR)/trace.log

$(SCAN_DIR)/$(TOP)_cut.v: $(SCAN_LAYOUT) tb/scan_chains.tcl $(SCAN_CUT)
	@mkdir -p $(SCAN_DIR)
	env SCAN_LEFS='$(PNR_LEFS)' SCAN_DEF=$(SCAN_DEF) SCAN_REPORT=$(SCAN_DIR)/chains_cut.txt SCAN_NETLIST=$@ \
	    SCAN_CUT=$(SCAN_CUT) $(call layout,tb/scan_chains.tcl,$(SCAN_DIR)/trace_cut.log)
	@grep "^scan:.*cut" $(SCAN_DIR)/trace_cut.log

# Chain lengths and polarities as plusargs
scan_plusargs = $$(awk '{ printf "+length%d=%d +invert%d=%d ", $$1, $$2, $$1, $$3 }' $(SCAN_DIR)/chains.txt)

# $(call scan_sim,NETLIST,LOG)
define scan_sim
$(SIM_TOOL) sim $(SIM_OPTIONS) -nospecify --top scan_shift_tb $(SCAN_DIR)/cells.v models/ICGx1_ASAP7_75t_L.sv \
    $(filter-out models/ICGx1_ASAP7_75t_L.sv,$(MODEL_FILES)) $(1) tb/scan_shift_tb.sv $(scan_plusargs) +seed=1 --seed 1 > $(2) 2>&1
endef

scan_shift: $(SCAN_DIR)/cells.v $(SCAN_DIR)/$(TOP).v $(SCAN_DIR)/chains.txt tb/scan_shift_tb.sv $(MODEL_FILES)
	$(call scan_sim,$(SCAN_DIR)/$(TOP).v,$(SCAN_DIR)/scan_shift.log) || { tail -20 $(SCAN_DIR)/scan_shift.log; exit 1; }
	@if [ "$$(tail -1 $(SCAN_DIR)/scan_shift.log)" != "SCAN PASS" ]; then tail -20 $(SCAN_DIR)/scan_shift.log; exit 1; fi
	@grep -E "^chain|wrong" $(SCAN_DIR)/scan_shift.log
	@echo "scan_shift: every chain shifts its pattern through"

# The same shift on the netlist with a cut chain must fail, and there.
scan_shift_bad: $(SCAN_DIR)/cells.v $(SCAN_DIR)/$(TOP)_cut.v $(SCAN_DIR)/chains.txt tb/scan_shift_tb.sv $(MODEL_FILES)
	@if $(call scan_sim,$(SCAN_DIR)/$(TOP)_cut.v,$(SCAN_DIR)/scan_shift_bad.log); then \
	    echo "scan_shift passed the cut netlist"; exit 1; fi
	@grep -q "SCAN FAIL" $(SCAN_DIR)/scan_shift_bad.log
	@chain=$$(awk '/^set scan_cut_chain/ { print $$3 }' $(SCAN_CUT)); \
	    if grep "^chain [0-9]*, shift" $(SCAN_DIR)/scan_shift_bad.log | grep -v "^chain $$chain," | grep -q .; then \
	    echo "scan_shift_bad: a chain other than $$chain failed"; exit 1; fi; \
	    grep -m3 "^chain $$chain, shift" $(SCAN_DIR)/scan_shift_bad.log
	@grep "wrong" $(SCAN_DIR)/scan_shift_bad.log
	@echo "scan_shift fails on the netlist cut by $(SCAN_CUT), as it must"
