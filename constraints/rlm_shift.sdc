# Scan shift mode
set rlm_mode shift

# Scan mode and scan enable are held high, so the chains and lockup latches are timed at the
# tester's 100 MHz.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_pins -hierarchical {*u_scan_mode_buf/Y}]

source constraints/rlm_common.tcl
