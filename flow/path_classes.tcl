# Worst setup slack and failing endpoints of each path class for release 2.0, on a placed, clocked
# or routed database (CLASSES_LAYOUT), in func and bist at SS, written to CLASSES_OUT
source flow/common.tcl
read_db $::env(CLASSES_LAYOUT)
read_libraries
set block [ord::get_db_block]
set_thread_count $::env(NUM_THREADS)

# Corners and modes
# Before the tree the clocks are ideal, as the placement stage times them. With CLASSES_TREE=1 they
# are propagated, and hold is read at FF as well.
set tree [expr {[info exists ::env(CLASSES_TREE)] && $::env(CLASSES_TREE)}]
set slow_libraries [lmap lib [get_libs *] {get_name $lib}]
if {$tree} {
    foreach vt {LVT RVT SLVT} {
        foreach group {SEQ INVBUF SIMPLE AO OA} {
            read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_FF_nldm_2*.lib*]] 0]
        }
    }
    set fast_libraries [lmap lib [get_libs *_FF_*] {get_name $lib}]
    lappend fast_libraries {*}$sram_masters
}
foreach mode {func bist} {
    read_sdc -mode $mode constraints/rlm_$mode.sdc
}
foreach mode {func bist} {
    define_scene ${mode}_ss -mode $mode -liberty $slow_libraries
    if {$tree} {
        define_scene ${mode}_ff -mode $mode -liberty $fast_libraries
    }
}

# Parasitics
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7
if {[info exists ::env(CLASSES_SPEF)] && $::env(CLASSES_SPEF) ne ""} {
    read_spef $::env(CLASSES_SPEF)
} else {
    estimate_parasitics -placement
}

# The port budgets count from the mean clock arrival at the port registers, which only a timed
# tree gives, so the constraints are read again once every scene is there.
if {$tree} {
    set ::clock_tree_built 1
    foreach mode {func bist} {
        read_sdc -mode $mode constraints/rlm_$mode.sdc
    }
}

# Endpoints and startpoints by name
# Register and macro pins are sorted into the classes below by the instance names of the
# netlist, first match first. The BIST collars beside the macros belong to no unit class. Port classes are given by their ports. The startpoints of a register
# class are the clock pins of registers and macros, so that a path launched at a port counts only
# in its port class.
proc plain {object} {
    string map {\\ {}} [get_full_name $object]
}

set lane {^g_lane\[\d\]\.u_lane\.}
set register_classes [list \
    "bank read" "^u_est_buffer\\.(bank_out|read_data)\\\[|${lane}h_q\\\[" \
    "lane multipliers" "${lane}(g_port\\\[\\d\\\]\\.|g_gram\\\[\\d\\\]\\.|(w_re|w_im|w_sum|a_acc|b_acc|c_re|c_im|y0_re|y0_im|gram_b|moving_a)\\\[)" \
    "lane reciprocals" "${lane}(u_shared_mul\\.|(a_hold|b_hold|m_re|m_im|c_shift|d_mantissa|d_mantissa_delayed|d_shift|seed|seed_delayed|seed_twice_delayed|shift_first|shift_second|quotient_shift|square_first|c_square|shared_a|shared_b|quotient|out_sinr0|out_sinr1)\\\[)" \
    "covariance unit" {^u_cov_buffer\.u_cov_unit\.} \
    "mapping" {^u_mapping\.(?!u_(beta|curve)_table\.)} \
    "evaluation filter" {^u_eval_filter\.} \
    "dispatcher" {^u_dispatch\.} \
]
set macro_input {/(ce_in|we_in|addr_in\[\d+\]|wd_in\[\d+\])$}
set gate_enable {\.u_ram_gate\.u_icg/ENA$}

set members [dict create]
foreach {name pattern} [list {*}$register_classes "macro inputs" {}] {
    dict set members $name {}
}
foreach pin [all_registers -edge_triggered -data_pins] {
    set pin_name [plain $pin]
    if {[regexp $macro_input $pin_name]} {
        dict lappend members "macro inputs" $pin
        continue
    }
    foreach {name pattern} $register_classes {
        if {[regexp $pattern $pin_name]} {
            dict lappend members $name $pin
            break
        }
    }
}
foreach sram [$block getInsts] {
    if {![[$sram getMaster] isBlock]} {
        continue
    }
    foreach iterm [$sram getITerms] {
        set pin_name "[$sram getName]/[[$iterm getMTerm] getName]"
        if {[regexp $macro_input $pin_name]} {
            dict lappend members "macro inputs" [get_pins [string map {[ \\[ ] \\]} $pin_name]]
        }
    }
}
foreach pin [get_pins -quiet */ENA] {
    if {[regexp $gate_enable [plain $pin]]} {
        dict lappend members "macro inputs" $pin
    }
}

set launch [all_registers -clock_pins]
foreach sram [$block getInsts] {
    if {[[$sram getMaster] isBlock]} {
        lappend launch [get_pins [string map {[ \\[ ] \\]} [$sram getName]]/clk]
    }
}

set classes {}
foreach {name pattern} [list {*}$register_classes "macro inputs" {}] {
    set pins [lsort -unique [dict get $members $name]]
    if {[llength $pins] == 0} {
        error "class $name matches no endpoint"
    }
    lappend classes $name [list -from $launch -to $pins]
}

set port_classes [dict create]
set stream_inputs [get_ports {est_tdata[*] est_tvalid est_tlast est_tuser[*] cov_tdata[*] cov_tvalid cov_tlast cov_tuser[*]}]
foreach {name option ports} [list \
    "ind_ready" -from [get_ports ind_ready] \
    "ind_data and ind_valid" -to [get_ports {ind_data[*] ind_valid}] \
    "est_tready and cov_tready" -to [get_ports {est_tready cov_tready}] \
    "stream inputs" -from $stream_inputs \
] {
    if {[llength $ports] == 0} {
        error "class $name matches no port"
    }
    lappend classes $name [list $option $ports]
    dict set port_classes $name [expr {$option eq "-from" ? "in" : "out"}]
}

# Slack by class
# A class's failing endpoints are counted once each, whatever the number of paths into them.
proc endpoint_name {path} {
    plain [get_property $path endpoint]
}

proc class_slack {selection scene delay} {
    set worst [find_timing_paths {*}$selection -path_delay $delay -scenes $scene \
        -group_path_count 1 -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack]
    if {[llength $worst] == 0} {
        return [list untimed 0 {}]
    }
    set failing [find_timing_paths {*}$selection -path_delay $delay -scenes $scene \
        -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 0]
    set endpoints [lsort -unique [lmap path $failing {endpoint_name $path}]]
    list [format %.1f [get_property [lindex $worst 0] slack]] [llength $endpoints] [lindex $worst 0]
}

set out $::env(CLASSES_OUT)
set table [open $out w]
puts $table "# generated by flow/path_classes.tcl from $::env(CLASSES_LAYOUT), clk period [get_property [get_clocks clk] period] ps"
set columns {class mode members setup_ss_ps failing_ss}
if {$tree} {
    lappend columns hold_ff_ps failing_ff
}
puts $table [join $columns \t]
set paths_file [open [file rootname $out]_paths.txt w]
set classified {}
foreach {name selection} $classes {
    set pin_count [llength [lindex $selection end]]
    foreach mode {func bist} {
        lassign [class_slack $selection ${mode}_ss max] slack failing path
        if {$mode eq "func" && $slack eq "untimed"} {
            error "class $name has no timed path in func"
        }
        set row [list $name $mode $pin_count $slack $failing]
        set reports [list "setup at SS" max ${mode}_ss $path]
        if {$tree} {
            lassign [class_slack $selection ${mode}_ff min] hold hold_failing hold_path
            lappend row $hold $hold_failing
            lappend reports "hold at FF" min ${mode}_ff $hold_path
        }
        puts $table [join $row \t]
        puts [join $row "  "]
        foreach {title delay scene worst} $reports {
            if {$worst eq {}} {
                continue
            }
            puts $paths_file "#### $name, $mode, $title"
            with_output_to_variable text {report_checks -path_delay $delay -scenes $scene \
                -from [get_property $worst startpoint] -to [get_property $worst endpoint] \
                -fields {fanout capacitance slew} -digits 1}
            puts $paths_file $text
        }
    }
}

# Failing endpoints outside every class
foreach mode {func bist} {
    set failing [find_timing_paths -path_delay max -scenes ${mode}_ss -group_path_count 100000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 0]
    set outside {}
    foreach path $failing {
        set startpoint [plain [get_property $path startpoint]]
        set endpoint [endpoint_name $path]
        set known [expr {[regexp {^(ind_|est_tready|cov_tready)} $endpoint] || [regexp {^(ind_ready|est_t|cov_t)} $startpoint]}]
        if {[string first / $startpoint] >= 0} {
            foreach pattern [list {*}[dict values $register_classes] $macro_input $gate_enable] {
                if {[regexp $pattern $endpoint]} {
                    set known 1
                }
            }
        }
        if {!$known} {
            lappend outside $endpoint
        }
    }
    set outside [lsort -unique $outside]
    set row [list "outside the classes" $mode -- -- [llength $outside]]
    if {$tree} {
        lappend row -- --
    }
    puts $table [join $row \t]
    puts [join $row "  "]
    foreach endpoint [lrange $outside 0 19] {
        puts $paths_file "# outside the classes, $mode: $endpoint"
    }
}
close $table
close $paths_file
puts "path classes: $out written"

# Port budgets
# Behind the tree, the worst path of each port class at SS is split into the terms of its budget
# (specification, Port budgets). The launch of an input and the capture of an output are timed at
# the register nearest the mean arrival, so the clock terms are read from the path report, and
# the mean from the constraints' own measure. The terms must add up to the path's slack.
if {$tree} {
    proc report_value {text label {occurrence 0}} {
        set found [regexp -all -inline -line "^\\s*(-?\\d+\\.\\d+)(?:\\s+-?\\d+\\.\\d+)?\\s+\\S?\\s*$label\\s*$" $text]
        if {[llength $found] < 2 * ($occurrence + 1)} {
            error "port budgets: no '$label' in the path report"
        }
        lindex $found [expr {2 * $occurrence + 1}]
    }

    proc midpoint {pin scene} {
        with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
        if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
            error "port budgets: no clk arrival at [get_full_name $pin]"
        }
        expr {($early + $late) / 2}
    }

    set budgets [open [file rootname $out]_ports.tsv w]
    puts $budgets "# generated by flow/path_classes.tcl from $::env(CLASSES_LAYOUT), clk period [get_property [get_clocks clk] period] ps"
    puts $budgets [join {class mode register period_less_delay setup mean_derate register_derate offset pessimism_credit left path slack} \t]
    set period [get_property [get_clocks clk] period]
    foreach mode {func bist} {
        set mean [mean_clock_arrival clk ${mode}_ss]
        foreach {name selection} $classes {
            if {![dict exists $port_classes $name]} {
                continue
            }
            set direction [dict get $port_classes $name]
            set worst [find_timing_paths {*}$selection -path_delay max -scenes ${mode}_ss -group_path_count 1 -endpoint_path_count 1]
            if {[llength $worst] == 0} {
                error "port budgets: class $name has no path in $mode"
            }
            set path [lindex $worst 0]
            with_output_to_variable text {report_checks -path_delay max -scenes ${mode}_ss \
                -from [get_property $path startpoint] -to [get_property $path endpoint] -digits 3}
            set launch [report_value $text {clock network delay \(propagated\)} 0]
            set capture [report_value $text {clock network delay \(propagated\)} 1]
            set uncertainty [expr {-[report_value $text {clock uncertainty}]}]
            set credit [report_value $text {clock reconvergence pessimism}]
            set arrival [report_value $text {data arrival time}]
            if {$direction eq "in"} {
                set delay [report_value $text {input external delay}]
                set setup [expr {-[report_value $text {library setup time}]}]
                set register [get_pins -of_objects [get_cells -of_objects [get_property $path endpoint]] -filter "direction == input && is_clock"]
                set middle [midpoint $register ${mode}_ss]
                set mean_derate [expr {$launch - $mean}]
                set register_derate [expr {$middle - $capture}]
                set offset [expr {$mean - $middle}]
                set path_delay [expr {$arrival - $launch - $delay}]
            } else {
                set delay [expr {-[report_value $text {output external delay}]}]
                set setup 0.0
                set register [get_pins -of_objects [get_cells -of_objects [get_property $path startpoint]] -filter "direction == input && is_clock"]
                set middle [midpoint $register ${mode}_ss]
                set mean_derate [expr {$mean - $capture}]
                set register_derate [expr {$launch - $middle}]
                set offset [expr {$middle - $mean}]
                set path_delay [expr {$arrival - $launch}]
            }
            set left [expr {$period - $delay - $uncertainty - $setup - $mean_derate - $register_derate - $offset + $credit}]
            set slack [get_property $path slack]
            if {abs($left - $path_delay - $slack) > 0.2} {
                error [format "port budgets: %s in %s adds up to %.1f ps, the path reads %.1f" $name $mode [expr {$left - $path_delay}] $slack]
            }
            puts $budgets [join [list $name $mode [string map {\\ {}} [get_full_name [lindex $register 0]]] \
                {*}[lmap value [list [expr {$period - $delay - $uncertainty}] $setup $mean_derate $register_derate $offset $credit $left $path_delay $slack] {format %.1f [expr {abs($value) < 0.05 ? 0.0 : $value}]}]] \t]
        }
    }
    close $budgets
    puts "path classes: port budgets in [file rootname $out]_ports.tsv"

    # ind_ready bit by bit
    # Setup at SS and hold at FF in func of each register that ind_ready reaches, with the cells of
    # the setup path after the port buffer and the hold buffers among them.
    set bits [open [file rootname $out]_ready.tsv w]
    puts $bits "# generated by flow/path_classes.tcl from $::env(CLASSES_LAYOUT), clk period $period ps"
    puts $bits [join {register setup_ss_ps hold_ff_ps cells hold_buffers} \t]
    set ready_ends [find_timing_paths -from [get_ports ind_ready] -path_delay max -scenes func_ss \
        -group_path_count 1000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    if {[llength $ready_ends] == 0} {
        error "ind_ready bits: no path from ind_ready"
    }
    foreach path $ready_ends {
        set endpoint [get_property $path endpoint]
        set hold [find_timing_paths -from [get_ports ind_ready] -to $endpoint -path_delay min -scenes func_ff \
            -group_path_count 1 -endpoint_path_count 1]
        set cells {}
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] eq "output"} {
                lappend cells [get_full_name [get_cells -of_objects $pin]]
            }
        }
        set hold_buffers [llength [lsearch -all -regexp $cells {^hold\d+$}]]
        puts $bits [join [list [string map {\\ {}} [get_full_name $endpoint]] [format %.1f [get_property $path slack]] \
            [format %.1f [get_property [lindex $hold 0] slack]] [llength $cells] $hold_buffers] \t]
    }
    close $bits
    puts "path classes: ind_ready bits in [file rootname $out]_ready.tsv"
}
