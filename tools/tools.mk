# Tools and their options; the Makefile includes this file and names no tool itself.

SYNTH_TOOL ?= gatesyn
PNR_TOOL ?= laypnr
SIM_TOOL ?= poppy
LEC_TOOL ?= eqcheck
VIEW_TOOL ?= openroad

TOOL_VERSIONS := $(shell $(SYNTH_TOOL) --version 2>/dev/null | head -1; $(PNR_TOOL) -version 2>/dev/null | head -1)

# Synthesis
# The script takes its inputs from the environment. The signoff helper that
# the SDC sources lies outside the project, so synthesis may read there too.
SYNTH_SDC_DIR ?= /opt/signoff

# $(call synthesize,OUT_DIR,LOG)
define synthesize
env SYNTH_OUT='$(1)' SYNTH_TOP='$(TOP)' SYNTH_SOURCES='$(SOURCES)' SYNTH_INCLUDES='$(INCLUDES)' \
    SYNTH_DEFINES='$(DEFINES)' SYNTH_LIBS='$(SYNTH_LIBS)' SYNTH_MACRO_LIBS='$(MACRO_LIBS)' \
    SYNTH_LEFS='$(TECH_LEF) $(SYNTH_LEFS) $(MACRO_LEFS)' SYNTH_DONT_USE='$(DONT_USE)' \
    SYNTH_WIRE_RC='$(WIRE_RC)' SYNTH_SDC='$(FUNC_SDC)' SYNTH_SDC_DIR='$(SYNTH_SDC_DIR)' THREADS='$(THREADS)' \
    $(SYNTH_TOOL) tools/synth.tcl > $(2) 2>&1 || { tail -40 $(2); exit 1; }
endef

# Layout
# One layout step is one session that runs a stage script and exits. A Tcl
# error anywhere in the script ends the session with a non-zero status.
PNR_OPTIONS ?= -exit -no_init -no_splash -threads $(THREADS)

# Before detailed routing the layout tool's setup repair resizes the whole
# design once any end fails. Where the layout settings ask setup repair to
# change only the cells of failing paths, the stage scripts add this option.
export FLOW_FAILING_PATHS_REPAIR := -few_cells

# $(call layout,SCRIPT,LOG)
define layout
$(PNR_TOOL) $(PNR_OPTIONS) $(1) > $(2) 2>&1 || { tail -40 $(2); exit 1; }
endef

# The same, leaving the status to the caller.
# $(call layout_status,SCRIPT,LOG)
define layout_status
$(PNR_TOOL) $(PNR_OPTIONS) $(1) > $(2) 2>&1
endef

# Pictures
# The layout tool draws none, so the viewer reads the stage's DEF.
# $(call picture,SCRIPT,LOG)
define picture
env QT_QPA_PLATFORM=offscreen $(VIEW_TOOL) -exit -no_init -no_splash -threads $(THREADS) $(1) > $(2) 2>&1 \
    || { tail -20 $(2); exit 1; }
endef

# Equivalence
# The reference is the RTL as the synthesis tool writes it for the checker,
# without the scan outputs, which the netlist copy turns into inner wires.
# The checker refuses paths through links and inputs in its own folder, so
# it runs in a real folder with the inputs in in/. Exit 0 alone passes.
EQUIVALENCE_WALL_S ?= 1800

# The checker gives up the stages' ladder if one flip-flop that it names is
# missing, and its search without the ladder finds no relation from power-up
# beside the spare flops. An ECO layout keeps the base's names, whose cell
# kind can differ from the new synthesis (SDFF, DFF), so the copy takes them.
# A metal-only change moves new registers onto spare flops, which a map of
# register and spare names gives the ladder. A third argument adds job lines,
# such as a reset that the proof starts from.
# $(call prove_equivalence,NETLIST,FOLDER[,JOB_LINES[,REGISTER_MAP]])
define prove_equivalence
rm -rf $(2) && mkdir -p $(2)/in
$(SYNTH_TOOL) ref --top $(TOP) $(foreach lib,$(PNR_LIBS),--lib $(lib)) --remove-port scan_out \
    --findings $(2)/in/ref.findings -o $(2)/in/ref.v $(SOURCES) > $(2)/ref.log 2>&1 || { tail -20 $(2)/ref.log; exit 1; }
python3 tools/drop_port.py $(1) scan_out $(2)/in/net.v
cp -r $(BUILD)/synth/stages $(2)/in/stages
python3 tools/ladder_names.py $(2)/in/stages/ladder.txt $(2)/in/net.v $(4)
{ echo "input_paths:"; \
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
  echo "verilog_design1_top: '$(TOP)'"; \
  echo "verilog_design2_top: '$(TOP)'"; \
  echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(PNR_LIBS),'$(lib)'))]"; \
  echo "mode: replace"; \
  echo "golden_x: free"; \
  echo "coarse_cells: true"; \
  echo "clock: ['clk']"; \
  echo "hints: ['in/stages']"; \
  echo "control_rule: off"; \
  echo "constants: {scan_en: 0}"; \
  $(if $(3),printf '%s\n' $(3);) \
  echo "budget_wall_s: $(EQUIVALENCE_WALL_S)"; \
  echo "threads: $(THREADS)"; \
  echo "report_json: 'report.json'"; } > $(2)/job.yaml
cd $(2) && $(LEC_TOOL) --config job.yaml > check.log 2>&1 || { tail -20 check.log; echo "equivalence: FAIL"; exit 1; }
@grep -o "Verdict: .*" $(2)/check.log
@grep -o "ladder: [a-z -]*" $(2)/report.json || true
endef
comma := ,

# Mapping onto spare gates
# A changed cone of a metal-only change, synthesized onto the spare masters
# alone.
# $(call map_spares,CONE,OUT_DIR,LOG)
define map_spares
env SPARE_LIBS='$(SYNTH_LIBS)' SPARE_GATES='$(SPARE_GATES)' SPARE_TOP=metal_cone SPARE_CONE='$(1)' \
    SPARE_REPORT='$(2)/cells.txt' SPARE_NETLIST='$(2)/mapped.v' \
    $(SYNTH_TOOL) tools/map_spares.tcl > $(3) 2>&1 || { tail -20 $(3); exit 1; }
endef
