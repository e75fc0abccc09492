# The 1.1 GHz grade: the design's function with core_clk at 909 ps, in the strip's outline and pins
# Read by the root Makefile when GRADE=1g1. Every build product goes under build/1g1, and the flow's own
# defaults and the strip's build stay as they are.

GRADE_BUILD := build/1g1
GRADE_SRC := $(GRADE_BUILD)/src

# Revision 3's patched copy, with the grade's own design list (core_clk period and constraints)
DESIGN_JSON := $(GRADE_SRC)/design.json
SYNTH_DIR := $(GRADE_BUILD)/synth
FUNC_SDC := grades/1g1/schedar_hje_func.sdc
SHIFT_SDC := grades/1g1/schedar_hje_shift.sdc

# Layout: the flow's scripts with the grade's settings read after the defaults
LAYOUT_DIR := $(GRADE_BUILD)/layout
LAYOUT_SETTINGS := grades/1g1/settings.tcl

# Equivalence, gate-level benches and the flat harness
EQ_ROOT := $(GRADE_BUILD)/eq
GATES_DIR := $(GRADE_BUILD)/gates
GATES_TB_DIR := $(GRADE_SRC)/tb
SCAN_NETLIST := $(LAYOUT_DIR)/final.v
SCAN_REPORT := $(LAYOUT_DIR)/reports/scan_chains.rpt
XCHECK_JSON := $(DESIGN_JSON)
XCHECK_NETLIST := $(SYNTH_DIR)/schedar_hje.v
HARNESS_DIR := $(GRADE_BUILD)/harness
HARNESS_CORE_PERIOD_PS := 909
HARNESS_RECORD_NAME := schedar_hje_1g1

# Hand-off views, each naming the grade's run in its header
HANDOFF_DIR := $(GRADE_BUILD)/handoff
HANDOFF_RUN := 034
HANDOFF_RUN_SOURCE := HANDOFF_RUN in grades/1g1/grade.mk
HANDOFF_COMMITTED_DIR := handoff/1g1

# Sign-off
SIGNOFF_CONFIG := signoff/schedar_hje_1g1.toml
SIGNOFF_LIMITS := signoff/schedar_hje_1g1.limits.toml
SIGNOFF_OUT := build/signoff/1g1

# The floorplan check holds the outline and every pin to the strip's abstract and pin list
FLOORPLAN_OUTLINE := handoff/schedar_hje.lef
FLOORPLAN_PINS := handoff/schedar_hje_pins.tsv

# The grade's own checks
include grades/1g1/checks.mk
