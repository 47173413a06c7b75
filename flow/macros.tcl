# SRAM macros, their halos and the channel blockages
source flow/common.tcl
open_stage floorplan/2_scan

set block [ord::get_db_block]
proc um {dbu} {
    ord::dbu_to_microns $dbu
}

# Core of the L, which stands one margin inside the die on every side
set core [$block getCoreArea]
set core_left [um [$core xMin]]
set core_right [um [$core xMax]]
set core_bottom [um [$core yMin]]
set core_top [um [$core yMax]]
lassign [inner_corner [$block getDieAreaPolygon]] corner_x corner_y
set corner_x [expr {$corner_x - $core_left}]
set corner_y [expr {$corner_y - $core_left}]

# Macros by master and instance path
proc find_macros {master_name pattern {except ""}} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {$except ne "" && [string match $except $name]} {
            continue
        }
        if {[[$inst getMaster] getName] eq $master_name && [string match $pattern $name]} {
            lappend found $inst
        }
    }
    return [lsort -command compare_names $found]
}

# Generate indexes in the path order the macros as bank and column.
proc compare_names {first second} {
    set a [regexp -all -inline {\d+} [$first getName]]
    set b [regexp -all -inline {\d+} [$second getName]]
    foreach x $a y $b {
        if {$x eq "" || $y eq ""} {
            return [expr {$x eq "" ? -1 : 1}]
        }
        if {$x != $y} {
            return [expr {$x < $y ? -1 : 1}]
        }
    }
    return [string compare [$first getName] [$second getName]]
}

set estimates [find_macros fakeram_256x64 u_est_buffer.*]
set raw [find_macros fakeram_256x128 *raw* *fact*]
set factored [find_macros fakeram_256x128 *fact*]
set beta [find_macros fakeram7_256x32 *beta*]
set curve [find_macros fakeram7_256x32 *curve*]
foreach {group count} [list estimates 12 raw 2 factored 2 beta 1 curve 1] {
    if {[llength [set $group]] != $count} {
        error "macros: found [llength [set $group]] $group macros, expected $count"
    }
}

# Macros sit on the 0.048 um grid of M4 in y, where their pins are, and are fixed.
proc put {inst x y orient} {
    set x [expr {round($x * 1000) / 1000.0}]
    set grid_y [expr {floor($y / 0.048 + 1e-6) * 0.048}]
    if {$grid_y < $::core_bottom - 1e-6} {
        set grid_y [expr {ceil($y / 0.048 - 1e-6) * 0.048}]
    }
    set y $grid_y
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
}

set sram_width 16.72
set estimate_height 42.0
set covariance_height 84.0
set table_width 8.36

# Estimate array
# Six columns by two rows against the north edge. Each column pair faces a shared pin channel
# and holds one 64-bit slice of all four banks, so the slice's write register and bank output
# registers sit in that channel. Half A (banks 0 and 1) takes the top row. A strip at the
# notch's west edge is left for the input register at the est pins.
set input_strip 6.48
set room [expr {$corner_x - $input_strip - $core_left - 6 * $sram_width}]
set estimate_channel [expr {min(12.96, $room / 3.0)}]
if {$estimate_channel < 10.0} {
    error "macros: the arm leaves [format %.2f $estimate_channel] um channels, under 10 um"
}
set pair_width [expr {2 * $sram_width + $estimate_channel}]

# The rows stand apart by five M4 tracks. Abutted, the wire into an upper macro's lowest pin
# (0.048 um above its edge) broke M4 spacing to the lower macro's corner.
set row_gap 0.24
set array_right [expr {$corner_x - $input_strip}]
foreach inst $estimates index {0 1 2 3 4 5 6 7 8 9 10 11} {
    set bank [expr {$index / 3}]
    set column [expr {$index % 3}]
    set pair_left [expr {$array_right - (3 - $column) * $pair_width}]
    set y [expr {$bank < 2 ? $core_top - $estimate_height : $core_top - 2 * $estimate_height - $row_gap}]
    if {$bank % 2 == 0} {
        put $inst $pair_left $y MY
    } else {
        put $inst [expr {$pair_left + $sram_width + $estimate_channel}] $y R0
    }
}

# Covariance pairs
# Under the notch, flush with its south edge. The raw pair stands against the east edge and the
# factored pair just west of it, each facing its own channel with pinless sides back to back.
set covariance_channel 10.08
set y [expr {$corner_y - $covariance_height}]
set right $core_right
foreach pair [list $raw $factored] {
    put [lindex $pair 1] [expr {$right - $sram_width}] $y R0
    put [lindex $pair 0] [expr {$right - 2 * $sram_width - $covariance_channel}] $y MY
    set right [expr {$right - 2 * $sram_width - $covariance_channel}]
}

# Table pair
# Beta and curve tables in the south-west corner, facing each other across one channel.
set table_channel 10.08
put $beta $core_left $core_bottom MY
put $curve [expr {$core_left + $table_width + $table_channel}] $core_bottom R0

# Halos
# Rows are cut 2 um around every macro, so no cell stands against a macro pin. The pin channels
# get no placement blockage, since the write and bank output registers belong there. A partial
# blockage binds only the legalizer (wire length grew by half), and soft ones kept those
# registers out, cost 20 ps and left more congestion at global routing.
set halo 2.0
cut_rows -halo_width_x $halo -halo_width_y $halo

set report [open $build/floorplan/macros.txt w]
foreach inst [concat $estimates $raw $factored $beta $curve] {
    set box [$inst getBBox]
    puts $report [format "%-60s %-4s %9.3f %9.3f %9.3f %9.3f" [$inst getName] [$inst getOrient] \
        [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
puts $report [format "estimate_channel_um %.3f" $estimate_channel]
puts $report [format "covariance_channel_um %.3f" $covariance_channel]
close $report

run_hook macros
save_stage floorplan/3_macros
