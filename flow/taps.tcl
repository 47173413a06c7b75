# Well taps and row end caps
source flow/common.tcl
open_stage floorplan/3_macros

# Taps every 25 um along a row keep every cell well within the kit's 30 um of a tap. The halo
# repeats the one that the macro stage cut.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x 2.0 -halo_width_y 2.0

run_hook taps
save_stage floorplan/4_taps
