# Clock ECO: a buffer beside each clock port far from its tree, and the tree's long nets split
source flow/common.tcl
read_db $::env(ECO_START_ODB)
read_libraries
set block [ord::get_db_block]
set_thread_count $::env(NUM_THREADS)
set eco_stage $::env(ECO_OUTPUT)

# Shift mode at SS
# Slew is the same in every mode, and shift is the mode in which clk and ring_clk run in phase.
set ::clock_tree_built 1
read_sdc constraints/rlm_shift.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set start_spef [file rootname $::env(ECO_START_ODB)].spef
read_spef $start_spef

proc microns {value} {
    ord::dbu_to_microns $value
}

proc worst_load_slew {net} {
    set worst 0.0
    set worst_pin ""
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
            continue
        }
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
    }
    list $worst $worst_pin
}

proc driver_point {net} {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        lassign [$driver getAvgXY] found x y
        return [list $x $y]
    }
    set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Nets over the limit
# A net is split where a load is over the limit. Its sibling nets, fed from the same net as its
# driver, are split with it, so that every branch of that level gains the same stage.
set slew_limit 55
set over {}
foreach net [sta::find_all_clk_nets] {
    lassign [worst_load_slew $net] slew pin
    if {$slew > $slew_limit} {
        lappend over $net
        puts [format "eco: start %s %.1f ps at %s" [$net getName] $slew $pin]
    }
}
set split {}
foreach net $over {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        continue
    }
    set parent [[[$driver getInst] findITerm A] getNet]
    foreach iterm [$parent getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            lappend split [[[$iterm getInst] findITerm Y] getNet]
        }
    }
}
set split [lsort -unique $split]
puts "eco: [llength $over] nets over $slew_limit ps, [llength $split] nets to split: [lmap net $split {$net getName}]"

remove_fillers
set start_places [dict create]
foreach inst [$block getInsts] {
    dict set start_places $inst [$inst getPlacementStatus]
}

# Clock ports
# The constraints drive every input with a BUFx2, which reaches a clock buffer within a few
# microns of its port in time, but not one across the block. A port whose loads lie further
# away gets a buffer beside it.
set port_reach 20
foreach clock {clk ring_clk tck} {
    set net [[$block findBTerm $clock] getNet]
    lassign [driver_point $net] x y
    set farthest 0
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found load_x load_y
        set farthest [expr {max($farthest, abs($load_x - $x) + abs($load_y - $y))}]
    }
    puts [format "eco: port %s reaches %.1f um" $clock [microns $farthest]]
    if {[microns $farthest] > $port_reach} {
        insert_buffer -net $clock -buffer_cell BUFx12f_ASAP7_75t_L -location [list [microns $x] [microns $y]] \
            -buffer_name clkbuf_port_$clock -net_name clknet_port_$clock
    }
}

# Long nets
# The loads of a net over the target are gathered by direction from its driver, and each group
# gets a buffer of the driver's size beside the driver, so the long branches no longer load one
# another. Every load of such a net goes behind a new buffer, so the subtree below keeps its
# balance and only gains one stage.
set near_um 30
set group_gap_degrees 45
foreach net $split {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    set driver_inst [$driver getInst]
    set master [[$driver_inst getMaster] getName]
    lassign [driver_point $net] x y
    set near {}
    set far {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
            continue
        }
        lassign [$iterm getAvgXY] found load_x load_y
        set dx [expr {$load_x - $x}]
        set dy [expr {$load_y - $y}]
        set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        if {[microns [expr {abs($dx) + abs($dy)}]] < $near_um} {
            lappend near $pin
        } else {
            lappend far [list [expr {atan2($dy, $dx) * 180 / acos(-1)}] $pin]
        }
    }
    set far [lsort -real -index 0 $far]

    # Groups by angle, split where two neighbours are further apart than the gap, round the circle
    set groups {}
    if {[llength $far]} {
        set gaps {}
        set count [llength $far]
        for {set index 0} {$index < $count} {incr index} {
            set angle [lindex $far $index 0]
            set next [lindex $far [expr {($index + 1) % $count}] 0]
            set gap [expr {$next - $angle}]
            if {$gap <= 0} {
                set gap [expr {$gap + 360}]
            }
            lappend gaps $gap
        }
        set first 0
        for {set index 0} {$index < $count} {incr index} {
            if {[lindex $gaps $index] > $group_gap_degrees} {
                set first [expr {($index + 1) % $count}]
                break
            }
        }
        set group {}
        for {set step 0} {$step < $count} {incr step} {
            set index [expr {($first + $step) % $count}]
            lappend group [lindex $far $index 1]
            if {[lindex $gaps $index] > $group_gap_degrees || $step == $count - 1} {
                lappend groups $group
                set group {}
            }
        }
    }
    if {[llength $near]} {
        lappend groups $near
    }
    set number 0
    foreach group $groups {
        insert_buffer -buffer_cell $master -load_pins [get_pins $group] -location [list [microns $x] [microns $y]] \
            -buffer_name [$driver_inst getName]_split$number -net_name [$net getName]_split$number
        puts "eco: [$net getName] group $number: $group"
        incr number
    }
}

# Only the new cells are legalized, around the start cells, which are locked meanwhile
dict for {inst status} $start_places {
    $inst setPlacementStatus LOCKED
}
detailed_placement
dict for {inst status} $start_places {
    $inst setPlacementStatus $status
}
foreach inst [$block getInsts] {
    if {![dict exists $start_places $inst]} {
        puts [format "eco: new %s %s at %.1f %.1f" [$inst getName] [[$inst getMaster] getName] \
            {*}[lmap value [$inst getLocation] {microns $value}]]
    }
}
save_stage $eco_stage
