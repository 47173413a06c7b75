# Clock-tree nets: driver, loads, wire and the worst slew at their loads, at SS in the functional mode
source flow/common.tcl
read_db $::env(CLOCK_NETS_LAYOUT)
read_libraries
set block [ord::get_db_block]
read_sdc constraints/rlm_func.sdc
set_propagated_clock [all_clocks]

# Parasitics
# The extraction reaches the timer only through a SPEF that is written and read back.
source $platform/setRC.tcl
set spef $::env(CLOCK_NETS_SPEF)
if {![file exists $spef]} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
}
read_spef $spef

proc microns {value} {
    format %.1f [ord::dbu_to_microns $value]
}

# Wire length by layer, from the routed wire's segments
proc wire_layers {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return ""
    }
    set lengths [dict create]
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set layer ""
    set last ""
    while {1} {
        set op [$decoder next]
        if {$op == $odb::dbWireDecoder_END_DECODE} {
            break
        }
        if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT
                || $op == $odb::dbWireDecoder_VWIRE} {
            set layer [[$decoder getLayer] getName]
            set last ""
        } elseif {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
            set layer [[$decoder getLayer] getName]
        } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
            set point [$decoder getPoint]
            if {$last ne ""} {
                set length [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
                dict incr lengths $layer $length
            }
            set last [lrange $point 0 1]
        }
    }
    return [join [lmap {layer length} $lengths {format %s:%s $layer [microns $length]}] ,]
}

set output [open $::env(CLOCK_NETS_OUT) w]
set pins_output [open [file rootname $::env(CLOCK_NETS_OUT)]_pins.tsv w]
puts $pins_output "# net\tpin\tcell\tpin_xy\tfrom_driver_um\tslew_ps"
puts $output "# net\tdriver\tcell\tdriver_xy\tfanout\tload_ff\tfarthest_um\tfarthest_pin\twire\tworst_slew_ps\tworst_pin"
foreach net [sta::find_all_clk_nets] {
    set name [$net getName]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        set bterm [lindex [$net getBTerms] 0]
        set driver_name [$bterm getName]
        set cell port
        set box [[lindex [$bterm getBPins] 0] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    } else {
        set driver_name [[$driver getInst] getName]
        set cell [[[$driver getInst] getMaster] getName]
        lassign [$driver getAvgXY] found x y
    }
    set farthest 0
    set farthest_pin ""
    set worst 0.0
    set worst_pin ""
    set loads 0
    set load_ff 0.0
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
            continue
        }
        incr loads
        lassign [$iterm getAvgXY] found load_x load_y
        set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
        set pin_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        if {$distance > $farthest} {
            set farthest $distance
            set farthest_pin $pin_name
        }
        set pin [get_pins $pin_name]
        set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        puts $pins_output [join [list $name $pin_name [[[$iterm getInst] getMaster] getName] "[microns $load_x],[microns $load_y]" [microns $distance] [format %.1f $slew]] \t]
        if {$slew > $worst} {
            set worst $slew
            set worst_pin $pin_name
        }
        set load_ff [expr {$load_ff + [get_property [get_property $pin liberty_port] capacitance]}]
    }
    puts $output [join [list $name $driver_name $cell "[microns $x],[microns $y]" $loads [format %.1f $load_ff] \
        [microns $farthest] $farthest_pin [wire_layers $net] [format %.1f $worst] $worst_pin] \t]
}
close $output
close $pins_output
