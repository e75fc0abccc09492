# Own checks of the 1.1 GHz grade, read with grades/1g1/grade.mk

.PHONY: grade-views-check grade-views-check-bad

# Compare the grade's abstract, pin list and timing models' arcs with the strip's
# The grade keeps the strip's place in the chip, so its abstract and pin list may differ in the run of their
# header alone, and its timing models carry the same arcs.
GRADE_BASE_VIEWS := handoff
GRADE_CORNERS = $(foreach corner,$(VIEW_CORNERS),$(firstword $(subst :, ,$(corner))))
GRADE_CHECKED_DIR ?= $(HANDOFF_DIR)
GRADE_RUN_HEADER := ^[<>] \# Schedar-HJE .* of run [0-9]* ([A-Z0-9_]*HANDOFF_RUN in [a-z0-9/._]*)$$

grade-views-check:
	@mkdir -p $(GRADE_CHECKED_DIR)/work
	@status=0; \
	for view in $(TOP).lef $(TOP)_pins.tsv; do \
	  for file in $(GRADE_BASE_VIEWS)/$$view $(GRADE_CHECKED_DIR)/$$view; do \
	    [ -s $$file ] || { echo "FAIL $$view: $$file is missing"; status=1; continue 2; }; done; \
	  diff $(GRADE_BASE_VIEWS)/$$view $(GRADE_CHECKED_DIR)/$$view > $(GRADE_CHECKED_DIR)/work/$$view.diff; \
	  echo "grade: diff $(GRADE_BASE_VIEWS)/$$view $(GRADE_CHECKED_DIR)/$$view"; \
	  head -n 20 $(GRADE_CHECKED_DIR)/work/$$view.diff; \
	  others=$$(grep "^[<>]" $(GRADE_CHECKED_DIR)/work/$$view.diff | grep -cv '$(GRADE_RUN_HEADER)'); \
	  if [ $$others -eq 0 ]; then echo "PASS $$view: equal to the strip's but for the run in the header"; \
	  else echo "FAIL $$view: $$others lines differ from the strip's besides the run"; status=1; fi; done; \
	for corner in $(GRADE_CORNERS); do \
	  python3 scripts/liberty_arcs.py --before $(GRADE_BASE_VIEWS)/$(TOP)_$$corner.lib \
	    --after $(GRADE_CHECKED_DIR)/$(TOP)_$$corner.lib || status=1; done; \
	if [ $$status -ne 0 ]; then echo "grade-views-check: failed"; exit 1; fi
	@echo "grade-views-check: passed"

# Show that the check fails views with a pin moved by one track and models that lost the arcs of one input
# The bad views are the strip's own, with the first rectangle of s_axis_tdata[7] and its place in the pin list
# moved by 0.048 um along the edge and the timing groups of hwdata[2] taken out, so that the case needs no layout
# of the grade.
GRADE_BAD_VIEWS_DIR := $(GRADE_BUILD)/bad_views

grade-views-check-bad:
	@for file in $(addprefix $(GRADE_BASE_VIEWS)/$(TOP),.lef _pins.tsv $(GRADE_CORNERS:%=_%.lib)); do \
	  [ -s $$file ] || { echo "$@: $$file is missing"; exit 1; }; done
	@rm -rf $(GRADE_BAD_VIEWS_DIR) && mkdir -p $(GRADE_BAD_VIEWS_DIR)
	@for corner in $(GRADE_CORNERS); do \
	  awk '/^ *pin\("hwdata\[2\]"\)/ { inside = 1 } \
	    inside && /^ *timing\(\) *\{/ { skip = 1; depth = 0 } \
	    skip { depth += gsub(/\{/, "{"); depth -= gsub(/\}/, "}"); if (depth == 0) skip = 0; next } \
	    inside && /^    \}/ { inside = 0 } { print }' \
	    $(GRADE_BASE_VIEWS)/$(TOP)_$$corner.lib > $(GRADE_BAD_VIEWS_DIR)/$(TOP)_$$corner.lib; done
	@awk '/^ *PIN s_axis_tdata\[7\]$$/ { pin = 1 } pin && !moved && /^ *RECT / { $$2 += 0.048; $$4 += 0.048; moved = 1 } \
	  { print }' $(GRADE_BASE_VIEWS)/$(TOP).lef > $(GRADE_BAD_VIEWS_DIR)/$(TOP).lef
	@awk -F '\t' -v OFS='\t' '$$1 == "s_axis_tdata[7]" { $$5 = sprintf("%.3f", $$5 + 0.048) } { print }' \
	  $(GRADE_BASE_VIEWS)/$(TOP)_pins.tsv > $(GRADE_BAD_VIEWS_DIR)/$(TOP)_pins.tsv
	@if $(MAKE) --no-print-directory grade-views-check GRADE_CHECKED_DIR=$(GRADE_BAD_VIEWS_DIR) \
	    > $(GRADE_BAD_VIEWS_DIR)/check.log 2>&1; then \
	  cat $(GRADE_BAD_VIEWS_DIR)/check.log; echo "$@: the bad views passed"; exit 1; fi
	@grep -h "^FAIL" $(GRADE_BAD_VIEWS_DIR)/check.log
	@for miss in "$(TOP).lef: 2 lines differ" "$(TOP)_pins.tsv: 2 lines differ" "other pins: 1 pins changed, such as hwdata\[2\] (lost"; do \
	  grep -q "^FAIL $$miss" $(GRADE_BAD_VIEWS_DIR)/check.log || { echo "$@: missed $$miss"; exit 1; }; done
	@if [ $$(grep -c "^FAIL" $(GRADE_BAD_VIEWS_DIR)/check.log) -ne $$((2 + $(words $(GRADE_CORNERS)))) ]; then \
	  echo "$@: more failed than was planted"; exit 1; fi
	@echo "$@: the moved pin in the abstract and the pin list, and the lost arcs caught"

