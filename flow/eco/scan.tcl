# ECO stage 3: the new flops stitched into the scan chains, the chains balanced again
#
# The 16 chains were cut from one path through the block, so the end of a chain and the start of
# the next are neighbours. Each new flop goes between two flops of its own clock in a chain, where
# it lengthens the chain least, so that no lockup latch is added or lost. To keep the chains within
# one flop of each other, flops then pass across the boundaries between chains: a boundary whose
# two ends are near moves as a whole, and elsewhere single flops pass to the best place in the next
# chain. Only hops that differ from the placed chains are rewired, each from where the element's
# old hop ended, and cells of the old hops that the rewiring leaves without loads go (cells that
# drove nothing in the start layout stay). Stage 1 already took the removed
# flops out of their chains.
source flow/common.tcl
open_stage eco/2_place

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 16
set hop_limit 30.0
set fillers {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set latch_master [$db findMaster DLLx1_ASAP7_75t_L]

# Buffers and inverters that drive nothing in the start layout stay as they are: they are start
# cells that the change does not touch, and the frozen placement counts a removed one.
array set dead_at_start {}
foreach inst [$block getInsts] {
    set output [$inst findITerm Y]
    if {$output eq "NULL"} {
        continue
    }
    set net [$output getNet]
    if {$net eq "NULL" || ([llength [$net getITerms]] <= 1 && [llength [$net getBTerms]] == 0)} {
        set dead_at_start([$inst getName]) 1
    }
}

proc center {name} {
    set box [[[ord::get_db_block] findInst $name] getBBox]
    return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc distance {from to} {
    return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

proc plain {name} {
    return [string map {\\ ""} $name]
}

# Clock port behind a clock pin, through clock gates, buffers and inverters
proc clock_root {net} {
    foreach term [$net getBTerms] {
        if {[$term getIoType] eq "INPUT"} {
            return [$term getName]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            return [clock_root [[$inst findITerm CLK] getNet]]
        }
        if {[regexp {^(BUF|HB|INV)} $master]} {
            return [clock_root [[$inst findITerm A] getNet]]
        }
    }
    return ""
}

# Scan elements fed by a net: SI of flops, D of lockup latches and scan_out, through buffers and
# inverters, whose cells are gathered in the array passed by name
proc scan_loads {net cells_name} {
    upvar $cells_name cells
    set found {}
    foreach term [$net getBTerms] {
        if {[string match scan_out* [$term getName]]} {
            lappend found [list port [$term getName] {}]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDF* $master] && $pin eq "SI"} {
            lappend found [list flop [$inst getName] $iterm]
        } elseif {[string match DLL* $master] && $pin eq "D"} {
            lappend found [list latch [$inst getName] $iterm]
        } elseif {[regexp {^(BUF|HB|INV)} $master] && $pin eq "A"} {
            lappend cells([$inst getName]) 1
            set output [$inst findITerm Y]
            if {[$output getNet] ne "NULL"} {
                lappend found {*}[scan_loads [$output getNet] cells]
            }
        }
    }
    return $found
}

# Chains as wired, element by element from scan_in to scan_out
proc trace_chains {cells_name} {
    global chain_count
    upvar $cells_name cells
    set block [ord::get_db_block]
    set chains {}
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set elements {}
        while {1} {
            set loads [scan_loads $net cells]
            if {[llength $loads] != 1} {
                error "chain $chain: [llength $loads] scan loads after [lindex $elements end]"
            }
            lassign [lindex $loads 0] kind name
            if {$kind eq "port"} {
                if {$name ne "scan_out\[$chain\]"} {
                    error "chain $chain ends at $name"
                }
                break
            }
            lappend elements [list $kind $name]
            set inst [$block findInst $name]
            set net [[$inst findITerm [expr {$kind eq "flop" ? "QN" : "Q"}]] getNet]
        }
        lappend chains $elements
    }
    return $chains
}
array set path_cells {}
set chains [trace_chains path_cells]

# Flops, their clocks and places
set path {}
foreach elements $chains {
    foreach element $elements {
        lassign $element kind name
        if {$kind eq "flop"} {
            lappend path $name
        } else {
            set latches($name) 1
        }
    }
}
set new_flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match SDF* $master]} {
        continue
    }
    set name [$inst getName]
    set domain($name) [clock_root [[$inst findITerm CLK] getNet]]
    if {$domain($name) ni {clk ring_clk}} {
        error "$name: clock pin not reached from clk or ring_clk"
    }
    set place($name) [center $name]
    set scan_input [[$inst findITerm SI] getNet]
    if {$scan_input ne "NULL" && $scan_input eq [[$inst findITerm QN] getNet]} {
        lappend new_flops $name
    }
}
set start_flops [llength $path]
if {$start_flops + [llength $new_flops] != [array size domain]} {
    error "[expr {[array size domain] - $start_flops - [llength $new_flops]}] scan flops are in no chain and not new"
}

# Start order against the start chain file
# The placed chains must be the start's chains less the removed flops, which stage 1 joined.
set start_order {}
set start_file [open $::env(ECO_START_CHAINS)]
while {[gets $start_file line] >= 0} {
    if {[string match #* $line]} {
        continue
    }
    set name [lindex [split $line " "] 2]
    if {[$block findInst [string map {\[ \\\[ \] \\\]} $name]] ne "NULL"} {
        lappend start_order $name
    }
}
close $start_file
if {$start_order ne [lmap name $path {plain $name}]} {
    error "the placed chains differ from the start chain file less the removed flops"
}
puts "eco: [llength $path] start flops in their chains, [llength $new_flops] new flops to stitch"

# Flops of each chain
set flop_chains [lmap elements $chains {lmap element $elements {
    expr {[lindex $element 0] eq "flop" ? [lindex $element 1] : [continue]}}}]

# Insertion
# Between two flops of its own clock in one chain, where the detour is shortest, with both hops
# within the limit where any such place exists. New flops go in one at a time, so that they can
# follow each other.
foreach name $new_flops {
    set best {}
    set best_within {}
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set flops [lindex $flop_chains $chain]
        for {set i 0} {$i + 1 < [llength $flops]} {incr i} {
            set before [lindex $flops $i]
            set after [lindex $flops [expr {$i + 1}]]
            if {$domain($before) ne $domain($name) || $domain($after) ne $domain($name)} {
                continue
            }
            set first [distance $place($before) $place($name)]
            set second [distance $place($name) $place($after)]
            set detour [expr {$first + $second - [distance $place($before) $place($after)]}]
            if {$best eq {} || $detour < [lindex $best 0]} {
                set best [list $detour $chain $i]
            }
            if {max($first, $second) <= $hop_limit && ($best_within eq {} || $detour < [lindex $best_within 0])} {
                set best_within [list $detour $chain $i]
            }
        }
    }
    if {$best_within ne {}} {
        set best $best_within
    }
    lassign $best detour chain i
    set flops [lindex $flop_chains $chain]
    lset flop_chains $chain [linsert $flops [expr {$i + 1}] $name]
    puts [format "eco: %s into chain %d after %s, %.1f um longer" [plain $name] $chain [plain [lindex $flops $i]] $detour]
}

# Lengths
# Chains take the length total/16 or one more. Flops then pass from chain to chain across each
# boundary, and the lengths are chosen, by dynamic programming over the chains, so that the
# fewest flops pass.
set total [llength [concat {*}$flop_chains]]
set short [expr {$total / $chain_count}]
set long_count [expr {$total % $chain_count}]
set cost [dict create 0 {0 {}}]
set prefix 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    incr prefix [llength [lindex $flop_chains $chain]]
    set next [dict create]
    dict for {longs choice} $cost {
        lassign $choice sum lengths
        foreach extra {0 1} {
            set used [expr {$longs + $extra}]
            if {$used > $long_count} {
                continue
            }
            set flow [expr {($chain + 1) * $short + $used - $prefix}]
            set candidate [list [expr {$sum + abs($flow)}] [concat $lengths [expr {$short + $extra}]]]
            if {![dict exists $next $used] || [lindex $candidate 0] < [lindex [dict get $next $used] 0]} {
                dict set next $used $candidate
            }
        }
    }
    set cost $next
}
lassign [dict get $cost $long_count] passes lengths

# Passing
# Where the two ends of a boundary lie within the hop limit, the boundary itself moves. Elsewhere
# each flop that passes is the one whose removal and insertion add the least path, with each new
# hop within the limit and both neighbours on its own clock, and it may go anywhere in the other
# chain. Flops of the taking chain are kept in buckets of the hop limit, so that only near places
# are tried.
proc best_pass {giver taker} {
    global domain place hop_limit
    array set buckets {}
    foreach name $taker index [lseq_indices [llength $taker]] {
        lassign $place($name) x y
        lappend buckets([expr {int($x / $hop_limit)}],[expr {int($y / $hop_limit)}]) $index
    }
    set best {}
    set count [llength $giver]
    for {set j 0} {$j < $count} {incr j} {
        set name [lindex $giver $j]
        set previous [expr {$j > 0 ? [lindex $giver [expr {$j - 1}]] : ""}]
        set next [expr {$j + 1 < $count ? [lindex $giver [expr {$j + 1}]] : ""}]
        if {($previous ne "" && $domain($previous) ne $domain($name)) || ($next ne "" && $domain($next) ne $domain($name))} {
            continue
        }
        set removal 0.0
        if {$previous ne ""} {
            set removal [expr {$removal - [distance $place($previous) $place($name)]}]
        }
        if {$next ne ""} {
            set removal [expr {$removal - [distance $place($name) $place($next)]}]
        }
        if {$previous ne "" && $next ne ""} {
            set join [distance $place($previous) $place($next)]
            if {$join > $hop_limit} {
                continue
            }
            set removal [expr {$removal + $join}]
        }
        lassign $place($name) x y
        set column [expr {int($x / $hop_limit)}]
        set row [expr {int($y / $hop_limit)}]
        set tried {}
        foreach dx {-1 0 1} {
            foreach dy {-1 0 1} {
                if {![info exists buckets([expr {$column + $dx}],[expr {$row + $dy}])]} {
                    continue
                }
                foreach index $buckets([expr {$column + $dx}],[expr {$row + $dy}]) {
                    lappend tried $index [expr {$index + 1}]
                }
            }
        }
        foreach slot [lsort -integer -unique $tried] {
            set before [expr {$slot > 0 ? [lindex $taker [expr {$slot - 1}]] : ""}]
            set after [expr {$slot < [llength $taker] ? [lindex $taker $slot] : ""}]
            set insertion 0.0
            set fits 1
            foreach neighbour [list $before $after] {
                if {$neighbour eq ""} {
                    continue
                }
                set hop [distance $place($neighbour) $place($name)]
                if {$domain($neighbour) ne $domain($name) || $hop > $hop_limit} {
                    set fits 0
                }
                set insertion [expr {$insertion + $hop}]
            }
            if {!$fits} {
                continue
            }
            if {$before ne "" && $after ne ""} {
                set insertion [expr {$insertion - [distance $place($before) $place($after)]}]
            }
            set added [expr {$removal + $insertion}]
            if {$best eq {} || $added < [lindex $best 0]} {
                set best [list $added $j $slot]
            }
        }
    }
    return $best
}

proc lseq_indices {count} {
    set indices {}
    for {set i 0} {$i < $count} {incr i} {
        lappend indices $i
    }
    return $indices
}

set target 0
set shifted 0
for {set chain 0} {$chain + 1 < $chain_count} {incr chain} {
    incr target [lindex $lengths $chain]
    set have [llength [concat {*}[lrange $flop_chains 0 $chain]]]
    set flow [expr {$target - $have}]
    set left [lindex $flop_chains $chain]
    set right [lindex $flop_chains [expr {$chain + 1}]]

    # A boundary whose two ends are near moves as a whole: the flops keep their hops
    if {$flow != 0 && [distance $place([lindex $left end]) $place([lindex $right 0])] <= $hop_limit} {
        if {$flow > 0} {
            lset flop_chains $chain [concat $left [lrange $right 0 [expr {$flow - 1}]]]
            lset flop_chains [expr {$chain + 1}] [lrange $right $flow end]
        } else {
            lset flop_chains $chain [lrange $left 0 end-[expr {-$flow}]]
            lset flop_chains [expr {$chain + 1}] [concat [lrange $left end-[expr {-$flow - 1}] end] $right]
        }
        puts "eco: the boundary after chain $chain moves by $flow flops"
        incr shifted [expr {abs($flow)}]
        continue
    }

    # Across one whose ends lie far apart, flop by flop
    while {$flow != 0} {
        if {$flow > 0} {
            set giver [expr {$chain + 1}]
            set taker $chain
            incr flow -1
        } else {
            set giver $chain
            set taker [expr {$chain + 1}]
            incr flow
        }
        set best [best_pass [lindex $flop_chains $giver] [lindex $flop_chains $taker]]
        if {$best eq {}} {
            error "no flop of chain $giver fits into chain $taker within $hop_limit um"
        }
        lassign $best added j slot
        set name [lindex $flop_chains $giver $j]
        lset flop_chains $giver [lreplace [lindex $flop_chains $giver] $j $j]
        lset flop_chains $taker [linsert [lindex $flop_chains $taker] $slot $name]
        puts [format "eco: %s passes from chain %d to chain %d, %.1f um longer" [plain $name] $giver $taker $added]
    }
}
puts "eco: chain lengths [lmap flops $flop_chains {llength $flops}], $passes flops passed, $shifted of them with their boundary"
set new_chains $flop_chains

# A chain that ended on a synchronizer's first stage would put that flop on a port in every mode,
# so such a flop trades places with the nearest flop before it that is not one.
proc first_stage {name} {
    return [regexp {sync[^.]*\.stage1(\\?\[\d+\\?\])?\$} $name]
}
set new_chains [lmap chain $new_chains {
    set last [expr {[llength $chain] - 1}]
    if {[first_stage [lindex $chain $last]]} {
        set other [expr {$last - 1}]
        while {[first_stage [lindex $chain $other]]} {
            incr other -1
        }
        set moved_flop [lindex $chain $other]
        lset chain $other [lindex $chain $last]
        lset chain $last $moved_flop
        puts "eco: [plain $moved_flop] ends its chain in place of a synchronizer's first stage"
    }
    set chain
}]

# Rewiring
# A hop that the placed chains already have keeps its wiring, hold buffers included. A new hop
# starts where the element's old hop ended, after its buffers, so that their hold delay serves the
# new hop too. Only where that end is taken already does a hop go from QN straight to SI. A lockup
# latch goes in where the clock changes.
proc output_net {name} {
    set inst [[ord::get_db_block] findInst $name]
    set pin [expr {[string match DLL* [[$inst getMaster] getName]] ? "Q" : "QN"}]
    return [[$inst findITerm $pin] getNet]
}

proc scan_input {name} {
    set inst [[ord::get_db_block] findInst $name]
    return [$inst findITerm [expr {[string match DLL* [[$inst getMaster] getName]] ? "D" : "SI"}]]
}

# Hops of the placed chains, from element to element, with the ports as "in" and "out"
set old_hops [dict create]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set elements [lindex $chains $chain]
    set previous in$chain
    foreach element $elements {
        dict set old_hops $previous [lindex $element 1]
        set previous [lindex $element 1]
    }
    dict set old_hops $previous out$chain
}

# Whether a net serves scan alone: SI pins, lockup latches and scan_out, through buffers and
# inverters that serve scan alone
proc scan_only {net} {
    foreach term [$net getBTerms] {
        if {![string match scan_out* [$term getName]]} {
            return 0
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {([string match SDF* $master] && $pin eq "SI") || ([string match DLL* $master] && $pin eq "D")} {
            continue
        }
        if {[regexp {^(BUF|HB|INV)} $master] && [scan_only [[$inst findITerm Y] getNet]]} {
            continue
        }
        return 0
    }
    return 1
}

# Chain entry and exit
# A chain enters at the net on its first element's scan input. It leaves through the cells from
# its last element to scan_out, which repair may share with logic: the exit is the input of the
# cell nearest the element that serves scan alone, with an even number of inverters before it.
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set elements [lindex $chains $chain]
    set chain_entry($chain) [[scan_input [lindex $elements 0 1]] getNet]
    set last_net [output_net [lindex $elements end 1]]
    set exit_cells {}
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    while {$net ne $last_net} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]] || [llength $exit_cells] > 16} {
            error "chain $chain: no path of buffers from its last element to scan_out"
        }
        lappend exit_cells $driver
        set net [[$driver findITerm A] getNet]
    }
    set exit_load($chain) ""
    set inverters 0
    for {set i [expr {[llength $exit_cells] - 1}]} {$i >= 0} {incr i -1} {
        set cell [lindex $exit_cells $i]
        if {$inverters % 2 == 0 && [scan_only [[$cell findITerm Y] getNet]]} {
            set exit_load($chain) [$cell findITerm A]
            break
        }
        if {[string match INV* [[$cell getMaster] getName]]} {
            incr inverters
        }
    }
    if {$exit_load($chain) eq ""} {
        error "chain $chain: no cell on the way to scan_out serves scan alone"
    }
}

# Old hop ends
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set tail(in$chain) $chain_entry($chain)
    set elements [lindex $chains $chain]
    foreach element [lrange $elements 0 end-1] successor [lrange $elements 1 end] {
        set tail([lindex $element 1]) [[scan_input [lindex $successor 1]] getNet]
    }
}

proc hop_source {from} {
    global tail from_tail
    if {[info exists tail($from)]} {
        set net $tail($from)
        unset tail($from)
        incr from_tail
        return $net
    }
    return [output_net $from]
}
set from_tail 0

array set touched {}
set rows {}
set lockups 0
set rewired 0
set new_latches {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set names [lindex $new_chains $chain]
    set previous in$chain
    set position 0
    foreach name $names {
        # An existing lockup latch between the same two flops stays
        set latch ""
        set next_of_previous [expr {[dict exists $old_hops $previous] ? [dict get $old_hops $previous] : ""}]
        if {[info exists latches($next_of_previous)] && [dict get $old_hops $next_of_previous] eq $name} {
            set latch $next_of_previous
        }
        if {$previous ne "in$chain" && $domain($previous) ne $domain($name) && $latch eq ""} {
            set latch_name scan_lockup_eco_${chain}_$position
            set inst [odb::dbInst_create $block $latch_master $latch_name]
            lassign $place($previous) x0 y0
            lassign $place($name) x1 y1
            $inst setLocation [ord::microns_to_dbu [expr {($x0 + $x1) / 2}]] [ord::microns_to_dbu [expr {($y0 + $y1) / 2}]]
            [$inst findITerm CLK] connect [[[$block findInst $previous] findITerm CLK] getNet]
            odb::dbNet_create $block ${latch_name}_q
            [$inst findITerm Q] connect [$block findNet ${latch_name}_q]
            set latch $latch_name
            lappend new_latches $inst
            set latches($latch) 1
        }
        if {$previous ne "in$chain" && $domain($previous) eq $domain($name)} {
            set latch ""
        }

        # Hops into the latch and on to the flop
        set hops [expr {$latch eq "" ? [list [list $previous $name]] : [list [list $previous $latch] [list $latch $name]]}]
        foreach hop $hops {
            lassign $hop from to
            if {[dict exists $old_hops $from] && [dict get $old_hops $from] eq $to} {
                continue
            }
            set pin [scan_input $to]
            if {[$pin getNet] ne "NULL"} {
                set touched([[$pin getNet] getName]) 1
            }
            $pin disconnect
            $pin connect [hop_source $from]
            set touched([[$pin getNet] getName]) 1
            incr rewired
        }
        if {$latch ne ""} {
            incr lockups
            set row [lindex $rows end]
            lset row 4 yes
            lset rows end $row
        }
        lappend rows [list $chain $position [plain $name] $domain($name) no [expr {($position + 1) % 2}]]
        set previous $name
        incr position
    }

    # Exit to scan_out
    set last_chain [lsearch -exact [lmap elements $chains {lindex $elements end 1}] $previous]
    if {$last_chain != $chain} {
        set load $exit_load($chain)
        set touched([[$load getNet] getName]) 1
        $load disconnect
        $load connect [hop_source $previous]
        set touched([[$load getNet] getName]) 1
        incr rewired
    }
}

# Cells of the old hops left without loads
set removed_cells {}
set again 1
while {$again} {
    set again 0
    foreach name [concat [array names path_cells] [array names latches]] {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [info exists dead_at_start($name)]} {
            continue
        }
        set output [$inst findITerm [expr {[string match DLL* [[$inst getMaster] getName]] ? "Q" : "Y"}]]
        set net [$output getNet]
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
                set touched([[$iterm getNet] getName]) 1
            }
        }
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
        lappend removed_cells [plain $name]
        set again 1
    }
}
set removed_file [open $build/eco/removed_cells_scan.txt w]
foreach name $removed_cells {
    puts $removed_file $name
}
close $removed_file
puts "eco: $rewired hops rewired ($from_tail after the buffers of an old hop, [expr {$rewired - $from_tail}] from QN),\
    $lockups lockup latches ([llength $new_latches] new), [llength $removed_cells] scan path cells removed,\
    [array size touched] nets touched"

# New latches into free sites, every other cell locked
if {[llength $new_latches] > 0} {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] in $fillers} {
            odb::dbInst_destroy $inst
        }
    }
    set held {}
    foreach inst [$block getInsts] {
        if {[$inst isPlaced] && [lsearch -exact $new_latches $inst] < 0} {
            lappend held [list $inst [$inst getPlacementStatus] [$inst getLocation] [$inst getOrient]]
            $inst setPlacementStatus LOCKED
        }
    }
    foreach inst $new_latches {
        $inst setPlacementStatus PLACED
    }
    detailed_placement
    foreach entry $held {
        lassign $entry inst status location orient
        $inst setPlacementStatus $status
        if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
            error "[$inst getName] moved while the lockup latches were placed"
        }
    }
    filler_placement $fillers
}

# Chains as now wired against the intended order
array set traced_cells {}
set traced [lmap elements [trace_chains traced_cells] {lmap element $elements {
    expr {[lindex $element 0] eq "flop" ? [lindex $element 1] : [continue]}}}]
if {$traced ne $new_chains} {
    error "the rewired chains differ from the intended order"
}

# Chain file
set handoff [open $build/eco/scan_chains.txt w]
puts $handoff "# chain position instance clock lockup parity"
foreach row $rows {
    puts $handoff [join $row " "]
}
close $handoff

# Hops and lengths as placed
set longest 0.0
set wire 0.0
set over 0
set new_over 0
foreach names $new_chains {
    for {set i 1} {$i < [llength $names]} {incr i} {
        set length [distance [center [lindex $names [expr {$i - 1}]]] [center [lindex $names $i]]]
        set longest [expr {max($longest, $length)}]
        set wire [expr {$wire + $length}]
        if {$length > $hop_limit} {
            set from [lindex $names [expr {$i - 1}]]
            set kept [expr {[dict exists $old_hops $from] && [dict get $old_hops $from] eq [lindex $names $i]}]
            if {!$kept} {
                incr new_over
            }
            incr over
            puts [format "eco: hop of %.1f um from %s to %s%s" $length [plain $from] [plain [lindex $names $i]] \
                [expr {$kept ? ", as in the start" : ""}]]
        }
    }
}
puts "eco: chain lengths [lmap names $new_chains {llength $names}]"
puts [format "eco: %d hops over %.0f um (%d new), longest %.1f um, %.0f um from flop to flop" \
    $over $hop_limit $new_over $longest $wire]
if {$new_over > 0} {
    error "$new_over new hops over $hop_limit um"
}

global_connect
check_placement

# Logic check
# Rewiring touches only scan pins, but a buffer at a chain's end can be shared with logic, so the
# stage's netlist is simulated against the new netlist once more before it is saved.
write_verilog -remove_cells $fillers $build/eco/3_scan.v
set libraries {}
foreach vt {LVT RVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        lappend libraries [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*]] 0]
    }
}
foreach macro $sram_masters {
    lappend libraries $platform/lib/NLDM/$macro.lib
}
exec python3 flow/eco/patch.py --verify --netlist $::env(ECO_NETLIST) --start $build/eco/3_scan.v \
    --liberty {*}$libraries >@ stdout 2>@ stderr

save_stage eco/3_scan
