# BIST mode
set rlm_mode bist

# BIST runs at full clock with the functional logic held in reset, so BIST active is held high
# and scan enable and scan mode low.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_pins -hierarchical {*u_scan_mode_buf/Y}]
set_case_analysis 1 [get_pins -hierarchical {*u_bist_active_buf/Y}]

source constraints/rlm_common.tcl
