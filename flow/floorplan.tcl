# Outline, rows and tracks
source flow/common.tcl

read_lefs
read_libraries
read_verilog $::env(NETLIST)
link_design rlm

# Outline
# The die is a 6:5 rectangle with its north-east corner (0.35 W x 0.4 H) notched for the channel
# estimator, and the core is the same L drawn four rows inside it. The figures are frozen for chip
# integration, so a new netlist moves the starting utilization and never the outline. Every edge
# of the core lies on the row (0.27 um) and site (0.054 um) grid.
set width 246.348
set height 205.2
set notch_width 86.238
set notch_height 82.08
set margin 1.08

set corner_x [expr {$width - $notch_width}]
set corner_y [expr {$height - $notch_height}]
set die [list 0 0 $width 0 $width $corner_y $corner_x $corner_y $corner_x $height 0 $height]
set m $margin
set core [list $m $m [expr {$width - $m}] $m [expr {$width - $m}] [expr {$corner_y - $m}] \
    [expr {$corner_x - $m}] [expr {$corner_y - $m}] [expr {$corner_x - $m}] [expr {$height - $m}] \
    $m [expr {$height - $m}]]
initialize_floorplan -die_area $die -core_area $core -site asap7sc7p5t

source $platform/openRoad/make_tracks.tcl

# Areas from synthesis
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Record of the outline
set core_area [expr {($width - 2 * $m) * ($height - 2 * $m) - $notch_width * $notch_height}]
file mkdir $build/floorplan
set report [open $build/floorplan/outline.txt w]
puts $report [format "die_width_um %.3f" $width]
puts $report [format "die_height_um %.3f" $height]
puts $report [format "notch_width_um %.3f" $notch_width]
puts $report [format "notch_height_um %.3f" $notch_height]
puts $report [format "core_margin_um %.3f" $m]
puts $report [format "core_area_um2 %.1f" $core_area]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "utilization_pct %.1f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
close $report

run_hook floorplan
save_stage floorplan/1_floorplan
