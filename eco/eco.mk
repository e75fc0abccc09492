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

$(ECO_LAYOUT_DIR)/eco_patched.def $(ECO_LAYOUT_DIR)/eco_nets.tsv $(ECO_LAYOUT_DIR)/spares_used.tsv \
    $(ECO_LAYOUT_DIR)/eco_dont_touch.tsv &: \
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

# Build the whole ECO layout
.PHONY: eco-layout eco-cones
eco-layout: $(ECO_LAYOUT_DIR)/final.gds $(ECO_LAYOUT_DIR)/reports/eco_timing.rpt $(ECO_LAYOUT_DIR)/reports/gds_xor.tsv \
    $(ECO_LAYOUT_DIR)/eco.png

# Match the revision-3 netlist's cones against the base netlist, and describe the base nets that the patch taps
# Every enumerated register takes all 65,536 combinations, so that wide decodes are seen, and the rest are random.
ECO_CONE_REGISTERS := $(foreach bit,0 1 2 3 4 5 6 7,u_regs.address[$(bit)]) $(foreach bit,0 1 2,u_regs.address_size[$(bit)]) \
  u_regs.address_valid u_regs.error_second u_regs.address_write u_regs.ctrl_pending u_regs.bus_reset
ECO_TAPPED_NETS := _12483_ _12482_ _33533_ _33531_ net19917 net17569 _12500_ _12601_ _18459_ net478

eco-cones: $(ECO_DIR)/cones.txt

$(ECO_DIR)/cones.txt: $(ECO_SYNTH_NETLIST) $(LAYOUT_DIR)/final.v scripts/eco_cone.py
	@python3 scripts/eco_cone.py --new $(ECO_SYNTH_NETLIST) --base $(LAYOUT_DIR)/final.v --liberty $(SLOW_LIBS) \
	  --exhaustive $(ECO_CONE_REGISTERS:%=%/QN) --net u_regs.error_rejected/D --net 'hrdata[2]' \
	  $(addprefix --explain ,$(ECO_TAPPED_NETS)) > $@.tmp && mv $@.tmp $@
	@grep -A1 "^explain" $@

# Draw the ECO's nets and used spares, and the whole layout
$(ECO_LAYOUT_DIR)/eco.png: $(ECO_LAYOUT_DIR)/final.def $(ECO_LAYOUT_DIR)/eco_nets.tsv eco/picture.tcl
	@QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_FILE=$@ PLATFORM_DIR=$(PLATFORM_DIR) \
	  ECO_NETS=$(ECO_LAYOUT_DIR)/eco_nets.tsv ECO_SPARES=$(ECO_LAYOUT_DIR)/spares_used.tsv \
	  $(OPENROAD) -no_init -no_splash -exit eco/picture.tcl > $(ECO_LAYOUT_DIR)/picture_eco.log 2>&1 \
	  || { tail -n 20 $(ECO_LAYOUT_DIR)/picture_eco.log; exit 1; }

$(ECO_LAYOUT_DIR)/final.png: $(ECO_LAYOUT_DIR)/final.def flow/picture.tcl
	@QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_FILE=$@ PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(OPENROAD) -no_init -no_splash -exit flow/picture.tcl > $(ECO_LAYOUT_DIR)/picture_final.log 2>&1 \
	  || { tail -n 20 $(ECO_LAYOUT_DIR)/picture_final.log; exit 1; }

# Show that the splice refuses new wiring on M6 or on V5, and a net whose pins differ from the patched layout's
.PHONY: eco-splice-bad
eco-splice-bad:
	@python3 tests/cases/bad_eco_splice/make_case.py $(ECO_DIR)/bad_splice > /dev/null
	@if python3 scripts/eco_splice.py --base $(ECO_DIR)/bad_splice/base.def --patched $(ECO_DIR)/bad_splice/patched.def \
	    --routed $(ECO_DIR)/bad_splice/routed.def --nets $(ECO_DIR)/bad_splice/nets.tsv --tech-lef $(TECH_LEF) \
	    --lowest-held $(ECO_LOWEST_HELD) --out $(ECO_DIR)/bad_splice/out.def --report $(ECO_DIR)/bad_splice/report.tsv \
	    > $(ECO_DIR)/bad_splice/splice.log 2>&1; then \
	  cat $(ECO_DIR)/bad_splice/splice.log; echo "eco-splice-bad: the bad case passed"; exit 1; fi
	@for miss in "net high has new wiring on a held layer: M6" "net cut has new wiring on a held layer: M5 .* VIA56" \
	    "net moved has other pins"; do \
	  grep -q "FAIL $$miss" $(ECO_DIR)/bad_splice/splice.log || { echo "eco-splice-bad: missed $$miss"; exit 1; }; done
	@if [ $$(grep -c "FAIL" $(ECO_DIR)/bad_splice/splice.log) -ne 3 ]; then \
	  echo "eco-splice-bad: more failed than was planted"; exit 1; fi
	@echo "eco-splice-bad: the M6 piece, the V5 cut and the changed pins caught"

# Compare the ECO's GDS with the base GDS layer by layer
$(ECO_LAYOUT_DIR)/reports/gds_xor.tsv: $(LAYOUT_DIR)/final.gds $(ECO_LAYOUT_DIR)/final.gds scripts/gds_xor.py
	@python3 scripts/gds_xor.py $(LAYOUT_DIR)/final.gds $(ECO_LAYOUT_DIR)/final.gds --top $(TOP) \
	  --layers $(PLATFORM_DIR)/KLayout/asap7.lyp --threads $(LAYOUT_THREADS) --out $@ > $(ECO_LAYOUT_DIR)/gds_xor.log 2>&1 \
	  || { tail -n 5 $(ECO_LAYOUT_DIR)/gds_xor.log; exit 1; }
	@tail -n 1 $(ECO_LAYOUT_DIR)/gds_xor.log
