# Stuck-at capture mode
set rlm_mode capture

# Scan mode is held high, so the functional paths are timed at the tester's 100 MHz with the reset
# synchronizers bypassed. scan_en takes no case analysis here, unlike the other modes, so that its
# fall before a capture pulse and its rise before the next shift are timed from the port to every
# SE pin and clock gate test enable.
set_case_analysis 1 [get_pins -hierarchical {*u_scan_mode_buf/Y}]

source constraints/rlm_common.tcl
