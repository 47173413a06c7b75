# Cervia-RLM sign-off limits, from the specification
kind = "block"
kit = "asap7"

# planned size is about 80,000 cells; this is a ceiling at twice that
cells = 160000

# 3% static drop per rail at 1.25 times peak power; drop scales with current
[limits]
ir_drop_pct = 2.4

# signals on M1 to M7, grid on M8 and M9
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# main clock of the 2.0 grade, 52 times 30.72 MHz (1.59744 GHz), in the functional and BIST modes; the 1.x grade ran at 48 times (0.678 ns)
[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 0.626
uncertainty_ns = [0.008, 0.020]

# scan shift and stuck-at capture at 100 MHz
[[timing.clock]]
name = "clk"
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "ring_clk"
modes = ["func", "bist", "shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "tck"
modes = ["func", "bist", "shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.008, 0.020]

# channel estimator streams
[[timing.port]]
name = "est_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.270]
output_ns = [0.0, 0.270]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "cov_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.270]
output_ns = [0.0, 0.270]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# L1 controller indications
[[timing.port]]
name = "ind_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.340]
output_ns = [0.0, 0.340]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# register ring
[[timing.port]]
name = "ring_in_*"
modes = ["func", "bist", "shift", "capture"]
input_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "ring_out_*"
modes = ["func", "bist", "shift", "capture"]
output_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# test access port
[[timing.port]]
name = "tap_*"
modes = ["func", "bist", "shift", "capture"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# scan ports
[[timing.port]]
name = "scan_*"
modes = ["shift", "capture"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# every other port, clocks and resets included
[[timing.port]]
name = "*"
modes = ["func", "bist", "shift", "capture"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# three lanes take a 273-PRB symbol in 13,104 cycles
[[goal]]
figure = "bench_symbol_cycles"
max = 13104

# outline at RTL freeze: bounding box of the L (246.348 x 205.2 um) at 63% starting utilization
[[goal]]
figure = "die_area_um2"
max = 50551
