# Connectivity checks of the routed layout, written for the route check
source flow/common.tcl

# ROUTE_CHECK_FOLDER names the folder of the build that holds the routed layout (eco for the ECO)
set folder route
if {[info exists ::env(ROUTE_CHECK_FOLDER)]} {
    set folder $::env(ROUTE_CHECK_FOLDER)
}
open_stage $folder/rlm_routed
set block [ord::get_db_block]
set report [open $build/$folder/connectivity.txt w]

# Signal nets without wires
# A net with a driver and at least one load must have a wire, unless all its pins lie on one
# instance, which never happens here.
set unrouted {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins >= 2 && [$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    }
}
puts $report "unrouted_nets [llength $unrouted] [lrange $unrouted 0 9]"

# Supply pins of every instance
set unconnected {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $expected} {
            lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
puts $report "unconnected_supply_pins [llength $unconnected] [lrange $unconnected 0 9]"

# Signal wires in the notch
# The notch's obstruction has gaps in front of the stream pins, where the router's checker sees
# nothing, so every wire shape is kept out of the notch here. Only nets whose wire box reaches
# into the notch are walked.
lassign [inner_corner [$block getDieAreaPolygon]] corner_x corner_y
set corner_x [ord::microns_to_dbu $corner_x]
set corner_y [ord::microns_to_dbu $corner_y]
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set in_notch {}
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set box [$wire getBBox]
    if {[$box xMax] <= $corner_x || [$box yMax] <= $corner_y} {
        continue
    }
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape xMax] > $corner_x && [$shape yMax] > $corner_y} {
            lappend in_notch [$net getName]
            break
        }
    }
}
puts $report "notch_wires [llength $in_notch] [lrange $in_notch 0 9]"

# Grid continuity
# Every rail and macro pin must reach the M9 straps. The grid checker needs a resistance on M8
# and M9, which the platform leaves at zero, so the extraction rules' values are set first.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0
foreach net {VDD VSS} {
    set failed [catch {check_power_grid -net $net -error_file $build/$folder/grid_$net.rpt} result]
    puts $report "grid_$net [expr {$failed || $result == 0 ? "open" : "connected"}]"
}

# Placement legality, macros included
set failed [catch {check_placement -verbose} result]
puts $report "placement [expr {$failed ? "illegal" : "legal"}]"

close $report
puts [read [set channel [open $build/$folder/connectivity.txt]]]
close $channel
