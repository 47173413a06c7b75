include = ["signoff/rlm.limits.toml", "signoff/rlm_bumps.toml"]
design = "design.json"

# Ceiling of 120,000 synthesized cells, 1.5 times the planned 80,000
[limits]
size_ratio = 0.75

# Release 2.0 is a new layout of the 1.5 function at 626 ps, from synthesis on. build names the
# build folder, so that a run can judge another build (-D build=DIR); start is the release 1.5 build,
# rebuilt from the release commit. The reference of the equivalence check is the synthesized netlist
# that the layout comes from.
[vars]
build = "build/rlm"
start = "build/rel-1.5/src/build/rlm"

[files]
synth = "$build/synth/rlm.v"
def = "$build/route/rlm_routed.def"
gds = "$build/final/rlm.gds"

# The 1.6 GHz grade goes into the chip's floorplan in the place of the 1.x block, so its ports, their
# pins, their order on each edge and the outline are those of the routed 1.5 block.
[frozen]
start = "$start/eco/rlm_routed.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 2.0 replaces the 1.x block in the chip's floorplan, whose grid and bumps stay, so it keeps the ports, pins, pin order and outline of the routed release 1.5 block"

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

# structures
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches (DLLx1) where a scan chain passes between clk and ring_clk, added by the stitching"

[[allow]]
what = "constant_output"
names = ["ind_data[4]", "ind_data[5]", "ind_data[6]", "ind_data[7]"]
reason = "bits 7 to 4 of the indication word are zero (interface, Indications)"

# crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func", "bist"]
reason = "each reset enters through a two-flop synchronizer in its own clock, so assertion and release are both synchronous; ring_rst_n also enters one in clk, which holds off the register file's clk side while the ring domain is in reset"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["capture"]
reason = "scan mode bypasses the reset synchronizers, so the tester drives every flop's reset from the pins and changes it only between capture pulses"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "IEEE 1149.1 asynchronous clear of the TAP flops, which must work with tck stopped; the TAP leaves Test-Logic-Reset only on tms, so its release needs no synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.active", "u_mbist.start_ack", "u_mbist.status_done", "u_mbist.tables_blocked", "u_regfile.apply_req", "u_regfile.apply_ack", "u_regfile.tbl_req", "u_regfile.tbl_ack", "u_regfile.length_sticky", "u_regfile.framing_carrier_sticky", "u_regfile.overflow_carrier_sticky", "u_tap.bist_req"]
reason = "four-phase level handshakes and status levels, each through a two-flop synchronizer (rlm_sync); u_regfile.length_sticky is the length fault of STATUS bit 11 (in the 1.5 layout the metal-only change put it on the old framing summary flop), and the overflow summary no longer crosses"

[[crossing]]
scheme = "qualified"
from = ["u_mbist.status_pass", "u_mbist.status_fail_map", "u_mbist.status_first_fail"]
reason = "BIST status is held from done until the next start, and the TAP captures it only after the synchronized done level"

[[crossing]]
scheme = "qualified"
from = ["u_regfile.cfg_held"]
reason = "carrier configuration held in ring_clk while the apply request is up, taken in clk on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regfile.tbl_held_write", "u_regfile.tbl_held_wdata", "u_regfile.tbl_held_select", "u_regfile.tbl_held_index"]
reason = "table access held in ring_clk while the table request is up, taken in clk on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regfile.tbl_rdata_held"]
reason = "table read data held in clk while the table acknowledge is up, taken in ring_clk on the synchronized acknowledge"

[[crossing]]
scheme = "other"
from = ["est_tdata", "est_tvalid", "est_tlast", "est_tuser", "cov_tdata", "cov_tvalid", "cov_tlast", "cov_tuser", "ind_ready"]
modes = ["capture"]
reason = "the stream and indication ports are timed in func and bist; in capture the tester holds them steady around each capture pulse"

# Power from the workload's steady state, fed at the bumps (signoff/rlm_bumps.toml). With each macro's
# clock gated the workload falls short of the peak, so each macro gets the share of the shortfall
# that the peak check asks (checks/power_peak.py, the requirement's macro figures scaled by 52/48),
# and power and IR are judged at the peak. The workload's own power is the measurement less these
# (checks/power_workload.py). The bench runs clk at 678 ps, at which its status sweeps were written,
# so the workload gets the grade's 626 ps here.
[power]
workload = "test=workload +period_ns=0.626"
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"
macro_mw.fakeram_256x64 = 1.72
macro_mw.fakeram_256x128 = 2.99
macro_mw.fakeram7_256x32 = 1.04
