# Spare-cell groups on the routed database: fixed cells in free sites, every input on the group's TIELO
source flow/common.tcl
source flow/spares.tcl
open_stage $::env(ECO_INPUT)
set block [ord::get_db_block]

# Points
# A trial takes a handful of groups under the names that they have in the full set: the grid point
# nearest the middle of each quarter of the die, the first strip group and the first channel group.
set points [spare_points]
if {[info exists ::env(SPARE_TRIAL)] && $::env(SPARE_TRIAL)} {
    set die [$block getDieArea]
    set trial {}
    foreach share_x {0.25 0.75 0.25 0.75} share_y {0.25 0.25 0.75 0.75} {
        set x [ord::dbu_to_microns [expr {[$die xMin] + round($share_x * [$die dx])}]]
        set y [ord::dbu_to_microns [expr {[$die yMin] + round($share_y * [$die dy])}]]
        set nearest {}
        set nearest_distance Inf
        foreach point [lsearch -all -inline -index 1 $points grid] {
            set distance [expr {abs([lindex $point 2] - $x) + abs([lindex $point 3] - $y)}]
            if {$distance < $nearest_distance} {
                set nearest $point
                set nearest_distance $distance
            }
        }
        lappend trial $nearest
    }
    lappend trial [lsearch -inline -index 1 $points strip] [lsearch -inline -index 1 $points channel]
    set points [lsort -unique -index 0 [lsearch -all -inline -not $trial {}]]
    puts "eco: trial with [llength $points] groups"
}

# Groups
set start [clock seconds]
set groups [place_spare_groups $points]
puts "eco: groups placed in [expr {[clock seconds] - $start}] s"
global_connect
check_placement

save_stage $::env(ECO_OUTPUT)

# Summary
set by_region [dict create grid 0 strip 0 channel 0]
set by_role [dict create]
foreach entry [spares::read_mix] {
    dict set by_role [lindex $entry 0] 0
}
set worst 0
set worst_group ""
foreach group $groups {
    dict incr by_region [dict get $group region]
    foreach cell [dict get $group cells] {
        dict incr by_role [lindex $cell 0]
    }
    if {[dict get $group span] > $worst} {
        set worst [dict get $group span]
        set worst_group [dict get $group name]
    }
}
puts "eco: [llength $groups] groups: [join [lmap {region count} $by_region {list $region $count}] {, }]"
puts "eco: [tcl::mathop::+ {*}[dict values $by_role]] cells: [join [lmap {role count} $by_role {list $role $count}] {, }]"
puts [format "eco: worst span %.2f um (%s)" $worst $worst_group]
