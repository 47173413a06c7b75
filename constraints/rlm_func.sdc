# Functional mode
set rlm_mode func

# Scan enable, scan mode and BIST are held off, so only the functional paths are timed.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_pins -hierarchical {*u_scan_mode_buf/Y}]
set_case_analysis 0 [get_pins -hierarchical {*u_bist_active_buf/Y}]

source constraints/rlm_common.tcl
