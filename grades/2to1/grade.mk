# The 2:1 derivative: the design's function at 1.0 GHz in an engine slot of 2:1 instead of the 4:1 strip
# Read by the root Makefile when GRADE=2to1. Every build product goes under build/2to1, and the flow's own
# defaults, the strip's and the 1.1 GHz grade's builds stay as they are.

GRADE_BUILD := build/2to1
GRADE_SRC := $(GRADE_BUILD)/src

# The copy of the sources, with the strip's 1.0 GHz constraints
DESIGN_JSON := $(GRADE_SRC)/design.json
SYNTH_DIR := $(GRADE_BUILD)/synth
FUNC_SDC := constraints/schedar_hje_func.sdc
SHIFT_SDC := constraints/schedar_hje_shift.sdc

# Layout: the flow's scripts with the derivative's settings read after the defaults
LAYOUT_DIR := $(GRADE_BUILD)/layout
LAYOUT_SETTINGS := grades/2to1/settings.tcl

# Equivalence, gate-level benches and the flat harness
EQ_ROOT := $(GRADE_BUILD)/eq
GATES_DIR := $(GRADE_BUILD)/gates
GATES_TB_DIR := $(GRADE_SRC)/tb
SCAN_NETLIST := $(LAYOUT_DIR)/final.v
SCAN_REPORT := $(LAYOUT_DIR)/reports/scan_chains.rpt
XCHECK_JSON := $(DESIGN_JSON)
XCHECK_NETLIST := $(SYNTH_DIR)/schedar_hje.v
HARNESS_DIR := $(GRADE_BUILD)/harness
HARNESS_CORE_PERIOD_PS := 1000
HARNESS_RECORD_NAME := schedar_hje_2to1

# Hand-off views, each naming the derivative's run in its header
HANDOFF_DIR := $(GRADE_BUILD)/handoff
HANDOFF_RUN := 036
HANDOFF_RUN_SOURCE := HANDOFF_RUN in grades/2to1/grade.mk
HANDOFF_COMMITTED_DIR := handoff/2to1

# Sign-off
SIGNOFF_CONFIG := signoff/schedar_hje_2to1.toml
SIGNOFF_LIMITS := signoff/schedar_hje_2to1.limits.toml
SIGNOFF_OUT := build/signoff/2to1

# The floorplan check holds the outline and every pin to release 1.5's abstract and pin list
FLOORPLAN_OUTLINE := handoff/2to1/schedar_hje.lef
FLOORPLAN_PINS := handoff/2to1/schedar_hje_pins.tsv

# The derivative's own checks
include grades/2to1/checks.mk
