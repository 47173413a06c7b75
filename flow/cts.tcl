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
# corners share them. Every mode is timed, because in shift clk and ring_clk run in phase and the
# paths between their trees need hold there.
set slow_libraries [lmap lib [get_libs *] {get_name $lib}]
foreach vt {LVT RVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_FF_nldm_2*.lib*]] 0]
    }
}
set fast_libraries [lmap lib [get_libs *_FF_*] {get_name $lib}]
lappend fast_libraries {*}$sram_masters

foreach mode {func bist shift capture} {
    read_sdc -mode $mode constraints/rlm_$mode.sdc
}
foreach mode {func bist shift capture} {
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

# SRAM clock gates off the tree
# Each macro is clocked by its own gate. The tree builder would balance the gate as a register
# leaf and clock the macro a gate and a buffer after the registers that it talks to, so the
# gate's clock pin is taken off before the tree and hung on the register tree after it.
set srams {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set driver [[[$inst findITerm clk] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
        error "[$inst getName]: clock pin not driven by a clock gate"
    }
    set gate [$driver getInst]
    set gate_clock [$gate findITerm CLK]
    lappend srams [list $inst $gate [$gate_clock getNet]]
    $gate_clock disconnect
}

file mkdir $build/cts

# Clock trees
# The trees are built of buffers alone, so that every net of a tree has the clock's own polarity
# and an SRAM buffer can be fed from any of them. The hook adds the tree builder's own limits on
# slew and skew, the root cells that it may choose from and any further option of the hold repair.
# No wire between two cells of a tree may be longer than 70 um, which a BUFx12f drives within the
# clock-path limit at SS.
set ::tree_options {}
set ::root_buffers BUFx16f_ASAP7_75t_L
set ::hold_repair_options {}
run_hook cts
clock_tree_synthesis \
    -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
    -root_buf $::root_buffers \
    -distance_between_buffers 70 \
    {*}$::tree_options
report_cts -out_file $build/cts/tree.txt

# SRAM clocks on the register tree
# Each gate takes the place of the buffer that feeds the leaf of the register nearest its macro,
# so that the gate and the macro's buffer stand where the tree's last two buffers do and the
# macro is clocked with the registers beside it. Only the buffers below the gate's own clock root
# count, so registers behind another clock gate are passed over. An ICGx1 into the 25 fF macro
# pin reads about 290 ps at SS, so the gate stands at the pin and drives a BUFx8 there.
proc is_register {master} {
    expr {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]}
}

proc tree_buffer_above {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        return NULL
    }
    $driver getInst
}

set feeders [dict create]
foreach entry $srams {
    lassign $entry sram gate root_net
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

    set stage [tree_buffer_above [[$leaf_inst findITerm A] getNet]]
    set parent NULL
    if {$stage ne "NULL"} {
        set parent [tree_buffer_above [[$stage findITerm A] getNet]]
    }
    if {$parent eq "NULL"} {
        error "[$sram getName]: the leaf [$leaf_inst getName] has fewer than two tree buffers above it"
    }
    [$gate findITerm CLK] connect [[$parent findITerm Y] getNet]
    dict lappend feeders $parent $gate

    lassign [$gate getLocation] gate_x gate_y
    $gate setLocation $pin_x $pin_y
    set sram_name [$sram getName]
    insert_buffer -buffer_cell BUFx8_ASAP7_75t_L \
        -load_pins [get_pins $sram_name/clk] \
        -location [list [ord::dbu_to_microns $pin_x] [ord::dbu_to_microns $pin_y]] \
        -buffer_name clkbuf_sram -net_name clknet_sram
    puts [format "%s: gate in place of %s above %s, register %.1f um away, gate moved %.1f um" $sram_name \
        [$stage getName] [$leaf_inst getName] [ord::dbu_to_microns $best_distance] \
        [ord::dbu_to_microns [expr {abs($gate_x - $pin_x) + abs($gate_y - $pin_y)}]]]
}

# SRAM gate feeders
# The gates below one tree buffer share a BUFx16f beside it, on its input net. Hung on the tree
# net itself, whose loads lie up to 70 um apart, five gates took a tree buffer's input on that net
# to 57.9 ps at SS. A feeder takes four gates at most, split along the longer side of their spread:
# one feeder for eight gates over two columns of the estimate array read 57.7 ps at the far gates,
# 84 um away. The feeder goes in on the tree buffer's output and then moves to its input.
set gates_per_feeder 4
dict for {parent gates} $feeders {
    lassign [$parent getLocation] x y
    set parent_input [[$parent findITerm A] getNet]

    set xs [lmap gate $gates {lindex [$gate getLocation] 0}]
    set ys [lmap gate $gates {lindex [$gate getLocation] 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set ordered [lsort -integer -index 1 [lmap gate $gates {list $gate [lindex [$gate getLocation] $axis]}]]
    set groups [expr {([llength $gates] + $gates_per_feeder - 1) / $gates_per_feeder}]
    set size [expr {([llength $gates] + $groups - 1) / $groups}]

    for {set first 0} {$first < [llength $ordered]} {incr first $size} {
        set group [lmap entry [lrange $ordered $first [expr {$first + $size - 1}]] {lindex $entry 0}]
        set pins [get_pins [lmap gate $group {string cat [$gate getName] /CLK}]]
        insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L -load_pins $pins \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name clkbuf_sram_feed -net_name clknet_sram_feed
        set feeder [[[[[lindex $group 0] findITerm CLK] getNet] getFirstOutput] getInst]
        [$feeder findITerm A] disconnect
        [$feeder findITerm A] connect $parent_input
        puts "[$feeder getName]: beside [$parent getName], feeds [llength $group] gates"
    }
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

# Lane gates on one tree buffer
# A lane's multiplier products are launched behind its whitened-clock gate and captured behind its
# lane gate. The tree builder hangs the small whitened gate a few levels below the lane gate's
# buffer on a branch of its own (in lane 1 the two branches parted 131 ps from the port), so the
# paths between them pay OCV on both branches. The whitened gate's clock pin is therefore fed from
# the lane gate's net, through a BUFx8 beside the lane gate and delay buffers beside the whitened
# gate, which give its registers back their arrival. The gate keeps its place and the arrival at
# its clock pin, so its enable path is timed as before.
proc registers_behind {gate} {
    set pins {}
    set nets [list [[$gate findITerm GCLK] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            set inst [$iterm getInst]
            if {[string match BUF* [[$inst getMaster] getName]]} {
                lappend nets [[$inst findITerm Y] getNet]
            } elseif {[$iterm isClocked]} {
                lappend pins [$inst getName]/[[$iterm getMTerm] getName]
            }
        }
    }
    get_pins $pins
}

proc mean_arrival_at {pins clock scene} {
    set step [expr {max(1, [llength $pins] / 500)}]
    set total 0.0
    set count 0
    for {set index 0} {$index < [llength $pins]} {incr index $step} {
        with_output_to_variable text {report_arrival -scene $scene [lindex $pins $index]}
        if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
            set total [expr {$total + ($early + $late) / 2}]
            incr count
        }
    }
    expr {$total / $count}
}

foreach lane_gate [$block getInsts] {
    if {![string match *.u_lane_gate.u_icg [$lane_gate getName]]} {
        continue
    }
    set whitened [$block findInst [string map {u_lane_gate u_whitened_gate} [$lane_gate getName]]]
    set pins [registers_behind $whitened]
    estimate_parasitics -placement
    set before [mean_arrival_at $pins clk func_ss]

    lassign [$lane_gate getLocation] x y
    lassign [$whitened getLocation] gate_x gate_y
    [$whitened findITerm CLK] disconnect
    [$whitened findITerm CLK] connect [[$lane_gate findITerm CLK] getNet]
    set clock_pin [get_pins [$whitened getName]/CLK]
    insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -load_pins $clock_pin \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name lane_feed -net_name lane_feed
    for {set added 0} {$added < 10} {incr added} {
        estimate_parasitics -placement
        set gap [expr {$before - [mean_arrival_at $pins clk func_ss]}]
        puts [format "%s: fed from the lane gate's net, %d delay buffers, registers %.1f ps ahead of their arrival before" \
            [$whitened getName] $added $gap]
        if {$gap < 12} {
            break
        }
        insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -load_pins $clock_pin \
            -location [list [ord::dbu_to_microns $gate_x] [ord::dbu_to_microns $gate_y]] \
            -buffer_name lane_delay -net_name lane_delay
    }
}

# Clock ports
# The constraints drive every input from a BUFx2 into 5 fF, which leaves about 40 ps at a BUFx8
# input beside the port and adds about 1 ps for each micron of wire after it. Where the tree's
# root stands beside the pin, the root itself becomes that BUFx8, as long as it then drives its
# loads within 50 ps at SS. A BUFx8 put ahead of a root 2.4 um from the clk pin added a stage of
# 33 ps to the insertion delay. Elsewhere the port drives a BUFx8 at its pin, which takes the wire
# to the root. The steps after this one leave either as it is.
set port_buffer [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
foreach clock {clk ring_clk tck} {
    set port [$block findBTerm $clock]
    lassign [$port getFirstPinLocation] found x y
    set root [[lindex [[$port getNet] getITerms] 0] getInst]
    lassign [$root getLocation] root_x root_y
    set distance [ord::dbu_to_microns [expr {abs($root_x - $x) + abs($root_y - $y)}]]
    set root_master [$root getMaster]

    set buffer NULL
    if {$distance <= 5 && [string match BUF* [$root_master getName]]} {
        $root swapMaster $port_buffer
        estimate_parasitics -placement
        set worst 0
        foreach iterm [[[$root findITerm Y] getNet] getITerms] {
            if {[$iterm getIoType] eq "INPUT"} {
                set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
                set worst [expr {max($worst, [get_property $pin slew_max])}]
            }
        }
        if {$worst <= 50} {
            set buffer $root
            puts [format "%s: root %s, %.1f um from the pin, is the port buffer (%s before), %.1f ps at its loads" \
                $clock [$root getName] $distance [$root_master getName] $worst]
        } else {
            $root swapMaster $root_master
        }
    }
    if {$buffer eq "NULL"} {
        insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -net [[$port getNet] getName] \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name ${clock}_port -net_name ${clock}_port
        set buffer [[lindex [[$port getNet] getITerms] 0] getInst]
        puts [format "%s: port buffer %s, %.1f um from %s" $clock [$buffer getName] $distance [$root getName]]
    }
    set_dont_touch [get_cells [$buffer getName]]
}
detailed_placement

# Port budgets against the built tree
set ::clock_tree_built 1
foreach mode {func bist shift capture} {
    read_sdc -mode $mode constraints/rlm_$mode.sdc
}
estimate_parasitics -placement
report_scenes $build/cts/timing_tree.txt

# Ring clock delayed to the main tree
# In shift the tester pulses clk and ring_clk together, and the paths between their registers are
# timed as synchronous. The ring tree is far shorter than the main one, so buffers between the
# port and its buffer bring its mean arrival to within half a buffer (12 ps) of that of clk, which spares the hold
# buffers on those paths. The means come from a sample of about 500 registers of each clock.
proc mean_arrival {clock scene} {
    mean_arrival_at [all_registers -rise_clock $clock -edge_triggered -clock_pins] $clock $scene
}

for {set added 0} {$added < 20} {incr added} {
    set gap [expr {[mean_arrival clk shift_ss] - [mean_arrival ring_clk shift_ss]}]
    puts [format "ring_clk: %d delay buffers, %.1f ps behind clk at SS" $added $gap]
    if {$gap < 12} {
        break
    }
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net ring_clk -buffer_name ring_clk_delay -net_name ring_clk_delay
    estimate_parasitics -placement
}
puts [format "ring_clk: %.1f ps behind clk at FF" [expr {[mean_arrival clk shift_ff] - [mean_arrival ring_clk shift_ff]}]]
detailed_placement
estimate_parasitics -placement
report_scenes $build/cts/timing_balanced.txt
report_clock_latency
report_clock_skew

# Timing repair
# Registers and clock gates are held in place while timing is repaired. The repair moves cells
# along late paths, and a register moved that way stretches the leaf net that the tree built
# for it (71 um took a leaf to 75.6 ps at SS).
set sinks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus FIRM
        lappend sinks $inst
    }
}
repair_timing -setup
source flow/port_hold.tcl
repair_timing -hold -hold_margin 10 {*}$::hold_repair_options
foreach inst $sinks {
    $inst setPlacementStatus PLACED
}
detailed_placement
check_placement
recover_vt cts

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
