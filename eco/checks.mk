# Revision 3 views and own checks

.PHONY: eco-handoff eco-handoff-update eco-handoff-check eco-handoff-check-bad eco-own-checks eco-clock-report \
  eco-slvt-share eco-equivalence eco-scan-sim eco-scan-sim-bad eco-xcheck eco-flat-harness eco-model-check \
  eco-model-check-bad spares-used-bad

ECO_LAYOUT_DIR ?= $(ECO_DIR)/layout
ECO_HANDOFF_DIR := $(ECO_DIR)/handoff
ECO_HANDOFF_COMMITTED_DIR := $(HANDOFF_COMMITTED_DIR)/eco
ECO_SPARES_USED := $(ECO_LAYOUT_DIR)/spares_used.tsv
ECO_CHECK_LOG_DIR := $(ECO_DIR)/checks
ECO_SIGNOFF_CONFIG := signoff/$(TOP)_eco.toml
ECO_SIGNOFF_NAME := $(TOP)_eco
ECO_SIGNOFF_OUT ?= build/signoff/eco

# Every view of revision 3 names this run in its header, as HANDOFF_RUN does for release 1.2
ECO_HANDOFF_RUN ?= 024

# Take the metal fix's layout as given
# With LAYOUT_DIR pointing here, the fix's own rules would take their start, release 1.2's layout, from this
# folder too. make's -o keeps the final files from being remade, and applies only to the make that it is given to.
ECO_LAYOUT_FILES := $(addprefix $(ECO_LAYOUT_DIR)/,final.odb final.def final.v final.gds)
ECO_LAYOUT_ARGS = LAYOUT_DIR=$(ECO_LAYOUT_DIR) LAYOUT_GIVEN=1 HANDOFF_DIR=$(ECO_HANDOFF_DIR) \
  HANDOFF_RUN=$(ECO_HANDOFF_RUN) HANDOFF_RUN_SOURCE="ECO_HANDOFF_RUN in eco/checks.mk" SPARES_USED=$(ECO_SPARES_USED) $(addprefix -o ,$(ECO_LAYOUT_FILES))

# Fail at once on a missing input: $(call eco_need,files)
eco_need = for file in $(1); do [ -s $$file ] || { echo "$@: $$file is missing"; exit 1; }; done

# Write the views of revision 3
eco-handoff:
	@$(call eco_need,$(ECO_LAYOUT_FILES))
	@[ -f $(ECO_SPARES_USED) ] || { echo "$@: $(ECO_SPARES_USED) is missing"; exit 1; }
	@echo "eco: views of $(ECO_LAYOUT_DIR) into $(ECO_HANDOFF_DIR), run $(ECO_HANDOFF_RUN)"
	@$(MAKE) --no-print-directory handoff $(ECO_LAYOUT_ARGS)

# Copy them beside release 1.2's, after the revision's working run
eco-handoff-update:
	@$(MAKE) --no-print-directory handoff-update HANDOFF_DIR=$(ECO_HANDOFF_DIR) HANDOFF_RUN=$(ECO_HANDOFF_RUN) \
	  HANDOFF_COMMITTED_DIR=$(ECO_HANDOFF_COMMITTED_DIR)

# Compare the views with release 1.2's
# A metal fix moves no pin and no obstruction, so the abstract and the pin list may differ in the run of their
# header alone. The timing models must gain the arcs of the inputs that revision 3 reads, and keep every other.
ECO_GAINED_INPUTS := hwdata[2]
ECO_CORNERS := $(foreach corner,$(VIEW_CORNERS),$(firstword $(subst :, ,$(corner))))
ECO_CHECKED_DIR ?= $(ECO_HANDOFF_DIR)
ECO_RUN_HEADER := ^[<>] \# Schedar-HJE .* of run [0-9]* ([A-Z0-9_]*HANDOFF_RUN in [a-z0-9/._]*)$$

eco-handoff-check:
	@mkdir -p $(ECO_CHECKED_DIR)/work
	@status=0; \
	for view in $(TOP).lef $(TOP)_pins.tsv; do \
	  for file in $(HANDOFF_COMMITTED_DIR)/$$view $(ECO_CHECKED_DIR)/$$view; do \
	    [ -s $$file ] || { echo "FAIL $$view: $$file is missing"; status=1; continue 2; }; done; \
	  diff $(HANDOFF_COMMITTED_DIR)/$$view $(ECO_CHECKED_DIR)/$$view > $(ECO_CHECKED_DIR)/work/$$view.diff; \
	  echo "eco: diff $(HANDOFF_COMMITTED_DIR)/$$view $(ECO_CHECKED_DIR)/$$view"; \
	  head -n 20 $(ECO_CHECKED_DIR)/work/$$view.diff; \
	  others=$$(grep "^[<>]" $(ECO_CHECKED_DIR)/work/$$view.diff | grep -cv '$(ECO_RUN_HEADER)'); \
	  if [ $$others -eq 0 ]; then echo "PASS $$view: equal to release 1.2's but for the run in the header"; \
	  else echo "FAIL $$view: $$others lines differ from release 1.2's besides the run"; status=1; fi; done; \
	for corner in $(ECO_CORNERS); do \
	  python3 scripts/liberty_arcs.py --before $(HANDOFF_COMMITTED_DIR)/$(TOP)_$$corner.lib \
	    --after $(ECO_CHECKED_DIR)/$(TOP)_$$corner.lib $(addprefix --gained ,$(ECO_GAINED_INPUTS)) || status=1; done; \
	if [ $$status -ne 0 ]; then echo "eco-handoff-check: failed"; exit 1; fi
	@echo "eco-handoff-check: passed"

# Show that the check fails views with a pin moved by one track and models without the new arcs
# The bad views are release 1.2's own, with the first rectangle of hwdata[5] and its place in the pin list moved
# by 0.048 um along the edge, so that the case needs no layout of revision 3.
ECO_BAD_VIEWS_DIR := $(ECO_DIR)/bad_views
eco-handoff-check-bad:
	@$(call eco_need,$(addprefix $(HANDOFF_COMMITTED_DIR)/$(TOP),.lef _pins.tsv $(ECO_CORNERS:%=_%.lib)))
	@rm -rf $(ECO_BAD_VIEWS_DIR) && mkdir -p $(ECO_BAD_VIEWS_DIR)
	@cp $(ECO_CORNERS:%=$(HANDOFF_COMMITTED_DIR)/$(TOP)_%.lib) $(ECO_BAD_VIEWS_DIR)/
	@awk '/^ *PIN hwdata\[5\]$$/ { pin = 1 } pin && !moved && /^ *RECT / { $$3 += 0.048; $$5 += 0.048; moved = 1 } \
	  { print }' $(HANDOFF_COMMITTED_DIR)/$(TOP).lef > $(ECO_BAD_VIEWS_DIR)/$(TOP).lef
	@awk -F '\t' -v OFS='\t' '$$1 == "hwdata[5]" { $$5 = sprintf("%.3f", $$5 + 0.048) } { print }' \
	  $(HANDOFF_COMMITTED_DIR)/$(TOP)_pins.tsv > $(ECO_BAD_VIEWS_DIR)/$(TOP)_pins.tsv
	@if $(MAKE) --no-print-directory eco-handoff-check ECO_CHECKED_DIR=$(ECO_BAD_VIEWS_DIR) \
	    > $(ECO_BAD_VIEWS_DIR)/check.log 2>&1; then \
	  cat $(ECO_BAD_VIEWS_DIR)/check.log; echo "eco-handoff-check-bad: the bad views passed"; exit 1; fi
	@grep -h "^FAIL" $(ECO_BAD_VIEWS_DIR)/check.log
	@for miss in "$(TOP).lef: 2 lines differ" "$(TOP)_pins.tsv: 2 lines differ" "hwdata\[2\]: no arcs"; do \
	  grep -q "^FAIL $$miss" $(ECO_BAD_VIEWS_DIR)/check.log \
	    || { echo "eco-handoff-check-bad: missed $$miss"; exit 1; }; done
	@if [ $$(grep -c "^FAIL" $(ECO_BAD_VIEWS_DIR)/check.log) -ne $$((2 + $(words $(ECO_CORNERS)))) ]; then \
	  echo "eco-handoff-check-bad: more failed than was planted"; exit 1; fi
	@echo "eco-handoff-check-bad: the moved pin in the abstract and the pin list, and the missing arcs caught"

# Show that the spare list fails a used list that names a logic cell or a spare left open, and a connected
# spare that it leaves out, while it passes a spare that is listed and connected
BAD_SPARES_USED = tests/cases/bad_spares_used

spares-used-bad:
	@mkdir -p $(LAYOUT_DIR)
	@python3 $(BAD_SPARES_USED)/make_case.py --settings flow/settings.tcl --out $(LAYOUT_DIR)/bad_spares_used.def \
	  --used $(LAYOUT_DIR)/bad_spares_used.tsv
	@if python3 scripts/spares_list.py --def $(LAYOUT_DIR)/bad_spares_used.def --settings flow/settings.tcl \
	    --used $(LAYOUT_DIR)/bad_spares_used.tsv > $(LAYOUT_DIR)/spares_used_bad.log 2>&1; then \
	  cat $(LAYOUT_DIR)/spares_used_bad.log; echo "spares-used-bad: the bad case passed"; exit 1; fi
	@grep -h "^FAIL" $(LAYOUT_DIR)/spares_used_bad.log
	@for miss in "used: 1 listed instances are not spares, such as near_cell" \
	    "group 1 outputs: 1 outputs connected, such as $(SPARE_PREFIX)g01_inv_1" \
	    "group 1 used: 1 listed as used with every output open, such as $(SPARE_PREFIX)g01_nor2_2"; do \
	  grep -q "^FAIL $$miss" $(LAYOUT_DIR)/spares_used_bad.log \
	    || { echo "spares-used-bad: missed $$miss"; exit 1; }; done
	@grep -q "^PASS group 0 used: 1 used" $(LAYOUT_DIR)/spares_used_bad.log \
	  || { echo "spares-used-bad: the listed and connected spare was not passed"; exit 1; }
	@if [ $$(grep -c "^FAIL" $(LAYOUT_DIR)/spares_used_bad.log) -ne 3 ]; then \
	  echo "spares-used-bad: more failed than was planted"; exit 1; fi
	@echo "spares-used-bad: the logic cell, the unlisted connected spare and the listed open spare caught"

# Measure the clock trees of the changed layout
eco-clock-report:
	@$(call eco_need,$(ECO_LAYOUT_FILES))
	@$(MAKE) --no-print-directory clock-report $(ECO_LAYOUT_ARGS)

# Count its SLVT cells
eco-slvt-share:
	@$(call eco_need,$(ECO_LAYOUT_DIR)/final.v)
	@$(MAKE) --no-print-directory slvt-share $(ECO_LAYOUT_ARGS)

# Prove the changed netlist equal to the revision-3 RTL with scan held off, as equivalence-routed does
# A spare flip-flop that the fix took keeps its spare name, and the proof cannot pair it with the RTL's register:
# the proof of the fix's netlist as written was inconclusive. In the proof's copy, each such flip-flop takes the
# name of the register that resynthesis added.
ECO_EQ_DIR := $(ECO_DIR)/eq
ECO_ROUTED_MERGED := $(ECO_EQ_DIR)/routed_merged.v
ECO_ROUTED_NAMED := $(ECO_EQ_DIR)/routed_named.v

eco-equivalence:
	@$(call eco_need,$(ECO_LAYOUT_DIR)/final.v $(ECO_DESIGN) $(ECO_SYNTH_NETLIST) $(SYNTH_NETLIST) $(ECO_SYNTH_DIR)/stages)
	@mkdir -p $(ECO_EQ_DIR)
	@python3 scripts/merge_gate_copies.py $(ECO_LAYOUT_DIR)/final.v $(ECO_ROUTED_MERGED) --top $(TOP)
	@python3 scripts/spare_registers.py $(ECO_ROUTED_MERGED) $(ECO_ROUTED_NAMED) --synth $(ECO_SYNTH_NETLIST) \
	  --base-synth $(SYNTH_NETLIST) --used $(ECO_SPARES_USED)
	@$(MAKE) --no-print-directory equivalence DESIGN_JSON=$(ECO_DESIGN) EQ_HINTS=$(ECO_SYNTH_DIR)/stages \
	  EQ_NETLIST=$(ECO_ROUTED_NAMED) EQ_NAME=eco_routed EQ_DIR=$(ECO_EQ_DIR)/routed \
	  EQ_REMOVE_PORTS=scan_out EQ_CONSTANTS=scan_en=0

# Shift through the changed netlist against its own scan report
# The spare scan flip-flops that the fix took count as stages, and the benches and models come from the copy.
ECO_GATES_ARGS = GATES_DIR=$(ECO_DIR)/gates GATES_TB_DIR=$(ECO_SRC)/tb
ECO_SCAN_ARGS = $(ECO_GATES_ARGS) SCAN_NETLIST=$(ECO_LAYOUT_DIR)/final.v \
  SCAN_REPORT=$(ECO_LAYOUT_DIR)/reports/scan_chains.rpt SCAN_SPARES_USED=$(ECO_SPARES_USED)

eco-scan-sim: $(ECO_DESIGN)
	@$(MAKE) --no-print-directory scan-sim $(ECO_SCAN_ARGS)

# Show that the bench fails the report of release 1.2, whose hclk chain is one stage shorter
ECO_SCAN_CHAIN := 15
ECO_SCAN_OLD_LENGTH := 129
ECO_SCAN_BAD_DIR := $(ECO_DIR)/gates/old_report

eco-scan-sim-bad: $(ECO_DESIGN)
	@$(call eco_need,$(ECO_LAYOUT_DIR)/reports/scan_chains.rpt)
	@rm -rf $(ECO_SCAN_BAD_DIR) && mkdir -p $(ECO_SCAN_BAD_DIR)
	@awk '$$1 == $(ECO_SCAN_CHAIN) { $$3 = $(ECO_SCAN_OLD_LENGTH) } { print }' $(ECO_LAYOUT_DIR)/reports/scan_chains.rpt \
	  > $(ECO_SCAN_BAD_DIR)/scan_chains.rpt
	@if cmp -s $(ECO_LAYOUT_DIR)/reports/scan_chains.rpt $(ECO_SCAN_BAD_DIR)/scan_chains.rpt; then \
	  echo "eco-scan-sim-bad: the report already gives chain $(ECO_SCAN_CHAIN) $(ECO_SCAN_OLD_LENGTH) stages"; exit 1; fi
	@$(MAKE) --no-print-directory scan-sim $(ECO_SCAN_ARGS) SCAN_REPORT=$(ECO_SCAN_BAD_DIR)/scan_chains.rpt \
	  SCAN_DIR=$(ECO_SCAN_BAD_DIR) || true
	@log=$(ECO_SCAN_BAD_DIR)/scan.log; \
	grep -q "^scan: chain $(ECO_SCAN_CHAIN) .* FAIL: too long, the report gives $(ECO_SCAN_OLD_LENGTH)" $$log \
	  || { echo "eco-scan-sim-bad: chain $(ECO_SCAN_CHAIN) was not found too long"; exit 1; }; \
	[ $$(grep -c "^scan: chain .*  pass$$" $$log) -eq 15 ] || { echo "eco-scan-sim-bad: the other 15 chains did not pass"; exit 1; }; \
	grep -qx "SCAN FAIL: 1 faults" $$log || { echo "eco-scan-sim-bad: the bench did not end with its one fault"; exit 1; }; \
	echo "eco-scan-sim-bad: the report with $(ECO_SCAN_OLD_LENGTH) stages in chain $(ECO_SCAN_CHAIN) failed, as it must"

# Run the reset X check on the revision-3 RTL and on the changed netlist
eco-xcheck: $(ECO_DESIGN)
	@$(call eco_need,$(ECO_LAYOUT_DIR)/final.v)
	@$(MAKE) --no-print-directory xcheck $(ECO_GATES_ARGS) XCHECK_JSON=$(ECO_DESIGN) \
	  XCHECK_NETLIST=$(ECO_LAYOUT_DIR)/final.v

# Time two changed engines flat, and their Liberty model, from the revision's views and sign-off record
ECO_HARNESS_ARGS = HANDOFF_DIR=$(ECO_HANDOFF_DIR) HARNESS_DIR=$(ECO_DIR)/harness HARNESS_RECORD_NAME=$(ECO_SIGNOFF_NAME)

eco-flat-harness eco-model-check eco-model-check-bad:
	@$(call eco_need,$(ECO_HANDOFF_DIR)/$(TOP).v)
	@$(MAKE) --no-print-directory $(@:eco-%=%) $(ECO_HARNESS_ARGS)

# Run every own check of revision 3, each into its log, and fail if any failed
ECO_OWN_CHECKS := eco-handoff-check eco-handoff-check-bad eco-clock-report eco-slvt-share eco-equivalence \
  eco-scan-sim eco-scan-sim-bad eco-xcheck eco-flat-harness eco-model-check eco-model-check-bad

# $(call eco_own_check,target): run by eco-own-checks and by signoff, with status and failed in their shell
define eco_own_check
echo "signoff: make $(1), log $(ECO_CHECK_LOG_DIR)/$(1).log"; \
$(MAKE) --no-print-directory $(1) 2>&1 | tee $(ECO_CHECK_LOG_DIR)/$(1).log; \
[ $${PIPESTATUS[0]} -eq 0 ] || { status=1; failed="$$failed $(1)"; }
endef

eco-own-checks:
	@mkdir -p $(ECO_CHECK_LOG_DIR)
	@status=0; failed=""; \
	$(foreach check,$(ECO_OWN_CHECKS),$(call eco_own_check,$(check));) \
	echo "eco-own-checks: failed:$${failed:- none}"; \
	exit $$status
