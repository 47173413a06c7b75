# Scan flops in place of the plain ones
source flow/common.tcl
open_stage floorplan/1_floorplan

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Every flop of clk and ring_clk becomes the scan flop of its size and edge (DFFHQNx2 becomes
# SDFHx2). SE goes to scan_en. Until the chains are stitched after a first placement, SI is tied to
# the flop's own QN, so that no input floats and the flop holds its value in shift. Spare cells keep
# their tied pins and stay off the chains.
set swapped 0
set plain 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match spare_* $name]} {
        continue
    }
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> edge size vt]} {
        if {[string match DFF* $master_name] && ![string match u_tap.* $name]} {
            incr plain
        }
        continue
    }

    # The TAP keeps plain flops: they hold the scan configuration during shift and capture.
    if {[string match u_tap.* $name]} {
        continue
    }

    set scan_master [$db findMaster SDF${edge}x${size}_ASAP7_75t_$vt]
    set data [[$inst findITerm D] getNet]
    set clock [[$inst findITerm CLK] getNet]
    set output [[$inst findITerm QN] getNet]
    if {$output eq "NULL"} {
        set output [odb::dbNet_create $block ${name}_qn]
    }
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $scan_master $name]
    [$scan_inst findITerm D] connect $data
    [$scan_inst findITerm CLK] connect $clock
    [$scan_inst findITerm QN] connect $output
    [$scan_inst findITerm SI] connect $output
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
}

set report [open $build/floorplan/scan.txt w]
puts $report "scan_flops $swapped"
puts $report "plain_flops_outside_tap $plain"
close $report
puts "scan: $swapped flops swapped, $plain plain flops left outside the TAP"

run_hook scan
save_stage floorplan/2_scan
