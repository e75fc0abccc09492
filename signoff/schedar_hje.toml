# Schedar-HJE sign-off configuration
include = "signoff/schedar_hje.limits.toml"
design = "design.json"

[files]
synth = "build/synth/schedar_hje.v"
def = "build/layout/final.def"
gds = "build/layout/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/schedar_hje_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/schedar_hje_shift.sdc"]

# Macros, with the project's own models (the kit's model ORs writes)
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched into chains after the floorplan"

# Structure
[[allow]]
what = "constant_output"
names = [
  "m_axis_tdata[43]", "m_axis_tdata[44]", "m_axis_tdata[45]", "m_axis_tdata[46]", "m_axis_tdata[47]", "m_axis_tdata[48]",
  "m_axis_tdata[49]", "m_axis_tdata[50]", "m_axis_tdata[51]", "m_axis_tdata[52]", "m_axis_tdata[53]", "m_axis_tdata[54]",
  "m_axis_tdata[55]", "m_axis_tdata[56]", "m_axis_tdata[57]", "m_axis_tdata[58]", "m_axis_tdata[59]", "m_axis_tdata[60]",
  "m_axis_tdata[61]", "m_axis_tdata[62]", "m_axis_tdata[63]", "m_axis_tdata[107]", "m_axis_tdata[108]", "m_axis_tdata[109]",
  "m_axis_tdata[110]", "m_axis_tdata[111]", "m_axis_tdata[112]", "m_axis_tdata[113]", "m_axis_tdata[114]", "m_axis_tdata[115]",
  "m_axis_tdata[116]", "m_axis_tdata[117]", "m_axis_tdata[118]", "m_axis_tdata[119]", "m_axis_tdata[120]", "m_axis_tdata[121]",
  "m_axis_tdata[122]", "m_axis_tdata[123]", "m_axis_tdata[124]", "m_axis_tdata[125]", "m_axis_tdata[126]", "m_axis_tdata[127]",
  "m_axis_tdata[171]", "m_axis_tdata[172]", "m_axis_tdata[173]", "m_axis_tdata[174]", "m_axis_tdata[175]", "m_axis_tdata[176]",
  "m_axis_tdata[177]", "m_axis_tdata[178]", "m_axis_tdata[179]", "m_axis_tdata[180]", "m_axis_tdata[181]", "m_axis_tdata[182]",
  "m_axis_tdata[183]", "m_axis_tdata[184]", "m_axis_tdata[185]", "m_axis_tdata[186]", "m_axis_tdata[187]", "m_axis_tdata[188]",
  "m_axis_tdata[189]", "m_axis_tdata[190]", "m_axis_tdata[191]", "m_axis_tdata[235]", "m_axis_tdata[236]", "m_axis_tdata[237]",
  "m_axis_tdata[238]", "m_axis_tdata[239]", "m_axis_tdata[240]", "m_axis_tdata[241]", "m_axis_tdata[242]", "m_axis_tdata[243]",
  "m_axis_tdata[244]", "m_axis_tdata[245]", "m_axis_tdata[246]", "m_axis_tdata[247]", "m_axis_tdata[248]", "m_axis_tdata[249]",
  "m_axis_tdata[250]", "m_axis_tdata[251]", "m_axis_tdata[252]", "m_axis_tdata[253]", "m_axis_tdata[254]", "m_axis_tdata[255]"
]
reason = "the build row index is 11 bits, zero-extended to the high 32 bits of each 64-bit match, so bits 63:43 of every match are always 0"

[[allow]]
what = "unread_input"
names = [
  "htrans[0]", "hwdata[3]", "hwdata[4]", "hwdata[5]", "hwdata[6]", "hwdata[7]",
  "hwdata[8]", "hwdata[9]", "hwdata[10]", "hwdata[11]", "hwdata[12]", "hwdata[13]",
  "hwdata[14]", "hwdata[15]", "hwdata[16]", "hwdata[17]", "hwdata[18]", "hwdata[19]",
  "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]",
  "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"
]
reason = "NONSEQ and SEQ transfers are treated alike, so htrans[0] is not read, and no register has a writable bit above bit 2 (ERROR.REJECTED, cleared by writing 1)"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.control_req", "u_regs.control_ack", "u_regs.status_req", "u_regs.status_ack", "core_reset"]
reason = "four-phase request and acknowledge between hclk and core_clk, and the core-in-reset level, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_regs.u_hresetn_sync.first_stage"]
reason = "the register file reset reaches core_clk only through a two-flop synchronizer, whose output stops the core taking a control change while hresetn is low"

[[crossing]]
scheme = "qualified"
from = ["u_regs.held_*"]
reason = "status snapshot, written only at capture and held while the acknowledge is up"

[[crossing]]
scheme = "qualified"
from = ["u_regs.request_phase", "u_regs.request_clear"]
reason = "control change, written only while the request is low and held while it is up"

# Flat chip timing reads hold inside a block a few ps worse than the block alone, so the block keeps 6 ps at FF in
# both modes
[[goal]]
figure = "hold_slack_ns"
min = 0.006

# Hand-off views, committed in handoff/ by make handoff-update
[[rebuilt]]
committed = "handoff/schedar_hje.lef"
built = "build/handoff/schedar_hje.lef"

[[rebuilt]]
committed = "handoff/schedar_hje_pins.tsv"
built = "build/handoff/schedar_hje_pins.tsv"

[[rebuilt]]
committed = "handoff/schedar_hje_*.lib"
built = "build/handoff/schedar_hje_*.lib"

[[rebuilt]]
committed = "handoff/schedar_hje_*_*.sdc"
built = "build/handoff/schedar_hje_*_*.sdc"

[[rebuilt]]
committed = "handoff/schedar_hje_spares.tsv"
built = "build/handoff/schedar_hje_spares.tsv"

# Faults in the REJECTED bit's logic, which sign-off's mutant draws seldom reach
[[fault]]
patch = "tests/faults/rejected_never_set.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/rejected_clear_on_zero.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/rejected_core_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/rejected_second_cause.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/rejected_not_read.patch"
fails = "bench"

# Faults of revision 3, each planted again where revision 4 mends it
[[fault]]
patch = "tests/faults/change_opens_ingress.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/second_half_together.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/ack_cleared_by_core_reset.patch"
fails = "bench"

# The crossing bench shows the same fault with delays on the crossing wires, which the bench cannot model
[[fault]]
name = "ack_cleared_by_core_reset_crossing"
patch = "tests/faults/ack_cleared_by_core_reset.patch"
command = "make crossing-sim"
says = "CROSSING FAIL"

[[fault]]
patch = "tests/faults/events_cleared_by_core_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/probes_counted_at_lanes.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/revision_3.patch"
fails = "bench"
