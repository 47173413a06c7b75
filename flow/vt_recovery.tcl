# SLVT recovery after a repair stage, and the SLVT share of each unit

# Units
# A cell belongs to the unit whose instance prefix it starts with, the longest prefix first. Only
# the registers of the covariance unit carry its name, since synthesis flattens it into the
# covariance buffer, and the cells that the layout tool adds (rebuffer, remap, hold) carry none. These
# take the unit of the nearest register or named cell that they drive, so a cell counts for the unit
# whose endpoints it serves, as in the unit slack report.
set vt_slack_units {est_buffer cov_buffer dispatch regfile ring_node tap mbist}

proc vt_unit_prefixes {} {
    set units {}
    for {set lane 0} {$lane < $::env(LANES)} {incr lane} {
        lappend units [list lane$lane "g_lane\[$lane\].u_lane."]
    }
    lappend units {cov_unit u_cov_buffer.u_cov_unit.} {cov_buffer u_cov_buffer.} {est_buffer u_est_buffer.} \
        {dispatch u_dispatch.} {mapping u_mapping.} {eval_filter u_eval_filter.} {regfile u_regfile.} \
        {ring_node u_ring_node.} {tap u_tap.} {mbist u_mbist.} {top u_clk_reset_sync.} {top u_ring_reset_sync.}
    lsort -decreasing -command {apply {{a b} {
        expr {[string length [lindex $a 1]] - [string length [lindex $b 1]]}
    }}} $units
}

proc vt_is_counted {inst} {
    set master [$inst getMaster]
    set name [$master getName]
    expr {![$master isBlock] && ![string match FILLER* $name] && ![string match DECAP* $name]
        && ![string match TAPCELL* $name] && ![string match spare_* [$inst getName]]}
}

# Fills the array named by units_var with the unit of every counted cell
proc vt_classify {units_var} {
    upvar $units_var unit
    set prefixes [vt_unit_prefixes]
    set block [ord::get_db_block]
    set queue {}
    set unknown {}
    foreach inst [$block getInsts] {
        set macro [[$inst getMaster] isBlock]
        if {!$macro && ![vt_is_counted $inst]} {
            continue
        }
        set name [string map {\\ {}} [$inst getName]]
        set owner ""
        foreach entry $prefixes {
            if {[string first [lindex $entry 1] $name] == 0} {
                set owner [lindex $entry 0]
                break
            }
        }
        # Logic of the covariance buffer may be the covariance unit's
        if {$owner eq "cov_buffer" && !$macro && ![[$inst getMaster] isSequential]} {
            set owner ""
            set covariance($inst) 1
        }
        if {$macro} {
            set macro_unit($inst) $owner
            lappend queue $inst
        } elseif {$owner eq ""} {
            lappend unknown $inst
        } else {
            set unit($inst) $owner
            lappend queue $inst
        }
    }

    # Backward from the named cells, one level of logic at a time
    for {set index 0} {$index < [llength $queue]} {incr index} {
        set inst [lindex $queue $index]
        if {[info exists macro_unit($inst)]} {
            set owner $macro_unit($inst)
        } else {
            set owner $unit($inst)
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} {
                continue
            }
            set source [$driver getInst]
            if {[info exists unit($source)] || ![vt_is_counted $source]} {
                continue
            }
            if {[info exists covariance($source)]} {
                set unit($source) [expr {$owner eq "cov_unit" ? "cov_unit" : "cov_buffer"}]
            } else {
                set unit($source) $owner
            }
            lappend queue $source
        }
    }

    # Cells that drive only ports or open nets
    foreach inst $unknown {
        if {![info exists unit($inst)]} {
            set unit($inst) [expr {[info exists covariance($inst)] ? "cov_buffer" : "top"}]
        }
    }
}

# Worst setup and hold slack through a cell, over every scene, in ps. An untimed cell reads as
# far from its limit.
proc vt_slacks {inst} {
    set setup 1e6
    set hold 1e6
    foreach pin [get_pins -quiet [$inst getName]/*] {
        if {[get_property $pin direction] ne "output"} {
            continue
        }
        set value [get_property $pin slack_max]
        if {[string is double -strict $value] && $value < $setup} {
            set setup $value
        }
        set value [get_property $pin slack_min]
        if {[string is double -strict $value] && $value < $hold} {
            set hold $value
        }
    }
    list $setup $hold
}

# Every scene timed in full
proc vt_update_timing {} {
    foreach scene [sta::scenes] {
        sta::worst_slack_scene $scene max
        sta::worst_slack_scene $scene min
    }
}

proc vt_on_clock {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

proc vt_twin {inst} {
    global vt_masters
    set name [[$inst getMaster] getName]
    if {![info exists vt_masters($name)]} {
        set vt_masters($name) NULL
        if {[regsub {_SL$} $name {_L} twin]} {
            set vt_masters($name) [[ord::get_db] findMaster $twin]
        }
    }
    return $vt_masters($name)
}

# Swapped cells beside the worst setup paths of a scene that are under the floor: the loads on
# their nets and the cells up to four levels before each of their gates
proc vt_path_neighbours {scene floor swapped_var} {
    upvar $swapped_var swapped
    set block [ord::get_db_block]
    with_output_to_variable text {
        report_checks -scenes $scene -path_delay max -group_path_count 1 -digits 1
    }
    set found {}
    set path {}
    foreach line [split $text \n] {
        if {[regexp {^\s*(-?[0-9.]+)\s+slack} $line -> slack]} {
            if {$slack < $floor} {
                lappend found {*}$path
            }
            set path {}
            continue
        }
        if {![regexp { [\^v] (\S+)/(\S+) \(\S+\)} $line -> name pin]} {
            continue
        }
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
        if {$inst eq "NULL"} {
            continue
        }
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            foreach load [[$iterm getNet] getITerms] {
                if {[info exists swapped([$load getInst])]} {
                    lappend path [$load getInst]
                }
            }
        }
        set level [list $inst]
        for {set depth 0} {$depth < 4} {incr depth} {
            set next {}
            foreach cell $level {
                if {[[$cell getMaster] isSequential]} {
                    continue
                }
                foreach input [$cell getITerms] {
                    if {[$input getIoType] ne "INPUT" || [$input getNet] eq "NULL"
                            || [[$input getNet] getSigType] ne "SIGNAL"} {
                        continue
                    }
                    set driver [[$input getNet] getFirstOutput]
                    if {$driver eq "NULL"} {
                        continue
                    }
                    set source [$driver getInst]
                    lappend next $source
                    if {[info exists swapped($source)]} {
                        lappend path $source
                    }
                }
            }
            set level [lsort -unique $next]
        }
    }
    lsort -unique $found
}

proc vt_write_units {file units_var before_var} {
    upvar $units_var unit $before_var before
    foreach inst [array names unit] {
        dict incr cells $unit($inst)
        dict incr slvt $unit($inst) 0
        dict incr repaired $unit($inst) 0
        if {[string match *_SL [[$inst getMaster] getName]]} {
            dict incr slvt $unit($inst)
        }
        if {[info exists before($inst)]} {
            dict incr repaired $unit($inst)
        }
    }
    set report [open $file w]
    puts $report [format "%-12s %8s %12s %8s %9s" unit cells slvt_repair slvt share_pct]
    set total_cells 0
    set total_repaired 0
    set total_slvt 0
    foreach name [lsort [dict keys $cells]] {
        set count [dict get $cells $name]
        puts $report [format "%-12s %8d %12d %8d %9.2f" $name $count [dict get $repaired $name] \
            [dict get $slvt $name] [expr {100.0 * [dict get $slvt $name] / $count}]]
        incr total_cells $count
        incr total_repaired [dict get $repaired $name]
        incr total_slvt [dict get $slvt $name]
    }
    puts $report [format "%-12s %8d %12d %8d %9.2f" total $total_cells $total_repaired $total_slvt \
        [expr {100.0 * $total_slvt / $total_cells}]]
    close $report
    puts [read [set channel [open $file]]]
    close $channel
}

# Recovery
# Every SLVT cell of the units with slack to spare goes back to LVT, and so does every other SLVT
# cell whose paths keep more than the setup aim. A swap keeps footprint and pins, so placement and
# wires stay. Swaps are made in random batches, each judged on the slacks before it and timed after
# it, so that the cells of one path are seldom taken at once and a path gives up only the slack that
# it has. A swap that leaves a path under the setup aim at SS, or under the hold floor at FF where it
# lowered it, is undone and the cell keeps SLVT.
proc recover_vt {stage} {
    global build vt_slack_units
    set setup_aim 10.0
    set hold_floor 8.0
    set swap_cost 5.0
    set folder [dict get {place place cts cts eco route} $stage]
    if {$stage ne "eco"} {
        estimate_parasitics -placement
    }

    vt_classify unit
    set held {}
    set candidates {}
    set named [lsort -index 0 [lmap inst [array names unit] {list [$inst getName] $inst}]]
    foreach inst [lmap entry $named {lindex $entry 1}] {
        if {![string match *_SL [[$inst getMaster] getName]]} {
            continue
        }
        set before($inst) 1
        if {[$inst isDoNotTouch] || [vt_on_clock $inst] || [vt_twin $inst] eq "NULL"} {
            lappend held $inst
        } else {
            lappend candidates $inst
        }
    }
    foreach scene [sta::scenes] {
        dict set start [$scene name] [list [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
            [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
    }

    # Units with slack to spare, whole
    set batches {}
    set others {}
    set forced {}
    foreach inst $candidates {
        if {$unit($inst) in $vt_slack_units} {
            lappend forced $inst
        } else {
            lappend others $inst
        }
    }
    lappend batches [list forced $forced]

    # The rest in twenty random batches, drawn the same in every run
    expr {srand(626)}
    set shuffled [lmap inst [lsort -index 1 -real [lmap inst $others {list $inst [expr {rand()}]}]] {lindex $inst 0}]
    set size [expr {max(1, ([llength $shuffled] + 19) / 20)}]
    for {set first 0} {$first < [llength $shuffled]} {incr first $size} {
        lappend batches [list random [lrange $shuffled $first [expr {$first + $size - 1}]]]
    }

    set kept {}
    set undone 0
    lappend batches {final {}}
    foreach entry $batches {
        lassign $entry kind batch
        set readings [lmap inst $batch {list $inst {*}[vt_slacks $inst]}]
        foreach reading $readings {
            lassign $reading inst setup hold
            if {$kind ne "forced" && $setup < $setup_aim + $swap_cost} {
                continue
            }
            set original [[$inst getMaster] getName]
            replace_cell [$inst getName] [[vt_twin $inst] getName]
            lappend kept [list $inst $original $setup $hold]
            set near($inst) 1
        }

        # Undoing a swap can slow a path beside it, through the input capacitance that it gives
        # back and the layout tool's model of gate inputs that switch together, so the swaps kept
        # so far are timed again until none fails. Between batches only those that were within
        # 20 ps of a limit are read again, and all of them at the end.
        while 1 {
            vt_update_timing
            set failing {}
            set passing {}
            foreach entry $kept {
                lassign $entry inst original setup hold
                if {$kind ne "final" && ![info exists near($inst)]} {
                    lappend passing $entry
                    continue
                }
                lassign [vt_slacks $inst] new_setup new_hold
                if {($new_setup < $setup_aim && $new_setup < $setup) || ($new_hold < $hold_floor && $new_hold < $hold)} {
                    lappend failing $entry
                    continue
                }
                lappend passing $entry
                if {$new_setup < $setup_aim + 20 || $new_hold < $hold_floor + 20} {
                    set near($inst) 1
                } else {
                    unset -nocomplain near($inst)
                }
            }
            if {[llength $failing] == 0} {
                break
            }
            foreach entry $failing {
                lassign $entry inst original
                replace_cell [$inst getName] $original
            }
            incr undone [llength $failing]
            set kept $passing
        }
    }

    # A path that no swap lies on can still lose slack: the layout tool's timer slows a gate whose
    # inputs switch together, so a swap on a side input that moves its arrival toward the late one
    # costs the late path. Swaps beside the worst path of a scene that fell under the aim are
    # undone, path by path.
    foreach entry $kept {
        lassign $entry inst original
        set swapped_from($inst) $original
    }
    foreach scene [sta::scenes] {
        set name [$scene name]
        set floor [expr {min($setup_aim, [lindex [dict get $start $name] 0])}]
        for {set round 0} {$round < 50} {incr round} {
            if {[sta::time_sta_ui [sta::worst_slack_scene $scene max]] >= $floor - 0.05} {
                break
            }
            set loads [vt_path_neighbours $name $floor swapped_from]
            if {[llength $loads] == 0} {
                break
            }
            foreach inst $loads {
                replace_cell [$inst getName] $swapped_from($inst)
                unset swapped_from($inst)
                incr undone
            }
        }
    }
    set swapped [array size swapped_from]

    set line [format "vt: %s, %d cells to LVT, %d swaps undone, %d SLVT cells left alone (fixed or clock)" \
        $stage $swapped $undone [llength $held]]
    foreach scene [sta::scenes] {
        lassign [dict get $start [$scene name]] setup hold
        append line [format ", %s setup %.1f to %.1f hold %.1f to %.1f" [$scene name] $setup \
            [sta::time_sta_ui [sta::worst_slack_scene $scene max]] $hold \
            [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
    }
    puts $line

    file mkdir $build/$folder
    vt_write_units $build/$folder/vt_units.txt unit before

    # The hold ECO saved its database and netlist before extraction, so they are written again.
    if {$stage eq "eco"} {
        save_stage route/rlm_routed
        write_verilog -remove_cells $::fillers $build/route/rlm_routed.v
    }
}
