# Clock trees, timing repair at SS and FF, and legalization
source flow/common.tcl
if {[file exists $build/place/rlm_stitched.odb]} {
    open_stage place/rlm_stitched
} else {
    open_stage place/rlm_placed
}
set block [ord::get_db_block]

# Corners and modes
# Setup is repaired at SS and hold at FF as well as SS. The SRAM views are typical only, so both
# corners share them.
set slow_libraries [lmap lib [get_libs *] {get_name $lib}]
foreach vt {LVT RVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_FF_nldm_2*.lib*]] 0]
    }
}
set fast_libraries [lmap lib [get_libs *_FF_*] {get_name $lib}]
lappend fast_libraries {*}$sram_masters

read_sdc -mode func constraints/rlm_func.sdc
read_sdc -mode bist constraints/rlm_bist.sdc
foreach mode {func bist} {
    define_scene ${mode}_ss -mode $mode -liberty $slow_libraries
    define_scene ${mode}_ff -mode $mode -liberty $fast_libraries
}

source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7

proc report_scenes {file} {
    set report [open $file w]
    foreach scene [sta::scenes] {
        set name [$scene name]
        set setup_wns [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
        set setup_tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]
        set hold_wns [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
        set hold_tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]
        puts $report [format "%-8s setup_wns_ps %7.1f setup_tns_ps %9.1f hold_wns_ps %7.1f hold_tns_ps %9.1f" \
            $name $setup_wns $setup_tns $hold_wns $hold_tns]
    }
    close $report
    puts [read [set channel [open $file]]]
    close $channel
}

# SRAM clock pins off the tree
# The tree builder gives macros a tree of their own, which clocks them far ahead of the registers
# that they talk to. Their clock pins are taken off before the tree and hung on the register tree
# after it.
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $sram_masters} {
        set pin [$inst findITerm clk]
        lappend srams [list $inst [$pin getNet]]
        $pin disconnect
    }
}

run_hook cts
file mkdir $build/cts

# Clock trees
# Every clock gets a tree of buffers, without inverters, so that an SRAM can take a copy of any
# leaf buffer. The slew aim leaves room under the 60 ps that sign-off allows at the clock pins.
clock_tree_synthesis \
    -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
    -root_buf BUFx16f_ASAP7_75t_L \
    -no_inverters \
    -max_slew 45 \
    -max_skew 25
report_cts -out_file $build/cts/tree.txt

# SRAM clocks on the register tree
# Each SRAM gets a copy of the leaf buffer that clocks its nearest register, fed from that
# buffer's own input, so that its clock arrives with the registers beside it. Only the buffers
# below the SRAM's own clock root count, so registers behind a clock gate are passed over.
proc is_register {master} {
    expr {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]}
}

foreach entry $srams {
    lassign $entry sram root_net
    lassign [[$sram findITerm clk] getAvgXY] found pin_x pin_y

    set leaves {}
    set nets [list $root_net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            if {[string match BUF* [$master getName]]} {
                lappend nets [[[$iterm getInst] findITerm Y] getNet]
            } elseif {[is_register $master]} {
                lappend leaves $net
            }
        }
    }

    set best_distance Inf
    foreach net [lsort -unique $leaves] {
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT" || ![is_register [[$iterm getInst] getMaster]]} {
                continue
            }
            lassign [$iterm getAvgXY] found x y
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set leaf_inst [[$net getFirstOutput] getInst]
            }
        }
    }

    [$sram findITerm clk] connect [[$leaf_inst findITerm A] getNet]
    set sram_name [$sram getName]
    insert_buffer -buffer_cell [[$leaf_inst getMaster] getName] \
        -load_pins [get_pins $sram_name/clk] \
        -location [list [ord::dbu_to_microns $pin_x] [ord::dbu_to_microns $pin_y]] \
        -buffer_name clkbuf_sram -net_name clknet_sram
    puts [format "%s: copy of %s, register %.1f um away" $sram_name [$leaf_inst getName] \
        [ord::dbu_to_microns $best_distance]]
}

# Small trees
# A clock with ten registers or fewer can be left without a tree, which sign-off refuses. Such a
# root gets one buffer.
foreach clock {clk ring_clk tck} {
    set net [[$block findBTerm $clock] getNet]
    set loads [llength [$net getITerms]]
    set driven_by_tree 0
    foreach iterm [$net getITerms] {
        if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set driven_by_tree 1
        }
    }
    if {!$driven_by_tree} {
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net $clock -buffer_name ${clock}_root -net_name ${clock}_root
        puts "$clock: $loads loads without a tree, root buffer added"
    }
}
detailed_placement

# Port budgets against the built tree
set ::clock_tree_built 1
read_sdc -mode func constraints/rlm_func.sdc
read_sdc -mode bist constraints/rlm_bist.sdc
estimate_parasitics -placement
report_scenes $build/cts/timing_tree.txt
report_clock_latency
report_clock_skew

# Timing repair
repair_timing -setup
repair_timing -hold -hold_margin 10
detailed_placement
check_placement

estimate_parasitics -placement
report_scenes $build/cts/timing.txt
report_clock_latency
report_clock_skew
foreach scene [sta::scenes] {
    set name [$scene name]
    report_checks -scenes $name -path_delay max -group_path_count 20 -endpoint_path_count 1 \
        -fields {fanout capacitance slew} -digits 1 > $build/cts/setup_$name.txt
    report_checks -scenes $name -path_delay min -group_path_count 20 -endpoint_path_count 1 \
        -fields {fanout capacitance slew} -digits 1 > $build/cts/hold_$name.txt
}
report_design_area

save_stage cts/rlm_cts
