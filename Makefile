# Schedar-HJE build

SHELL := /bin/bash
.DELETE_ON_ERROR:
.PHONY: all synth constraints equivalence FORCE

THREADS ?= 4

# Find the installed flow's kit platform, also where the environment does not name it
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
empty :=
space := $(empty) $(empty)
comma := ,

# Build another configuration than release 1.2's: make GRADE=1g1 (the 1.1 GHz grade) or GRADE=2to1 (the 2:1
# derivative) reads grades/NAME/grade.mk, which names its design list, constraints, layout settings, build folders
# and sign-off configuration
GRADE ?=
ifneq ($(GRADE),)
include grades/$(GRADE)/grade.mk
endif

include tools/tools.mk
-include flow/layout.mk
-include tb/gates.mk

all: synth

# Read the design list
# A grade's copy of the sources comes from these folders and this list.
SOURCE_DESIGN := design.json
SOURCE_COPIED := rtl tb model doc
DESIGN_JSON ?= $(SOURCE_DESIGN)
TOP := $(or $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1])).get("top", ""))' $(DESIGN_JSON) 2>/dev/null),schedar_hje)
RTL_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON) 2>/dev/null)

# Name the kit's views
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
THRESHOLDS := LVT SLVT
kit_libs = $(foreach vt,$(THRESHOLDS),\
  $(KIT_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)
SLOW_LIBS := $(call kit_libs,SS)
TYPICAL_LIBS := $(call kit_libs,TT)
FAST_LIBS := $(call kit_libs,FF)

MACROS := fakeram_256x128 fakeram_256x64
MACRO_LIBS := $(MACROS:%=$(KIT_LIB_DIR)/%.lib)
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
MACRO_LEFS := $(MACROS:%=$(PLATFORM_DIR)/lef/%.lef)
WIRE_RC := $(PLATFORM_DIR)/setRC.tcl

STAMP := python3 scripts/stamp.py

# Generate the grade
CONSTRAINTS_DIR := build/constraints
GRADE_SDC := $(CONSTRAINTS_DIR)/grade.sdc
CLOCK_LAYERS := $(CONSTRAINTS_DIR)/clock_layers.tcl
FUNC_SDC ?= constraints/$(TOP)_func.sdc
SHIFT_SDC ?= constraints/$(TOP)_shift.sdc
SIGNOFF_HELPER_DIR := /opt/signoff

constraints: $(GRADE_SDC) $(CLOCK_LAYERS)

$(GRADE_SDC) $(CLOCK_LAYERS) &: $(CONSTRAINTS_DIR)/inputs.sha
	@python3 scripts/grade.py --liberty $(SLOW_LIBS) $(TYPICAL_LIBS) $(FAST_LIBS) --macro-liberty $(MACRO_LIBS) \
	  --tech-lef $(TECH_LEF) --out $(CONSTRAINTS_DIR) --jobs $(THREADS)

$(CONSTRAINTS_DIR)/inputs.sha: FORCE
	@$(STAMP) $@ scripts/grade.py $(SLOW_LIBS) $(TYPICAL_LIBS) $(FAST_LIBS) $(MACRO_LIBS) $(TECH_LEF)

# Synthesize
# LANES given on the command line overrides the RTL's default, for trials kept apart under build/synth/lanesN.
LANES ?=
SYNTH_DIR ?= build/synth$(if $(LANES),/lanes$(LANES))
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
SYNTH_PARAMETERS := $(if $(LANES),LANES=$(LANES))
SLVT_MAX_PERCENT := 25

# Bar cells that the scan swap can't replace
# Only rising-edge flip-flops with QN have a scan twin (SDFH). DFFHQx4, falling-edge and set-reset flip-flops and
# latches have none. Scan flip-flops and clock gates go in later or stand in the RTL. The platform's xp cells
# stay barred against congestion.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFL* DFFASRHQN* DHL* DLL* SDF* ICG*

synth: $(SYNTH_NETLIST) $(SYNTH_DIR)/counts.txt

$(SYNTH_NETLIST) $(SYNTH_DIR)/counts.txt &: $(SYNTH_DIR)/inputs.sha
	@test -n "$(RTL_FILES)" || { echo "synth: $(DESIGN_JSON) lists no files"; exit 1; }
	$(SYNTH_RECIPE)

$(SYNTH_DIR)/inputs.sha: FORCE | $(GRADE_SDC)
	@$(STAMP) $@ --words "$(SYNTH_VERSION) $(TOP) $(SYNTH_PARAMETERS) $(SYNTH_DONT_USE) $(SYNTH_EFFORT) $(SYNTH_SLVT_PRICE) $(SYNTH_EXTRA_DERATE) $(SLVT_MAX_PERCENT)" \
	  $(RTL_FILES) $(FUNC_SDC) $(GRADE_SDC) $(SIGNOFF_HELPER_DIR)/sdc.tcl $(SYNTH_SCRIPT) \
	  $(SLOW_LIBS) $(MACRO_LIBS) $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(WIRE_RC)

# Prove equivalence
# EQ_NETLIST names the netlist to prove, by default the synthesized one. For a netlist with stitched chains, give
# EQ_NAME, EQ_REMOVE_PORTS=scan_out and EQ_CONSTANTS=scan_en=0.
EQ_NETLIST ?= $(SYNTH_NETLIST)
EQ_NAME ?= synth$(if $(LANES),_lanes$(LANES))
EQ_ROOT ?= build/eq
EQ_DIR := $(EQ_ROOT)/$(EQ_NAME)
EQ_HINTS ?= $(SYNTH_DIR)/stages
EQ_REMOVE_PORTS ?=
EQ_CONSTANTS ?=

equivalence: $(EQ_DIR)/passed

$(EQ_DIR)/passed: $(EQ_DIR).sha
	$(EQ_RECIPE)

$(EQ_DIR).sha: FORCE | $(EQ_NETLIST)
	@$(STAMP) $@ --words "$(EQ_VERSION) $(SYNTH_VERSION) $(TOP) $(SYNTH_PARAMETERS) $(EQ_REMOVE_PORTS) $(EQ_CONSTANTS) $(EQ_BUDGET_S)" \
	  $(EQ_NETLIST) $(RTL_FILES) $(SLOW_LIBS) $(MACRO_LIBS) tools/tools.mk scripts/drop_ports.py

FORCE:

# Sign off the layout built from this checkout, the 1.1 GHz grade and the 2:1 derivative, then run each one's own
# checks
# Every step runs, so that one report shows all that fails; the target fails if any did. The grade's part is
# make signoff-1g1 and the derivative's make signoff-2to1, and each also runs alone.
SIGNOFF_CONFIG ?= signoff/$(TOP).toml
SIGNOFF_LIMITS ?= signoff/$(TOP).limits.toml
SIGNOFF_OUT ?= build/signoff/full
# Give SIGNOFF_ARGS=--record to renew runs/signoff.csv from a run on a new layout
# Each configuration renews only the rows of its own name, so one file holds every record.
SIGNOFF_ARGS ?=
SIGNOFF_OWN_CHECKS := clock-report check-floorplan slvt-share equivalence-routed scan-sim xcheck-routed crossing-sim
.PHONY: signoff signoff-timing slvt-share slvt-share-bad equivalence-routed gate-copies-bad xcheck-routed

# Copy sign-off's timing reports and the clock report beside the views: $(call copy_timing,out,layout,views,name)
define copy_timing
for mode in func shift; do for corner in SS FF; do for name in setup hold max_slew; do \
  report=$(1)/timing/$$mode/$$corner/$$name.rpt; target=$(3)/timing/$$mode/$$corner/$$name.rpt; \
  if [ -f "$$report" ]; then mkdir -p $$(dirname $$target); cp $$report $$target; \
  else echo "signoff: no $$report"; status=1; failed="$$failed $(4)timing-reports"; fi; done; done; done; \
if [ $(2)/reports/clock_report.rpt -nt $(2)/final.odb ]; then \
  mkdir -p $(3)/timing; cp $(2)/reports/clock_report.rpt $(3)/timing/; \
else echo "signoff: no clock report of $(2)"; status=1; failed="$$failed $(4)clock-report-copy"; fi
endef

signoff:
	@$(MAKE) --no-print-directory gds handoff
	@status=0; failed=""; \
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) || { status=1; failed="$$failed signoff"; }; \
	for check in $(SIGNOFF_OWN_CHECKS); do \
	  echo "signoff: make $$check"; \
	  $(MAKE) --no-print-directory $$check || { status=1; failed="$$failed $$check"; }; done; \
	$(call copy_timing,$(SIGNOFF_OUT),$(LAYOUT_DIR),$(HANDOFF_DIR),); \
	echo "signoff: make signoff-1g1"; \
	$(MAKE) --no-print-directory signoff-1g1 || { status=1; failed="$$failed 1g1"; }; \
	echo "signoff: make signoff-2to1"; \
	$(MAKE) --no-print-directory signoff-2to1 || { status=1; failed="$$failed 2to1"; }; \
	echo "signoff: failed:$${failed:- none}"; \
	exit $$status

# Count SLVT cells in the routed netlist against the specification's 25%
slvt-share: $(LAYOUT_DIR)/final.v
	@python3 scripts/slvt_share.py --netlist $< --limit-percent $(SLVT_MAX_PERCENT)

# Show that the count fails a netlist with too many SLVT cells
slvt-share-bad:
	@if python3 scripts/slvt_share.py --netlist tests/cases/bad_slvt/netlist.v --limit-percent $(SLVT_MAX_PERCENT); then \
	  echo "slvt-share-bad: the bad netlist passed"; exit 1; fi
	@echo "slvt-share-bad: the bad netlist failed, as it must"

# Run the reset X check on the RTL and on the routed netlist
xcheck-routed: $(LAYOUT_DIR)/final.v
	@$(MAKE) --no-print-directory xcheck XCHECK_NETLIST=$(LAYOUT_DIR)/final.v

# Prove the routed netlist equal to the RTL with scan held off
# The clock tree stage copies clock gates by location, and the proof cannot pair a copy's latch with the RTL.
# Each copy is first checked to take the clock, enable and test enable of its gate through buffers and
# inverters alone, and then merged into it.
ROUTED_MERGED := $(EQ_ROOT)/routed_merged.v

equivalence-routed: $(LAYOUT_DIR)/final.v
	@mkdir -p $(dir $(ROUTED_MERGED))
	@python3 scripts/merge_gate_copies.py $(LAYOUT_DIR)/final.v $(ROUTED_MERGED) --top $(TOP)
	@$(MAKE) --no-print-directory equivalence EQ_NETLIST=$(ROUTED_MERGED) EQ_NAME=routed \
	  EQ_REMOVE_PORTS=scan_out EQ_CONSTANTS=scan_en=0

# Show that the merge refuses a copy whose enable comes from another net
gate-copies-bad:
	@mkdir -p build/eq
	@if python3 scripts/merge_gate_copies.py tests/cases/bad_gate_copy/netlist.v build/eq/bad_gate_copy.v \
	    --top bad_gate_copy > build/eq/bad_gate_copy.log 2>&1; then \
	  cat build/eq/bad_gate_copy.log; echo "gate-copies-bad: the bad netlist passed"; exit 1; fi
	@grep -q "^FAIL u_gate_copy1 ENA comes from enable_b, its gate's from enable_a" build/eq/bad_gate_copy.log \
	  || { cat build/eq/bad_gate_copy.log; echo "gate-copies-bad: missed the copy on another enable"; exit 1; }
	@grep -q "^FAIL u_gate_copy2 CLK comes from clk inverted" build/eq/bad_gate_copy.log \
	  || { cat build/eq/bad_gate_copy.log; echo "gate-copies-bad: missed the copy on an inverted clock"; exit 1; }
	@echo "gate-copies-bad: the copies on another enable and on an inverted clock were refused"

# Run the control crossing bench, with delays on the crossing wires, on this configuration's RTL
.PHONY: crossing-sim
CROSSING_BENCH_DIR := $(if $(GRADE_BUILD),$(GRADE_BUILD)/bench,build/bench)

crossing-sim:
	@$(MAKE) --no-print-directory -f tb/bench.mk crossing-sim BENCH_JSON=$(DESIGN_JSON) BENCH_DIR=$(CROSSING_BENCH_DIR)

# Check setup, hold and electrical limits alone, between layouts
signoff-timing:
	@$(MAKE) --no-print-directory final
	signoff run $(SIGNOFF_CONFIG) --only slack,electrical --out build/signoff/timing

# Continuous integration
.PHONY: ci
ci:
	@bash scripts/ci.sh
-include harness/harness.mk
-include grades/1g1/targets.mk
-include grades/2to1/targets.mk
