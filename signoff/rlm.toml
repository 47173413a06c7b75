include = ["signoff/rlm.limits.toml", "signoff/rlm_bumps.toml"]
design = "design.json"

# The specification plans about 80,000 cells and the locked figure of 160,000 is read as the
# planned size, so the synthesized netlist is held to 1.5 times 80,000 (120,000) here.
[limits]
size_ratio = 0.75

[files]
synth = "build/rlm/synth/rlm.v"
def = "build/rlm/route/rlm_routed.def"
gds = "build/rlm/final/rlm.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/rlm_func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/rlm_bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rlm_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/rlm_capture.sdc"]

# macros with the bench's own models
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement, so scan_out is tied low and scan_in is unread in the RTL"

# power from the workload's steady state, fed at the bumps (signoff/rlm_bumps.toml)
[power]
workload = "test=workload"
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"
