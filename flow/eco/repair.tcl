# ECO timing repair: new cells are sized and nets buffered, while every start cell stays as placed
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

proc worst_slacks {} {
    set setup {}
    set hold {}
    foreach scene [sta::scenes] {
        lappend setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
        if {[string match *_ff [$scene name]]} {
            lappend hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
        }
    }
    return [format "setup %.1f ps, hold at FF %.1f ps" [tcl::mathfunc::min {*}$setup] [tcl::mathfunc::min {*}$hold]]
}

# Start cells
# Every cell of the start layout that the ECO kept, with its place and size there. Fill
# is left out, since it is placed anew.
set orients {N R0 S R180 FN MY FS MX W R90 E R270 FW MXR90 FE MYR90}
set start_cells [dict create]
set channel [open $::env(ECO_START_DEF)]
while {[gets $channel line] >= 0 && ![string match "COMPONENTS *" $line]} {}
while {[gets $channel line] >= 0 && $line ne "END COMPONENTS"} {
    if {![regexp {^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)} $line -> name master x y orient]} {
        continue
    }
    if {[string match FILLER* $master]} {
        continue
    }
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        dict set start_cells $inst [list $master $x $y [dict get $orients $orient]]
    }
}
close $channel
if {[dict size $start_cells] == 0} {
    puts "eco: no start cell found in $::env(ECO_START_DEF)"
    exit 1
}

# Parasitics
# Nets that the ECO left alone keep the start layout's extracted parasitics. A net whose
# pins changed or moved loses its wires and its extraction, and is estimated whole from a new
# global route. Its old wires and extraction had read up to 18 fF too light where loads were added.
set changed_file $build/${output}_nets.txt
set kept_spef $build/${output}_kept.spef
exec python3 flow/eco/route_compare.py --start $::env(ECO_START_DEF) --layout $build/$input.def \
    --changed-nets $changed_file --spef [file rootname $::env(ECO_START_ODB)].spef --kept-spef $kept_spef >@ stdout
set channel [open $changed_file]
set changed [split [string trim [read $channel]] \n]
close $channel

remove_fillers
global_route -start_incremental
foreach name $changed {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
estimate_parasitics -global_routing
read_spef $kept_spef
puts "eco: [llength $changed] nets with changed pins estimated, the rest extracted"
report_scenes $build/${output}_before.txt
puts "eco: before repair [worst_slacks]"

# Repair
# A start cell may take another size but never moves. The repair shifts a cell that it resizes
# where the larger one fits, so every start cell is put back in its place after it. A new size
# stays only where it fits there, in the row's free sites to its right, so no other start cell
# has to make room. Otherwise the cell takes its old size back and is kept from resizing, and the
# repair runs again, up to three times. Steps that move, remove or remap cells are left out.
proc fits {inst} {
    global row_spans row_cells macros
    set box [$inst getBBox]
    set left [$box xMin]
    set right [$box xMax]
    set bottom [$box yMin]
    set top [$box yMax]
    if {![dict exists $row_spans $bottom]} {
        return 0
    }
    set in_row 0
    foreach span [dict get $row_spans $bottom] {
        lassign $span low high
        set in_row [expr {$in_row || ($left >= $low && $right <= $high)}]
    }
    if {!$in_row} {
        return 0
    }
    foreach other [concat [dict get $row_cells $bottom] $macros] {
        set other_box [$other getBBox]
        if {$other ne $inst && $left < [$other_box xMax] && $right > [$other_box xMin]
                && $bottom < [$other_box yMax] && $top > [$other_box yMin]} {
            return 0
        }
    }
    return 1
}

set row_spans [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
}
set row_cells [dict create]
set macros {}
dict for {inst place} $start_cells {
    if {[$inst isBlock]} {
        lappend macros $inst
    } else {
        dict lappend row_cells [[$inst getBBox] yMin] $inst
    }
}

# Hold is repaired to 10 ps, not to the 8 ps that flat timing of the chip may take from it,
# because sign-off read a new scan hop 0.2 ps below the flow's timer. Only endpoints that miss
# the margin are padded: padding every endpoint near it had put 875 buffers on about 1,300 of
# them in the 1.1 ECO and rerouted 1,100 nets.
set hold_margin 10
set cells_before [llength [$block getInsts]]
set kept {-skip_cell_moves -skip_placing_again -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_remap}
set db [ord::get_db]
global_route -start_incremental
for {set round 1} {$round <= 3} {incr round} {
    repair_design
    repair_timing -setup -setup_margin 0 -skip_last_gasp {*}$kept
    repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -hold_missed_only {*}$kept
    dict for {inst place} $start_cells {
        lassign $place master x y orient
        if {[$inst getLocation] ne [list $x $y] || [$inst getOrient] ne $orient} {
            $inst setOrient $orient
            $inst setLocation $x $y
        }
    }
    set restored 0
    dict for {inst place} $start_cells {
        set master [lindex $place 0]
        if {[[$inst getMaster] getName] ne $master && ![fits $inst]} {
            $inst swapMaster [$db findMaster $master]
            $inst setDoNotTouch 1
            incr restored
        }
    }
    puts "eco: repair round $round, $restored start cells took their old size back"
    if {$restored == 0} {
        break
    }
}

# Only the new cells are legalized, around the start cells, which are locked meanwhile.
set statuses [dict create]
dict for {inst place} $start_cells {
    dict set statuses $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
}
detailed_placement
global_route -end_incremental
dict for {inst status} $statuses {
    $inst setPlacementStatus $status
    $inst setDoNotTouch 0
}
puts "eco: repair added [expr {[llength [$block getInsts]] - $cells_before}] cells"

report_scenes $build/${output}_after.txt
puts "eco: after repair [worst_slacks]"
puts "eco: after repair [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance,\
    [sta::max_fanout_violation_count] fanout violations"

# Start cells in place
set moved {}
set resized 0
dict for {inst place} $start_cells {
    lassign $place master x y orient
    lassign [$inst getLocation] now_x now_y
    if {$now_x != $x || $now_y != $y || [$inst getOrient] ne $orient} {
        lappend moved [$inst getName]
    }
    if {[[$inst getMaster] getName] ne $master} {
        incr resized
    }
}
puts "eco: [dict size $start_cells] start cells, [llength $moved] moved, $resized resized"
if {[llength $moved] > 0} {
    puts "eco: start cells moved: [lrange $moved 0 9]"
    exit 1
}

# SLVT share of the logic cells
set logic 0
set slvt 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[$inst isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} $master]} {
        continue
    }
    incr logic
    incr slvt [string match *_SL $master]
}
set share [expr {100.0 * $slvt / $logic}]
puts [format "eco: SLVT %d of %d cells (%.1f%%)" $slvt $logic $share]
if {$share > 35.0} {
    puts "eco: SLVT share over 35%"
    exit 1
}

save_stage $output
