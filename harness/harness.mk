# Flat chip harness

.PHONY: flat-harness flat-gap-trials model-check model-check-bad

# These targets need the routed layout's hand-off views, which CI does not build (it stops after placement), so
# they run under make signoff and by hand.
SIGNOFF_OWN_CHECKS += flat-harness model-check model-check-bad
HARNESS_DIR ?= build/harness
HARNESS_THREADS ?= 2
HARNESS_JOBS ?= 2
HARNESS_CORNERS := SS FF
HARNESS_MODES := func shift
HARNESS_BLOCK_NETLIST = $(HANDOFF_DIR)/$(TOP).v
# A grade gives its functional core_clk period; release 1.2 and revision 3 keep 1000 ps.
HARNESS_CORE_PERIOD_PS ?= 1000
HARNESS_ENV = HANDOFF_DIR=$(HANDOFF_DIR) HARNESS_DIR=$(HARNESS_DIR) GRADE_SDC=$(GRADE_SDC) PLATFORM_DIR=$(PLATFORM_DIR) \
  HARNESS_CORE_PERIOD_PS=$(HARNESS_CORE_PERIOD_PS)

# Read the sign-off figures of the configuration that judged these views
HARNESS_RECORD ?= runs/signoff.csv
HARNESS_RECORD_NAME ?= $(TOP)

# Generate the top netlist, its parasitics and its register list
$(HARNESS_DIR)/harness.v $(HARNESS_DIR)/harness.spef $(HARNESS_DIR)/registers.tsv &: $$(HARNESS_BLOCK_NETLIST) \
    harness/make_harness.py
	@mkdir -p $(HARNESS_DIR)
	@python3 harness/make_harness.py --block-netlist $(HARNESS_BLOCK_NETLIST) --module $(TOP) \
	  --netlist $(HARNESS_DIR)/harness.v --spef $(HARNESS_DIR)/harness.spef --registers $(HARNESS_DIR)/registers.tsv

# Join the engines' input wires to the top nets that drive them, at each corner
$(HARNESS_DIR)/ports_%.spef: $(HANDOFF_DIR)/$$(TOP)_%.spef $$(HARNESS_BLOCK_NETLIST) harness/make_harness.py
	@mkdir -p $(HARNESS_DIR)
	@python3 harness/make_harness.py --block-netlist $(HARNESS_BLOCK_NETLIST) --module $(TOP) \
	  --block-spef $(HANDOFF_DIR)/$(TOP)_$*.spef --port-spef $@

# Time one view, mode and corner in a session of its own
HARNESS_INPUTS = $(HARNESS_DIR)/harness.v $(HARNESS_DIR)/ports_$$(word 2,$$(subst _, ,$$*)).spef \
  harness/time_harness.tcl harness/harness.sdc $$(GRADE_SDC) \
  $(HANDOFF_DIR)/$(TOP).v $(HANDOFF_DIR)/$(TOP)_$$(word 2,$$(subst _, ,$$*)).spef \
  $(HANDOFF_DIR)/$(TOP)_$$(word 2,$$(subst _, ,$$*)).lib

$(HARNESS_DIR)/flat_%.tsv: $(HARNESS_INPUTS)
	@echo "harness: flat $(subst _, ,$*)"
	@$(HARNESS_ENV) HARNESS_VIEW=flat HARNESS_MODE=$(word 1,$(subst _, ,$*)) HARNESS_CORNER=$(word 2,$(subst _, ,$*)) \
	  HARNESS_OUT=$@ $(STA) -threads $(HARNESS_THREADS) -no_splash -exit harness/time_harness.tcl \
	  > $(HARNESS_DIR)/flat_$*.log 2>&1 || { tail -n 20 $(HARNESS_DIR)/flat_$*.log; exit 1; }

$(HARNESS_DIR)/model_%.tsv: $(HARNESS_INPUTS)
	@echo "harness: model $(subst _, ,$*)"
	@$(HARNESS_ENV) HARNESS_VIEW=model HARNESS_MODE=$(word 1,$(subst _, ,$*)) HARNESS_CORNER=$(word 2,$(subst _, ,$*)) \
	  HARNESS_OUT=$@ $(STA) -threads $(HARNESS_THREADS) -no_splash -exit harness/time_harness.tcl \
	  > $(HARNESS_DIR)/model_$*.log 2>&1 || { tail -n 20 $(HARNESS_DIR)/model_$*.log; exit 1; }

# Time the block alone with its standalone constraints of the same mode and corner
$(HARNESS_DIR)/alone_%.tsv: harness/time_alone.tcl scripts/block_timing.tcl $(HANDOFF_DIR)/$(TOP).v \
    $(HANDOFF_DIR)/$(TOP)_$$*.sdc $(HANDOFF_DIR)/$(TOP)_$$(word 2,$$(subst _, ,$$*)).spef
	@mkdir -p $(HARNESS_DIR)
	@echo "harness: alone $(subst _, ,$*)"
	@$(HARNESS_ENV) HARNESS_MODE=$(word 1,$(subst _, ,$*)) HARNESS_CORNER=$(word 2,$(subst _, ,$*)) HARNESS_OUT=$@ \
	  $(STA) -threads $(HARNESS_THREADS) -no_splash -exit harness/time_alone.tcl \
	  > $(HARNESS_DIR)/alone_$*.log 2>&1 || { tail -n 20 $(HARNESS_DIR)/alone_$*.log; exit 1; }

# Compare the paths inside each engine, flat against alone, in both modes at SS and FF
HARNESS_CASES := $(foreach mode,$(HARNESS_MODES),$(foreach corner,$(HARNESS_CORNERS),$(mode)_$(corner)))

flat-harness:
	@$(MAKE) --no-print-directory -j $(HARNESS_JOBS) $(foreach case,$(HARNESS_CASES),$(HARNESS_DIR)/flat_$(case).tsv \
	  $(HARNESS_DIR)/alone_$(case).tsv)
	@python3 harness/flat_report.py --dir $(HARNESS_DIR) --cases $(HARNESS_CASES) --signoff $(HARNESS_RECORD) \
	  --name $(HARNESS_RECORD_NAME) --handoff-dir $(HANDOFF_DIR) --out $(HARNESS_DIR)/flat_report.txt
	@cat $(HARNESS_DIR)/flat_report.txt

# Time the flat hold inside an engine at FF again without the common clock path credit, with a weak driver at
# the engine's clock pin, and with the top's clock cells derated further
flat-gap-trials: $(HARNESS_DIR)/harness.v
	@echo "harness: gap trials, func at FF"
	@$(HARNESS_ENV) HARNESS_MODE=func HARNESS_CORNER=FF HARNESS_OUT=$(HARNESS_DIR)/gap_trials.txt \
	  $(STA) -threads $(HARNESS_THREADS) -no_splash -exit harness/gap_trials.tcl > $(HARNESS_DIR)/gap_trials.log 2>&1 \
	  || { tail -n 20 $(HARNESS_DIR)/gap_trials.log; exit 1; }
	@cat $(HARNESS_DIR)/gap_trials.txt

# Compare every port group's slacks with the block's Liberty model in place of each engine
# The model is written from the functional constraints, so only func is compared.
MODEL_CASES := $(foreach corner,$(HARNESS_CORNERS),func_$(corner))

model-check:
	@$(MAKE) --no-print-directory -j $(HARNESS_JOBS) $(foreach case,$(MODEL_CASES),$(HARNESS_DIR)/flat_$(case).tsv \
	  $(HARNESS_DIR)/model_$(case).tsv)
	@python3 harness/model_check.py $(foreach case,$(MODEL_CASES),--case $(case)=$(HARNESS_DIR)/flat_$(case).tsv,$(HARNESS_DIR)/model_$(case).tsv) \
	  --table $(HARNESS_DIR)/model_check.txt

# Show that the check fails a model with one port's hold constraint made 20 ps better
# The copy of the FF model takes 20 ps off every hold table of m_axis_tready, which is a group of its own, so that
# group alone must fail.
BAD_MODEL_DIR := $(HARNESS_DIR)/bad_model

model-check-bad: $(HARNESS_DIR)/flat_func_FF.tsv
	@mkdir -p $(BAD_MODEL_DIR)/handoff
	@python3 tests/cases/bad_model/move_arc.py --liberty $(HANDOFF_DIR)/$(TOP)_FF.lib --pin m_axis_tready \
	  --timing-type hold_rising --shift -20 --out $(BAD_MODEL_DIR)/handoff/$(TOP)_FF.lib
	@$(HARNESS_ENV) HANDOFF_DIR=$(BAD_MODEL_DIR)/handoff HARNESS_VIEW=model HARNESS_MODE=func HARNESS_CORNER=FF \
	  HARNESS_OUT=$(BAD_MODEL_DIR)/model_func_FF.tsv $(STA) -threads $(HARNESS_THREADS) -no_splash -exit \
	  harness/time_harness.tcl > $(BAD_MODEL_DIR)/model_func_FF.log 2>&1 \
	  || { tail -n 20 $(BAD_MODEL_DIR)/model_func_FF.log; exit 1; }
	@if python3 harness/model_check.py --case func_FF=$(HARNESS_DIR)/flat_func_FF.tsv,$(BAD_MODEL_DIR)/model_func_FF.tsv \
	    > $(BAD_MODEL_DIR)/check.log 2>&1; then \
	  cat $(BAD_MODEL_DIR)/check.log; echo "model-check-bad: the moved arc passed"; exit 1; fi
	@grep "^FAIL" $(BAD_MODEL_DIR)/check.log
	@grep -q "^FAIL func_FF m_axis_tready hold" $(BAD_MODEL_DIR)/check.log \
	  || { cat $(BAD_MODEL_DIR)/check.log; echo "model-check-bad: failed without naming m_axis_tready"; exit 1; }
	@if grep "^FAIL" $(BAD_MODEL_DIR)/check.log | grep -v "m_axis_tready hold"; then \
	  echo "model-check-bad: failed on more than the moved arc"; exit 1; fi
	@echo "model-check-bad: the moved hold arc of m_axis_tready was caught"
