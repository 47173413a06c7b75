# Macro clock gates: an ICG ahead of each SRAM's clock buffer, enabled by the macro's chip enable
source flow/common.tcl
read_db $::env(ECO_START_ODB)
read_libraries
set block [ord::get_db_block]
set_thread_count $::env(NUM_THREADS)
set eco_stage $::env(ECO_OUTPUT)
set db [ord::get_db]

set ::clock_tree_built 1
read_sdc constraints/rlm_func.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

proc microns {value} {
    ord::dbu_to_microns $value
}

proc dbu {value} {
    ord::microns_to_dbu $value
}

proc master_of {inst} {
    [$inst getMaster] getName
}

proc distance {first second} {
    expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}
}

proc location_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The chip enable as its logic drives it, ahead of the hold buffers on the macro's input
proc enable_root {net} {
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [master_of [$driver getInst]]]} {
            return $net
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}

proc worst_load_slew {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
            set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        }
    }
    return $worst
}

proc macro_arrival {sram} {
    get_property [get_pins [$sram getName]/clk] arrival_max_rise
}

# Macro clock arrivals of the start layout, on the same placement estimates as the gated one
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend srams $inst
    }
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach sram $srams {
    set start_arrival($sram) [macro_arrival $sram]
}

remove_fillers
set start_places [dict create]
foreach inst [$block getInsts] {
    dict set start_places $inst [$inst getPlacementStatus]
}

# Free sites
# The rows are packed around the macros, so each new cell takes a gap found here, by its row and
# span, rather than the nearest place that the detailed placer would give it.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_origin [[[lindex [$block getRows] 0] getBBox] yMin]
set rows {}
foreach row [$block getRows] {
    lappend rows $row
    set taken($row) {}
    dict lappend rows_at [[$row getBBox] yMin] $row
}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set first [expr {$row_origin + (([$box yMin] - $row_origin) / $row_height) * $row_height}]
    for {set y $first} {$y < [$box yMax]} {incr y $row_height} {
        if {![dict exists $rows_at $y]} {
            continue
        }
        foreach row [dict get $rows_at $y] {
            set row_box [$row getBBox]
            if {[$box xMin] < [$row_box xMax] && [$box xMax] > [$row_box xMin]} {
                lappend taken($row) [list [$box xMin] [$box xMax]]
            }
        }
    }
}
foreach row $rows {
    set taken($row) [lsort -integer -index 0 $taken($row)]
}

# The gap nearest the target whose detour on the way from source to target is under 5 um. Its
# sites are taken at once, so two cells never share them.
proc free_place {master source target} {
    global rows taken site_width
    set width [$master getWidth]
    set best {}
    set best_cost Inf
    foreach row $rows {
        set row_box [$row getBBox]
        set y [$row_box yMin]
        if {abs($y - [lindex $target 1]) > [dbu 80]} {
            continue
        }
        set gaps {}
        set left [$row_box xMin]
        foreach span $taken($row) {
            lappend gaps [list $left [lindex $span 0]]
            set left [expr {max($left, [lindex $span 1])}]
        }
        lappend gaps [list $left [$row_box xMax]]
        foreach gap $gaps {
            lassign $gap low high
            set low [expr {[$row_box xMin] + (($low - [$row_box xMin] + $site_width - 1) / $site_width) * $site_width}]
            if {$high - $low < $width} {
                continue
            }
            set x [expr {min(max([lindex $target 0] - $width / 2, $low), $high - $width)}]
            set x [expr {[$row_box xMin] + (($x - [$row_box xMin]) / $site_width) * $site_width}]
            set point [list [expr {$x + $width / 2}] $y]
            set detour [expr {[distance $source $point] + [distance $point $target] - [distance $source $target]}]
            set cost [expr {[distance $point $target] + ($detour > [dbu 5] ? 4 * $detour : 0)}]
            if {$cost < $best_cost} {
                set best_cost $cost
                set best [list $row $x $y]
            }
        }
    }
    lassign $best row x y
    lappend taken($row) [list $x [expr {$x + $width}]]
    set taken($row) [lsort -integer -index 0 $taken($row)]
    return $best
}

proc place_at {inst place} {
    lassign $place row x y
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# Clock gates of the start layout, whose test enables are the scan_en nets nearest each macro
set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [master_of $inst]]} {
        lappend gates $inst
    }
}

proc nearest_test_enable {point} {
    global gates
    set best Inf
    foreach gate $gates {
        set gate_distance [distance [location_of $gate] $point]
        if {$gate_distance < $best} {
            set best $gate_distance
            set net [[$gate findITerm SE] getNet]
        }
    }
    return $net
}

# Gates
# The macro's clock buffer stays at the macro pin, because no gate drives the 25 fF pin within the
# slew limit. The gate goes ahead of that buffer and is fed from the net that fed the buffer's own
# driver, one stage up the tree, so that the gate takes the place of that stage in the macro's
# clock arrival. It is named as synthesis names it in the wrapper. A gate that finds no free site
# within 12 um of the buffer is an ICGx5, which drives the longer wire within the slew target.
set near_gate [$db findMaster ICGx1_ASAP7_75t_R]
set far_gate [$db findMaster ICGx5_ASAP7_75t_R]
set fed [dict create]
foreach sram $srams {
    set sram_name [$sram getName]
    set wrapper [string range $sram_name 0 [expr {[string last . $sram_name] - 1}]]
    set buffer [[[[$sram findITerm clk] getNet] getFirstOutput] getInst]
    set feeder [[$buffer findITerm A] getNet]
    set feeder_driver [[$feeder getFirstOutput] getInst]
    set parent [[$feeder_driver findITerm A] getNet]
    set parent_driver [[$parent getFirstOutput] getInst]
    set enable [enable_root [[$sram findITerm ce_in] getNet]]

    set place [free_place $far_gate [location_of $parent_driver] [location_of $buffer]]
    set master $near_gate
    if {[distance [list [lindex $place 1] [lindex $place 2]] [location_of $buffer]] > [dbu 12]} {
        set master $far_gate
    }
    set gate [odb::dbInst_create $block $master $wrapper.u_ram_gate.u_icg]
    place_at $gate $place
    set gated [odb::dbNet_create $block $wrapper.ram_clk]
    $gated setSigType CLOCK
    [$gate findITerm CLK] connect $parent
    [$gate findITerm ENA] connect $enable
    [$gate findITerm SE] connect [nearest_test_enable [location_of $gate]]
    [$gate findITerm GCLK] connect $gated
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $gated
    dict lappend fed $parent $gate
    set gate_of($sram) $gate
    set buffer_of($sram) $buffer
    puts [format "eco: %s %s fed from %s (was %s behind %s %s), enable %s, %.1f um from %s" \
        [$gate getName] [master_of $gate] [$parent getName] [$feeder getName] [$feeder_driver getName] \
        [master_of $feeder_driver] [$enable getName] [microns [distance [location_of $gate] [location_of $buffer]]] \
        [$buffer getName]]
}
puts "eco: [dict size $fed] nets feed [llength [concat {*}[dict values $fed]]] macro clock gates"

# Feeding nets
# A net that now feeds gates across a bank can read over the target at them. Its gates then get a
# driver of their own, a BUFx12f fed from the same net as the net's driver, so that they keep
# their stage of the tree. The target is 45 ps at SS on placement estimates, 5 ps under the
# limit for the routed wires.
set slew_target 45
estimate_parasitics -placement
set clone_master [$db findMaster BUFx12f_ASAP7_75t_L]
set clones {}
dict for {parent gates_fed} $fed {
    set slew [worst_load_slew $parent]
    puts [format "eco: %s reads %.1f ps at SS with %d gates" [$parent getName] $slew [llength $gates_fed]]
    if {$slew <= $slew_target} {
        continue
    }
    set driver [[$parent getFirstOutput] getInst]
    set source [[$driver findITerm A] getNet]
    set x 0
    set y 0
    foreach gate $gates_fed {
        lassign [location_of $gate] gate_x gate_y
        incr x $gate_x
        incr y $gate_y
    }
    set centre [list [expr {$x / [llength $gates_fed]}] [expr {$y / [llength $gates_fed]}]]
    set clone [odb::dbInst_create $block $clone_master [$driver getName]_gates]
    place_at $clone [free_place $clone_master [location_of $driver] $centre]
    set net [odb::dbNet_create $block [$parent getName]_gates]
    $net setSigType CLOCK
    [$clone findITerm A] connect $source
    [$clone findITerm Y] connect $net
    foreach gate $gates_fed {
        [$gate findITerm CLK] disconnect
        [$gate findITerm CLK] connect $net
    }
    lappend clones $clone $gates_fed
    puts [format "eco: %s drives the %d gates of %s from %s" [$clone getName] [llength $gates_fed] \
        [$parent getName] [$source getName]]
}
global_connect

# Sizes
# Each new driver, then each gate, takes the size and threshold voltage that bring its macros'
# clock arrival at SS nearest that of the start layout, among those that keep the input pins
# that they drive within the target.
estimate_parasitics -placement
proc sram_of_gate {gate} {
    global srams gate_of
    foreach sram $srams {
        if {$gate_of($sram) eq $gate} {
            return $sram
        }
    }
}

foreach {clone gates_fed} $clones {
    set net [[$clone findITerm Y] getNet]
    set best {}
    set best_error Inf
    foreach name {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} {
        $clone swapMaster [$db findMaster $name]
        set error 0.0
        foreach gate $gates_fed {
            set sram [sram_of_gate $gate]
            set error [expr {max($error, abs([macro_arrival $sram] - $start_arrival($sram)))}]
        }
        if {[worst_load_slew $net] <= $slew_target && $error < $best_error} {
            set best $name
            set best_error $error
        }
    }
    $clone swapMaster [$db findMaster [expr {$best eq "" ? "BUFx16f_ASAP7_75t_L" : $best}]]
    puts [format "eco: %s is a %s, worst arrival %.1f ps off the start layout" [$clone getName] \
        [master_of $clone] $best_error]
}

set sizes {}
foreach vt {R L} {
    foreach size {1 2 3 4 5} {
        lappend sizes [$db findMaster ICGx${size}_ASAP7_75t_$vt]
    }
}
foreach sram $srams {
    set gate $gate_of($sram)
    set buffer_pin [get_pins [$buffer_of($sram) getName]/A]
    set best {}
    set best_error Inf
    foreach master $sizes {
        $gate swapMaster $master
        set slew [expr {max([get_property $buffer_pin slew_max_rise], [get_property $buffer_pin slew_max_fall])}]
        set error [expr {abs([macro_arrival $sram] - $start_arrival($sram))}]
        if {$slew <= $slew_target && $error < $best_error} {
            set best $master
            set best_error $error
        }
    }
    if {$best eq ""} {
        set best $far_gate
    }
    $gate swapMaster $best
    puts [format "eco: %s arrives at %.1f ps at SS on estimates, %.1f ps in the start layout, gate %s" \
        [$sram getName] [macro_arrival $sram] $start_arrival($sram) [$best getName]]
}

# New cells stand in free sites already, so the locked start cells keep every place
dict for {inst status} $start_places {
    $inst setPlacementStatus LOCKED
}
detailed_placement
dict for {inst status} $start_places {
    $inst setPlacementStatus $status
}

estimate_parasitics -placement
foreach inst [$block getInsts] {
    if {![dict exists $start_places $inst]} {
        set output [expr {[string match ICG* [master_of $inst]] ? "GCLK" : "Y"}]
        set net [[$inst findITerm $output] getNet]
        puts [format "eco: new %s %s at %.1f %.1f, input %s, output %s %.1f ps at SS" [$inst getName] \
            [master_of $inst] {*}[lmap value [$inst getLocation] {microns $value}] \
            [[[$inst findITerm [expr {$output eq "Y" ? "A" : "CLK"}]] getNet] getName] [$net getName] \
            [worst_load_slew $net]]
    }
}
foreach parent [dict keys $fed] {
    puts [format "eco: %s %.1f ps at SS" [$parent getName] [worst_load_slew $parent]]
}
save_stage $eco_stage
