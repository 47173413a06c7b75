# ECO stage 2: the new cells in free sites, every start cell held where it is
#
# A new cell starts at the centroid of the placed pins it connects to, and new cells that connect
# only to each other follow in a few rounds of averaging. Fill is taken out around those points
# alone, the detailed placer puts the new cells in the nearest free sites with every start cell
# locked, and fill goes back into what is left. A new flop then takes its clock from the nearest
# start flop behind the same clock port and clock gates, and SE from the nearest scan flop's
# scan_en branch.
source flow/common.tcl
open_stage eco/1_logic

set block [ord::get_db_block]
set fillers {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Start cells and where they stand
set new_cells {}
set start_cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $fillers} {
        continue
    }
    if {[$inst isPlaced]} {
        set name [$inst getName]
        set start_place($name) [list {*}[$inst getLocation] [$inst getOrient]]
        set start_status($name) [$inst getPlacementStatus]
        lappend start_cells $inst
    } else {
        lappend new_cells $inst
    }
}
puts "eco: [llength $new_cells] new cells to place, [llength $start_cells] start cells held"

# Centroids
# Clock, scan enable and nets of more than 40 pins would pull every cell to the middle of the
# block, so they do not count.
proc counted_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        set master_pin [[$iterm getMTerm] getName]
        if {$master_pin in {CLK SE SI} || [llength [$net getITerms]] > 40} {
            continue
        }
        lappend nets $net
    }
    return $nets
}

foreach inst $new_cells {
    set target($inst) {}
}
for {set round 0} {$round < 8} {incr round} {
    foreach inst $new_cells {
        set xs {}
        set ys {}
        foreach net [counted_nets $inst] {
            foreach iterm [$net getITerms] {
                set other [$iterm getInst]
                if {$other eq $inst} {
                    continue
                }
                if {[$other isPlaced]} {
                    lassign [center $other] x y
                } elseif {[info exists target($other)] && $target($other) ne {}} {
                    lassign $target($other) x y
                } else {
                    continue
                }
                lappend xs $x
                lappend ys $y
            }
            foreach term [$net getBTerms] {
                set box [$term getBBox]
                lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
                lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
            }
        }
        if {[llength $xs] > 0} {
            set target($inst) [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
        }
    }
}
foreach inst $new_cells {
    if {$target($inst) eq {}} {
        error "[$inst getName]: no placed cell to place it by"
    }
}

# Fill out of the way
# Fill is removed from a window of 6 um by 20 rows around each target, which leaves the
# detailed placer room for every new cell without moving any start cell. Windows are kept in
# buckets of their own size, so that each filler is held against a few of them only.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set bucket_width [ord::microns_to_dbu 6.0]
set bucket_height [expr {20 * $row_height}]
foreach inst $new_cells {
    lassign $target($inst) x y
    set window [list [expr {$x - $bucket_width / 2}] [expr {$y - $bucket_height / 2}] \
        [expr {$x + $bucket_width / 2}] [expr {$y + $bucket_height / 2}]]
    lassign $window left bottom right top
    foreach column [list [expr {$left / $bucket_width}] [expr {$right / $bucket_width}]] {
        foreach row [list [expr {$bottom / $bucket_height}] [expr {$top / $bucket_height}]] {
            lappend windows($column,$row) $window
        }
    }
}
set removed_fill 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $fillers} {
        continue
    }
    set box [$inst getBBox]
    set bucket [expr {[$box xMin] / $bucket_width}],[expr {[$box yMin] / $bucket_height}]
    if {![info exists windows($bucket)]} {
        continue
    }
    foreach window $windows($bucket) {
        lassign $window left bottom right top
        if {[$box xMax] > $left && [$box xMin] < $right && [$box yMax] > $bottom && [$box yMin] < $top} {
            odb::dbInst_destroy $inst
            incr removed_fill
            break
        }
    }
}
puts "eco: $removed_fill fill cells removed around the new cells"

# Placement with the start cells and the remaining fill locked
foreach inst [$block getInsts] {
    if {[$inst isPlaced]} {
        $inst setPlacementStatus LOCKED
    }
}
foreach inst $new_cells {
    lassign $target($inst) x y
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - $row_height / 2}]
    $inst setPlacementStatus PLACED
}
detailed_placement
foreach inst $start_cells {
    $inst setPlacementStatus $start_status([$inst getName])
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $fillers} {
        $inst setPlacementStatus PLACED
    }
}

# Displacement from the targets
set worst 0
set total 0
foreach inst $new_cells {
    lassign $target($inst) x y
    lassign [center $inst] final_x final_y
    set moved [expr {abs($final_x - $x) + abs($final_y - $y)}]
    set total [expr {$total + $moved}]
    set worst [expr {max($worst, $moved)}]
}
set micron [$block getDbUnitsPerMicron]
puts [format "eco: new cells %.2f um from their centroids at most, %.2f um on average" \
    [expr {$worst / double($micron)}] [expr {$total / double($micron * [llength $new_cells])}]]

# Clock source of a clock net: the port, and the clock gates on the way
proc clock_source {net} {
    global clock_memo
    if {[info exists clock_memo($net)]} {
        return $clock_memo($net)
    }
    set source [list undriven [$net getName]]
    foreach term [$net getBTerms] {
        if {[$term getIoType] eq "INPUT"} {
            set source [list port [$term getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set source [concat [clock_source [[$inst findITerm CLK] getNet]] [list [$inst getName]]]
        } elseif {[regexp {^(BUF|HB|CKINVDC|INV)} $master]} {
            set source [clock_source [[$inst findITerm A] getNet]]
            if {[string match *INV* $master]} {
                if {[lindex $source end] eq "inverted"} {
                    set source [lrange $source 0 end-1]
                } else {
                    lappend source inverted
                }
            }
        } else {
            set source [list logic [$inst getName]]
        }
    }
    set clock_memo($net) $source
    return $source
}

# Clock and scan enable of the new flops
set new_flops [lmap inst $new_cells {expr {[string match SDF* [[$inst getMaster] getName]] ? $inst : [continue]}}]
set start_flops {}
foreach inst $start_cells {
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDF|DFF)} $master]} {
        lappend start_flops $inst
    }
}
array set touched {}
foreach flop $new_flops {
    set clock_pin [$flop findITerm CLK]
    set wanted [clock_source [$clock_pin getNet]]
    if {[lindex $wanted 0] ne "port"} {
        error "[$flop getName]: provisional clock net is not reached from a clock port ($wanted)"
    }
    lassign [center $flop] x y
    set best_clock {}
    set best_enable {}
    foreach other $start_flops {
        lassign [center $other] other_x other_y
        set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
        set other_clock [[$other findITerm CLK] getNet]
        if {($best_clock eq {} || $distance < [lindex $best_clock 0]) && [clock_source $other_clock] eq $wanted} {
            set best_clock [list $distance $other_clock [$other getName]]
        }
        set enable [$other findITerm SE]
        if {$enable ne "NULL" && [$enable getNet] ne "NULL" && ($best_enable eq {} || $distance < [lindex $best_enable 0])} {
            set best_enable [list $distance [$enable getNet]]
        }
    }
    if {$best_clock eq {} || $best_enable eq {}} {
        error "[$flop getName]: no start flop to take the clock or scan enable from"
    }
    set touched([[$clock_pin getNet] getName]) 1
    set touched([[lindex $best_clock 1] getName]) 1
    $clock_pin disconnect
    $clock_pin connect [lindex $best_clock 1]
    if {[clock_source [lindex $best_enable 1]] ne {port scan_en}} {
        error "[$flop getName]: [[lindex $best_enable 1] getName] is not a branch of scan_en"
    }
    set enable_pin [$flop findITerm SE]
    set touched([[$enable_pin getNet] getName]) 1
    set touched([[lindex $best_enable 1] getName]) 1
    $enable_pin disconnect
    $enable_pin connect [lindex $best_enable 1]
    puts [format "eco: %s clocked by %s beside %s (%.1f um), SE on %s" [string map {\\ ""} [$flop getName]] \
        [[lindex $best_clock 1] getName] [string map {\\ ""} [lindex $best_clock 2]] \
        [expr {[lindex $best_clock 0] / double($micron)}] [[lindex $best_enable 1] getName]]
}

puts "eco: [array size touched] clock and scan enable nets touched"

# Fill, supplies and checks
filler_placement $fillers
global_connect
check_placement

set moved 0
foreach inst $start_cells {
    set name [$inst getName]
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne $start_place($name)} {
        puts "eco: start cell $name moved from $start_place($name)"
        incr moved
    }
}
if {$moved > 0} {
    error "$moved start cells moved"
}
puts "eco: no start cell moved"

save_stage eco/2_place
