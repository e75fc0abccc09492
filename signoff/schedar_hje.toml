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

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.control_req", "u_regs.control_ack", "u_regs.status_req", "u_regs.status_ack", "core_reset"]
reason = "four-phase request and acknowledge between hclk and core_clk, and the core-in-reset level, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.held_*"]
reason = "status snapshot, written only at capture and held while the acknowledge is up"

[[crossing]]
scheme = "qualified"
from = ["u_regs.request_phase", "u_regs.request_clear"]
reason = "control change, written only while the request is low and held while it is up"
