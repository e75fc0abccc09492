# Scan shift and reset X checks

SHELL := /bin/bash

include tools/sim.mk

.PHONY: scan-sim scan-sim-bad xcheck xcheck-rtl xcheck-netlist xcheck-bad

# GATES_TB_DIR names the folder of the benches and models, so that a patched copy can bring its own.
GATES_DIR ?= build/gates
GATES_TB_DIR ?= tb
GATES_TIMEOUT_S := 300
MACRO_MODELS := $(GATES_TB_DIR)/models/fakeram_256x128.sv $(GATES_TB_DIR)/models/fakeram_256x64.sv

# Copy the kit's cell models once for each threshold, renamed from the kit's RVT names
# The netlists use LVT and SLVT names, which the kit's Verilog lacks. The copies stay under build.
KIT_CELL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_CELL_SOURCES := $(addprefix $(KIT_CELL_DIR)/,asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
  asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v empty.v)
CELL_THRESHOLDS := L SL
CELL_MODELS := $(CELL_THRESHOLDS:%=$(GATES_DIR)/cells/asap7_%.v)

$(GATES_DIR)/cells/asap7_%.v: $(KIT_CELL_SOURCES) tb/gates.mk
	@mkdir -p $(@D)
	@cat $(KIT_CELL_SOURCES) | sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' > $@.tmp && mv $@.tmp $@

# Run a bench into a log, print its progress, and fail unless it ends with the pass line
# $(call run_check,name,file list,top,options and plusargs,log,pass line)
define run_check
started=$$SECONDS; \
timeout $(GATES_TIMEOUT_S) $(call SIM_CHECK_RUN,$(2),$(3),$(4)) 2>&1 | tee $(5) | grep -v "^ \|warning:"; \
status=$${PIPESTATUS[0]}; \
if [ $$status -eq 124 ]; then echo "$(1): timed out after $(GATES_TIMEOUT_S) s"; fi; \
if [ $$status -eq 0 ] && grep -qx "$(6)" $(5) && ! grep -q "^ERROR" $(5); then \
  echo "$(1): passed in $$((SECONDS - started)) s, log $(5)"; \
else \
  echo "$(1): FAILED (exit $$status) in $$((SECONDS - started)) s, log $(5)"; false; fi
endef

# Scan shift
# The layout's scan report gives each chain's clock and length; the bench measures both and compares.
# SCAN_SPARES_USED names the spares that a metal fix took, whose scan flip-flops then count with the others.
SCAN_NETLIST ?= build/layout/final.v
SCAN_REPORT ?= build/layout/reports/scan_chains.rpt
SCAN_SPARES_USED ?=
SCAN_DIR ?= $(GATES_DIR)/scan
SCAN_BAD_DIR := $(GATES_DIR)/bad_scan

# Shift through one netlist in a folder: $(call scan_run,name,netlist,folder)
define scan_run
for input in $(2) $(SCAN_REPORT) $(MACRO_MODELS); do \
  [ -f $$input ] || { echo "$(1): $$input is missing"; exit 1; }; done; \
mkdir -p $(3); \
printf "%s\n" $(CELL_MODELS) $(MACRO_MODELS) $(2) $(GATES_TB_DIR)/scan_shift_tb.sv > $(3)/files.f; \
[ -n "$(SPARE_PREFIX)" ] || { echo "$(1): the flow's settings give no spare prefix"; exit 1; }; \
flops=$$(grep -E '^\s*SDFH\w+_ASAP7_75t_\w+ ' $(2) | grep -cv ' $(SPARE_PREFIX)'); \
$(if $(SCAN_SPARES_USED),[ -f $(SCAN_SPARES_USED) ] || { echo "$(1): $(SCAN_SPARES_USED) is missing"; exit 1; }; \
used=$$(grep -E '^\s*SDFH\w+_ASAP7_75t_\w+ $(SPARE_PREFIX)' $(2) | awk '{ print $$2 }' \
  | grep -cxFf <(cut -f 1 $(SCAN_SPARES_USED))); \
echo "$(1): $$used used spare scan flip-flops in $(SCAN_SPARES_USED)"; \
flops=$$((flops + used));) \
echo "$(1): $(2) with $$flops scan flip-flops besides the spares, against $(SCAN_REPORT)"; \
$(call run_check,$(1),$(3)/files.f,scan_shift_tb,$(SIM_NETLIST_OPTIONS) +report=$(SCAN_REPORT) +scan_flops=$$flops,$(3)/scan.log,SCAN PASS)
endef

scan-sim: $(CELL_MODELS)
	@$(call scan_run,scan-sim,$(SCAN_NETLIST),$(SCAN_DIR))

# Break chain 7 of a copy of the netlist and require the check to find exactly that
scan-sim-bad: $(CELL_MODELS)
	@rm -rf $(SCAN_BAD_DIR) && mkdir -p $(SCAN_BAD_DIR)
	@python3 tests/cases/bad_scan/make_case.py $(SCAN_NETLIST) $(SCAN_BAD_DIR)/netlist.v --chain 7 --stages 200 300
	@( $(call scan_run,scan-sim-bad,$(SCAN_BAD_DIR)/netlist.v,$(SCAN_BAD_DIR)) ) || true
	@log=$(SCAN_BAD_DIR)/scan.log; \
	grep -q "^scan: chain  7 .* FAIL: too short" $$log || { echo "scan-sim-bad: chain 7 was not found too short"; exit 1; }; \
	grep -q "the chains hold .* stages, but the netlist has" $$log || { echo "scan-sim-bad: the stage count was not flagged"; exit 1; }; \
	[ $$(grep -c "^scan: chain .*  pass$$" $$log) -eq 15 ] || { echo "scan-sim-bad: the other 15 chains did not pass"; exit 1; }; \
	grep -qx "SCAN FAIL: 2 faults" $$log || { echo "scan-sim-bad: the bench did not end with its two faults"; exit 1; }; \
	echo "scan-sim-bad: the broken chain was caught, as it must be"

# Reset X check
# XCHECK_NETLIST names the netlist; the RTL run reads the design list.
XCHECK_JSON ?= design.json
XCHECK_RTL := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(XCHECK_JSON))
XCHECK_NETLIST ?= build/synth/schedar_hje.v
XCHECK_DIR := $(GATES_DIR)/xcheck
XCHECK_BAD_DIR := $(GATES_DIR)/bad_xcheck
XCHECK_RTL_MODELS := $(MACRO_MODELS) $(GATES_TB_DIR)/models/ICGx1_ASAP7_75t_L.sv \
  $(GATES_TB_DIR)/models/TIEHIx1_ASAP7_75t_L.sv $(GATES_TB_DIR)/models/TIELOx1_ASAP7_75t_L.sv

# Run the reset check on a list of sources: $(call xcheck_run,name,sources,folder,options,design)
define xcheck_run
for input in $(2); do [ -f $$input ] || { echo "$(1): $$input is missing"; exit 1; }; done; \
mkdir -p $(3); \
printf "%s\n" $(2) $(GATES_TB_DIR)/xcheck_tb.sv > $(3)/files.f; \
echo "$(1): $(5) ($(words $(2)) sources)"; \
$(call run_check,$(1),$(3)/files.f,xcheck_tb,$(4),$(3)/xcheck.log,XCHECK PASS)
endef

XCHECK_RTL_RUN = $(call xcheck_run,xcheck-rtl,$(XCHECK_RTL) $(XCHECK_RTL_MODELS),$(XCHECK_DIR)/rtl,,the RTL of $(XCHECK_JSON))
XCHECK_NETLIST_RUN = $(call xcheck_run,xcheck-netlist,$(CELL_MODELS) $(MACRO_MODELS) $(XCHECK_NETLIST),$(XCHECK_DIR)/netlist,\
  $(SIM_NETLIST_OPTIONS),$(XCHECK_NETLIST))

# Run both, and fail if either fails
xcheck: $(CELL_MODELS)
	@status=0; \
	( $(XCHECK_RTL_RUN) ) || status=1; \
	( $(XCHECK_NETLIST_RUN) ) || status=1; \
	exit $$status

xcheck-rtl:
	@$(XCHECK_RTL_RUN)

xcheck-netlist: $(CELL_MODELS)
	@$(XCHECK_NETLIST_RUN)

# Take one control register's reset out of a copy of the RTL and require the check to flag its outputs
XCHECK_BAD_PATCH := tests/cases/bad_xcheck/lost_reset.sed
XCHECK_BAD_FILE := rtl/hje_sequencer.sv
XCHECK_BAD_RTL := $(addprefix $(XCHECK_BAD_DIR)/rtl/,$(notdir $(XCHECK_RTL)))

xcheck-bad:
	@rm -rf $(XCHECK_BAD_DIR) && mkdir -p $(XCHECK_BAD_DIR)/rtl
	@cp $(XCHECK_RTL) $(XCHECK_BAD_DIR)/rtl/
	@sed -f $(XCHECK_BAD_PATCH) $(XCHECK_BAD_FILE) > $(XCHECK_BAD_DIR)/rtl/$(notdir $(XCHECK_BAD_FILE))
	@removed=$$(diff $(XCHECK_BAD_FILE) $(XCHECK_BAD_DIR)/rtl/$(notdir $(XCHECK_BAD_FILE)) | grep -c "^<"); \
	[ $$removed -eq 1 ] || { echo "xcheck-bad: the patch removed $$removed lines, not one"; exit 1; }; \
	echo "xcheck-bad: removed tlast_pending from the sequencer's reset in a copy of the RTL"
	@( $(call xcheck_run,xcheck-bad,$(XCHECK_BAD_RTL) $(XCHECK_RTL_MODELS),$(XCHECK_BAD_DIR),,the patched RTL) ) || true
	@log=$(XCHECK_BAD_DIR)/xcheck.log; \
	grep -q "xcheck: s_axis_tready (core_clk) is X or Z" $$log || { echo "xcheck-bad: s_axis_tready was not flagged"; exit 1; }; \
	grep -q "^XCHECK FAIL" $$log || { echo "xcheck-bad: the bench did not end with a failure"; exit 1; }; \
	echo "xcheck-bad: the lost reset was caught, as it must be"
