# Scan chains stitched in placement order, with lockup latches between the clocks
source flow/common.tcl
open_stage place/rlm_placed

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 16
set column_width 4.0
set macro_halo 2.0
set arm_strip 8.0
set hop_limit 30.0
set latch_master [$db findMaster DLLx1_ASAP7_75t_L]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]

proc center {inst} {
    set box [$inst getBBox]
    return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc distance {from to} {
    return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

# Clock port behind a clock pin, through clock gates and buffers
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
        if {[string match BUF* $master]} {
            return [clock_root [[$inst findITerm A] getNet]]
        }
    }
    return ""
}

# Driver pin of a net, or NULL
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Scan flops and their clocks
# The TAP keeps plain flops and so never appears here. Spare flops have their clock pin tied low
# and stay off the chains.
set flops {}
set spares 0
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    set name [$inst getName]
    if {[string match spare_* $name]} {
        incr spares
        continue
    }
    set clock [clock_root [[$inst findITerm CLK] getNet]]
    if {$clock ni {clk ring_clk}} {
        error "$name: clock pin not reached from clk or ring_clk"
    }
    set place($name) [center $inst]
    set domain($name) $clock
    lappend flops $name
}
puts "stitch: [llength $flops] scan flops, $spares spare flops left off the chains"

# Columns
# Column edges follow the macro halos and the inner corner, so that a column never runs half
# under a macro, and each stretch between edges holds an even number of columns. The serpentine
# then leaves a pin channel at the end where it came in.
lassign [inner_corner [$block getDieAreaPolygon]] corner_x corner_y
set die_right [ord::dbu_to_microns [[$block getDieArea] xMax]]
set edges [list 0.0 $corner_x $die_right]
set arm_floor $corner_y
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        set box [$inst getBBox]
        lappend edges [expr {[ord::dbu_to_microns [$box xMin]] - $macro_halo}]
        lappend edges [expr {[ord::dbu_to_microns [$box xMax]] + $macro_halo}]
        if {[ord::dbu_to_microns [$box yMax]] > $corner_y} {
            set arm_floor [expr {min($arm_floor, [ord::dbu_to_microns [$box yMin]] - $macro_halo - $arm_strip)}]
        }
    }
}
set bounds {0.0}
foreach edge [lsort -real $edges] {
    if {$edge > [lindex $bounds end] + $column_width && $edge < $die_right - $column_width} {
        lappend bounds $edge
    }
}
lappend bounds $die_right
set column_left {}
foreach left [lrange $bounds 0 end-1] right [lrange $bounds 1 end] {
    set count [expr {max(2, 2 * round(($right - $left) / (2 * $column_width)))}]
    for {set i 0} {$i < $count} {incr i} {
        lappend column_left [expr {$left + ($right - $left) * $i / $count}]
    }
}

puts [format "stitch: %d columns, the arm's from %.2f um up" [llength $column_left] $arm_floor]

# Serpentine over the columns of one clock. The arm's columns end a strip below its macros and
# are visited from east to west, then the band's from west to east, so the path passes from the
# arm to the band once, at the west edge. A column that ran the whole height beside the inner
# corner would jump from the arm over the factored covariance macro, which reaches west of the
# corner. The direction of each column is chosen by dynamic programming for the shortest hops
# between columns.
proc serpentine {names} {
    global place column_left corner_x arm_floor
    set columns [dict create]
    foreach name $names {
        lassign $place($name) x y
        set column 0
        while {$column + 1 < [llength $column_left] && [lindex $column_left [expr {$column + 1}]] <= $x} {
            incr column
        }
        set key [expr {$x < $corner_x && $y > $arm_floor ? -1 - $column : $column}]
        dict lappend columns $key [list $y $name]
    }
    set upward {}
    foreach column [lsort -integer [dict keys $columns]] {
        lappend upward [lmap entry [lsort -real -index 0 [dict get $columns $column]] {lindex $entry 1}]
    }

    set cost {{0.0 0.0}}
    set choice {}
    for {set i 1} {$i < [llength $upward]} {incr i} {
        set previous [lindex $upward [expr {$i - 1}]]
        set current [lindex $upward $i]
        set ends [list [lindex $previous end] [lindex $previous 0]]
        set starts [list [lindex $current 0] [lindex $current end]]
        set row {}
        set picks {}
        foreach start $starts {
            set up [expr {[lindex $cost end 0] + [distance $place([lindex $ends 0]) $place($start)]}]
            set down [expr {[lindex $cost end 1] + [distance $place([lindex $ends 1]) $place($start)]}]
            lappend row [expr {min($up, $down)}]
            lappend picks [expr {$up <= $down ? 0 : 1}]
        }
        lappend cost $row
        lappend choice $picks
    }
    set direction [expr {[lindex $cost end 0] <= [lindex $cost end 1] ? 0 : 1}]
    set directions [list $direction]
    for {set i [expr {[llength $choice] - 1}]} {$i >= 0} {incr i -1} {
        set direction [lindex $choice $i $direction]
        set directions [linsert $directions 0 $direction]
    }
    set order {}
    foreach column $upward direction $directions {
        lappend order {*}[expr {$direction ? [lreverse $column] : $column}]
    }
    return $order
}

# Path through the L
# The ring_clk flops sit together in the south-west. They are ordered on their own and spliced
# into the clk path where the detour is shortest, so that the path changes clock only twice. The
# run must lie inside one chain: a chain that ended on a ring_clk flop would drive its scan_out,
# which capture times against clk, from ring_clk.
set clk_path [serpentine [lmap name $flops {expr {$domain($name) eq "clk" ? $name : [continue]}}]]
set ring_path [serpentine [lmap name $flops {expr {$domain($name) eq "ring_clk" ? $name : [continue]}}]]
set total [llength $flops]

proc chain_of {position} {
    global total chain_count
    set long [expr {$total % $chain_count}]
    set length [expr {$total / $chain_count}]
    if {$position < $long * ($length + 1)} {
        return [expr {$position / ($length + 1)}]
    }
    expr {$long + ($position - $long * ($length + 1)) / $length}
}

proc inside_one_chain {first last} {
    expr {[chain_of $first] == [chain_of $last]}
}

set best {}
set ring_length [llength $ring_path]
foreach run [list $ring_path [lreverse $ring_path]] {
    set first $place([lindex $run 0])
    set last $place([lindex $run end])
    for {set i 0} {$i + 1 < [llength $clk_path]} {incr i} {
        if {![inside_one_chain [expr {$i + 1}] [expr {$i + $ring_length}]]} {
            continue
        }
        set here $place([lindex $clk_path $i])
        set next $place([lindex $clk_path [expr {$i + 1}]])
        set detour [expr {[distance $here $first] + [distance $last $next] - [distance $here $next]}]
        if {$best eq {} || $detour < [lindex $best 0]} {
            set best [list $detour $i $run]
        }
    }
}
if {$best eq {}} {
    error "no place in the clk path keeps the $ring_length ring_clk flops inside one chain"
}
lassign $best detour splice run
set path [concat [lrange $clk_path 0 $splice] $run [lrange $clk_path [expr {$splice + 1}] end]]
set ring_first [expr {$splice + 1}]
set ring_last [expr {$splice + $ring_length}]

# Long hops
# A column that holds only a few flops of one clock leaves a gap inside the serpentine, as where
# three ring_clk flops at the ring ports lie 33 um below the register file in a column of their
# own. Each hop over the limit is taken out by the 2-opt move that reverses the stretch between it
# and another edge of the path. Of the moves that keep the path as long or shorter, with no more
# clock changes and no more passes between the arm and the band, the one whose longer new hop is
# shortest is taken, if that hop is shorter than the old one.
proc side {name} {
    global place corner_x arm_floor
    lassign $place($name) x y
    expr {$x < $corner_x && $y > $arm_floor}
}

proc changes {first second} {
    global domain
    list [expr {$domain($first) ne $domain($second)}] [expr {[side $first] != [side $second]}]
}

set moves 0
for {set pass 0} {$pass < 4} {incr pass} {
    set moved 0
    for {set i 0} {$i + 1 < [llength $path]} {incr i} {
        set a [lindex $path $i]
        set b [lindex $path [expr {$i + 1}]]
        set hop [distance $place($a) $place($b)]
        if {$hop <= $hop_limit} {
            continue
        }
        set best {}
        for {set j 0} {$j + 1 < [llength $path]} {incr j} {
            if {abs($j - $i) <= 1} {
                continue
            }
            set c [lindex $path $j]
            set d [lindex $path [expr {$j + 1}]]
            set first [distance $place($a) $place($c)]
            set second [distance $place($b) $place($d)]
            set longer [expr {max($first, $second)}]
            if {$longer >= $hop || $first + $second > $hop + [distance $place($c) $place($d)]} {
                continue
            }
            set before [lmap old [changes $a $b] other [changes $c $d] {expr {$old + $other}}]
            set after [lmap new [changes $a $c] other [changes $b $d] {expr {$new + $other}}]
            if {[lindex $after 0] > [lindex $before 0] || [lindex $after 1] > [lindex $before 1]} {
                continue
            }
            set low [expr {min($i, $j) + 1}]
            set high [expr {max($i, $j)}]
            if {$ring_first >= $low && $ring_last <= $high
                    && ![inside_one_chain [expr {$low + $high - $ring_last}] [expr {$low + $high - $ring_first}]]} {
                continue
            }
            if {$best eq {} || $longer < [lindex $best 0]} {
                set best [list $longer $j]
            }
        }
        if {$best eq {}} {
            continue
        }
        set j [lindex $best 1]
        set low [expr {min($i, $j) + 1}]
        set high [expr {max($i, $j)}]
        set path [concat [lrange $path 0 [expr {$low - 1}]] [lreverse [lrange $path $low $high]] \
            [lrange $path [expr {$high + 1}] end]]
        if {$ring_first >= $low && $ring_last <= $high} {
            lassign [list [expr {$low + $high - $ring_last}] [expr {$low + $high - $ring_first}]] ring_first ring_last
        }
        puts [string map {\\ ""} [format "stitch: %.1f um hop from %s to %s taken out, %.1f um at most in its place" \
            $hop $a $b [lindex $best 0]]]
        incr moved
    }
    incr moves $moved
    if {!$moved} {
        break
    }
}

# Chains
# The first chains take one flop more where the count does not divide by 16.
set chains {}
set start 0
if {[llength $path] != $total} {
    error "the path holds [llength $path] flops, not $total"
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set length [expr {$total / $chain_count + ($chain < $total % $chain_count ? 1 : 0)}]
    lappend chains [lrange $path $start [expr {$start + $length - 1}]]
    incr start $length
}

# A chain that ended on a synchronizer's first stage would put that flop on a port in every
# mode, so such a flop trades places with the nearest flop before it that is not one.
proc first_stage {name} {
    return [regexp {_sync\.stage1(\\?\[\d+\\?\])?\$} $name]
}
set chains [lmap chain $chains {
    set last [expr {[llength $chain] - 1}]
    if {[first_stage [lindex $chain $last]]} {
        set other [expr {$last - 1}]
        while {[first_stage [lindex $chain $other]]} {
            incr other -1
        }
        set moved [lindex $chain $other]
        lset chain $other [lindex $chain $last]
        lset chain $last $moved
    }
    set chain
}]

# Stitching
# SDFHx1 has only QN, so each flop inverts the shifted bit. A lockup latch follows a flop whose
# clock differs from the next one's. The latch is clocked by the launching flop's own clock pin
# net. DLLx1 is transparent while that clock is low, so it holds the bit through the high phase
# and hands it on half a period late, which covers the skew between the two trees.
set lockups 0
set rows {}
set handoff [open $build/place/scan_chains.txt w]
puts $handoff "# chain position instance clock lockup parity"
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set names [lindex $chains $chain]

    # Port buffer at scan_in
    set port [$block findBTerm "scan_in\[$chain\]"]
    set port_box [[lindex [$port getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$chain]
    $buffer setLocation [expr {max([$port_box xMin], [$core xMin])}] [expr {max([$port_box yMin], [$core yMin])}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect [$port getNet]
    set feed [odb::dbNet_create $block scan_in_buffered_$chain]
    [$buffer findITerm Y] connect $feed

    set previous ""
    set position 0
    foreach name $names {
        set inst [$block findInst $name]
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        set lockup no
        if {$previous ne "" && $domain($previous) ne $domain($name)} {
            set launch [$block findInst $previous]
            set latch [odb::dbInst_create $block $latch_master scan_lockup_${chain}_$position]
            set middle_x [expr {([lindex $place($previous) 0] + [lindex $place($name) 0]) / 2}]
            set middle_y [expr {([lindex $place($previous) 1] + [lindex $place($name) 1]) / 2}]
            $latch setLocation [ord::microns_to_dbu $middle_x] [ord::microns_to_dbu $middle_y]
            $latch setPlacementStatus PLACED
            [$latch findITerm D] connect $feed
            [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
            set feed [odb::dbNet_create $block scan_lockup_${chain}_${position}_q]
            [$latch findITerm Q] connect $feed
            set lockup yes
            incr lockups
        }
        $scan_input connect $feed
        set feed [[$inst findITerm QN] getNet]

        # The lockup column of the hand-off marks the flop that the latch follows.
        if {$lockup} {
            set row [lindex $rows end]
            lset row 4 yes
            lset rows end $row
        }
        lappend rows [list $chain $position $name $domain($name) no [expr {($position + 1) % 2}]]
        set previous $name
        incr position
    }
    foreach row $rows {
        puts $handoff [string map {\\ ""} [join $row " "]]
    }
    set rows {}

    # Port buffer at scan_out
    # The RTL ties scan_out low, so the buffer that placement put at the port is taken off its
    # tie cell, and a tie cell left without loads goes with it.
    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set driver [driver_of $port_net]
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set buffer [$driver getInst]
        set tie_net [[$buffer findITerm A] getNet]
        [$buffer findITerm A] disconnect
    } else {
        set tie_net $port_net
        if {$driver ne "NULL"} {
            $driver disconnect
        }
        set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
        set port_box [[lindex [[$block findBTerm "scan_out\[$chain\]"] getBPins] 0] getBBox]
        $buffer setLocation [expr {max([$port_box xMin], [$core xMin])}] [expr {max([$port_box yMin], [$core yMin])}]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm Y] connect $port_net
    }
    [$buffer findITerm A] connect $feed
    if {$tie_net ne "NULL" && $tie_net ne $port_net} {
        set tie [driver_of $tie_net]
        if {[llength [$tie_net getITerms]] == 1 && $tie ne "NULL" && [string match TIE* [[[$tie getInst] getMaster] getName]]} {
            odb::dbInst_destroy [$tie getInst]
            odb::dbNet_destroy $tie_net
        }
    }
}
close $handoff

# Supplies and legal places for the new cells
global_connect
detailed_placement
check_placement

# Hops
# A hop is measured from flop to flop after legalization, a lockup latch on the way included.
set report [open $build/place/scan_hops.txt w]
puts $report "# chain position from to length_um, hops over $hop_limit um"
set longest 0.0
set wire 0.0
set long_hops 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set names [lindex $chains $chain]
    for {set position 1} {$position < [llength $names]} {incr position} {
        set from [lindex $names [expr {$position - 1}]]
        set to [lindex $names $position]
        set length [distance [center [$block findInst $from]] [center [$block findInst $to]]]
        set wire [expr {$wire + $length}]
        set longest [expr {max($longest, $length)}]
        if {$length > $hop_limit} {
            puts $report [string map {\\ ""} [format "%d %d %s %s %.1f" $chain $position $from $to $length]]
            incr long_hops
        }
    }
}
close $report
set lengths [lmap chain $chains {llength $chain}]
puts "stitch: chain lengths $lengths"
puts [format "stitch: %d lockup latches, %d hops over %.0f um, longest %.1f um, %.0f um from flop to flop" \
    $lockups $long_hops $hop_limit $longest $wire]

run_hook stitch
save_stage place/rlm_stitched
write_verilog $build/place/rlm_stitched.v
