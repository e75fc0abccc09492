# Testbench runs

SHELL := /bin/bash

include tools/sim.mk

BENCH_DIR := build/bench
BENCH_TOP := schedar_hje_tb
BENCH_DUT := schedar_hje
BENCH_THREADS := 2
BENCH_MODELS := tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv tb/models/ICGx1_ASAP7_75t_L.sv \
  tb/models/TIEHIx1_ASAP7_75t_L.sv tb/models/TIELOx1_ASAP7_75t_L.sv
BENCH_FILES := $(BENCH_MODELS) tb/hje_tb_pkg.sv tb/schedar_hje_tb.sv
BENCH_DATA := tests/cases/join_vectors.hex

# Read the RTL, the first clock's period and the runs from the design list
# Each run's plusargs stand as one word with commas for spaces, as the sign-off command names its runs.
BENCH_JSON ?= design.json
BENCH_RTL := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(BENCH_JSON))
BENCH_PERIOD := $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' $(BENCH_JSON))
BENCH_RUNS ?= $(shell python3 -c 'import json, sys; print(" ".join(run.replace(" ", ",") for run in json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(BENCH_JSON))

BENCH_VERILATOR_DIR := $(BENCH_DIR)/verilator
BENCH_BIN := $(BENCH_VERILATOR_DIR)/obj/bench
BENCH_SIM_DIR := $(BENCH_DIR)/sim

.PHONY: bench sim crossing-sim

# Build the bench as the sign-off command does, with plain C++ optimisation to keep the build short
$(BENCH_BIN): $(BENCH_RTL) $(BENCH_FILES) tb/bench.mk $(BENCH_JSON)
	@mkdir -p $(BENCH_VERILATOR_DIR)
	@echo "bench: building $(BENCH_TOP) with Verilator"
	@verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
	  --x-initial unique --x-assign unique -j $(BENCH_THREADS) -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O1 OPT_GLOBAL=-O1" \
	  --Mdir $(BENCH_VERILATOR_DIR)/obj --top-module $(BENCH_TOP) -o bench $(BENCH_RTL) $(BENCH_FILES) \
	  > $(BENCH_VERILATOR_DIR)/build.log 2>&1 || { grep -m 5 "^%Error" $(BENCH_VERILATOR_DIR)/build.log; exit 1; }

# Run every plusargs entry from the project root, the period last
bench: $(BENCH_BIN)
	@passed=0; failed=0; \
	for run in $(BENCH_RUNS); do \
	  args=$${run//,/ }; name=$$(echo "$$args" | sed "s/^+//; s/ +/,/g"); log=$(BENCH_VERILATOR_DIR)/run.$$name.log; \
	  echo "bench: $$args +period_ns=$(BENCH_PERIOD)"; \
	  $(BENCH_BIN) +verilator+seed+1 $$args +period_ns=$(BENCH_PERIOD) 2>&1 | tee $$log | grep -v "^- \|^ "; \
	  if grep -qx "BENCH PASS" $$log && ! grep -q "BENCH FAIL\|%Error" $$log; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "bench: $$name failed, see $$log"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Run the same entries in the simulator, which starts from unknown values; a run that asks
# Verilator for random register values gets them from the simulator in the design's top instead
sim: $(BENCH_RTL) $(BENCH_FILES) $(BENCH_DATA)
	@mkdir -p $(BENCH_SIM_DIR)
	@printf "%s\n" $(BENCH_RTL) $(BENCH_FILES) > $(BENCH_SIM_DIR)/files.f
	@passed=0; failed=0; \
	for run in $(BENCH_RUNS); do \
	  args=$${run//,/ }; name=$$(echo "$$args" | sed "s/^+//; s/ +/,/g"); log=$(BENCH_SIM_DIR)/run.$$name.log; \
	  seed=$$(echo "$$run" | grep -o "seed=[0-9]*" | head -n 1 | cut -d= -f2); seed=$${seed:-1}; \
	  start=""; case "$$run" in *rand+reset*) start="$(call SIM_BENCH_RANDOM_START,$$seed,$(BENCH_DUT))";; esac; \
	  echo "sim: $$start $$args +period_ns=$(BENCH_PERIOD)"; \
	  $(call SIM_BENCH_RUN,$(BENCH_SIM_DIR)/files.f,$(BENCH_TOP),$$seed,$$start $$args +period_ns=$(BENCH_PERIOD)) \
	    > $$log 2>&1; status=$$?; \
	  grep -v "^ \|warning:\|note:" $$log; \
	  if [ $$status -eq 0 ] && grep -qx "BENCH PASS" $$log && ! grep -q "BENCH FAIL" $$log; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "sim: $$name failed, see $$log"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Run the control crossing through a minimum core reset in the simulator, with delays on the crossing wires
# The bench forces delayed copies onto the synchronizer inputs inside the design, so it stays out of the sign-off runs.
CROSSING_DIR := $(BENCH_DIR)/crossing

crossing-sim: $(BENCH_RTL) $(BENCH_MODELS) tb/crossing_tb.sv
	@mkdir -p $(CROSSING_DIR)
	@printf "%s\n" $(BENCH_RTL) $(BENCH_MODELS) tb/crossing_tb.sv > $(CROSSING_DIR)/files.f
	@started=$$SECONDS; \
	$(call SIM_CHECK_RUN,$(CROSSING_DIR)/files.f,crossing_tb,) 2>&1 | tee $(CROSSING_DIR)/crossing.log | grep -v "^ \|warning:\|note:"; \
	status=$${PIPESTATUS[0]}; \
	if [ $$status -eq 0 ] && grep -qx "CROSSING PASS" $(CROSSING_DIR)/crossing.log && ! grep -q "^ERROR" $(CROSSING_DIR)/crossing.log; then \
	  echo "crossing-sim: passed in $$((SECONDS - started)) s, log $(CROSSING_DIR)/crossing.log"; \
	else \
	  echo "crossing-sim: FAILED (exit $$status) in $$((SECONDS - started)) s, log $(CROSSING_DIR)/crossing.log"; false; fi
