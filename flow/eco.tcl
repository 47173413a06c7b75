# Hold ECO on the routed database, then the routed views
source flow/common.tcl
open_stage route/rlm_detailed
set block [ord::get_db_block]
set_thread_count $::env(NUM_THREADS)

# Corners and modes, as for routing
set slow_libraries [lmap lib [get_libs *] {get_name $lib}]
foreach vt {LVT RVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_FF_nldm_2*.lib*]] 0]
    }
}
set fast_libraries [lmap lib [get_libs *_FF_*] {get_name $lib}]
lappend fast_libraries {*}$sram_masters

set ::clock_tree_built 1
foreach mode {func bist shift capture} {
    read_sdc -mode $mode constraints/rlm_$mode.sdc
}
foreach mode {func bist shift capture} {
    define_scene ${mode}_ss -mode $mode -liberty $slow_libraries
    define_scene ${mode}_ff -mode $mode -liberty $fast_libraries
}
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
read_spef $build/route/rlm_detailed.spef

proc report_scenes {file} {
    set report [open $file w]
    foreach scene [sta::scenes] {
        puts $report [format "%-8s setup_wns_ps %7.1f setup_tns_ps %9.1f hold_wns_ps %7.1f hold_tns_ps %9.1f" \
            [$scene name] \
            [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
            [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
    }
    close $report
    puts [read [set channel [open $file]]]
    close $channel
}

# Hold repair
# Input ports lose up to 7 ps of hold from global-route estimates to extracted wires, which left
# 2.8 ps at FF. Every path is brought to 8 ps, the margin that flat timing of the chip may take
# from a block's hold. The hook keeps the repair to the ends under that margin: the repair can also
# pad ends that already meet it, taking setup slack down to zero for that, which put 2,301 buffers
# into the fresh 1.5 layout for four ends under 8 ps and cost the covariance unit 17.5 ps of setup.
set fillers {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
remove_fillers
set cells_before [llength [$block getInsts]]
set ::hold_repair_options {}
run_hook eco
global_route -start_incremental
repair_timing -hold -hold_margin 8 -setup_margin 0 {*}$::hold_repair_options
detailed_placement
global_route -end_incremental
puts "eco: [expr {[llength [$block getInsts]] - $cells_before}] cells added"

detailed_route -output_drc $build/route/drc.rpt -verbose 1
filler_placement $fillers
global_connect
check_placement

save_stage route/rlm_routed
write_verilog -remove_cells $fillers $build/route/rlm_routed.v

# Timing on extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/route/rlm_routed.spef
read_spef $build/route/rlm_routed.spef
recover_vt eco
report_scenes $build/route/timing.txt
foreach scene [sta::scenes] {
    set name [$scene name]
    report_checks -scenes $name -path_delay max -group_path_count 20 -endpoint_path_count 1 \
        -fields {fanout capacitance slew} -digits 1 > $build/route/setup_$name.txt
    report_checks -scenes $name -path_delay min -group_path_count 20 -endpoint_path_count 1 \
        -fields {fanout capacitance slew} -digits 1 > $build/route/hold_$name.txt
}
report_design_area
