include = ["signoff/rlm.limits.toml", "signoff/rlm_bumps.toml"]
design = "design.json"

# Ceiling of 120,000 synthesized cells, 1.5 times the planned 80,000
[limits]
size_ratio = 0.75

# Release 1.5 is the 1.4 layout with the STATUS fixes and version 2, made by a metal-only ECO.
# build names the build folder, so that a run can judge another build (-D build=DIR); start is the
# release 1.4 build that the ECO began from, rebuilt from the release commit. synth is the
# reference of the equivalence check (flow/eco/reference_netlist.py): the synthesized 1.1 netlist
# that the layout derives from, with the 18 SRAM clock gates, and the TAP, the register file and
# the dispatcher as synthesis of the 1.5 RTL maps them. Against a fresh synthesis of the whole RTL,
# which restructures the mapping unit's multipliers and keeps another of two unobservable mantissa
# bits, the check left registers undecided in release 1.3. The rtl check compares the layout with
# the 1.5 RTL itself.
[vars]
build = "build/rlm"
start = "build/rel-1.4/src/build/rlm"
synth = "build/rlm/eco/reference.v"

[files]
synth = "$synth"
def = "$build/eco/rlm_routed.def"
gds = "$build/eco/rlm.gds"

# A metal-only change keeps the 1.4 block as chip integration holds it: every cell, fill included,
# where it stood, the ports and their pins, their order on each edge and the outline. Only wires
# and vias change.
[frozen]
start = "$start/eco/rlm_routed.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
reason = "release 1.5 changes only wires and vias of the routed release 1.4 block, which chip integration already holds"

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
reason = "each reset enters through a two-flop synchronizer in its own clock, so assertion and release are both synchronous"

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
from = ["u_mbist.active", "u_mbist.start_ack", "u_mbist.status_done", "u_mbist.tables_blocked", "u_regfile.apply_req", "u_regfile.apply_ack", "u_regfile.tbl_req", "u_regfile.tbl_ack", "u_regfile.framing_sticky", "u_regfile.framing_carrier_sticky", "u_regfile.overflow_carrier_sticky", "u_tap.bist_req"]
reason = "four-phase level handshakes and status levels, each through a two-flop synchronizer (rlm_sync); u_regfile.framing_sticky carries the length fault from release 1.5 on, and the overflow summary no longer crosses"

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
# that the peak check asks (checks/power_peak.py), and power and IR are judged at the peak. The
# workload's own power is the measurement less these (checks/power_workload.py).
[power]
workload = "test=workload"
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"
macro_mw.fakeram_256x64 = 1.58
macro_mw.fakeram_256x128 = 2.75
macro_mw.fakeram7_256x32 = 0.95
