# Clocks, ports and crossings of rlm, shared by the four modes (times in ps, loads in fF)

# The period of func and bist is 626 ps, the 2.0 grade's. A build for another grade sets
# CLK_PERIOD (ps) in the environment, as the 1.x grade's 678 ps; sign-off reads these files without it.
if {$rlm_mode in {func bist}} {
    set clk_period 626
    if {[info exists ::env(CLK_PERIOD)]} {
        set clk_period $::env(CLK_PERIOD)
    }
} else {
    set clk_period 10000
}
set ring_period 10000
set tck_period 40000

# Clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
create_clock -name tck -period $tck_period [get_ports tck]

set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Clock-path slew, held at every corner
set_max_transition 55 -clock_path [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM views are typical only, so their own delays get twice the derate.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

# Port budgets count from the mean clock arrival at the port registers.
source /opt/signoff/sdc.tcl
set at_clk [at_mean_arrival clk]
set at_ring [at_mean_arrival ring_clk]
set at_tck [at_mean_arrival tck]

# Channel estimator streams and indications
set stream_inputs [get_ports {est_tdata[*] est_tvalid est_tlast est_tuser[*] cov_tdata[*] cov_tvalid cov_tlast cov_tuser[*]}]
if {$rlm_mode in {func bist}} {
    set_input_delay {*}$at_clk -max 270 $stream_inputs
    set_input_delay {*}$at_clk -min 0 $stream_inputs
    set_output_delay {*}$at_clk -max 270 [get_ports {est_tready cov_tready}]
    set_output_delay {*}$at_clk -min 0 [get_ports {est_tready cov_tready}]

    set_input_delay {*}$at_clk -max 340 [get_ports ind_ready]
    set_input_delay {*}$at_clk -min 0 [get_ports ind_ready]
    set_output_delay {*}$at_clk -max 340 [get_ports {ind_data[*] ind_valid}]
    set_output_delay {*}$at_clk -min 0 [get_ports {ind_data[*] ind_valid}]
} else {
    # In shift and capture the tester holds these ports steady around each pulse, so they are
    # bounded to one period like asynchronous ports rather than timed to an edge.
    set_max_delay $clk_period -ignore_clock_latency -from [concat $stream_inputs [get_ports ind_ready]]
    set_false_path -hold -from [concat $stream_inputs [get_ports ind_ready]]
    set_max_delay $clk_period -ignore_clock_latency -to [get_ports {est_tready cov_tready ind_data[*] ind_valid}]
    set_false_path -hold -to [get_ports {est_tready cov_tready ind_data[*] ind_valid}]
}

# Register ring
set ring_inputs [get_ports {ring_in_data[*] ring_in_valid ring_in_sof}]
set ring_outputs [get_ports {ring_out_data[*] ring_out_valid ring_out_sof}]
set_input_delay {*}$at_ring -max 4500 $ring_inputs
set_input_delay {*}$at_ring -min 0 $ring_inputs
set_output_delay {*}$at_ring -max 4500 $ring_outputs
set_output_delay {*}$at_ring -min 0 $ring_outputs

# Test access port
set_input_delay {*}$at_tck -max 20000 [get_ports {tap_tms tap_tdi}]
set_input_delay {*}$at_tck -min 0 [get_ports {tap_tms tap_tdi}]
# tap_tdo and tap_tdo_en are launched on the falling edge of tck and strobed by the tester at the
# next rising edge, 20 ns later, so their delay is set on that edge. The specification's 20 ns
# would leave the block nothing there, so the outside gets 19.5 ns and the block 0.5 ns, which
# holds its clock-to-output of about 0.1 ns at SS with margin for a new layout.
set_output_delay {*}$at_tck -max 19500 [get_ports {tap_tdo tap_tdo_en}]
set_output_delay {*}$at_tck -min 0 [get_ports {tap_tdo tap_tdo_en}]

# Scan ports
# In shift and capture clk and ring_clk come from the tester in phase, so the chains of both are
# timed against clk.
if {$rlm_mode in {shift capture}} {
    set_input_delay {*}$at_clk -max 4500 [get_ports {scan_in[*] scan_en}]
    set_input_delay {*}$at_clk -min 0 [get_ports {scan_in[*] scan_en}]
    set_output_delay {*}$at_clk -max 4500 [get_ports {scan_out[*]}]
    set_output_delay {*}$at_clk -min 0 [get_ports {scan_out[*]}]

    # scan_en is free in capture alone, where clk and ring_clk are asynchronous, so it is timed
    # against ring_clk as well, for the SE pins of the ring registers.
    if {$rlm_mode eq "capture"} {
        set_input_delay {*}$at_ring -max 4500 -add_delay [get_ports scan_en]
        set_input_delay {*}$at_ring -min 0 -add_delay [get_ports scan_en]
    }
} else {
    # In func and bist the chains are idle: scan_en is held low, so scan_in reaches only unselected
    # scan inputs, and scan_out follows the last flop of its chain with nothing sampling it. Both
    # are bounded to the tester's 10 ns scan period instead of a clk budget.
    set_max_delay 10000 -ignore_clock_latency -from [get_ports {scan_in[*]}]
    set_false_path -hold -from [get_ports {scan_in[*]}]
    set_max_delay 10000 -ignore_clock_latency -to [get_ports {scan_out[*]}]
    set_false_path -hold -to [get_ports {scan_out[*]}]
}

# Resets
# The resets are asynchronous to every clock. rst_n and ring_rst_n reach only their
# synchronizers outside scan mode, and trst_n clears the TAP directly; each is bounded to one
# period of its own clock and has no hold check.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay $ring_period -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]
set_max_delay $tck_period -ignore_clock_latency -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]

# Crossings between clk and tck
# BIST start and status cross as a four-phase handshake with held data. The paths are bounded
# to one clk period so that the held data settle before the synchronized request is seen.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]

# Crossings between clk and ring_clk
# Configuration apply, table access and status cross as four-phase handshakes with held data,
# bounded to one clk period like the TAP's. In shift the tester runs both clocks in phase and the
# chains cross between them through lockup latches, so they are timed as one there. In capture
# only one of the two is pulsed in a cycle, so they are asynchronous.
if {$rlm_mode ne "shift"} {
    set_max_delay $clk_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
    set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
    set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
    set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
}
