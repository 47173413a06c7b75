# Spare-cell groups: where they go over the rows, and their cells in free sites beside each point

namespace eval spares {
    variable mix_file flow/spare_mix.tsv
    variable grid_pitch 20.0
    variable channel_pitch 20.0
    variable min_channel 10.0

    # A group keeps 1 um clear of every clock-tree cell along the row, in the cell's own row and the
    # rows above and below it, so that a later change to the tree can size a buffer up in place or
    # put one beside it.
    variable clock_clearance 1.0
}

proc spares::um {value} {
    ord::dbu_to_microns $value
}

proc spares::dbu {value} {
    ord::microns_to_dbu $value
}

proc spares::macros {block} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [$inst isPlaced]} {
            lappend found $inst
        }
    }
    return $found
}

# Halo: the narrowest gap that the rows leave beside a macro, since the macro stage cuts the rows
# around each macro rather than giving it a halo of its own.
proc spares::halo {block macros} {
    set halo Inf
    foreach macro $macros {
        set box [$macro getBBox]
        foreach row [$block getRows] {
            set row_box [$row getBBox]
            if {[$row_box yMax] <= [$box yMin] || [$row_box yMin] >= [$box yMax]} {
                continue
            }
            if {[$row_box xMax] <= [$box xMin]} {
                set halo [expr {min($halo, [$box xMin] - [$row_box xMax])}]
            } elseif {[$row_box xMin] >= [$box xMax]} {
                set halo [expr {min($halo, [$row_box xMin] - [$box xMax])}]
            }
        }
    }
    return [expr {$halo == Inf ? 0 : $halo}]
}

proc spares::inside {x y box {grow 0}} {
    lassign $box x1 y1 x2 y2
    expr {$x >= $x1 - $grow && $x <= $x2 + $grow && $y >= $y1 - $grow && $y <= $y2 + $grow}
}

proc spares::box_of {object} {
    set box [$object getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Side of a macro that holds its signal pins, east or west
proc spares::pin_side {macro} {
    set count 0
    set sum 0
    foreach iterm [$macro getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set box [$iterm getBBox]
        incr sum [expr {([$box xMin] + [$box xMax]) / 2}]
        incr count
    }
    lassign [box_of $macro] x1 y1 x2 y2
    if {$count == 0} {
        return none
    }
    expr {$sum / $count > ($x1 + $x2) / 2 ? "east" : "west"}
}

# Points spaced by the pitch along a span, centred in it
proc spares::along {low high pitch} {
    set length [expr {$high - $low}]
    set count [expr {max(1, round(double($length) / $pitch))}]
    set first [expr {($low + $high) / 2.0 - ($count - 1) * $pitch / 2.0}]
    set points {}
    for {set i 0} {$i < $count} {incr i} {
        lappend points [expr {$first + $i * $pitch}]
    }
    return $points
}

# Pin channels: a macro with its pins east and the next macro east of it with its pins west, at
# least the minimum apart. Channels of stacked pairs with the same sides are one channel.
proc spares::channels {macros halo} {
    variable min_channel
    set facing {}
    foreach west $macros {
        if {[pin_side $west] ne "east"} {
            continue
        }
        lassign [box_of $west] wx1 wy1 wx2 wy2
        set nearest {}
        set nearest_gap Inf
        foreach east $macros {
            lassign [box_of $east] ex1 ey1 ex2 ey2
            if {$ex1 < $wx2 || $ey1 >= $wy2 || $ey2 <= $wy1} {
                continue
            }
            if {$ex1 - $wx2 < $nearest_gap} {
                set nearest_gap [expr {$ex1 - $wx2}]
                set nearest $east
            }
        }
        if {$nearest eq {} || [pin_side $nearest] ne "west" || $nearest_gap < [dbu $min_channel]} {
            continue
        }
        lassign [box_of $nearest] ex1 ey1 ex2 ey2
        lappend facing [list $wx2 [expr {max($wy1, $ey1)}] $ex1 [expr {min($wy2, $ey2)}]]
    }

    set merged {}
    foreach channel [lsort -integer -index 1 [lsort -integer -index 0 $facing]] {
        lassign $channel x1 y1 x2 y2
        set joined 0
        for {set i 0} {$i < [llength $merged]} {incr i} {
            lassign [lindex $merged $i] mx1 my1 mx2 my2
            if {$mx1 == $x1 && $mx2 == $x2 && $y1 <= $my2 + 2 * $halo && $y2 >= $my1 - 2 * $halo} {
                lset merged $i [list $x1 [expr {min($y1, $my1)}] $x2 [expr {max($y2, $my2)}]]
                set joined 1
                break
            }
        }
        if {!$joined} {
            lappend merged $channel
        }
    }
    return $merged
}

# Strips: columns of rows narrower than the grid pitch that run from a macro's halo to the end of
# the rows, such as the input port strip between the estimate array and the notch. No grid point
# can land there.
proc spares::strips {block macros halo} {
    variable grid_pitch
    set rows_at [dict create]
    foreach row [$block getRows] {
        dict lappend rows_at [[$row getBBox] yMin] [box_of $row]
    }
    set site [[[lindex [$block getRows] 0] getSite] getWidth]
    set narrow {}
    dict for {y boxes} $rows_at {
        set boxes [lsort -integer -index 0 $boxes]
        set last [expr {[llength $boxes] - 1}]
        for {set i 0} {$i <= $last} {incr i} {
            lassign [lindex $boxes $i] x1 y1 x2 y2
            if {$x2 - $x1 >= [dbu $grid_pitch]} {
                continue
            }
            set west_macro 0
            set east_macro 0
            foreach macro $macros {
                lassign [box_of $macro] mx1 my1 mx2 my2
                if {$my1 - $halo >= $y2 || $my2 + $halo <= $y1} {
                    continue
                }
                if {abs($x1 - $mx2 - $halo) <= $site} {
                    set west_macro 1
                }
                if {abs($mx1 - $x2 - $halo) <= $site} {
                    set east_macro 1
                }
            }
            set west_end [expr {$i == 0}]
            set east_end [expr {$i == $last}]
            if {($west_macro && $east_end && !$east_macro) || ($east_macro && $west_end && !$west_macro)} {
                lappend narrow [list $x1 $y1 $x2 $y2]
            }
        }
    }

    # Rows of one column stack without a break
    set columns {}
    foreach box [lsort -integer -index 1 [lsort -integer -index 0 $narrow]] {
        lassign $box x1 y1 x2 y2
        set joined 0
        for {set i 0} {$i < [llength $columns]} {incr i} {
            lassign [lindex $columns $i] cx1 cy1 cx2 cy2
            if {$cx1 == $x1 && $cx2 == $x2 && $y1 == $cy2} {
                lset columns $i [list $x1 $cy1 $x2 $y2]
                set joined 1
                break
            }
        }
        if {!$joined} {
            lappend columns $box
        }
    }
    set strips {}
    foreach column $columns {
        lassign $column x1 y1 x2 y2
        if {$y2 - $y1 >= [dbu $grid_pitch]} {
            lappend strips $column
        }
    }
    return $strips
}

# A place for a group's point: over a row, outside every halo and hard blockage
proc spares::usable {x y rows macros halo blockages} {
    set over_rows 0
    foreach row $rows {
        if {[inside $x $y $row]} {
            set over_rows 1
            break
        }
    }
    if {!$over_rows} {
        return 0
    }
    foreach macro $macros {
        if {[inside $x $y [box_of $macro] $halo]} {
            return 0
        }
    }
    foreach box $blockages {
        if {[inside $x $y $box]} {
            return 0
        }
    }
    return 1
}

proc spares::nearest_usable {x y away rows macros halo blockages} {
    set best {}
    set best_distance Inf
    foreach row $rows {
        lassign $row x1 y1 x2 y2
        set near_x [expr {min(max($x, $x1), $x2)}]
        set near_y [expr {min(max($y, $y1), $y2)}]
        set distance [expr {abs($near_x - $x) + abs($near_y - $y)}]
        if {$distance >= $best_distance || ![usable $near_x $near_y $rows $macros $halo $blockages]} {
            continue
        }
        set clear 1
        foreach box $away {
            if {[inside $near_x $near_y $box]} {
                set clear 0
            }
        }
        if {$clear} {
            set best_distance $distance
            set best [list $near_x $near_y]
        }
    }
    return $best
}

proc spare_points {} {
    set block [ord::get_db_block]
    set macros [spares::macros $block]
    set halo [spares::halo $block $macros]
    set rows [lmap row [$block getRows] {spares::box_of $row}]
    set blockages {}
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft]} {
            lappend blockages [spares::box_of $blockage]
        }
    }
    set fit [list $rows $macros $halo $blockages]

    # Strips and pin channels, each with groups at its own pitch along it
    set points {}
    set regions {}
    set pitch [spares::dbu $spares::grid_pitch]
    foreach strip [spares::strips $block $macros $halo] {
        lappend regions $strip
        lassign $strip x1 y1 x2 y2
        foreach y [spares::along $y1 $y2 $pitch] {
            lappend points [list strip [expr {($x1 + $x2) / 2}] [expr {round($y)}]]
        }
    }
    foreach channel [spares::channels $macros $halo] {
        lappend regions $channel
        lassign $channel x1 y1 x2 y2
        foreach y [spares::along $y1 $y2 [spares::dbu $spares::channel_pitch]] {
            lappend points [list channel [expr {($x1 + $x2) / 2}] [expr {round($y)}]]
        }
    }

    # Staggered grid over the die
    # A point off the rows or in a halo moves to the nearest usable place outside the strips and
    # channels when that lies within half the pitch and no other point is as near. The cells along
    # the die edge and beside a macro have no other grid point within reach.
    set moved {}
    set die [$block getDieArea]
    for {set b 0} {$b * $pitch <= [$die yMax]} {incr b} {
        for {set a [expr {$b % 2}]} {$a * $pitch <= [$die xMax]} {incr a 2} {
            set x [expr {[$die xMin] + $a * $pitch}]
            set y [expr {[$die yMin] + $b * $pitch}]
            if {[spares::usable $x $y {*}$fit]} {
                lappend points [list grid $x $y]
                continue
            }
            set near [spares::nearest_usable $x $y $regions {*}$fit]
            if {$near ne {} && abs([lindex $near 0] - $x) + abs([lindex $near 1] - $y) <= $pitch / 2} {
                lappend moved [list grid {*}$near]
            }
        }
    }
    foreach point $moved {
        lassign $point region x y
        set crowded 0
        foreach other $points {
            if {abs([lindex $other 1] - $x) + abs([lindex $other 2] - $y) < $pitch / 2} {
                set crowded 1
                break
            }
        }
        if {!$crowded} {
            lappend points $point
        }
    }

    # Groups are numbered grid first, then strips and channels, each from south to north and west to
    # east
    set ordered {}
    foreach region {grid strip channel} {
        set these [lsearch -all -inline -index 0 $points $region]
        lappend ordered {*}[lsort -integer -index 2 [lsort -integer -index 1 $these]]
    }
    set digits [expr {max(2, [string length [llength $ordered]])}]
    set groups {}
    set number 0
    foreach point $ordered {
        lassign $point region x y
        incr number
        lappend groups [list [format "g%0*d" $digits $number] $region \
            [format %.3f [spares::um $x]] [format %.3f [spares::um $y]]]
    }
    return $groups
}

# Spare mix: role, master, count and every, one role a line
proc spares::read_mix {} {
    variable mix_file
    set channel [open $mix_file]
    set mix {}
    foreach line [split [read $channel] \n] {
        if {[string trim $line] eq "" || [string match #* $line] || [string match role* $line]} {
            continue
        }
        lassign [split $line \t] role master count every
        if {[[ord::get_db] findMaster $master] eq "NULL" || ![string is integer -strict $count] \
                || ![string is integer -strict $every]} {
            close $channel
            error "spare: bad line in $mix_file: $line"
        }
        lappend mix [list $role $master $count $every]
    }
    close $channel
    if {[lsearch -index 0 $mix tielo] < 0} {
        error "spare: $mix_file has no tielo role"
    }
    return $mix
}

# Free sites
# Every placed cell other than fill takes its sites, and so do halos and hard blockages. Clock-tree
# cells are the drivers of clock nets (tree buffers, clock gates and the SRAM clock buffers), and
# each takes its clearance around it as well. Fill is kept by row for removal under a spare.
proc spares::free_sites {block} {
    variable clock_clearance
    variable gaps
    variable rows_at
    variable levels
    variable fillers_at
    variable row_height
    variable site_width
    array unset gaps
    set rows_at [dict create]
    set fillers_at [dict create]

    set rows [$block getRows]
    set row_height [[[lindex $rows 0] getSite] getHeight]
    set site_width [[[lindex $rows 0] getSite] getWidth]
    foreach row $rows {
        dict lappend rows_at [[$row getBBox] yMin] $row
        set blocked($row) {}
    }
    set levels [lsort -integer [dict keys $rows_at]]
    variable origin [lindex $levels 0]

    set clock_cells [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} {
                dict set clock_cells [$iterm getInst] 1
            }
        }
    }

    set macros [macros $block]
    set halo [halo $block $macros]
    set clearance [dbu $clock_clearance]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![$inst isPlaced]} {
            continue
        }
        set box [box_of $inst]
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
            lassign $box x1 y1 x2 y2
            dict lappend fillers_at $y1 [list $x1 $x2 $inst]
            continue
        }
        lappend boxes $box
        if {[dict exists $clock_cells $inst]} {
            lassign $box x1 y1 x2 y2
            lappend boxes [list [expr {$x1 - $clearance}] [expr {$y1 - $row_height}] \
                [expr {$x2 + $clearance}] [expr {$y2 + $row_height}]]
        }
        if {[[$inst getMaster] isBlock]} {
            lappend boxes [grow $box $halo]
        }
    }
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft]} {
            lappend boxes [box_of $blockage]
        }
    }
    foreach box $boxes {
        lassign $box x1 y1 x2 y2
        for {set y [level_below $y1]} {$y < $y2} {incr y $row_height} {
            if {![dict exists $rows_at $y]} {
                continue
            }
            foreach row [dict get $rows_at $y] {
                set row_box [$row getBBox]
                if {$x1 < [$row_box xMax] && $x2 > [$row_box xMin]} {
                    lappend blocked($row) [list $x1 $x2]
                }
            }
        }
    }

    # Gaps between the blocked spans, on the site grid
    set free 0
    foreach row $rows {
        set row_box [$row getBBox]
        set left [$row_box xMin]
        set spans [lsort -integer -index 0 $blocked($row)]
        lappend spans [list [$row_box xMax] [$row_box xMax]]
        set gaps($row) {}
        foreach span $spans {
            lassign $span low high
            set first [expr {[$row_box xMin] + (($left - [$row_box xMin] + $site_width - 1) / $site_width) * $site_width}]
            set last [expr {[$row_box xMin] + (($low - [$row_box xMin]) / $site_width) * $site_width}]
            if {$last - $first >= $site_width} {
                lappend gaps($row) [list $first $last]
                incr free [expr {$last - $first}]
            }
            set left [expr {max($left, $high)}]
        }
    }
    puts [format "spare: %d clock-tree cells, halo %.3f um, %.0f um of free row" [dict size $clock_cells] \
        [um $halo] [um $free]]
}

proc spares::grow {box margin} {
    lassign $box x1 y1 x2 y2
    list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]
}

proc spares::level_below {y} {
    variable origin
    variable row_height
    expr {$origin + (($y - $origin) / $row_height) * $row_height}
}

# The free place nearest a point for a cell of this width, searched row by row outwards from the
# point until no nearer row is left, and between left and right where they are given
proc spares::nearest_place {px py width {left -Inf} {right Inf}} {
    variable gaps
    variable rows_at
    variable levels
    variable row_height
    variable site_width
    set start [lsearch -integer -sorted -bisect $levels [level_below $py]]
    set start [expr {max($start, 0)}]
    set best {}
    set best_cost Inf
    for {set d 0} {1} {incr d} {
        set searched 0
        foreach index [lsort -unique -integer [list [expr {$start - $d}] [expr {$start + $d + 1}]]] {
            if {$index < 0 || $index >= [llength $levels]} {
                continue
            }
            set y [lindex $levels $index]
            set dy [expr {abs($y + $row_height / 2 - $py)}]
            if {$dy >= $best_cost} {
                continue
            }
            set searched 1
            foreach row [dict get $rows_at $y] {
                set i 0
                foreach gap $gaps($row) {
                    lassign $gap low high
                    set first [expr {$low >= $left ? $low : $low + (($left - $low + $site_width - 1) / $site_width) * $site_width}]
                    if {min($high, $right) - $first >= $width} {
                        set x [expr {min(max($px - $width / 2, $first), min($high, $right) - $width)}]
                        set x [expr {$first + (($x - $first) / $site_width) * $site_width}]
                        set cost [expr {abs($x + $width / 2 - $px) + $dy}]
                        if {$cost < $best_cost} {
                            set best_cost $cost
                            set best [list $row $i $x $y]
                        }
                    }
                    incr i
                }
            }
        }
        if {!$searched} {
            break
        }
    }
    return $best
}

# Free row within a square around a point
proc spares::room {px py half} {
    variable gaps
    variable rows_at
    variable levels
    variable row_height
    set room 0
    foreach y $levels {
        if {abs($y + $row_height / 2 - $py) > $half} {
            continue
        }
        foreach row [dict get $rows_at $y] {
            foreach gap $gaps($row) {
                lassign $gap low high
                set room [expr {$room + max(0, min($high, $px + $half) - max($low, $px - $half))}]
            }
        }
    }
    return $room
}

# Takes the sites of a place and removes the fill under it
proc spares::take {place width} {
    variable gaps
    variable fillers_at
    lassign $place row i x y
    lassign [lindex $gaps($row) $i] low high
    set pieces {}
    if {$x > $low} {
        lappend pieces [list $low $x]
    }
    if {$high > $x + $width} {
        lappend pieces [list [expr {$x + $width}] $high]
    }
    set gaps($row) [lreplace $gaps($row) $i $i {*}$pieces]

    if {![dict exists $fillers_at $y]} {
        return
    }
    set kept {}
    foreach filler [dict get $fillers_at $y] {
        lassign $filler x1 x2 inst
        if {$x1 < $x + $width && $x2 > $x} {
            odb::dbInst_destroy $inst
        } else {
            lappend kept $filler
        }
    }
    dict set fillers_at $y $kept
}

# Places each group's cells in the free sites nearest its point, widest first, fixed and tied to the
# group's TIELO. Returns each group as a dictionary.
proc place_spare_groups {points} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set mix [spares::read_mix]
    spares::free_sites $block

    # A strip or channel group stays within its region's width, since the nearest free sites across
    # a macro leave the group in two halves.
    set macros [spares::macros $block]
    set halo [spares::halo $block $macros]
    set regions [concat [spares::strips $block $macros $halo] [spares::channels $macros $halo]]

    # Groups with the least free row within half a pitch of their point go first, so that one in a
    # full channel is not pushed away by its neighbour's cells.
    set half [spares::dbu [expr {$spares::grid_pitch / 2}]]
    set order {}
    foreach point $points {
        lassign $point name region x_um y_um
        lappend order [list [spares::room [spares::dbu $x_um] [spares::dbu $y_um] $half] $point]
    }
    set points [lmap entry [lsort -integer -index 0 $order] {lindex $entry 1}]

    set groups {}
    foreach point $points {
        lassign $point name region x_um y_um
        set number [scan [string range $name 1 end] %d]
        set px [spares::dbu $x_um]
        set py [spares::dbu $y_um]
        set left -Inf
        set right Inf
        if {$region ne "grid"} {
            foreach box $regions {
                if {[spares::inside $px $py $box]} {
                    lassign $box left y1 right y2
                }
            }
        }

        set cells {}
        foreach entry $mix {
            lassign $entry role master_name count every
            if {($number - 1) % $every != 0} {
                continue
            }
            set master [$db findMaster $master_name]
            for {set i 0} {$i < $count} {incr i} {
                set suffix [expr {$count > 1 ? $i : ""}]
                lappend cells [list spare_${name}_$role$suffix $role $master [$master getWidth]]
            }
        }
        set cells [lsort -integer -decreasing -index 3 $cells]

        set net_name spare_${name}_low
        if {[$block findNet $net_name] ne "NULL"} {
            error "spare: net $net_name is in the layout already"
        }
        set low [odb::dbNet_create $block $net_name]
        set placed {}
        set span 0
        set box {Inf Inf -Inf -Inf}
        foreach cell $cells {
            lassign $cell inst_name role master width
            if {[$block findInst $inst_name] ne "NULL"} {
                error "spare: $inst_name is in the layout already"
            }
            set place [spares::nearest_place $px $py $width $left $right]
            if {$place eq {}} {
                error "spare: group $name is incomplete, no free site for $inst_name"
            }
            spares::take $place $width
            lassign $place row i x y
            set inst [odb::dbInst_create $block $master $inst_name]
            $inst setOrient [$row getOrient]
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            foreach iterm [$inst getITerms] {
                if {[$iterm getSigType] in {POWER GROUND}} {
                    continue
                }
                if {$role eq "tielo" && [$iterm getIoType] eq "OUTPUT"} {
                    $iterm connect $low
                } elseif {[$iterm getIoType] eq "INPUT"} {
                    $iterm connect $low
                }
            }
            lassign [spares::box_of $inst] x1 y1 x2 y2
            set span [expr {max($span, abs(($x1 + $x2) / 2 - $px) + abs(($y1 + $y2) / 2 - $py))}]
            set box [list [expr {min([lindex $box 0], $x1)}] [expr {min([lindex $box 1], $y1)}] \
                [expr {max([lindex $box 2], $x2)}] [expr {max([lindex $box 3], $y2)}]]
            lappend placed [list $role $inst_name [$master getName]]
        }
        if {[llength [[$block findNet $net_name] getITerms]] < 2} {
            error "spare: group $name has nothing on its tie net"
        }

        lassign $box x1 y1 x2 y2
        set centre [list [spares::um [expr {($x1 + $x2) / 2}]] [spares::um [expr {($y1 + $y2) / 2}]]]
        puts [format "spare: %s %s %s %s cells=%d span_um=%.2f" $name $region $x_um $y_um [llength $placed] \
            [spares::um $span]]
        lappend groups [dict create name $name region $region x $x_um y $y_um cells $placed \
            span [spares::um $span] centre $centre]
    }
    return [lsort -index 1 $groups]
}
