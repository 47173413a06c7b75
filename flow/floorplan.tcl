# Outline, rows and tracks
source flow/common.tcl

read_lefs
read_libraries
read_verilog $::env(NETLIST)
link_design rlm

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

# Outline
# The die is a 6:5 rectangle W x H with its north-east corner (0.35 W x 0.4 H) notched for the
# channel estimator. The core is the same L drawn 1.08 um (four rows) inside it, and its area
# (W - 2m)(H - 2m) - 0.14 W H holds cells and macros at 63%. With W = 1.2 H that gives
# 1.032 H^2 - 4.4 m H + 4 m^2 - A = 0.
set utilization 0.63
set margin 1.08
set core_target [expr {($cell_area + $macro_area) / $utilization}]
set height [expr {(4.4 * $margin + sqrt(pow(4.4 * $margin, 2) - 4 * 1.032 * (4 * $margin * $margin - $core_target))) / (2 * 1.032)}]
set width [expr {1.2 * $height}]

# Snap to rows (0.27 um) and sites (0.054 um), so that every edge of the core is on the grid.
proc snap {value step} {
    expr {round($value / $step) * $step}
}
set height [expr {[snap [expr {$height - 2 * $margin}] 0.27] + 2 * $margin}]
set width [expr {[snap [expr {$width - 2 * $margin}] 0.054] + 2 * $margin}]
set notch_width [snap [expr {0.35 * $width}] 0.054]
set notch_height [snap [expr {0.4 * $height}] 0.27]
set corner_x [expr {$width - $notch_width}]
set corner_y [expr {$height - $notch_height}]

set die [list 0 0 $width 0 $width $corner_y $corner_x $corner_y $corner_x $height 0 $height]
set m $margin
set core [list $m $m [expr {$width - $m}] $m [expr {$width - $m}] [expr {$corner_y - $m}] \
    [expr {$corner_x - $m}] [expr {$corner_y - $m}] [expr {$corner_x - $m}] [expr {$height - $m}] \
    $m [expr {$height - $m}]]
initialize_floorplan -die_area $die -core_area $core -site asap7sc7p5t

source $platform/openRoad/make_tracks.tcl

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
