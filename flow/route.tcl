# Global and detailed routing, fill and the routed views
source flow/common.tcl
open_stage cts/rlm_cts
set block [ord::get_db_block]
set_thread_count $::env(NUM_THREADS)

# Corners and modes, as for the clock tree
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

proc report_scenes {file} {
    set report [open $file w]
    foreach scene [sta::scenes] {
        set name [$scene name]
        set setup_wns [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
        set setup_tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]
        set hold_wns [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
        set hold_tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]
        puts $report [format "%-8s setup_wns_ps %7.1f setup_tns_ps %9.1f hold_wns_ps %7.1f hold_tns_ps %9.1f" \
            $name $setup_wns $setup_tns $hold_wns $hold_tns]
    }
    close $report
    puts [read [set channel [open $file]]]
    close $channel
}

# Global route
# Signals keep to M2 to M7, since the grid owns M8 and M9. Clock nets above the leaves stay on
# M4 and up, where the tree was priced. The router writes the congestion report only where gcells
# stay over capacity, so a report stops the stage, with the units whose nets crowd there.
set_routing_layers -signal M2-M7 -clock M4-M7
file mkdir $build/route
set ::hold_repair_options {}
run_hook route
set congestion $build/route/congestion.rpt
file delete $congestion
set failed [catch {global_route -congestion_report_file $congestion -verbose} message]
if {$failed || ([file exists $congestion] && [file size $congestion] > 0)} {
    if {![file exists $congestion]} {
        puts "global route failed: $message"
        exit 1
    }
    set channel [open $congestion]
    set text [read $channel]
    close $channel
    set units [dict create]
    foreach {match unit} [regexp -all -inline {net:([^ .\n]+)\.} $text] {
        dict incr units $unit
    }
    puts "global route: [regexp -all {violation type} $text] gcell edges over capacity listed in $congestion"
    puts "nets there by unit: [lrange [lsort -stride 2 -index 1 -integer -decreasing $units] 0 11]"
    puts [join [lrange [split $text \n] 0 11] \n]
    exit 1
}

# Timing on the global routes
estimate_parasitics -global_routing
report_scenes $build/route/timing_global.txt

global_route -start_incremental
repair_timing -setup
repair_timing -hold -hold_margin 5 {*}$::hold_repair_options
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
report_scenes $build/route/timing_repaired.txt

# Detailed routing is long, so it starts only on a design that is nearly met at global route:
# setup within 2% of the clk period and hold within 5 ps in every scene.
foreach scene [sta::scenes] {
    set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
    set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
    if {$setup < -13.6 || $hold < -5.0} {
        puts [format "%s misses at global route (setup %.1f ps, hold %.1f ps), detailed routing not started" \
            [$scene name] $setup $hold]
        exit 1
    }
}

# Detailed route
detailed_route -output_drc $build/route/drc_detailed.rpt -verbose 1

# Fill
# Every gap in the rows gets a filler, so that the wells run through. Taps stay as placed. A gap
# beside a cell of another threshold voltage takes that voltage's filler, so all three are given.
set fillers {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
filler_placement $fillers
global_connect
check_placement

save_stage route/rlm_detailed

# Timing on extracted wires, for the hold ECO that follows
# Extraction drops the router's patches, so it runs only after the database is written.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/route/rlm_detailed.spef
read_spef $build/route/rlm_detailed.spef
report_scenes $build/route/timing_detailed.txt
