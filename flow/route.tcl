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

# Notch obstructions at the stream pins
# The floorplan obstructs the notch on every layer, and the router takes that for wide metal of
# another net, flush with the est_ and cov_ pins that end on the notch's edges. On the pins'
# layers the obstruction is redrawn with a gap in front of each pin, the wide-metal spacing deep
# and to either side, since the channel estimator's own pin of that net abuts there. The pieces
# are marked system-reserved like the floorplan's own, so the DEF carries none of them.
lassign [inner_corner [$block getDieAreaPolygon]] corner_x corner_y
set corner_x [ord::microns_to_dbu $corner_x]
set corner_y [ord::microns_to_dbu $corner_y]
set die [$block getDieArea]

proc obstruct {layer x1 y1 x2 y2} {
    if {$x2 > $x1 && $y2 > $y1} {
        set obstruction [odb::dbObstruction_create [ord::get_db_block] $layer $x1 $y1 $x2 $y2]
        $obstruction setIsSystemReserved 1
    }
}

foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set layer [$box getTechLayer]
    if {[$obstruction getInstance] ne "NULL" || [$box xMin] != $corner_x || [$box yMin] != $corner_y} {
        continue
    }

    set west {}
    set south {}
    foreach term [$block getBTerms] {
        foreach pin [$term getBPins] {
            foreach shape [$pin getBoxes] {
                if {[$shape getTechLayer] ne $layer} {
                    continue
                }
                if {[$shape xMax] == $corner_x && [$shape yMin] >= $corner_y} {
                    lappend west [list [$shape yMin] [$shape yMax]]
                } elseif {[$shape yMax] == $corner_y && [$shape xMin] >= $corner_x} {
                    lappend south [list [$shape xMin] [$shape xMax]]
                }
            }
        }
    }
    if {![llength $west] && ![llength $south]} {
        continue
    }

    set clearance [$layer getSpacing [expr {min([$box dx], [$box dy])}] 0]
    set inner_x [expr {[llength $west] ? $corner_x + $clearance : $corner_x}]
    set inner_y [expr {[llength $south] ? $corner_y + $clearance : $corner_y}]
    odb::dbObstruction_destroy $obstruction
    obstruct $layer $inner_x $inner_y [$die xMax] [$die yMax]

    set from $inner_y
    foreach span [lsort -integer -index 0 $west] {
        lassign $span low high
        obstruct $layer $corner_x $from $inner_x [expr {$low - $clearance}]
        set from [expr {$high + $clearance}]
    }
    obstruct $layer $corner_x $from $inner_x [$die yMax]

    set from $inner_x
    foreach span [lsort -integer -index 0 $south] {
        lassign $span low high
        obstruct $layer $from $corner_y [expr {$low - $clearance}] $inner_y
        set from [expr {$high + $clearance}]
    }
    obstruct $layer $from $corner_y [$die xMax] $inner_y
    puts "notch: [$layer getName] gaps for [llength $west] pins on the west edge and [llength $south] on the south edge, [ord::dbu_to_microns $clearance] um"
}

# Global route
# Signals keep to M2 to M7, since the grid owns M8 and M9. Clock nets above the leaves stay on
# M4 and up, where the tree was priced. The router writes the congestion report only where gcells
# stay over capacity, so a report stops the stage, with the units whose nets crowd there.
set_routing_layers -signal M2-M7 -clock M4-M7
file mkdir $build/route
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
repair_timing -hold -hold_margin 5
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
