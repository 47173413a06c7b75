# Boundary pins and clock insertion delays of the routed block, for the integration tables
source flow/common.tcl
set mode $::env(INTEGRATION_MODE)
set corner $::env(INTEGRATION_CORNER)
set table [open $::env(INTEGRATION_TABLE) w]

read_db $::env(INTEGRATION_LAYOUT)
set block [ord::get_db_block]

# Outline and pins
# Each shape of a signal pin gets a row with its layer and centre, and each supply shape one with
# its box, in microns.
if {[info exists ::env(INTEGRATION_PINS)]} {
    set die [$block getDieArea]
    puts $table [join [list die [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]] \
        {*}[inner_corner [$block getDieAreaPolygon]]] \t]
    foreach point [[$block getDieAreaPolygon] getPoints] {
        puts $table [join [list vertex {*}[lmap value $point {ord::dbu_to_microns $value}]] \t]
    }
    foreach term [$block getBTerms] {
        foreach pin [$term getBPins] {
            foreach shape [$pin getBoxes] {
                if {[$term getSigType] in {POWER GROUND}} {
                    puts $table [join [list supply [$term getName] [[$shape getTechLayer] getName] \
                        {*}[lmap value [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] \
                        {ord::dbu_to_microns $value}]] \t]
                    continue
                }
                set x [expr {[ord::dbu_to_microns [expr {[$shape xMin] + [$shape xMax]}]] / 2.0}]
                set y [expr {[ord::dbu_to_microns [expr {[$shape yMin] + [$shape yMax]}]] / 2.0}]
                puts $table [join [list pin [$term getName] [$term getIoType] \
                    [[$shape getTechLayer] getName] $x $y] \t]
            }
        }
    }
}

# Libraries and constraints of one corner and mode
set libraries $platform/lib/NLDM
foreach vt {LVT RVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        read_liberty [lindex [lsort [glob $libraries/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]] 0]
    }
}
foreach macro $sram_masters {
    read_liberty $libraries/$macro.lib
}
read_sdc constraints/rlm_$mode.sdc
read_spef $::env(INTEGRATION_SPEF)
set_propagated_clock [all_clocks]

# The tables give the tree as built, so the constraints' 5% on-chip variation is taken off.
unset_timing_derate

# Insertion delay of a clock pin, early and late
# A pin behind an inverted branch sees its rising transition from the source's falling edge,
# half a period later, so the earlier of the two transitions is the insertion delay.
proc insertion {pin} {
    set delays {}
    foreach side {min max} {
        set rise [get_property $pin arrival_${side}_rise]
        set fall [get_property $pin arrival_${side}_fall]
        if {$rise eq "" || $fall eq ""} {
            error "[get_full_name $pin]: no clock arrival"
        }
        lappend delays [expr {min($rise, $fall)}]
    }
    return $delays
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Register clock pins that take or drive a budgeted port
proc port_registers {ports} {
    set found {}
    foreach port [get_ports $ports] {
        if {[get_property $port direction] eq "input"} {
            foreach endpoint [get_fanout -from $port -endpoints_only -flat] {
                set clock_pins [get_pins -quiet -of_objects [get_cells -of_objects $endpoint] -filter is_register_clock]
                lappend found {*}$clock_pins
            }
        } else {
            foreach startpoint [get_fanin -to $port -startpoints_only -flat] {
                if {[get_property $startpoint is_register_clock]} {
                    lappend found $startpoint
                }
            }
        }
    }
    return [lsort -unique [lmap pin $found {get_full_name $pin}]]
}

set stream_ports {est_tdata[*] est_tvalid est_tlast est_tuser[*] est_tready
    cov_tdata[*] cov_tvalid cov_tlast cov_tuser[*] cov_tready ind_data[*] ind_valid ind_ready}
set budgeted(clk) [expr {$mode in {func bist} ? $stream_ports : {scan_in[*] scan_out[*]}}]
set budgeted(ring_clk) {ring_in_data[*] ring_in_valid ring_in_sof ring_out_data[*] ring_out_valid ring_out_sof}
set budgeted(tck) {tap_tms tap_tdi tap_tdo tap_tdo_en}

# One row a clock: the pins on the clock port's net, every register clock pin, then the port
# registers alone. The first show what the driver that the constraints put at the port adds. A
# pin's arrival is the middle of its early and late arrival, as the port budgets take it.
foreach clock {clk ring_clk tck} {
    set root_delays [lmap pin [get_pins -of_objects [get_nets $clock]] {mean [insertion $pin]}]
    set early {}
    set middle {}
    set late {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        lassign [insertion $pin] pin_early pin_late
        lappend early $pin_early
        lappend late $pin_late
        lappend middle [expr {($pin_early + $pin_late) / 2}]
    }
    set port_pins [port_registers $budgeted($clock)]
    set port_delays [lmap name $port_pins {mean [insertion [get_pins $name]]}]
    if {![llength $root_delays] || ![llength $middle] || ![llength $port_delays]} {
        error "$clock: [llength $middle] register clock pins, [llength $port_delays] port registers"
    }
    puts $table [join [list clock $clock $mode $corner [tcl::mathfunc::max {*}$root_delays] [llength $middle] \
        [tcl::mathfunc::min {*}$early] [mean $middle] [tcl::mathfunc::max {*}$late] \
        [llength $port_delays] [tcl::mathfunc::min {*}$port_delays] [mean $port_delays] \
        [tcl::mathfunc::max {*}$port_delays]] \t]
}
close $table
