# Pins by interface on the edges of the L
source flow/common.tcl
open_stage floorplan/5_pdn

set block [ord::get_db_block]
proc um {dbu} {
    ord::dbu_to_microns $dbu
}

# Die and the notch's inner corner
set die [$block getDieArea]
set width [um [$die xMax]]
set height [um [$die yMax]]
lassign [inner_corner [$block getDieAreaPolygon]] corner_x corner_y

# Ports by name, in bit order
proc ports {args} {
    set names {}
    foreach pattern $args {
        set found {}
        foreach term [[ord::get_db_block] getBTerms] {
            if {[string match $pattern [$term getName]]} {
                lappend found [$term getName]
            }
        }
        lappend names {*}[lsort -dictionary $found]
    }
    return $names
}

# Supply straps on M5, as x ranges that the centres of pins on M5 must keep clear of. The straps
# are wide, so the spacing to them is 0.072 um, not the minimum 0.024, plus half a pin's width.
set straps {}
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} {
                continue
            }
            if {[[$wire getTechLayer] getName] eq "M5"} {
                lappend straps [list [expr {[um [$wire xMin]] - 0.084}] [expr {[um [$wire xMax]] + 0.084}]]
            }
        }
    }
}
proc on_strap {x} {
    foreach strap $::straps {
        if {$x > [lindex $strap 0] && $x < [lindex $strap 1]} {
            return 1
        }
    }
    return 0
}

# Pins along one edge, evenly from start to end, each on its own track and pointing into the die.
# Vertical edges take M4 and horizontal ones M5, in their own directions (tracks at 0.012 um plus
# 0.048 um steps on both).
proc line_up {names edge fixed inward start end} {
    set pitch 0.048
    set length 0.24
    set count [llength $names]
    set step [expr {$count > 1 ? ($end - $start) / ($count - 1) : 0}]
    set previous -1.0
    set position $start
    foreach name $names {
        set track [expr {0.012 + round(($position - 0.012) / $pitch) * $pitch}]
        set position [expr {$position + $step}]
        while {$track < $previous + 2 * $pitch || ($edge eq "horizontal" && [on_strap $track])} {
            set track [expr {$track + $pitch}]
        }
        set previous $track
        set depth [expr {$fixed + $inward * $length / 2}]
        if {$edge eq "vertical"} {
            place_pin -pin_name $name -layer M4 -location [list $depth $track] -pin_size [list $length 0.024]
        } else {
            place_pin -pin_name $name -layer M5 -location [list $track $depth] -pin_size [list 0.024 $length]
        }
    }
}

# Estimator streams on the notch's inner edges
line_up [ports est_tdata* est_tvalid est_tlast est_tuser* est_tready] vertical $corner_x -1 \
    [expr {$corner_y + 2.0}] [expr {$height - 2.0}]
line_up [ports cov_tdata* cov_tvalid cov_tlast cov_tuser* cov_tready] horizontal $corner_y -1 \
    [expr {$corner_x + 2.0}] [expr {$width - 2.0}]

# South edge
# The table macros stand in the south-west corner, so the ring starts east of them. clk and rst_n
# enter at the middle of the lane band, and the indications lie east of them.
set band_middle [expr {$corner_x / 2.0}]
line_up [ports ring_clk ring_rst_n ring_in_* ring_out_*] horizontal 0 1 32.0 [expr {$band_middle - 6.0}]
line_up [ports clk rst_n] horizontal 0 1 $band_middle [expr {$band_middle + 2.0}]
line_up [ports ind_*] horizontal 0 1 [expr {$band_middle + 8.0}] [expr {$band_middle + 42.0}]

# West edge, between the table macros and the estimate array
line_up [ports tck trst_n tap_* scan_en scan_in* scan_out*] vertical 0 1 50.0 [expr {$corner_y - 10.0}]

# Every port placed
set unplaced {}
foreach term [$block getBTerms] {
    if {[$term getFirstPinPlacementStatus] eq "NONE"} {
        lappend unplaced [$term getName]
    }
}
if {[llength $unplaced]} {
    error "pins: no place for [join $unplaced {, }]"
}

run_hook pins
save_stage floorplan/6_pins
