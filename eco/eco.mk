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

# Patch the routed release 1.2 layout with spare cells and new connections
ECO_LAYOUT_DIR := $(ECO_DIR)/layout
ECO_LAYOUT_ENV = LAYOUT_DIR=$(ECO_LAYOUT_DIR) ECO_BASE_DB=$(LAYOUT_DIR)/final.odb LAYOUT_THREADS=$(LAYOUT_THREADS) \
  LAYOUT_SDC="$(LAYOUT_SDC)" LAYOUT_CLOCK_LAYERS=$(CLOCK_LAYERS) GRADE_SDC=$(GRADE_SDC) PLATFORM_DIR=$(PLATFORM_DIR)

define ECO_STAGE
	@mkdir -p $(ECO_LAYOUT_DIR)/reports
	@echo "eco: $(1)"
	@$(ECO_LAYOUT_ENV) $(2) $(PNR_RUN) eco/$(1).tcl > $(ECO_LAYOUT_DIR)/$(1).log 2>&1 \
	  || { tail -n 20 $(ECO_LAYOUT_DIR)/$(1).log; exit 1; }
endef

$(ECO_LAYOUT_DIR)/eco_patched.def $(ECO_LAYOUT_DIR)/eco_nets.tsv $(ECO_LAYOUT_DIR)/spares_used.tsv &: \
    $(LAYOUT_DIR)/final.odb $(LAYOUT_COMMON) eco/lib.tcl eco/patch.tcl
	$(call ECO_STAGE,patch,PNR_THREADS=$(LAYOUT_THREADS))
	@grep -h "^eco:" $(ECO_LAYOUT_DIR)/patch.log

# Route the changed nets alone, below M6, in a scratch session
$(ECO_LAYOUT_DIR)/eco_routed.def: $(ECO_LAYOUT_DIR)/eco_patched.def $(ECO_LAYOUT_DIR)/eco_nets.tsv flow/settings.tcl \
    eco/route.tcl
	$(call ECO_STAGE,route,PNR_THREADS=$(LAYOUT_THREADS))
	@grep -h "^eco-route:" $(ECO_LAYOUT_DIR)/route.log

# Splice the routed nets into the patched layout, holding M6 and above
ECO_LOWEST_HELD := M6

$(ECO_LAYOUT_DIR)/eco_spliced.def $(ECO_LAYOUT_DIR)/reports/eco_nets_routed.tsv &: $(ECO_LAYOUT_DIR)/eco_routed.def \
    $(ECO_LAYOUT_DIR)/eco_patched.def scripts/eco_splice.py
	@python3 scripts/eco_splice.py --base $(LAYOUT_DIR)/final.def --patched $(ECO_LAYOUT_DIR)/eco_patched.def --routed $(ECO_LAYOUT_DIR)/eco_routed.def \
	  --nets $(ECO_LAYOUT_DIR)/eco_nets.tsv --tech-lef $(TECH_LEF) --lowest-held $(ECO_LOWEST_HELD) \
	  --out $(ECO_LAYOUT_DIR)/eco_spliced.def --report $(ECO_LAYOUT_DIR)/reports/eco_nets_routed.tsv

# Write the ECO's database, netlist and chain report, and time it
$(ECO_LAYOUT_DIR)/final.odb $(ECO_LAYOUT_DIR)/final.def $(ECO_LAYOUT_DIR)/final.v $(ECO_LAYOUT_DIR)/reports/scan_chains.rpt &: \
    $(ECO_LAYOUT_DIR)/eco_spliced.def eco/load.tcl eco/lib.tcl flow/settings.tcl
	$(call ECO_STAGE,load,PNR_THREADS=$(LAYOUT_THREADS))
	@grep -h "^eco-load:" $(ECO_LAYOUT_DIR)/load.log

$(ECO_LAYOUT_DIR)/reports/eco_timing.rpt: $(ECO_LAYOUT_DIR)/final.odb eco/timing.tcl $(LAYOUT_COMMON)
	$(call ECO_STAGE,timing,PNR_THREADS=$(LAYOUT_THREADS))
	@head -n 1 $@

# Stream the ECO layout as the base layout is streamed
$(ECO_LAYOUT_DIR)/final.gds: $(ECO_LAYOUT_DIR)/final.def scripts/merge_gds.py
	@echo "eco: gds"
	@python3 scripts/merge_gds.py --def $< --top $(TOP) --tech $(KLAYOUT_TECH) \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --gds $(CELL_GDS) --black-box 'fakeram_.*' \
	  --out $@ > $(ECO_LAYOUT_DIR)/gds.log 2>&1 || { tail -n 20 $(ECO_LAYOUT_DIR)/gds.log; exit 1; }
	@tail -n 1 $(ECO_LAYOUT_DIR)/gds.log
