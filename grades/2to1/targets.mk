# Targets of the 2:1 derivative, run from a plain make
# Each one prepares the derivative's copy of the sources and then runs the named target in a make of its own with
# GRADE=2to1, which reads grades/2to1/grade.mk, so that the design list exists before that make reads it.

.PHONY: grade-2to1-src

GRADE_2TO1_BUILD := build/2to1
GRADE_2TO1_SRC := $(GRADE_2TO1_BUILD)/src
GRADE_2TO1_DESIGN := $(GRADE_2TO1_SRC)/design.json
GRADE_2TO1_PATCHES := $(sort $(wildcard grades/2to1/*.patch))
GRADE_2TO1_PERIOD_NS := 1.0

# Copy the sources and apply the derivative's own patches, if any, in name order
grade-2to1-src: $(GRADE_2TO1_DESIGN)

$(GRADE_2TO1_DESIGN): $(GRADE_2TO1_BUILD)/src.sha
	@echo "derivative 2to1: copying $(SOURCE_COPIED)$(if $(GRADE_2TO1_PATCHES), and applying $(notdir $(GRADE_2TO1_PATCHES))) into $(GRADE_2TO1_SRC)"
	@rm -rf $(GRADE_2TO1_SRC) && mkdir -p $(GRADE_2TO1_SRC)
	@cp -r $(SOURCE_COPIED) $(GRADE_2TO1_SRC)/
	@for patch in $(GRADE_2TO1_PATCHES); do \
	  patch -p1 --quiet --no-backup-if-mismatch -d $(GRADE_2TO1_SRC) < $$patch || { echo "derivative 2to1: $$patch does not apply"; exit 1; }; done
	@python3 scripts/grade_design.py $(SOURCE_DESIGN) --from-copy . --copy $(GRADE_2TO1_SRC) --clock core_clk \
	  --period-ns $(GRADE_2TO1_PERIOD_NS) --sdc constraints/schedar_hje_func.sdc --out $@

$(GRADE_2TO1_BUILD)/src.sha: FORCE
	@$(STAMP) $@ $(GRADE_2TO1_PATCHES) grades/2to1/targets.mk scripts/grade_design.py constraints/schedar_hje_func.sdc \
	  $(SOURCE_DESIGN) $(shell git ls-files $(SOURCE_COPIED) 2>/dev/null || find $(SOURCE_COPIED) -type f)

# Run any target for the derivative: make grade-2to1-place, grade-2to1-final, grade-2to1-handoff, ...
grade-2to1-%: $(GRADE_2TO1_DESIGN)
	@$(MAKE) --no-print-directory GRADE=2to1 $*

# Build the derivative's layout and views, sign them off and run its own checks
# Every step runs, so that one report shows all that fails; the target fails if any did. The own checks run
# each in a make of its own with GRADE=2to1, into a log under build/2to1/checks.
.PHONY: signoff-2to1
GRADE_2TO1_CONFIG := signoff/schedar_hje_2to1.toml
GRADE_2TO1_SIGNOFF_OUT := build/signoff/2to1
GRADE_2TO1_CHECK_LOGS := $(GRADE_2TO1_BUILD)/checks
# The derivative's own checks of its layout and views, as make signoff runs them for the strip
GRADE_2TO1_OWN_CHECKS := clock-report check-floorplan check-floorplan-aspect-bad slvt-share equivalence-routed scan-sim \
  xcheck-routed flat-harness model-check model-check-bad

signoff-2to1: $(GRADE_2TO1_DESIGN)
	@status=0; failed=""; \
	echo "signoff-2to1: make GRADE=2to1 gds handoff"; \
	if $(MAKE) --no-print-directory GRADE=2to1 gds handoff; then \
	  signoff run $(GRADE_2TO1_CONFIG) --out $(GRADE_2TO1_SIGNOFF_OUT) $(SIGNOFF_ARGS) || { status=1; failed="$$failed signoff"; }; \
	  mkdir -p $(GRADE_2TO1_CHECK_LOGS); \
	  for check in $(GRADE_2TO1_OWN_CHECKS); do \
	    echo "signoff-2to1: make GRADE=2to1 $$check, log $(GRADE_2TO1_CHECK_LOGS)/$$check.log"; \
	    $(MAKE) --no-print-directory GRADE=2to1 $$check 2>&1 | tee $(GRADE_2TO1_CHECK_LOGS)/$$check.log; \
	    [ $${PIPESTATUS[0]} -eq 0 ] || { status=1; failed="$$failed $$check"; }; done; \
	  $(call copy_timing,$(GRADE_2TO1_SIGNOFF_OUT),$(GRADE_2TO1_BUILD)/layout,$(GRADE_2TO1_BUILD)/handoff,); \
	else status=1; failed="$$failed build"; fi; \
	echo "signoff-2to1: failed:$${failed:- none}"; \
	exit $$status
