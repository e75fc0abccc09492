# Revision 3: a metal-only change on the routed database of release 1.2
# The RTL, the bench, the model and the specification stay at release 1.2 in their folders. Their revision-3
# changes are the patches in eco/, which are applied to a copy under build/eco/src.

.PHONY: eco-src eco-synth eco-bench

ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := rtl tb model doc
ECO_DESIGN := $(ECO_SRC)/design.json
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/$(TOP).v

# Copy the sources and apply the patches in name order
eco-src: $(ECO_DESIGN)

$(ECO_DESIGN): $(ECO_DIR)/src.sha
	@echo "eco: applying $(notdir $(ECO_PATCHES)) to a copy in $(ECO_SRC)"
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	@cp -r $(ECO_COPIED) $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  patch -p1 --quiet --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || { echo "eco: $$patch does not apply"; exit 1; }; done
	@python3 scripts/eco_design.py $(DESIGN_JSON) --copy $(ECO_SRC) --out $@

$(ECO_DIR)/src.sha: FORCE
	@$(STAMP) $@ $(ECO_PATCHES) eco/eco.mk scripts/eco_design.py $(DESIGN_JSON) \
	  $(shell git ls-files $(ECO_COPIED) 2>/dev/null || find $(ECO_COPIED) -type f)

# Synthesize the revision-3 RTL as release 1.2 was, into its own folder
eco-synth: $(ECO_DESIGN)
	@$(MAKE) --no-print-directory synth DESIGN_JSON=$(ECO_DESIGN) SYNTH_DIR=$(ECO_SYNTH_DIR)

# Run the patched bench
eco-bench: $(ECO_DESIGN)
	@$(MAKE) --no-print-directory -f tb/bench.mk bench BENCH_JSON=$(ECO_DESIGN) BENCH_DIR=$(ECO_DIR)/bench \
	  BENCH_FILES="$$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(ECO_DESIGN))"
