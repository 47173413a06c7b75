# Worst setup slack of each unit at SS after the clock-tree stage or the hold ECO
source flow/common.tcl
set stage $::env(UNIT_SLACK_STAGE)
set lanes $::env(LANES)

if {$stage eq "cts"} {
    open_stage cts/rlm_cts
} elseif {$stage eq "route"} {
    open_stage route/rlm_routed
} else {
    error "unit slack: stage $stage is neither cts nor route"
}

set ::clock_tree_built 1
read_sdc -mode func constraints/rlm_func.sdc
read_sdc -mode bist constraints/rlm_bist.sdc
set slow_libraries [lmap lib [get_libs *] {get_name $lib}]
define_scene func_ss -mode func -liberty $slow_libraries
define_scene bist_ss -mode bist -liberty $slow_libraries

source $platform/setRC.tcl
set_wire_rc -clock -layer M5
if {$stage eq "cts"} {
    set_routing_layers -signal M2-M7 -clock M4-M7
    estimate_parasitics -placement
} else {
    read_spef $build/route/rlm_routed.spef
}

# Units
# An endpoint belongs to the unit whose instance prefix it starts with, the longest prefix first,
# so the covariance unit is counted apart from the rest of its buffer. The top holds the reset
# synchronizers and the lockup latches, and the output ports are a row of their own.
set units {}
for {set lane 0} {$lane < $lanes} {incr lane} {
    lappend units [list lane$lane "g_lane\[$lane\].u_lane."]
}
lappend units {cov_unit u_cov_buffer.u_cov_unit.} {cov_buffer u_cov_buffer.} {est_buffer u_est_buffer.} \
    {dispatch u_dispatch.} {mapping u_mapping.} {eval_filter u_eval_filter.} {regfile u_regfile.} \
    {ring_node u_ring_node.} {tap u_tap.} {mbist u_mbist.} \
    {top u_clk_reset_sync.} {top u_ring_reset_sync.} {top scan_lockup_}
set by_length [lsort -decreasing -command {apply {{a b} {
    expr {[string length [lindex $a 1]] - [string length [lindex $b 1]]}
}}} $units]

# The enable pins of clock gates are endpoints too, and all_registers leaves them out.
set gate_pins {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *] -filter "direction == input"] {
    if {[get_property $pin name] ne "CLK"} {
        lappend gate_pins $pin
    }
}

set endpoints [dict create]
set unmatched {}
foreach pin [concat [all_registers -data_pins] $gate_pins] {
    set instance [get_full_name [get_property $pin instance]]
    # Spare flops are tied and never timed.
    if {[string match spare_* $instance]} {
        continue
    }
    set owner ""
    foreach unit $by_length {
        if {[string first [lindex $unit 1] $instance] == 0} {
            set owner [lindex $unit 0]
            break
        }
    }
    if {$owner eq ""} {
        lappend unmatched $instance
    } else {
        dict lappend endpoints $owner $pin
    }
}
if {[llength $unmatched]} {
    error "unit slack: [llength [lsort -unique $unmatched]] register instances belong to no unit, such as [lindex $unmatched 0]"
}
dict set endpoints ports [get_ports -quiet [all_outputs]]

set names {}
foreach unit $units {
    if {[lindex $unit 0] ni $names} {
        lappend names [lindex $unit 0]
    }
}
lappend names ports
foreach name $names {
    if {![dict exists $endpoints $name] || [llength [dict get $endpoints $name]] == 0} {
        error "unit slack: unit $name matches no endpoint"
    }
}

# Worst slack of a set of endpoints in one scene, over every path group
proc worst_slack {pins scene} {
    with_output_to_variable text {
        report_checks -to $pins -scenes $scene -path_delay max -group_path_count 1 -endpoint_path_count 1 \
            -format end -digits 2
    }
    set worst ""
    foreach line [split $text \n] {
        if {[regexp {\s(-?[0-9.]+) \((MET|VIOLATED)\)\s*$} $line -> slack]} {
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
        }
    }
    return $worst
}

set out $build/$stage/unit_slack.txt
set report [open $out w]
puts $report [format "%-12s %9s %12s %12s" unit endpoints func_ss_ps bist_ss_ps]
set lowest [dict create func_ss "" bist_ss ""]
foreach name $names {
    set pins [dict get $endpoints $name]
    set row [format "%-12s %9d" $name [llength $pins]]
    foreach scene {func_ss bist_ss} {
        set slack [worst_slack $pins $scene]
        if {$slack eq ""} {
            append row [format " %12s" -]
            continue
        }
        append row [format " %12.1f" $slack]
        if {[dict get $lowest $scene] eq "" || $slack < [dict get $lowest $scene]} {
            dict set lowest $scene $slack
        }
    }
    puts $report $row
}
close $report

# The units must hold the worst endpoint of each scene, or some endpoint was left out.
foreach scene [sta::scenes] {
    set name [$scene name]
    set design [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
    if {abs($design - [dict get $lowest $name]) > 0.05} {
        error [format "unit slack: %s worst %.1f ps in the units, %.1f ps in the design" $name \
            [dict get $lowest $name] $design]
    }
}
puts [read [set channel [open $out]]]
close $channel
