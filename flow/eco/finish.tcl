# Routed views, timing on extracted wires and the ECO's figures
source flow/common.tcl
set output $::env(ECO_OUTPUT)
set folder [file dirname $build/$output]
open_stage $::env(ECO_INPUT)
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

# Fill
# The start layout's fill stays where it stands, and the rows must still be legal.
set fillers {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement

save_stage $output
write_verilog -remove_cells $fillers $build/$output.v

# Timing on extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/$output.spef
read_spef $build/$output.spef

set report [open $folder/timing.txt w]
set setup {}
set hold {}
foreach scene [sta::scenes] {
    set name [$scene name]
    set setup_wns [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
    set hold_wns [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
    puts $report [format "%-8s setup_wns_ps %7.1f setup_tns_ps %9.1f hold_wns_ps %7.1f hold_tns_ps %9.1f" \
        $name $setup_wns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
        $hold_wns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
    if {[string match *_ss $name]} {
        lappend setup $setup_wns
    } else {
        lappend hold $hold_wns
    }
    report_checks -scenes $name -path_delay max -group_path_count 20 -endpoint_path_count 1 \
        -fields {fanout capacitance slew} -digits 1 > $folder/setup_$name.txt
    report_checks -scenes $name -path_delay min -group_path_count 20 -endpoint_path_count 1 \
        -fields {fanout capacitance slew} -digits 1 > $folder/hold_$name.txt
}
close $report
puts [read [set channel [open $folder/timing.txt]]]
close $channel
puts [format "eco: extracted setup at SS %.1f ps, hold at FF %.1f ps, %d slew, %d capacitance violations" \
    [tcl::mathfunc::min {*}$setup] [tcl::mathfunc::min {*}$hold] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
report_design_area

# Figures against the start layout
# Fill is left out of the figures, as in the earlier ECOs; the metal-only comparison below takes it in.
exec python3 flow/eco/route_compare.py --start $::env(ECO_START_DEF) --layout $build/$output.def \
    --figures $folder/figures.txt > /dev/null
set channel [open $folder/figures.txt]
set figures [read $channel]
close $channel
foreach key {cells_added cells_removed cells_resized cells_moved nets_rerouted nets_rerouted_pct} {
    puts "eco: $key [dict get $figures $key]"
}
if {[catch {exec python3 flow/eco/route_compare.py --start $::env(ECO_START_DEF) --layout $build/$output.def \
        --metal-only} result]} {
    puts "eco: [lindex [split $result \n] end]"
    exit 1
}
puts "eco: [lindex [split $result \n] end]"
