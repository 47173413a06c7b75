# Slew at every pin of the clock trees, in every mode at SS, TT and FF
source flow/common.tcl
set layout $::env(CLOCK_SLEW_LAYOUT)
set table $::env(CLOCK_SLEW_TABLE)
set modes $::env(CLOCK_SLEW_MODES)
set extra_sdc [expr {[info exists ::env(CLOCK_SLEW_EXTRA_SDC)] ? $::env(CLOCK_SLEW_EXTRA_SDC) : ""}]

if {[file extension $layout] eq ".odb"} {
    read_db $layout
} else {
    read_lefs
    read_def $layout
}
set block [ord::get_db_block]

# Libraries by corner
# The SRAM views are typical only, so every corner shares them.
set corners {SS TT FF}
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

# Clock-path slew limits as the SDC sets them
# set_max_transition is wrapped while the constraints are read, so that each -clock_path limit
# is recorded with its mode and clocks and then passed on unchanged.
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
    global reading_mode clock_path_limits
    if {"-clock_path" in $args} {
        set value ""
        set objects {}
        foreach word $args {
            if {[string match -* $word]} {
                continue
            }
            if {$value eq ""} {
                set value $word
            } else {
                set objects $word
            }
        }
        set clocks [lmap clock $objects {get_name $clock}]
        if {![llength $clocks]} {
            set clocks *
        }
        lappend clock_path_limits($reading_mode) [list $value $clocks]
    }
    sdc_set_max_transition {*}$args
}

foreach mode $modes {
    set reading_mode $mode
    set clock_path_limits($mode) {}
    read_sdc -mode $mode constraints/rlm_$mode.sdc
    if {$extra_sdc ne ""} {
        read_sdc -mode $mode $extra_sdc
    }
    foreach corner $corners {
        define_scene ${mode}_[string tolower $corner] -mode $mode -liberty $libraries($corner)
    }
}
rename set_max_transition {}
rename sdc_set_max_transition set_max_transition

# Parasitics
# A routed layout is extracted. A placed one is estimated from placement, and its clocks are
# propagated through whatever the nets hold, which before the tree is one unbuffered net a clock.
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

# One row a pin and scene
# A pin's property slew_max is the worst over every scene, so each scene is read from the
# vertex. report_slews gives the same figures but takes some 17 ms a pin.
set output [open $table w]
puts $output "# scene\tpin\tcell\tdirection\tslew_ps\tlimit_ps"
foreach mode $modes {
    set_mode $mode
    set_propagated_clock [all_clocks]
    set nets [sta::find_all_clk_nets]
    puts "$mode: [llength $nets] clock nets, limits [list $clock_path_limits($mode)]"
    foreach corner $corners {
        set scene ${mode}_[string tolower $corner]
        set scene_list [list [sta::find_scene $scene]]
        set pins 0
        foreach net $nets {
            set net_pins [get_pins -quiet -of_objects [get_nets -quiet [$net getName]]]
            if {[llength $net_pins] != [llength [$net getITerms]]} {
                error "[$net getName]: [llength $net_pins] pins found by name, [llength [$net getITerms]] in the database"
            }
            foreach pin $net_pins {
                set limit ""
                foreach entry $clock_path_limits($mode) {
                    lassign $entry value clocks
                    set applies [expr {$clocks eq "*"}]
                    foreach clock [get_property $pin clocks] {
                        if {[get_name $clock] in $clocks} {
                            set applies 1
                        }
                    }
                    if {$applies && ($limit eq "" || $value < $limit)} {
                        set limit $value
                    }
                }
                set slew 0.0
                foreach vertex [$pin vertices] {
                    foreach edge {rise fall} {
                        set slew [expr {max($slew, [sta::Vertex_slew_scenes_string $vertex $edge $scene_list max 0 3])}]
                    }
                }
                set cell [get_property [get_property $pin liberty_port] lib_cell]
                puts $output [join [list $scene [get_full_name $pin] [get_name $cell] \
                    [get_property $pin direction] $slew $limit] \t]
                incr pins
            }
        }
        puts "$scene: $pins pins"
    }
}
close $output
