# Simulator command lines for the bench

# Compile and run a bench: $(call SIM_BENCH_RUN,file list,top,seed,options and plusargs)
SIM_BENCH_RUN = poppy sim -f $(1) --top $(2) --seed $(3) --threads 2 --build-threads 2 $(4)

# Start every register of one module from random values: $(call SIM_BENCH_RANDOM_START,seed,module)
SIM_BENCH_RANDOM_START = --two-state=random:$(1) --two-state-module $(2)
