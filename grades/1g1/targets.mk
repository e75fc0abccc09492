# Targets of the 1.1 GHz grade, run from a plain make
# Each one prepares the grade's copy of the sources and then runs the named target in a make of its own with
# GRADE=1g1, which reads grades/1g1/grade.mk, so that the design list exists before that make reads it.

.PHONY: grade-1g1-src

GRADE_1G1_BUILD := build/1g1
GRADE_1G1_SRC := $(GRADE_1G1_BUILD)/src
GRADE_1G1_DESIGN := $(GRADE_1G1_SRC)/design.json
GRADE_1G1_PATCHES := $(sort $(wildcard grades/1g1/*.patch))
GRADE_1G1_PERIOD_NS := 0.909

# Copy the sources and apply the grade's own patches, if any, in name order
grade-1g1-src: $(GRADE_1G1_DESIGN)

$(GRADE_1G1_DESIGN): $(GRADE_1G1_BUILD)/src.sha
	@echo "grade 1g1: copying $(SOURCE_COPIED)$(if $(GRADE_1G1_PATCHES), and applying $(notdir $(GRADE_1G1_PATCHES))) into $(GRADE_1G1_SRC)"
	@rm -rf $(GRADE_1G1_SRC) && mkdir -p $(GRADE_1G1_SRC)
	@cp -r $(SOURCE_COPIED) $(GRADE_1G1_SRC)/
	@for patch in $(GRADE_1G1_PATCHES); do \
	  patch -p1 --quiet --no-backup-if-mismatch -d $(GRADE_1G1_SRC) < $$patch || { echo "grade 1g1: $$patch does not apply"; exit 1; }; done
	@python3 scripts/grade_design.py $(SOURCE_DESIGN) --from-copy . --copy $(GRADE_1G1_SRC) --clock core_clk \
	  --period-ns $(GRADE_1G1_PERIOD_NS) --sdc grades/1g1/schedar_hje_func.sdc --out $@

$(GRADE_1G1_BUILD)/src.sha: FORCE
	@$(STAMP) $@ $(GRADE_1G1_PATCHES) grades/1g1/targets.mk scripts/grade_design.py grades/1g1/schedar_hje_func.sdc \
	  $(SOURCE_DESIGN) $(shell git ls-files $(SOURCE_COPIED) 2>/dev/null || find $(SOURCE_COPIED) -type f)

# Run any target for the grade: make grade-1g1-place, grade-1g1-final, grade-1g1-handoff, ...
grade-1g1-%: $(GRADE_1G1_DESIGN)
	@$(MAKE) --no-print-directory GRADE=1g1 $*

# Build the grade's layout and views, sign them off and run the grade's own checks
# Every step runs, so that one report shows all that fails; the target fails if any did. The grade's checks run
# each in a make of its own with GRADE=1g1, into a log under build/1g1/checks.
.PHONY: signoff-1g1
GRADE_1G1_CONFIG := signoff/schedar_hje_1g1.toml
GRADE_1G1_SIGNOFF_OUT := build/signoff/1g1
GRADE_1G1_CHECK_LOGS := $(GRADE_1G1_BUILD)/checks
# The grade's own checks of its layout and views, as make signoff runs them for the strip
GRADE_1G1_OWN_CHECKS := clock-report check-floorplan check-floorplan-outline-bad slvt-share equivalence-routed scan-sim \
  xcheck-routed grade-views-check grade-views-check-bad flat-harness model-check model-check-bad

# The frozen check compares the grade with the strip's final DEF, so that layout is built first.
signoff-1g1: $(GRADE_1G1_DESIGN)
	@status=0; failed=""; \
	echo "signoff-1g1: make $(LAYOUT_DIR)/final.def, the strip's layout for the frozen check"; \
	$(MAKE) --no-print-directory $(LAYOUT_DIR)/final.def || { status=1; failed="$$failed strip-layout"; }; \
	echo "signoff-1g1: make GRADE=1g1 gds handoff"; \
	if $(MAKE) --no-print-directory GRADE=1g1 gds handoff; then \
	  signoff run $(GRADE_1G1_CONFIG) --out $(GRADE_1G1_SIGNOFF_OUT) $(SIGNOFF_ARGS) || { status=1; failed="$$failed signoff"; }; \
	  mkdir -p $(GRADE_1G1_CHECK_LOGS); \
	  for check in $(GRADE_1G1_OWN_CHECKS); do \
	    echo "signoff-1g1: make GRADE=1g1 $$check, log $(GRADE_1G1_CHECK_LOGS)/$$check.log"; \
	    $(MAKE) --no-print-directory GRADE=1g1 $$check 2>&1 | tee $(GRADE_1G1_CHECK_LOGS)/$$check.log; \
	    [ $${PIPESTATUS[0]} -eq 0 ] || { status=1; failed="$$failed $$check"; }; done; \
	  $(call copy_timing,$(GRADE_1G1_SIGNOFF_OUT),$(GRADE_1G1_BUILD)/layout,$(GRADE_1G1_BUILD)/handoff,); \
	else status=1; failed="$$failed build"; fi; \
	echo "signoff-1g1: failed:$${failed:- none}"; \
	exit $$status
