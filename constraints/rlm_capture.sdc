# Stuck-at capture mode
set rlm_mode capture

# Scan mode is held high with scan enable low, so the functional paths are timed at the tester's
# 100 MHz with the reset synchronizers bypassed.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_pins -hierarchical {*u_scan_mode_buf/Y}]

source constraints/rlm_common.tcl
