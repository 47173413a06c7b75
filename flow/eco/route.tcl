# Metal-only routing: the nets whose connections changed are routed again with every cell, fill
# included, locked where it stands; every other wire stays
source flow/common.tcl
set input $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)
open_stage $input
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

# Nets to route again
# A net loses its wires where its connections differ from the start layout or one of its cells
# is new, resized or moved. Most of them lost their wires in the repair stage already.
set changed_file $build/${output}_nets.txt
exec python3 flow/eco/route_compare.py --start $::env(ECO_START_DEF) --layout $build/$input.def \
    --changed-nets $changed_file >@ stdout
set channel [open $changed_file]
set names [split [string trim [read $channel]] \n]
close $channel

set statuses [dict create]
foreach inst [$block getInsts] {
    dict set statuses $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
}

set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental
set destroyed 0
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        puts "eco: net $name is not in the layout"
        exit 1
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
global_route -end_incremental
puts "eco: [llength $names] nets with changed pins, $destroyed of them lost their wires"

# Detailed route
# The notch pins keep the router markers that they have in the start layout, where no wire can
# mend them. A net in any other marker loses its wires and is routed once more, up to three times.
proc read_markers {file} {
    set markers {}
    set channel [open $file]
    foreach {kind sources box} [split [string trim [read $channel]] \n] {
        lappend markers [string trim "$kind $sources $box"]
    }
    close $channel
    return $markers
}

proc route_clean {} {
    global block build start_markers
    for {set round 1} {1} {incr round} {
        detailed_route -output_drc $build/eco/drc.rpt -verbose 1
        set markers [read_markers $build/eco/drc.rpt]
        set new_markers [lmap marker $markers {expr {$marker in $start_markers ? [continue] : $marker}}]
        puts "eco: route $round leaves [llength $markers] router markers, [llength $new_markers] of them new"
        if {[llength $new_markers] == 0 || $round == 3} {
            break
        }
        foreach name [lsort -unique [regexp -all -inline {net:\S+} [join $new_markers]]] {
            set net [$block findNet [string range $name 4 end]]
            if {$net ne "NULL" && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
    set missing [lmap marker $start_markers {expr {$marker in $markers ? [continue] : $marker}}]
    puts "eco: [llength $missing] of the start layout's [llength $start_markers] router markers are gone"
}

proc worst_slacks {} {
    set setup {}
    set hold {}
    foreach scene [sta::scenes] {
        if {[string match *_ss [$scene name]]} {
            lappend setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
        } else {
            lappend hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
        }
    }
    return [list [tcl::mathfunc::min {*}$setup] [tcl::mathfunc::min {*}$hold]]
}

set start_markers [read_markers [file dirname $::env(ECO_START_ODB)]/drc.rpt]
route_clean

# Timing on extracted wires
# No cell can be added or resized, so a miss here is mended by hand with wire and spare buffers.
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
lassign [worst_slacks] setup hold
puts [format "eco: extracted after routing: setup at SS %.1f ps, hold at FF %.1f ps" $setup $hold]

dict for {inst status} $statuses {
    $inst setPlacementStatus $status
}
save_stage $output

# Rerouted nets
set figures_file $build/${output}_figures.txt
exec python3 flow/eco/route_compare.py --start $::env(ECO_START_DEF) --layout $build/$output.def \
    --figures $figures_file > /dev/null
set channel [open $figures_file]
set figures [dict create {*}[read $channel]]
close $channel
puts "eco: [dict get $figures nets_rerouted] of [dict get $figures nets_total] nets rerouted\
    ([dict get $figures nets_rerouted_pct]%)"
