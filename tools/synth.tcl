# Synthesis of rlm at the slow corner (gatesyn script)
#   gatesyn tools/synth.tcl FILE_LIST SDC OUT_DIR
# with LANES, NUM_THREADS, PLATFORM_DIR, SYNTH_SLVT, SYNTH_APART and SYNTH_BORDERS taken from the environment.

lassign $argv file_list sdc out_dir
set lanes $::env(LANES)
set libs $::env(PLATFORM_DIR)/lib/NLDM
file mkdir $out_dir

set_thread_count $::env(NUM_THREADS)

# Libraries
# LVT comes first, so that the units are ps and fF and flops and clock buffers are LVT. RVT is read
# only for the kit cells that the RTL instantiates (clock gates, mode buffers and reset bypass
# gates), and SLVT only when the run asks for it. The SRAM views come last, since they are in ns
# and pF.
set vts {LVT RVT}
if {[info exists ::env(SYNTH_SLVT)] && $::env(SYNTH_SLVT)} {
    lappend vts SLVT
}
foreach vt $vts {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        read_liberty [lindex [lsort [glob $libs/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*]] 0]
    }
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_256x32} {
    read_liberty $libs/$macro.lib
}

# Cells
# DFFHQx4 and DFFLQx4 have no scan twin, the scan flops themselves go in after the floorplan, and
# clock gates come only from the RTL's wrapper. Flops and latches stay LVT even where SLVT is read.
# The small xp cells are barred as in the kit's flow.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDF* ICG* *_ASAP7_75t_R DFF*_SL DHL*_SL DLL*_SL}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# Registers
# Registers stay as the RTL names them, including constant and equal ones, because sign-off's RTL
# check pairs registers by name and can't follow joined ones. Same polarity keeps every flop storing
# the RTL's value, so that equivalence and the scan swap see the true bit.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Design
set files {}
foreach line [split [string trim [read [set list_channel [open $file_list]]]] \n] {
    if {[string trim $line] ne ""} {
        lappend files [string trim $line]
    }
}
close $list_channel
read_rtl -top rlm -parameter LANES=$lanes {*}$files

# The units keep their borders, so that every cell is named after its unit. Their ports are
# registered, so little is lost across them. With SYNTH_APART=1 each unit is also built apart, to the
# ports of its RTL: a build of the whole block draws every unit's cells anew on any change of the
# RTL, so a unit whose RTL had not changed came out with other paths, cells and Vt mix (the fresh
# 1.4 and 1.5 layouts). SYNTH_APART=0 builds the block whole, as for the release 1.5 reference.
set apart [expr {[info exists ::env(SYNTH_APART)] && $::env(SYNTH_APART)}]
set units {rlm_est_buffer* rlm_cov_buffer* rlm_dispatch* rlm_sinr_lane* rlm_mapping* rlm_eval_filter* rlm_ring_node* rlm_regfile* rlm_tap* rlm_mbist}
if {$apart} {
    set_keep_hierarchy -ports $units
} else {
    set_keep_hierarchy $units
}
link_design

read_sdc -read_dir /opt/signoff $sdc

# gatesyn cuts a case-analysis value at its pin but does not carry it through logic, so it would
# time the reset pins through the scan-mode bypass of the reset synchronizers into every flop.
# Outside scan mode they reach only the synchronizers, and layout checks their bound.
set_false_path -from [get_ports {rst_n ring_rst_n trst_n}]

# A unit built apart does not see the constants that the constraints put on the scan-mode and
# BIST-active buffers inside the TAP and the BIST controller, so it would time those nets through
# its ports as real paths. They missed by up to 160 ps, and a miss out of reach relaxes the whole
# clock (FLOW-042, 152 ps on the 1.4 RTL). The output port that carries each of them out of its
# unit takes the functional mode's constant again, which reaches every unit that reads it.
if {$apart} {
    foreach driver [get_pins -hierarchical {*u_scan_mode_buf/Y *u_bist_active_buf/Y}] {
        foreach pin [get_pins -of_objects [get_nets -of_objects $driver]] {
            if {[get_property $pin direction] eq "output" && $pin ne $driver \
                    && ![string match *_logic* [get_full_name $pin]]} {
                set_case_analysis 0 $pin
            }
        }
    }
}

# The clock gates of the wrappers stay even where an enable is constant, and the reset bypass
# gates stay as cells, since case analysis of scan mode must stop the raw reset at them.
set_dont_touch [get_cells -hierarchical *u_icg]
set_dont_touch [get_cells -hierarchical *u_bypass_gate]

# The IDCODE version ties stay as placed pairs, the open one too, and the capture logic reads the
# connected one rather than a folded constant, so that a metal change of the tie changes the version.
set_dont_touch [get_cells -hierarchical {*u_version.u_bit*}]

# Port times
# SYNTH_BORDERS names the port times of the units from an earlier synthesis (its borders.txt), which
# every unit whose ports are unchanged keeps, so that a change of one unit moves no other. Without
# it the times come from this RTL, and borders.txt gives them to a later run.
if {$apart && [info exists ::env(SYNTH_BORDERS)] && $::env(SYNTH_BORDERS) ne ""} {
    synthesize -stages $out_dir/stages -borders $::env(SYNTH_BORDERS)
} else {
    synthesize -stages $out_dir/stages
}

# Reports
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cell_usage.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_estimate > $out_dir/estimate.txt
if {$apart} {
    report_borders > $out_dir/borders.txt
}

# Units with slack to spare
# gatesyn bars cells for the whole design only, and with SLVT read it also takes SLVT in units that
# have time to spare, where a faster cell saves area. These units must stay off SLVT, so their SLVT
# cells are written as the LVT twins, which have the same pins and footprint. The timing reports
# above are of the netlist before that.
set held_units {u_est_buffer u_dispatch u_regfile u_ring_node u_tap u_mbist}

# Cells by unit
# A unit is the first instance below the top, with a generate scope joined to the instance inside
# it (g_lane[0].u_lane). Macros are counted apart from the standard cells.
set counts [dict create]
set areas [dict create]
set macros [dict create]
set slvt_cells [dict create]
set slvt 0
set total 0
set total_area 0.0
set total_macros 0
foreach cell [get_cells *] {
    set parts [split [get_full_name $cell] ./]
    if {[llength $parts] == 1} {
        set unit rlm
    } elseif {[string match g_* [lindex $parts 0]] && [llength $parts] > 2} {
        set unit [join [lrange $parts 0 1] .]
    } else {
        set unit [lindex $parts 0]
    }
    if {[get_property $cell is_macro]} {
        dict incr macros $unit
        incr total_macros
        continue
    }
    dict incr counts $unit
    dict incr slvt_cells $unit 0
    if {![dict exists $areas $unit]} {
        dict set areas $unit 0.0
    }
    dict set areas $unit [expr {[dict get $areas $unit] + [get_property $cell area]}]
    set total_area [expr {$total_area + [get_property $cell area]}]
    if {[string match *_SL [get_property $cell ref_name]] && $unit ni $held_units} {
        dict incr slvt_cells $unit
        incr slvt
    }
    incr total
}
set report [open $out_dir/units.txt w]
puts $report [format "%-24s %8s %10s %7s %8s %9s" unit cells area_um2 macros slvt slvt_pct]
foreach unit [lsort [dict keys $counts]] {
    set macro_count [expr {[dict exists $macros $unit] ? [dict get $macros $unit] : 0}]
    set count [dict get $counts $unit]
    puts $report [format "%-24s %8d %10.1f %7d %8d %9.1f" $unit $count [dict get $areas $unit] $macro_count \
        [dict get $slvt_cells $unit] [expr {100.0 * [dict get $slvt_cells $unit] / $count}]]
}
puts $report [format "%-24s %8d %10.1f %7d %8d %9.1f" total $total $total_area $total_macros $slvt \
    [expr {100.0 * $slvt / $total}]]
puts $report [format "slvt_share_pct %.1f" [expr {100.0 * $slvt / $total}]]
puts $report "lanes $lanes"
close $report

write_netlist -flat -paths $out_dir/rlm.v

set channel [open $out_dir/rlm.v]
set netlist [read $channel]
close $channel
set pattern "^(\\s+\\S+_ASAP7_75t_)SL(\\s+\\\\?(?:[join $held_units |])\\.)"
set swaps [regsub -all -line $pattern $netlist {\1L\2} netlist]
set channel [open $out_dir/rlm.v w]
puts -nonewline $channel $netlist
close $channel
puts "synthesis: $swaps SLVT cells of [join $held_units {, }] written as LVT"
