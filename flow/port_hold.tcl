# Where hold repair may pad ind_ready and the macro inputs, and room for the hold buffers

set block [ord::get_db_block]

proc plain_name {object} {
    string map {\\ {}} [$object getName]
}

proc is_hold_buffer {inst} {
    expr {[regexp {^hold\d+$} [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]}
}

# Registers that a net reaches through logic
proc cone_registers {net depth} {
    set found {}
    if {$depth > 8} {
        return $found
    }
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] isSequential]} {
            lappend found [plain_name $inst]
            continue
        }
        foreach pin [$inst getITerms] {
            if {[$pin getIoType] eq "OUTPUT" && [$pin getNet] ne "NULL"} {
                lappend found {*}[cone_registers [$pin getNet] [expr {$depth + 1}]]
            }
        }
    }
    lsort -unique $found
}

# Nets of ind_ready's cone that reach more than one register
proc shared_ready_nets {} {
    set nets [list [[[ord::get_db_block] findBTerm ind_ready] getNet]]
    set shared {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[llength [cone_registers $net 0]] < 2} {
            continue
        }
        lappend shared $net
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm getIoType] ne "INPUT" || [[$inst getMaster] isSequential]} {
                continue
            }
            foreach pin [$inst getITerms] {
                if {[$pin getIoType] eq "OUTPUT" && [$pin getNet] ne "NULL"} {
                    lappend nets [$pin getNet]
                }
            }
        }
    }
    lsort -unique $shared
}

# Nets from each macro input pin back through buffers and inverters to the BIST mux
proc mux_chains {} {
    set chains {}
    foreach sram [[ord::get_db_block] getInsts] {
        if {![[$sram getMaster] isBlock]} {
            continue
        }
        foreach iterm [$sram getITerms] {
            if {![regexp {^(ce_in|we_in|addr_in\[\d+\]|wd_in\[\d+\])$} [[$iterm getMTerm] getName]]
                || [$iterm getNet] eq "NULL"} {
                continue
            }
            set net [$iterm getNet]
            set chain {}
            while {$net ne "NULL"} {
                lappend chain $net
                set driver [$net getFirstOutput]
                if {$driver eq "NULL"} {
                    error "port hold: [plain_name $sram]/[[$iterm getMTerm] getName] has no driver"
                }
                set cell [$driver getInst]
                if {![regexp {^(BUF|INV)} [[$cell getMaster] getName]]} {
                    break
                }
                set net NULL
                foreach pin [$cell getITerms] {
                    if {[$pin getIoType] eq "INPUT" && [$pin getNet] ne "NULL"} {
                        set net [$pin getNet]
                    }
                }
            }
            lappend chains $chain
        }
    }
    return $chains
}

# ind_ready
# The repair pads a net that many short ends share where it can, and on ind_ready that is the
# branch from the pin through port_free to the bits: one buffer there delays every bit, the
# setup-critical ones too (28.6 ps at SS in the trial at 626 ps). The nets of the cone that reach
# more than one register are held as they are, so the padding goes on the nets of single bits,
# and only on those that are short of hold.

# Macro inputs
# Each macro input is fed by the BIST mux of its wrapper, which selects the functional leg outside
# BIST and the collar's leg in BIST. Padding after the mux delays both legs: the collar's data leg
# (309 ps at SS in the trial) paid 114 ps of setup for the functional leg's hold. The nets from the
# mux to the macro pin are held, so the repair pads each leg ahead of the mux, and only the legs
# that are short in their own mode.

# The setup repair before this point pads the worst hold misses on its own (41 buffers after the
# muxes in a trial), so its hold buffers on these nets are taken out first.
set chains [mux_chains]
set misplaced {}
foreach net [concat [shared_ready_nets] {*}$chains] {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [is_hold_buffer [$driver getInst]]} {
        lappend misplaced [[$driver getInst] getName]
    }
}
set misplaced [lsort -unique $misplaced]
if {[llength $misplaced]} {
    remove_buffers [get_cells $misplaced]
    set chains [mux_chains]
}

set shared_nets [shared_ready_nets]
foreach net $shared_nets {
    $net setDoNotTouch 1
}
set held_macro_nets 0
foreach chain $chains {
    foreach net $chain {
        $net setDoNotTouch 1
        incr held_macro_nets
    }
}
puts "port hold: [llength $misplaced] hold buffers taken out, [llength $shared_nets] nets of ind_ready and\
    $held_macro_nets nets after [llength $chains] BIST muxes held"

# Room for the hold buffers
# The scan inputs of chain hops and the registers at the stream and ring inputs take most of the
# hold buffers, and where their rows are full the repair gives up (1,501 fixes unplaced in packed
# rows in the trial with the block synthesized whole). Each register with such an end under the
# repair's margin of 10 ps at FF gets one BUFx2 (5 sites) free on either side: its neighbours are
# legalized aside, and the padding is taken off again so that the buffers can use the sites.
set fast_scenes [lsearch -all -inline [lmap scene [sta::scenes] {$scene name}] *_ff]
set short_ends [find_timing_paths -path_delay min -scenes $fast_scenes -slack_max 10 \
    -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
set room_registers [dict create]
foreach path $short_ends {
    set endpoint [get_property $path endpoint]
    set startpoint [get_full_name [get_property $path startpoint]]
    if {[string match */SI [get_full_name $endpoint]] || [regexp {^(est_t|cov_t|ring_in_)[^/]*$} $startpoint]} {
        dict set room_registers [get_full_name [get_cells -of_objects $endpoint]] 1
    }
}
if {[dict size $room_registers]} {
    set room_cells [get_cells [dict keys $room_registers]]
    set_placement_padding -instances $room_cells -left 5 -right 5
    detailed_placement
    set_placement_padding -instances $room_cells -left 0 -right 0
}
puts "port hold: [llength $short_ends] ends under 10 ps at FF, room beside [dict size $room_registers] registers"
