# Simulator command lines for the bench

# Compile and run a bench: $(call SIM_BENCH_RUN,file list,top,seed,options and plusargs)
SIM_BENCH_RUN = poppy sim -f $(1) --top $(2) --seed $(3) --threads 2 --build-threads 2 $(4)

# Start every register of one module from random values: $(call SIM_BENCH_RANDOM_START,seed,module)
SIM_BENCH_RANDOM_START = --two-state=random:$(1) --two-state-module $(2)

# Run a four-state check of RTL or a netlist from an all-X start: $(call SIM_CHECK_RUN,file list,top,options and plusargs)
SIM_CHECK_THREADS ?= 4
SIM_CHECK_RUN = poppy sim -f $(1) --top $(2) --seed 1 --timescale 1ns/1ps --threads $(SIM_CHECK_THREADS) \
  --build-threads $(SIM_CHECK_THREADS) $(3)

# Run the kit's cell models as logic alone, without their delays and timing checks
SIM_NETLIST_OPTIONS = -nospecify
