# Clock insertion delay and skew at every register and SRAM clock pin, by mode, corner and clock
source flow/common.tcl
set layout $::env(CLOCK_LATENCY_LAYOUT)
set table $::env(CLOCK_LATENCY_TABLE)
set pin_table [expr {[info exists ::env(CLOCK_LATENCY_PINS)] ? $::env(CLOCK_LATENCY_PINS) : ""}]
set modes [expr {[info exists ::env(CLOCK_LATENCY_MODES)] ? $::env(CLOCK_LATENCY_MODES) : "func bist shift capture"}]

if {[file extension $layout] eq ".odb"} {
    read_db $layout
} else {
    read_lefs
    read_def $layout
}
set block [ord::get_db_block]

# Libraries by corner
# The SRAM views are typical only, so both corners share them.
set corners {SS FF}
foreach corner $corners {
    foreach vt {LVT RVT SLVT} {
        foreach group {SEQ INVBUF SIMPLE AO OA} {
            read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]] 0]
        }
    }
}
foreach macro $sram_masters {
    read_liberty $platform/lib/NLDM/$macro.lib
}
foreach corner $corners {
    set libraries($corner) [concat [lmap lib [get_libs *_${corner}_*] {get_name $lib}] $sram_masters]
    if {[llength $libraries($corner)] != 15 + [llength $sram_masters]} {
        error "corner $corner has [llength $libraries($corner)] libraries"
    }
}

# Modes
foreach mode $modes {
    read_sdc -mode $mode constraints/rlm_$mode.sdc
    foreach corner $corners {
        define_scene ${mode}_[string tolower $corner] -mode $mode -liberty $libraries($corner)
    }
}
foreach mode $modes {
    set_mode $mode
    set_propagated_clock [all_clocks]
    set clocks($mode) [lmap clock [all_clocks] {get_name $clock}]
}

# Parasitics
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
source $platform/setRC.tcl
if {$routed} {
    # The extraction reaches the timer only through a SPEF that is written and read back
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    set spef [file rootname $table].spef
    write_spef $spef
    read_spef $spef
} else {
    estimate_parasitics -placement
}

# Sinks
# The SRAMs' clock pins are among the register clock pins, since their views hold setup and hold
# checks on clk.
set sinks [all_registers -clock_pins]
set macro_pins 0
foreach pin $sinks {
    set cell [get_name [get_property [get_property $pin liberty_port] lib_cell]]
    set kind([get_full_name $pin]) [expr {$cell in $sram_masters ? "macros" : "registers"}]
    set cell_of([get_full_name $pin]) $cell
    if {$cell in $sram_masters} {
        incr macro_pins
    }
}
puts "[llength $sinks] clock pins, $macro_pins of them on SRAMs"
if {$macro_pins != 18} {
    error "$macro_pins SRAM clock pins found"
}

# Arrival of each clock's rising edge, early and late
# The paths stored at a pin hold every scene at once. Their tag gives the scene, the clock and its
# source edge, which reaches an inverted leaf as a falling pin, so both pin edges are read.
# report_arrival gives the same figures but takes some 20 ms a pin.
set start [clock milliseconds]
foreach pin $sinks {
    set name [get_full_name $pin]
    foreach vertex [$pin vertices] {
        foreach analysis {min max} {
            foreach edge {rise fall} {
                set paths [$vertex path_iterator $edge $analysis]
                while {[$paths has_next]} {
                    set path [$paths next]
                    set tag [$path tag]
                    lassign $tag index scene transition clock clock_edge
                    if {$clock_edge ne "^" || ![string match "*(clock prop)*" $tag]} {
                        continue
                    }
                    set arrival [sta::time_sta_ui [$path arrival]]
                    set key [list $scene $clock $name]
                    if {![info exists latency($key,min)] && ![info exists latency($key,max)]} {
                        lappend reached([list $scene $clock]) $name
                    }
                    if {![info exists latency($key,$analysis)]} {
                        set latency($key,$analysis) $arrival
                    } elseif {$analysis eq "max"} {
                        set latency($key,$analysis) [expr {max($latency($key,$analysis), $arrival)}]
                    } else {
                        set latency($key,$analysis) [expr {min($latency($key,$analysis), $arrival)}]
                    }
                }
                $paths finish
            }
        }
    }
}
puts "arrivals read in [expr {[clock milliseconds] - $start}] ms"

# Tables
# Skew is taken between late arrivals. skew_ocv_ps adds the derates' spread: the latest late
# arrival against the earliest early one, as report_clock_latency counts it.
set output [open $table w]
puts $output [join {# mode corner clock group sinks min_ps max_ps skew_ps min_pin max_pin early_min_ps skew_ocv_ps} \t]
if {$pin_table ne ""} {
    set pin_output [open $pin_table w]
    puts $pin_output [join {# mode corner clock group pin cell early_ps late_ps} \t]
}
foreach mode $modes {
    foreach corner $corners {
        set scene ${mode}_[string tolower $corner]
        foreach clock $clocks($mode) {
            set names [expr {[info exists reached([list $scene $clock])] ? $reached([list $scene $clock]) : {}}]
            foreach group {registers macros all} {
                set count 0
                set low ""
                set high ""
                set early ""
                foreach name $names {
                    if {$group ne "all" && $kind($name) ne $group} {
                        continue
                    }
                    set key [list $scene $clock $name]
                    if {![info exists latency($key,min)] || ![info exists latency($key,max)]} {
                        error "$scene $clock $name: no early or no late arrival"
                    }
                    set late $latency($key,max)
                    incr count
                    if {$low eq "" || $late < [lindex $low 0]} {
                        set low [list $late $name]
                    }
                    if {$high eq "" || $late > [lindex $high 0]} {
                        set high [list $late $name]
                    }
                    if {$early eq "" || $latency($key,min) < $early} {
                        set early $latency($key,min)
                    }
                    if {$group eq "all" && $pin_table ne ""} {
                        puts $pin_output [join [list $mode $corner $clock $kind($name) $name $cell_of($name) \
                            [format %.2f $latency($key,min)] [format %.2f $late]] \t]
                    }
                }
                if {$count == 0} {
                    puts $output [join [list $mode $corner $clock $group 0 - - - - - - -] \t]
                    continue
                }
                lassign $low low_ps low_pin
                lassign $high high_ps high_pin
                puts $output [join [list $mode $corner $clock $group $count [format %.1f $low_ps] \
                    [format %.1f $high_ps] [format %.1f [expr {$high_ps - $low_ps}]] $low_pin $high_pin \
                    [format %.1f $early] [format %.1f [expr {$high_ps - $early}]]] \t]
                if {$group eq "all"} {
                    puts [format "%s %s: %d sinks, %.1f to %.1f ps, skew %.1f ps" $scene $clock $count \
                        $low_ps $high_ps [expr {$high_ps - $low_ps}]]
                }
            }
        }

        # A register that no clock reaches in this mode is listed, not dropped silently
        set unclocked 0
        foreach pin $sinks {
            set name [get_full_name $pin]
            set found 0
            foreach clock $clocks($mode) {
                if {[info exists latency([list $scene $clock $name],max)]} {
                    set found 1
                    break
                }
            }
            if {!$found} {
                incr unclocked
                puts "$scene: no clock at $name"
            }
        }
        puts "$scene: $unclocked clock pins reached by no clock"
    }
}
close $output
if {$pin_table ne ""} {
    close $pin_output
}
