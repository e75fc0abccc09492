# Layout stages

.PHONY: floorplan place cts groute route eco final gds clock-report clock-report-bad handoff ci-place pin-access ir-estimate check-floorplan check-floorplan-bad check-floorplan-outline-bad path-groups region-cells

LAYOUT_DIR ?= build/layout
LAYOUT_THREADS ?= 8
LAYOUT_NETLIST ?= $(SYNTH_NETLIST)
LAYOUT_SDC ?= $(FUNC_SDC)
# LAYOUT_SETTINGS names a grade's own settings, read after flow/settings.tcl
LAYOUT_SETTINGS ?=
LAYOUT_COMMON := flow/settings.tcl flow/setup.tcl flow/scan.tcl flow/spares.tcl $(LAYOUT_SETTINGS)
OPENROAD ?= openroad

# Expand the inputs' names when the rules run, since the root Makefile sets them after including this file
.SECONDEXPANSION:

# Stage sessions share the thread count, the inputs and the grade's slow corner
$(LAYOUT_DIR)/% clock-report handoff: PNR_THREADS = $(LAYOUT_THREADS)
LAYOUT_ENV = LAYOUT_NETLIST=$(LAYOUT_NETLIST) LAYOUT_SDC="$(LAYOUT_SDC)" LAYOUT_DIR=$(LAYOUT_DIR) \
  LAYOUT_THREADS=$(LAYOUT_THREADS) LAYOUT_CLOCK_LAYERS=$(CLOCK_LAYERS) GRADE_SDC=$(GRADE_SDC) \
  PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_SETTINGS=$(LAYOUT_SETTINGS)

# Run one stage script into its log, and show the end of the log when it stops
# A second argument adds settings, and a third names the log.
define LAYOUT_STAGE
	@mkdir -p $(LAYOUT_DIR)/reports
	@echo "layout: $(or $(3),$(1))"
	@$(LAYOUT_ENV) $(2) $(PNR_RUN) flow/$(1).tcl > $(LAYOUT_DIR)/$(or $(3),$(1)).log 2>&1 \
	  || { tail -n 20 $(LAYOUT_DIR)/$(or $(3),$(1)).log; exit 1; }
endef

floorplan: $(LAYOUT_DIR)/1_floorplan.odb

$(LAYOUT_DIR)/1_floorplan.odb $(LAYOUT_DIR)/1_floorplan.def &: $$(LAYOUT_NETLIST) $$(LAYOUT_SDC) $$(GRADE_SDC) \
    $(LAYOUT_COMMON) flow/floorplan.tcl flow/pdn.tcl flow/pins.tcl
	$(call LAYOUT_STAGE,floorplan)

place: $(LAYOUT_DIR)/2_place.odb $(LAYOUT_DIR)/place.png

# A placement whose registers stray from their clock gates' groups is dropped, and the stage places again with the
# gates' output nets weighted (flow/place.tcl)
$(LAYOUT_DIR)/2_place.odb $(LAYOUT_DIR)/2_place.def $(LAYOUT_DIR)/2_place.v &: $(LAYOUT_DIR)/1_floorplan.odb $$(LAYOUT_SDC) \
    $$(CLOCK_LAYERS) $(LAYOUT_COMMON) flow/place.tcl
	@rm -f $(LAYOUT_DIR)/place_gate_nets.request $(LAYOUT_DIR)/place_weighted.log
	$(call LAYOUT_STAGE,place)
	@if [ -f $(LAYOUT_DIR)/place_gate_nets.request ]; then \
	  echo "layout: place again, the clock gates' output nets weighted"; \
	  $(LAYOUT_ENV) PLACE_GATE_NETS_WEIGHTED=1 $(PNR_RUN) flow/place.tcl > $(LAYOUT_DIR)/place_weighted.log 2>&1 \
	    || { tail -n 20 $(LAYOUT_DIR)/place_weighted.log; exit 1; }; fi
	@cat $(LAYOUT_DIR)/reports/place_summary.rpt

# Draw the placement
$(LAYOUT_DIR)/place.png: $(LAYOUT_DIR)/2_place.def flow/picture.tcl
	@QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_FILE=$@ PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_SETTINGS=$(LAYOUT_SETTINGS) \
	  $(OPENROAD) -no_init -no_splash -exit flow/picture.tcl > $(LAYOUT_DIR)/picture.log 2>&1 \
	  || { tail -n 20 $(LAYOUT_DIR)/picture.log; exit 1; }

# Build the clock trees and repair setup and hold at both corners
cts: $(LAYOUT_DIR)/3_cts.odb

$(LAYOUT_DIR)/3_cts.odb $(LAYOUT_DIR)/3_cts.def &: $(LAYOUT_DIR)/2_place.odb $$(LAYOUT_SDC) $$(CLOCK_LAYERS) \
    $(LAYOUT_COMMON) flow/cts.tcl
	$(call LAYOUT_STAGE,cts)
	@cat $(LAYOUT_DIR)/reports/cts_summary.rpt

# Route globally, and stop there to judge congestion
groute: $(LAYOUT_DIR)/4_groute.odb $(LAYOUT_DIR)/groute.png

$(LAYOUT_DIR)/4_groute.odb $(LAYOUT_DIR)/4_groute.def &: $(LAYOUT_DIR)/3_cts.odb $$(LAYOUT_SDC) $$(CLOCK_LAYERS) \
    $(LAYOUT_COMMON) flow/route.tcl
	$(call LAYOUT_STAGE,route,ROUTE_STAGE=global,groute)
	@cat $(LAYOUT_DIR)/reports/groute_summary.rpt

# Route in detail, from the clock tree on
route: $(LAYOUT_DIR)/5_route.odb

$(LAYOUT_DIR)/5_route.odb $(LAYOUT_DIR)/5_route.def &: $(LAYOUT_DIR)/3_cts.odb $$(LAYOUT_SDC) $$(CLOCK_LAYERS) \
    $(LAYOUT_COMMON) flow/route.tcl
	$(call LAYOUT_STAGE,route)
	@cat $(LAYOUT_DIR)/reports/route_summary.rpt

# Repair the last timing and limit misses on the routed layout, in three rounds
# Nets that a round routes again can come out longer than their estimate, and the next round mends those.
eco: $(LAYOUT_DIR)/5_eco3.odb

$(LAYOUT_DIR)/5_eco.odb $(LAYOUT_DIR)/5_eco.def &: $(LAYOUT_DIR)/5_route.odb $(LAYOUT_COMMON) flow/eco.tcl
	$(call LAYOUT_STAGE,eco,ECO_START=5_route ECO_RESULT=5_eco ECO_ROUND=1)
	@cat $(LAYOUT_DIR)/reports/eco_summary.rpt

# Each later round starts from the one before
# The rounds have explicit rules, since make would not chain one pattern rule through itself.
define ECO_ROUND_RULE
$(LAYOUT_DIR)/5_eco$(1).odb $(LAYOUT_DIR)/5_eco$(1).def &: $(LAYOUT_DIR)/$(2).odb $(LAYOUT_COMMON) flow/eco.tcl
	$$(call LAYOUT_STAGE,eco,ECO_START=$(2) ECO_RESULT=5_eco$(1) ECO_ROUND=$(1),eco$(1))
	@cat $(LAYOUT_DIR)/reports/eco$(1)_summary.rpt
endef
$(eval $(call ECO_ROUND_RULE,2,5_eco))
$(eval $(call ECO_ROUND_RULE,3,5_eco2))

# Fill the rows and write the final layout and netlist, from the ECO's layout unless ECO=0
ECO ?= 1
ROUTED_STAGE := $(if $(filter 1,$(ECO)),5_eco3,5_route)

final: $(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/final.png

# LAYOUT_GIVEN=1 takes the final layout in LAYOUT_DIR as another flow wrote it, such as a metal fix, and leaves out
# the rules that write it here. The views and checks of that layout then rebuild none of its files.
LAYOUT_GIVEN ?=

ifneq ($(LAYOUT_GIVEN),1)
$(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.v &: $(LAYOUT_DIR)/$(ROUTED_STAGE).odb \
    $(LAYOUT_COMMON) flow/final.tcl
	$(call LAYOUT_STAGE,final,LAYOUT_ROUTED=$(ROUTED_STAGE))
	@cat $(LAYOUT_DIR)/reports/final_summary.rpt
endif

# Stream the layout with the cells' own layouts; the SRAMs have none and stay black boxes
KLAYOUT_TECH = $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_GDS = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

gds: $(LAYOUT_DIR)/final.gds

ifneq ($(LAYOUT_GIVEN),1)
$(LAYOUT_DIR)/final.gds: $(LAYOUT_DIR)/final.def scripts/merge_gds.py
	@echo "layout: gds"
	@python3 scripts/merge_gds.py --def $< --top $(TOP) --tech $(KLAYOUT_TECH) \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --gds $(CELL_GDS) --black-box 'fakeram_.*' \
	  --out $@ > $(LAYOUT_DIR)/gds.log 2>&1 || { tail -n 20 $(LAYOUT_DIR)/gds.log; exit 1; }
	@tail -n 1 $(LAYOUT_DIR)/gds.log
endif

# Measure skew, insertion delay and clock wire by layer on the extracted layout, and clock transitions at SS and FF
CLOCK_MAX_SKEW_PS ?= 80
CLOCK_MAX_LATENCY_PS ?= 350
CLOCK_MAX_SLEW_PS ?= 60
CLOCK_LIMITS = --max-skew-ps $(CLOCK_MAX_SKEW_PS) --max-latency-ps $(CLOCK_MAX_LATENCY_PS) --max-slew-ps $(CLOCK_MAX_SLEW_PS)

clock-report: $(LAYOUT_DIR)/final.odb
	$(call LAYOUT_STAGE,clock_timing)
	$(call LAYOUT_STAGE,clock_timing,CLOCK_CORNER=FF,clock_timing_FF)
	@python3 scripts/clock_report.py --latency $(LAYOUT_DIR)/reports/clock_latency.tsv --def $(LAYOUT_DIR)/final.def \
	  --slew SS=$(LAYOUT_DIR)/reports/clock_slew_SS.tsv --slew FF=$(LAYOUT_DIR)/reports/clock_slew_FF.tsv \
	  --macro-sides $(LAYOUT_DIR)/reports/clock_macro_sides.tsv $(CLOCK_LIMITS) --out $(LAYOUT_DIR)/reports/clock_report.rpt

# Show that the clock report fails a table with too much skew, a trunk with a wire on M3, a clock pin over 60 ps
# at SS, an FF table that lists no hclk pin and an SRAM whose read side misses setup, and that it counts the M3
# wire as one piece and names the track grid as the cause
BAD_CLOCK = tests/cases/bad_clock

clock-report-bad:
	@mkdir -p $(LAYOUT_DIR)
	@if python3 scripts/clock_report.py --latency $(BAD_CLOCK)/clock_latency.tsv --def $(BAD_CLOCK)/clock.def \
	    --slew SS=$(BAD_CLOCK)/clock_slew_SS.tsv --slew FF=$(BAD_CLOCK)/clock_slew_FF.tsv \
	    --macro-sides $(BAD_CLOCK)/clock_macro_sides.tsv $(CLOCK_LIMITS) \
	    > $(LAYOUT_DIR)/clock_report_bad.log 2>&1; then \
	  cat $(LAYOUT_DIR)/clock_report_bad.log; echo "clock-report-bad: the bad case passed"; exit 1; fi
	@for miss in "skew" "insertion delay" "trunk wire below M6" "transition [0-9.]* ps over .* at SS" \
	    "transitions at FF unchecked" "SRAM u_sram_b: setup slack +55.0 ps on the address side and -3.5 ps on the read side"; do \
	  grep -q "^FAIL.*$$miss" $(LAYOUT_DIR)/clock_report_bad.log \
	    || { echo "clock-report-bad: missed $$miss"; exit 1; }; done
	@if grep -q "^FAIL SRAM u_sram_a" $(LAYOUT_DIR)/clock_report_bad.log; then \
	  echo "clock-report-bad: the SRAM with both sides met failed"; exit 1; fi
	@grep -h "^trunk pieces below M6\|^cause:" $(LAYOUT_DIR)/clock_report_bad.log
	@for line in "trunk pieces below M6: 1, longest 2.000 um (M3, clknet_trunk)" \
	    "cause: M4's tracks (y = 0.012 + 0.048k um) never meet M6's (y = 0.016 + 0.064k um)"; do \
	  grep -qF "$$line" $(LAYOUT_DIR)/clock_report_bad.log || { echo "clock-report-bad: missed $$line"; exit 1; }; done
	@echo "clock-report-bad: skew, insertion delay, the low trunk wire, the slow clock pin, the short FF table and the SRAM's read side caught; the M3 piece counted and the track grid named"

# Write the hand-off views: GDS, abstract, Liberty and SPEF at each corner, netlist and constraints
# Every committed view names HANDOFF_RUN in its header. Set it to the release run's number before that run, so
# that a rebuild from the release commit gives the committed views exactly.
HANDOFF_DIR ?= build/handoff
HANDOFF_RUN ?= 034
# Where the run number is set, as the headers name it
HANDOFF_RUN_SOURCE ?= HANDOFF_RUN in flow/layout.mk
VIEW_CORNERS := SS:slow TT:typical FF:fast

handoff: $(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/final.gds
	@mkdir -p $(HANDOFF_DIR)/work
	@grep -v "^\s*set_driving_cell" $(FUNC_SDC) > $(HANDOFF_DIR)/work/views.sdc
	@for corner in $(VIEW_CORNERS); do \
	  echo "handoff: views at $${corner%%:*}"; \
	  $(LAYOUT_ENV) VIEW_PROCESS=$${corner%%:*} VIEW_ROLE=$${corner##*:} VIEW_DIR=$(HANDOFF_DIR) \
	    VIEW_SDC=$(HANDOFF_DIR)/work/views.sdc VIEW_RUN=$(HANDOFF_RUN) VIEW_RUN_SOURCE="$(HANDOFF_RUN_SOURCE)" \
	    $(PNR_RUN) flow/views.tcl > $(HANDOFF_DIR)/work/views_$${corner%%:*}.log 2>&1 \
	    || { tail -n 20 $(HANDOFF_DIR)/work/views_$${corner%%:*}.log; exit 1; }; done
	@cp $(LAYOUT_DIR)/final.gds $(HANDOFF_DIR)/$(TOP).gds
	@cp $(LAYOUT_DIR)/final.v $(HANDOFF_DIR)/$(TOP).v
	@rm -f $(HANDOFF_DIR)/$(TOP)_func.sdc $(HANDOFF_DIR)/$(TOP)_shift.sdc $(HANDOFF_DIR)/grade.sdc
	@$(MAKE) --no-print-directory handoff-lef
	@$(MAKE) --no-print-directory -j $(STANDALONE_JOBS) standalone-sdc-check
	@ls $(HANDOFF_DIR)

# Check the abstract's pins, supply pins and obstructions, and list its pins
# The stream pins stand on the north and south edges and the rest on the west edge.
.PHONY: handoff-lef handoff-lef-bad
HANDOFF_PIN_EDGES := --edge s_axis_=north --edge m_axis_=south --edge '*=west'

handoff-lef:
	@python3 scripts/handoff_lef.py --lef $(HANDOFF_DIR)/$(TOP).lef --settings flow/settings.tcl $(HANDOFF_PIN_EDGES) \
	  --table $(HANDOFF_DIR)/$(TOP)_pins.tsv --run $(HANDOFF_RUN) --run-source "$(HANDOFF_RUN_SOURCE)"

# Sum the timing models' port arcs by bus, at SS and FF
.PHONY: handoff-ports
handoff-ports:
	@python3 scripts/liberty_ports.py $(HANDOFF_DIR)/$(TOP)_SS.lib $(HANDOFF_DIR)/$(TOP)_FF.lib

# Show that the check catches a pin on the wrong edge, a pin on the wrong layer, a missing strap and an open M3
handoff-lef-bad:
	@mkdir -p $(HANDOFF_DIR)/work
	@if python3 scripts/handoff_lef.py --lef tests/cases/bad_lef/block.lef --settings flow/settings.tcl \
	    $(HANDOFF_PIN_EDGES) > $(HANDOFF_DIR)/work/handoff_lef_bad.log 2>&1; then \
	  cat $(HANDOFF_DIR)/work/handoff_lef_bad.log; echo "handoff-lef-bad: the bad abstract passed"; exit 1; fi
	@grep -h "^FAIL" $(HANDOFF_DIR)/work/handoff_lef_bad.log
	@for miss in "s_axis_tdata\[0\] on south" "m_axis_tdata\[0\] on south M3" "supply pin VSS" "obstruction on M3"; do \
	  grep -q "^FAIL.*$$miss" $(HANDOFF_DIR)/work/handoff_lef_bad.log \
	    || { echo "handoff-lef-bad: missed $$miss"; exit 1; }; done
	@if [ $$(grep -c "^FAIL" $(HANDOFF_DIR)/work/handoff_lef_bad.log) -ne 3 ]; then \
	  echo "handoff-lef-bad: more failed than was planted"; exit 1; fi
	@echo "handoff-lef-bad: the stray pins, the strap on M8 and the open M3 caught"

# Write plain constraints of each mode and corner, which need neither the project's folders nor its environment
# The project's SDCs count port budgets through sign-off's procs and read the grade from the build folder. The grade's
# derates and the resolved port delays differ by corner, so each corner gets its own file.
STA ?= sta
STANDALONE_MODES := func shift
STANDALONE_JOBS ?= 4
STANDALONE_SOURCE_func = $(FUNC_SDC)
STANDALONE_SOURCE_shift = $(SHIFT_SDC)
STANDALONE_NAMES := $(foreach mode,$(STANDALONE_MODES),$(foreach corner,$(VIEW_CORNERS),$(mode)_$(firstword $(subst :, ,$(corner)))))
standalone_mode = $(word 1,$(subst _, ,$*))
standalone_corner = $(word 2,$(subst _, ,$*))
STANDALONE_ENV = STANDALONE_MODE=$(standalone_mode) STANDALONE_CORNER=$(standalone_corner) STANDALONE_RUN=$(HANDOFF_RUN) STANDALONE_RUN_SOURCE="$(HANDOFF_RUN_SOURCE)" \
  STANDALONE_ROLE=$(word 2,$(subst :, ,$(filter $(standalone_corner):%,$(VIEW_CORNERS)))) \
  STANDALONE_SPEF=$(HANDOFF_DIR)/$(TOP)_$(standalone_corner).spef STANDALONE_NETLIST=$(HANDOFF_DIR)/$(TOP).v \
  STANDALONE_SLACKS=$(HANDOFF_DIR)/work/$*.slacks GRADE_SDC=$(GRADE_SDC) PLATFORM_DIR=$(PLATFORM_DIR)

# Each run also writes the project's slacks, which the check compares with.
$(HANDOFF_DIR)/work/%.slacks: $$(STANDALONE_SOURCE_$$(word 1,$$(subst _, ,$$*))) \
    $(HANDOFF_DIR)/$$(TOP)_$$(word 2,$$(subst _, ,$$*)).spef $(HANDOFF_DIR)/$$(TOP).v $$(GRADE_SDC) \
    scripts/standalone_sdc.tcl scripts/block_timing.tcl
	@echo "handoff: standalone constraints, $(standalone_mode) at $(standalone_corner)"
	@$(STANDALONE_ENV) STANDALONE_SOURCE=$< STANDALONE_OUT=$(HANDOFF_DIR)/$(TOP)_$*.sdc \
	  $(STA) -no_splash -exit scripts/standalone_sdc.tcl > $(HANDOFF_DIR)/work/standalone_$*.log 2>&1 \
	  || { tail -n 20 $(HANDOFF_DIR)/work/standalone_$*.log; exit 1; }
	@grep -q "^standalone: wrote" $(HANDOFF_DIR)/work/standalone_$*.log \
	  || { tail -n 20 $(HANDOFF_DIR)/work/standalone_$*.log; echo "handoff: $* not written"; exit 1; }

# Time the block with each standalone file alone, and compare every port's and the block's slacks with the
# project's within 1 ps
.PHONY: standalone-sdc-check standalone-sdc-check-bad

standalone-sdc-check: $(STANDALONE_NAMES:%=$(HANDOFF_DIR)/work/%.checked)

$(HANDOFF_DIR)/work/%.checked: $(HANDOFF_DIR)/work/%.slacks scripts/standalone_check.tcl
	@rm -f $@
	@$(STANDALONE_ENV) STANDALONE_SDC=$(HANDOFF_DIR)/$(TOP)_$*.sdc $(STA) -no_splash -exit scripts/standalone_check.tcl \
	  > $(HANDOFF_DIR)/work/check_$*.log 2>&1; status=$$?; \
	  grep -h "^standalone-check: \(setup\|hold\|FAIL\|PASS\)" $(HANDOFF_DIR)/work/check_$*.log | sed "s/^standalone-check:/standalone-check: $*/"; \
	  if [ $$status -ne 0 ] || ! grep -q "^standalone-check: PASS" $(HANDOFF_DIR)/work/check_$*.log; then \
	    tail -n 5 $(HANDOFF_DIR)/work/check_$*.log; echo "standalone-check: $* failed"; exit 1; fi
	@touch $@

# Show that the check fails a file with one port budget changed
# The stream input budget of func at SS goes from 400 ps to 450 ps, so the s_axis inputs must be named, and
# nothing but those inputs, m_axis_tready, core_rst_n and the block's worst setup may differ.
standalone-sdc-check-bad: $(HANDOFF_DIR)/work/func_SS.slacks
	@awk '!done && /^set_input_delay -clock core_clk -max / { $$5 += 50; done = 1 } { print }' \
	  $(HANDOFF_DIR)/$(TOP)_func_SS.sdc > $(HANDOFF_DIR)/work/bad_func_SS.sdc
	@if diff -q $(HANDOFF_DIR)/$(TOP)_func_SS.sdc $(HANDOFF_DIR)/work/bad_func_SS.sdc > /dev/null; then \
	  echo "standalone-sdc-check-bad: no budget was changed"; exit 1; fi
	@if STANDALONE_CORNER=SS STANDALONE_SDC=$(HANDOFF_DIR)/work/bad_func_SS.sdc \
	    STANDALONE_SLACKS=$(HANDOFF_DIR)/work/func_SS.slacks STANDALONE_SPEF=$(HANDOFF_DIR)/$(TOP)_SS.spef \
	    STANDALONE_NETLIST=$(HANDOFF_DIR)/$(TOP).v PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(STA) -no_splash -exit scripts/standalone_check.tcl > $(HANDOFF_DIR)/work/check_bad.log 2>&1; then \
	  tail -n 5 $(HANDOFF_DIR)/work/check_bad.log; echo "standalone-sdc-check-bad: the changed budget passed"; exit 1; fi
	@grep -h "^standalone-check: FAIL" $(HANDOFF_DIR)/work/check_bad.log | head -n 3
	@grep -q "^standalone-check: FAIL s_axis_tdata\[[0-9]*\] setup" $(HANDOFF_DIR)/work/check_bad.log \
	  || { tail -n 5 $(HANDOFF_DIR)/work/check_bad.log; echo "standalone-sdc-check-bad: failed without naming the stream inputs"; exit 1; }
	@if grep "^standalone-check: FAIL" $(HANDOFF_DIR)/work/check_bad.log | grep -v " s_axis_\| m_axis_tready \| core_rst_n \| block setup \|slacks differ"; then \
	  echo "standalone-sdc-check-bad: failed on more than the changed ports"; exit 1; fi
	@echo "standalone-sdc-check-bad: the changed stream input budget was caught"

# Copy the released views into handoff/, after the release's working run
# The GDS, the SPEF and the netlist stay build products.
.PHONY: handoff-update
HANDOFF_COMMITTED_DIR ?= handoff
HANDOFF_RELEASED = $(TOP).lef $(TOP)_pins.tsv \
  $(foreach corner,$(VIEW_CORNERS),$(TOP)_$(firstword $(subst :, ,$(corner))).lib) $(STANDALONE_NAMES:%=$(TOP)_%.sdc) \
  $(TOP)_spares.tsv

handoff-update:
	@for view in $(HANDOFF_RELEASED); do \
	  test -s $(HANDOFF_DIR)/$$view || { echo "handoff-update: no $(HANDOFF_DIR)/$$view, so nothing was copied"; exit 1; }; done
	@mkdir -p $(HANDOFF_COMMITTED_DIR)
	@for view in $(HANDOFF_RELEASED); do cp $(HANDOFF_DIR)/$$view $(HANDOFF_COMMITTED_DIR)/$$view; done
	@echo "handoff-update: copied $(words $(HANDOFF_RELEASED)) views of run $(HANDOFF_RUN) into $(HANDOFF_COMMITTED_DIR)/"
	@git status --short --untracked-files=all -- $(HANDOFF_COMMITTED_DIR)

# Draw a stage's layout
$(LAYOUT_DIR)/%.png: $(LAYOUT_DIR)/$$(STAGE_DEF_$$*) flow/picture.tcl
	@QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_FILE=$@ PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_SETTINGS=$(LAYOUT_SETTINGS) \
	  $(OPENROAD) -no_init -no_splash -exit flow/picture.tcl > $(LAYOUT_DIR)/picture_$*.log 2>&1 \
	  || { tail -n 20 $(LAYOUT_DIR)/picture_$*.log; exit 1; }

STAGE_DEF_groute := 4_groute.def
STAGE_DEF_final := final.def

# Group the setup paths of one stage's layout at SS: make path-groups PATH_STAGE=2_place, 3_cts, 4_groute or final
# Stages before the tree time with ideal clocks, and routed ones with their extracted wires.
PATH_STAGE ?= 2_place

path-groups: $(LAYOUT_DIR)/$(PATH_STAGE).odb
	$(call LAYOUT_STAGE,path_groups,PATH_GROUPS_DB=$(LAYOUT_DIR)/$(PATH_STAGE).odb \
	  PATH_GROUPS_CLOCKS=$(if $(filter 1_% 2_%,$(PATH_STAGE)),ideal,propagated) \
	  PATH_GROUPS_PARASITICS=$(if $(filter 5_% final,$(PATH_STAGE)),extracted,placement) \
	  PATH_GROUPS_OUT=$(LAYOUT_DIR)/reports/path_groups_$(PATH_STAGE),path_groups_$(PATH_STAGE))
	@cat $(LAYOUT_DIR)/reports/path_groups_$(PATH_STAGE).rpt

# Sum the cell area of each unit by floorplan region: make region-cells PATH_STAGE=2_place or final
region-cells: $(LAYOUT_DIR)/$(PATH_STAGE).def scripts/region_cells.py
	@python3 scripts/region_cells.py --def $< --lef $(CELL_LEFS) $(MACRO_LEFS)

# Route one bank's pins among the placed cells
pin-access: $(LAYOUT_DIR)/2_place.odb
	$(call LAYOUT_STAGE,pin_access)
	@grep -h "^Pin access" $(LAYOUT_DIR)/pin_access.log

# Estimate the static drop with the macros at their budgets
ir-estimate: $(LAYOUT_DIR)/2_place.odb
	$(call LAYOUT_STAGE,ir_estimate)
	@grep -h "^Net \|^Percentage drop" $(LAYOUT_DIR)/ir_estimate.log

# Hold the placement to the floorplan and scan targets
# The strip and the grade keep release 1.2's place: FLOORPLAN_OUTLINE is an abstract whose size the die keeps, and
# FLOORPLAN_PINS a pin list that every pin keeps; utilization is then reported, not held to the target. The
# derivative gives neither.
FLOORPLAN_OUTLINE ?= handoff/schedar_hje.lef
FLOORPLAN_PINS ?= handoff/schedar_hje_pins.tsv

check-floorplan: $(LAYOUT_DIR)/2_place.def
	LAYOUT_SETTINGS=$(LAYOUT_SETTINGS) python3 scripts/check_floorplan.py --def $(LAYOUT_DIR)/2_place.def \
	  --floorplan-def $(LAYOUT_DIR)/1_floorplan.def --settings flow/settings.tcl --limits $(SIGNOFF_LIMITS) \
	  $(if $(FLOORPLAN_OUTLINE),--outline $(FLOORPLAN_OUTLINE)) $(if $(FLOORPLAN_PINS),--pins $(FLOORPLAN_PINS))

# Show that the check catches a turned bank, a stray pin, a die over the outline and a low utilization
check-floorplan-bad:
	@mkdir -p $(LAYOUT_DIR)
	@python3 tests/cases/bad_floorplan/make_case.py tests/cases/bad_floorplan
	@if python3 scripts/check_floorplan.py --def tests/cases/bad_floorplan/placed.def \
	    --floorplan-def tests/cases/bad_floorplan/placed.def --settings flow/settings.tcl --limits $(SIGNOFF_LIMITS) \
	    > $(LAYOUT_DIR)/check_floorplan_bad.log 2>&1; then \
	  cat $(LAYOUT_DIR)/check_floorplan_bad.log; echo "check-floorplan-bad: the bad floorplan passed"; exit 1; fi
	@grep -h "^FAIL" $(LAYOUT_DIR)/check_floorplan_bad.log
	@for miss in "orientation g_tag_bank\[2\]" "pin side m_axis_tdata\[5\]" "die area" "floorplan utilization"; do \
	  grep -q "^FAIL.*$$miss" $(LAYOUT_DIR)/check_floorplan_bad.log \
	    || { echo "check-floorplan-bad: missed $$miss"; exit 1; }; done
	@echo "check-floorplan-bad: the turned bank, the stray pin, the large die and the low utilization caught"

# Show that the check with an outline and a pin list fails a placement whose die is one site wider at the west
# edge and whose pin m_axis_tdata[5] lies one M5 track (0.048 um) east, and nothing else
BAD_OUTLINE_DIR = $(LAYOUT_DIR)/bad_outline

check-floorplan-outline-bad: $(LAYOUT_DIR)/2_place.def
	@test -n "$(FLOORPLAN_OUTLINE)" -a -n "$(FLOORPLAN_PINS)" || { echo "$@: give FLOORPLAN_OUTLINE and FLOORPLAN_PINS"; exit 1; }
	@mkdir -p $(BAD_OUTLINE_DIR)
	@awk '/^DIEAREA / { $$3 -= 54 } \
	  /^    - m_axis_tdata\[5\] / { pin = 1 } pin && /\+ FIXED \(/ { $$4 += 48; pin = 0 } { print }' \
	  $(LAYOUT_DIR)/2_place.def > $(BAD_OUTLINE_DIR)/2_place.def
	@if cmp -s $(LAYOUT_DIR)/2_place.def $(BAD_OUTLINE_DIR)/2_place.def; then echo "$@: nothing was changed"; exit 1; fi
	@if LAYOUT_SETTINGS=$(LAYOUT_SETTINGS) python3 scripts/check_floorplan.py --def $(BAD_OUTLINE_DIR)/2_place.def \
	    --settings flow/settings.tcl --limits $(SIGNOFF_LIMITS) --outline $(FLOORPLAN_OUTLINE) --pins $(FLOORPLAN_PINS) \
	    > $(BAD_OUTLINE_DIR)/check.log 2>&1; then \
	  cat $(BAD_OUTLINE_DIR)/check.log; echo "$@: the bad placement passed"; exit 1; fi
	@grep -h "^FAIL" $(BAD_OUTLINE_DIR)/check.log
	@for miss in "outline of the abstract: die -0.054 0.000 371.034" "listed pin: m_axis_tdata\[5\] on the south edge, M5, at 43.836" \
	    "listed pins: .* 1 differ"; do \
	  grep -q "^FAIL $$miss" $(BAD_OUTLINE_DIR)/check.log || { echo "$@: missed $$miss"; exit 1; }; done
	@if [ $$(grep -c "^FAIL" $(BAD_OUTLINE_DIR)/check.log) -ne 3 ]; then echo "$@: more failed than was planted"; exit 1; fi
	@echo "$@: the wider die and the moved pin caught"

# Flow through placement for CI, failing on what the tool reports
# A constraint that matches nothing, an unconstrained or unclocked endpoint, an illegal placement or an open
# supply net each stops it, and so does a report that is missing.
# The placement's log is the second placement's where the stage placed again
ci-place: $(LAYOUT_DIR)/2_place.def check-floorplan check-floorplan-bad
	@place=place; test ! -f $(LAYOUT_DIR)/place_gate_nets.request || place=place_weighted; \
	for log in floorplan $$place; do \
	  test -s $(LAYOUT_DIR)/$$log.log || { echo "ci-place: no $$log log"; exit 1; }; \
	  if grep -E "\[ERROR|\[WARNING STA-[0-9]+\] .*(not found|does nothing)" $(LAYOUT_DIR)/$$log.log; then \
	    echo "ci-place: $$log.log reports the lines above"; exit 1; fi; done
	@test -f $(LAYOUT_DIR)/reports/place_check_setup.rpt || { echo "ci-place: no check_setup report"; exit 1; }
	@if [ -s $(LAYOUT_DIR)/reports/place_check_setup.rpt ]; then head -n 20 $(LAYOUT_DIR)/reports/place_check_setup.rpt; \
	  echo "ci-place: check_setup is not clean"; exit 1; fi
	@place=place; test ! -f $(LAYOUT_DIR)/place_gate_nets.request || place=place_weighted; \
	for net in VDD VSS; do \
	  grep -q "All shapes on net $$net are connected" $(LAYOUT_DIR)/$$place.log \
	    || { echo "ci-place: supply net $$net is not shown connected"; exit 1; }; done
	@test ! -s $(LAYOUT_DIR)/reports/place_legality.rpt || { echo "ci-place: illegal placement"; exit 1; }
	@echo "ci-place: passed"

# Name the spare cells' prefix from the settings, for the checks that leave the spares out
SPARE_PREFIX := $(shell printf 'source flow/settings.tcl\nputs $$spare_prefix\n' | FLOW_HOME=$(FLOW_HOME) tclsh 2>/dev/null)

# List the spare cells for the hand-off, and check their groups, ties, open outputs and reach
# The list's name follows the top, which the root Makefile sets after including this file.
.PHONY: spares-list spares-list-bad

spares-list handoff: $$(HANDOFF_DIR)/$$(TOP)_spares.tsv

# SPARES_USED names the list of spares that a metal fix took, which the check then judges as used.
SPARES_USED ?=

$(HANDOFF_DIR)/%_spares.tsv: $(LAYOUT_DIR)/final.def scripts/spares_list.py flow/settings.tcl $(SPARES_USED)
	@mkdir -p $(HANDOFF_DIR)
	@python3 scripts/spares_list.py --def $< --settings flow/settings.tcl --out $@ --run $(HANDOFF_RUN) --run-source "$(HANDOFF_RUN_SOURCE)" \
	  $(if $(SPARES_USED),--used $(SPARES_USED)) > $(LAYOUT_DIR)/spares_list.log 2>&1 \
	  || { grep -h "^FAIL" $(LAYOUT_DIR)/spares_list.log; tail -n 1 $(LAYOUT_DIR)/spares_list.log; exit 1; }
	@grep -h "^PASS reach" $(LAYOUT_DIR)/spares_list.log
	@tail -n 1 $(LAYOUT_DIR)/spares_list.log

# Show that the list fails a group without AO22, an untied input, a connected output and a cell out of reach
spares-list-bad:
	@mkdir -p $(LAYOUT_DIR)
	@python3 tests/cases/bad_spares/make_case.py --settings flow/settings.tcl --out $(LAYOUT_DIR)/bad_spares.def
	@if python3 scripts/spares_list.py --def $(LAYOUT_DIR)/bad_spares.def --settings flow/settings.tcl \
	    > $(LAYOUT_DIR)/spares_list_bad.log 2>&1; then \
	  cat $(LAYOUT_DIR)/spares_list_bad.log; echo "spares-list-bad: the bad case passed"; exit 1; fi
	@grep -h "^FAIL" $(LAYOUT_DIR)/spares_list_bad.log
	@for miss in "group 1 cells: .*none of AO22x1" "group 1 ties: 1 inputs not tied" "group 1 outputs: 1 outputs connected" \
	    "reach: .* far_cell"; do \
	  grep -q "^FAIL $$miss" $(LAYOUT_DIR)/spares_list_bad.log \
	    || { echo "spares-list-bad: missed $$miss"; exit 1; }; done
	@if [ $$(grep -c "^FAIL" $(LAYOUT_DIR)/spares_list_bad.log) -ne 4 ]; then \
	  echo "spares-list-bad: more failed than was planted"; exit 1; fi
	@echo "spares-list-bad: the missing AO22, the untied input, the connected output and the far cell caught"
