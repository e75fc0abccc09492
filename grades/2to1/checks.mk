# Own checks of the 2:1 derivative, read with grades/2to1/grade.mk

.PHONY: check-floorplan-aspect-bad

# Show that the held aspect ratio is enforced by the floorplan and by its check
# The floorplan is run with a west column one slice wider, which the 2:1 core cannot hold, and must stop instead
# of widening the core. The check is run on the placement with the die 12 sites (0.648 um) wider at the west
# edge, past one site and two rows off 2:1, and must fail the outline alone.
BAD_ASPECT_DIR = $(GRADE_BUILD)/bad_aspect

check-floorplan-aspect-bad: PNR_THREADS = $(LAYOUT_THREADS)
check-floorplan-aspect-bad: $(LAYOUT_DIR)/2_place.def $(LAYOUT_NETLIST)
	@rm -rf $(BAD_ASPECT_DIR) && mkdir -p $(BAD_ASPECT_DIR)/reports
	@printf 'source %s\nset west_column_min [expr {$$west_column_min + $$slice_width}]\n' $(LAYOUT_SETTINGS) \
	  > $(BAD_ASPECT_DIR)/settings.tcl
	@if $(LAYOUT_ENV) LAYOUT_DIR=$(BAD_ASPECT_DIR) LAYOUT_SETTINGS=$(BAD_ASPECT_DIR)/settings.tcl \
	    $(PNR_RUN) flow/floorplan.tcl > $(BAD_ASPECT_DIR)/floorplan.log 2>&1; then \
	  echo "$@: the floorplan with a west column one slice wider went through"; exit 1; fi
	@grep -h "cannot hold four slices" $(BAD_ASPECT_DIR)/floorplan.log | head -n 1 \
	  || { tail -n 5 $(BAD_ASPECT_DIR)/floorplan.log; echo "$@: the floorplan stopped for another reason"; exit 1; }
	@if grep -q "is widened" $(BAD_ASPECT_DIR)/floorplan.log; then echo "$@: the core was widened"; exit 1; fi
	@awk '/^DIEAREA / { $$3 -= 648 } { print }' $(LAYOUT_DIR)/2_place.def > $(BAD_ASPECT_DIR)/2_place.def
	@if cmp -s $(LAYOUT_DIR)/2_place.def $(BAD_ASPECT_DIR)/2_place.def; then echo "$@: the die was not changed"; exit 1; fi
	@if LAYOUT_SETTINGS=$(LAYOUT_SETTINGS) python3 scripts/check_floorplan.py --def $(BAD_ASPECT_DIR)/2_place.def \
	    --settings flow/settings.tcl --limits $(SIGNOFF_LIMITS) \
	    > $(BAD_ASPECT_DIR)/check.log 2>&1; then \
	  cat $(BAD_ASPECT_DIR)/check.log; echo "$@: the wider die passed"; exit 1; fi
	@grep -h "^FAIL" $(BAD_ASPECT_DIR)/check.log
	@grep -q "^FAIL outline: core 261.468 um by 130.410 um" $(BAD_ASPECT_DIR)/check.log \
	  || { echo "$@: missed the outline"; exit 1; }
	@if [ $$(grep -c "^FAIL" $(BAD_ASPECT_DIR)/check.log) -ne 1 ]; then echo "$@: more failed than was planted"; exit 1; fi
	@echo "$@: the core too narrow for the slices stopped the floorplan, and the die off 2:1 failed the check"
