# Tool command lines

THREADS ?= 4

# Synthesis
SYNTH_TOOL := gatesyn
SYNTH_VERSION := $(shell $(SYNTH_TOOL) --version 2>/dev/null)
SYNTH_THREADS ?= $(THREADS)
SYNTH_EFFORT ?= medium
SYNTH_SCRIPT := tools/synth.tcl

# Price SLVT cells
# The synthesis tool has no cap on a threshold's share. It can only count the leakiest twin of a cell as larger,
# by this share of its area, and synth.tcl then holds the result to the cap.
SYNTH_SLVT_PRICE ?= 0.04

# Leave room for layout
# Register paths get 5% more late derate than the grade, as the manual advises, for what placement loses.
SYNTH_EXTRA_DERATE ?= 0.05

# Run synthesis into SYNTH_DIR
define SYNTH_RECIPE
	@mkdir -p $(SYNTH_DIR)
	@echo "synth: $(TOP) $(SYNTH_PARAMETERS) into $(SYNTH_DIR), $(SYNTH_THREADS) threads"
	@rm -rf $(SYNTH_DIR)/stages
	@SYNTH_OUT=$(SYNTH_DIR) SYNTH_TOP=$(TOP) SYNTH_FILES="$(RTL_FILES)" SYNTH_PARAMETERS="$(SYNTH_PARAMETERS)" \
	SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_MACRO_LIBS="$(MACRO_LIBS)" SYNTH_LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" \
	SYNTH_WIRE_RC=$(WIRE_RC) SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_SDC=$(FUNC_SDC) \
	SYNTH_SDC_DIRS="$(SIGNOFF_HELPER_DIR) $$(readlink -f $(CONSTRAINTS_DIR))" GRADE_ROLE=slow \
	SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_SLVT_PRICE=$(SYNTH_SLVT_PRICE) SYNTH_EXTRA_DERATE=$(SYNTH_EXTRA_DERATE) \
	SYNTH_SLVT_MAX_PERCENT=$(SLVT_MAX_PERCENT) \
	$(SYNTH_TOOL) --run-record $(SYNTH_DIR)/run.json $(SYNTH_SCRIPT) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -n 20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "^synth:" $(SYNTH_DIR)/synth.log
	@grep -h "FLOW-04[012]\|SDC-00[0-9]" $(SYNTH_DIR)/synth.log || true
	@if grep -q "FLOW-042" $(SYNTH_DIR)/synth.log; then \
	  echo "synth: a path misses the clock by over 15%, which relaxes the whole clock: mend it first (see $(SYNTH_DIR)/paths.txt)"; fi
endef

# Write the equivalence reference into EQ_WORK/in
# EQ_REMOVE_PORTS names outputs that the netlist lacks, such as scan outputs once the chains are stitched.
define REF_RECIPE
	$(SYNTH_TOOL) ref --top $(TOP) $(addprefix -G ,$(SYNTH_PARAMETERS)) $(addprefix --lib ,$(SLOW_LIBS) $(MACRO_LIBS)) \
	  $(addprefix --remove-port ,$(EQ_REMOVE_PORTS)) --findings $$work/in/ref.found -o $$work/in/ref.v $(RTL_FILES) \
	  > $$work/ref.log 2>&1 || { tail -n 20 $$work/ref.log; exit 1; }
endef

# Equivalence
EQ_TOOL := eqcheck
EQ_VERSION := $(shell $(EQ_TOOL) --version 2>/dev/null)
EQ_THREADS ?= $(THREADS)
EQ_BUDGET_S ?= 3600

# Prove EQ_NETLIST equal to the RTL in EQ_DIR
# The checker refuses paths through links and inputs in its own folder, so it runs in the real folder with its
# inputs one level below. Both clocks are listed, and control_rule is off because they are asynchronous: glitches
# and crossings are left to the crossing check.
define EQ_RECIPE
	@rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	@work=$$(readlink -f $(EQ_DIR)) && \
	echo "eqcheck: $(EQ_NETLIST) against the RTL in $$work" && \
	$(REF_RECIPE) && \
	if [ -n "$(EQ_REMOVE_PORTS)" ]; then \
	  python3 scripts/drop_ports.py $(EQ_NETLIST) $$work/in/net.v --top $(TOP) $(addprefix --port ,$(EQ_REMOVE_PORTS)); \
	else cp $(EQ_NETLIST) $$work/in/net.v; fi && \
	cp -r $(EQ_HINTS) $$work/in/stages && \
	golden_x=free && \
	if grep -qE "^(x|undriven|full_case|parallel_case)\b" $$work/in/ref.found; then golden_x=dont_care; fi && \
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(TOP)'"; \
	  echo "verilog_design2_top: '$(TOP)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(SLOW_LIBS) $(MACRO_LIBS),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: $$golden_x"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['core_clk', 'hclk']"; \
	  echo "control_rule: off"; \
	  $(if $(EQ_CONSTANTS),echo "constants: {$(subst =,: ,$(subst $(space),$(comma) ,$(EQ_CONSTANTS)))}";) \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(EQ_THREADS)"; \
	  echo "budget_wall_s: $(EQ_BUDGET_S)"; \
	  echo "report_json: report.json"; } > $$work/job.yaml && \
	cd $$work && $(EQ_TOOL) --config job.yaml > eqcheck.log 2>&1; status=$$?; \
	tail -n 5 $$work/eqcheck.log; \
	if [ $$status -ne 0 ]; then echo "eqcheck: exit $$status, not proved"; exit 1; fi
	@touch $(EQ_DIR)/passed
endef

# Simulation
SIM_TOOL := poppy
SIM_VERSION := $(shell $(SIM_TOOL) --version 2>/dev/null)
SIM_THREADS ?= $(THREADS)
SIM_SEED ?= 1

# Run a testbench: the caller gives SIM_FILELIST, SIM_TOP and SIM_LOG
define SIM_RECIPE
	$(SIM_TOOL) sim --threads $(SIM_THREADS) -f $(SIM_FILELIST) --top $(SIM_TOP) --seed $(SIM_SEED) > $(SIM_LOG) 2>&1 \
	  || { tail -n 20 $(SIM_LOG); exit 1; }
endef
SIM_VERILATE = $(SIM_TOOL) verilate

# Place and route
PNR_TOOL := laypnr
PNR_EXE := $(shell command -v $(PNR_TOOL))
PNR_VERSION := $(shell $(PNR_TOOL) --version 2>/dev/null)
PNR_THREADS ?= $(THREADS)
PNR_HOOKS := tools/pnr_hooks.tcl
PNR_RUN = LAYOUT_HOOKS=$(PNR_HOOKS) $(PNR_TOOL) -no_splash -threads $(PNR_THREADS) -exit
PNR_FLOW = $(MAKE) -f $(FLOW_HOME)/Makefile OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(PNR_THREADS)
