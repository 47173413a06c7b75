# Global and detailed placement, timed in the functional and BIST modes
source flow/common.tcl
open_stage floorplan/6_pins

read_sdc -mode func constraints/rlm_func.sdc
read_sdc -mode bist constraints/rlm_bist.sdc
set libraries [lmap lib [get_libs *] {get_name $lib}]
define_scene func -mode func -liberty $libraries
define_scene bist -mode bist -liberty $libraries

source $platform/setRC.tcl
set_routing_layers -signal M2-M7

# Port buffers
# Every switching port gets a buffer of its own. scan_en is held by case analysis in the timing
# modes, so buffer_ports passes it over and it gets its buffer by hand.
buffer_ports -buffer_cell BUFx2_ASAP7_75t_L
insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net scan_en -buffer_name scan_en_port

run_hook place

# Spare cells
# The groups are placed and fixed ahead of the logic, which then places around them. The spare
# list takes each group's region from the points file.
source flow/spares.tcl
set points [spare_points]
place_spare_groups $points

# Repair would give every spare input a tie cell of its own (3,206 of them in a trial), so the
# spares and their tie nets are held as placed.
set_dont_touch [get_cells spare_*]
set_dont_touch [get_nets spare_*]
file mkdir $build/place
set points_file [open $build/place/spare_points.tsv w]
puts $points_file "group\tregion\tx\ty"
foreach point $points {
    puts $points_file [join $point \t]
}
close $points_file

# Unit regions
# With PLACE_REGIONS, each unit that the file names is placed within its boxes, so that the units
# keep their places when the netlist changes elsewhere. The registers at the ports stay free to sit
# at their pins: these are the cells on the nets of the port buffers, leaving out the clock, reset
# and scan-enable trees.
if {[info exists ::env(PLACE_REGIONS)] && $::env(PLACE_REGIONS) ne ""} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set regions [dict create]
    set table [open $::env(PLACE_REGIONS)]
    while {[gets $table line] >= 0} {
        if {[string match #* $line] || [string match unit\t* $line]} {
            continue
        }
        if {[llength [split $line \t]] != 5} {
            error "place regions: unparsed line in $::env(PLACE_REGIONS): $line"
        }
        lassign [split $line \t] prefix x_low y_low x_high y_high
        if {![dict exists $regions $prefix]} {
            dict set regions $prefix [list [odb::dbRegion_create $block region_[dict size $regions]] 0]
        }
        set x_low [expr {max([ord::microns_to_dbu $x_low], [$core xMin])}]
        set y_low [expr {max([ord::microns_to_dbu $y_low], [$core yMin])}]
        set x_high [expr {min([ord::microns_to_dbu $x_high], [$core xMax])}]
        set y_high [expr {min([ord::microns_to_dbu $y_high], [$core yMax])}]
        if {$x_low < $x_high && $y_low < $y_high} {
            odb::dbBox_create [lindex [dict get $regions $prefix] 0] $x_low $y_low $x_high $y_high
        }
    }
    close $table
    if {[dict size $regions] == 0} {
        error "place regions: $::env(PLACE_REGIONS) gives no region"
    }

    set port_cells [dict create]
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 16} {
            continue
        }
        foreach iterm [$net getITerms] {
            foreach buffer_pin [[$iterm getInst] getITerms] {
                set buffer_net [$buffer_pin getNet]
                if {$buffer_net eq "NULL" || [$buffer_net getSigType] ne "SIGNAL"
                    || [llength [$buffer_net getITerms]] > 16} {
                    continue
                }
                foreach load [$buffer_net getITerms] {
                    dict set port_cells [[$load getInst] getName] 1
                }
            }
        }
    }

    set prefixes [dict keys $regions]
    foreach inst [$block getInsts] {
        if {[$inst isFixed] || [dict exists $port_cells [$inst getName]]} {
            continue
        }
        set name [string map {\\ {}} [$inst getName]]
        foreach prefix $prefixes {
            if {[string first $prefix $name] == 0} {
                lassign [dict get $regions $prefix] region count
                $region addInst $inst
                dict set regions $prefix [list $region [incr count]]
                break
            }
        }
    }
    dict for {prefix entry} $regions {
        lassign $entry region count
        if {$count == 0} {
            error "place regions: no cell of $prefix"
        }
        puts "place regions: $prefix $count cells in [llength [$region getBoundaries]] boxes"
    }
    puts "place regions: [dict size $port_cells] cells at the ports left free"
}

source flow/port_place.tcl

# Placement
global_placement -timing_driven -density 0.65
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
check_placement
recover_vt place

# Timing at SS with derates and uncertainty, clocks ideal before the tree
estimate_parasitics -placement
file mkdir $build/place
set report [open $build/place/timing.txt w]
foreach scene [sta::scenes] {
    set mode [$scene name]
    set wns [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
    set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]
    puts $report [format "%s wns_ps %.1f tns_ps %.1f" $mode $wns $tns]
    report_checks -scenes $mode -path_delay max -sort_by_slack -group_path_count 30 -endpoint_path_count 1 \
        -fields {fanout capacitance slew} -digits 1 > $build/place/paths_$mode.txt
}
close $report
report_design_area

save_stage place/rlm_placed
write_verilog $build/place/rlm_placed.v
