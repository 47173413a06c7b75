# IDCODE version ties: a TIEHI and a TIELO beside each of the TAP's data register bits 31 to 28,
# and a select in front of each bit that loads the connected tie in Capture-DR under IDCODE
source flow/common.tcl
read_db $::env(ECO_START_ODB)
read_libraries
set block [ord::get_db_block]
set db [ord::get_db]
set eco_stage $::env(ECO_OUTPUT)

proc dbu {value} {
    ord::microns_to_dbu $value
}

proc microns {value} {
    ord::dbu_to_microns $value
}

proc master {name} {
    set found [[ord::get_db] findMaster $name]
    if {$found eq "NULL"} {
        error "no cell $name in the libraries"
    }
    return $found
}

# One flop of the TAP by its register name, whatever suffix synthesis gave it
proc tap_flop {register} {
    global block
    set prefix "u_tap.[string map {\[ \\\[ \] \\\]} $register]\$"
    set found {}
    foreach inst [$block getInsts] {
        if {[string first $prefix [$inst getName]] == 0} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "u_tap.$register: [llength $found] flops"
    }
    return [lindex $found 0]
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "[$inst getName]/$pin is not connected"
    }
    return $net
}

proc location_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Register outputs
# The TAP's flops store the RTL's value and give only QN, so every select input is an inverted
# register bit. Capture-DR is state 4'h6 and IDCODE is instruction 4'b0001.
set state_low {}
set state_high {}
foreach bit {3 2 1 0} value {0 1 1 0} {
    set net [pin_net [tap_flop "state\[$bit\]"] QN]
    if {$value} {
        lappend state_high $net
    } else {
        lappend state_low $net
    }
}
set ir_low {}
set ir_high {}
foreach bit {3 2 1 0} value {0 0 0 1} {
    set net [pin_net [tap_flop "ir\[$bit\]"] QN]
    if {$value} {
        lappend ir_high $net
    } else {
        lappend ir_low $net
    }
}
set data_bits {}
foreach bit {28 29 30 31} {
    lappend data_bits [tap_flop "dr_shift\[$bit\]"]
}

# Free sites
# Fill goes now and comes back after routing. Each new cell takes the free gap nearest its target,
# so that no cell of the start layout moves.
remove_fillers
set start_places [dict create]
foreach inst [$block getInsts] {
    dict set start_places $inst [$inst getPlacementStatus]
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_origin [[[lindex [$block getRows] 0] getBBox] yMin]
set rows {}
foreach row [$block getRows] {
    lappend rows $row
    set taken($row) {}
    dict lappend rows_at [[$row getBBox] yMin] $row
}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set first [expr {$row_origin + (([$box yMin] - $row_origin) / $row_height) * $row_height}]
    for {set y $first} {$y < [$box yMax]} {incr y $row_height} {
        if {![dict exists $rows_at $y]} {
            continue
        }
        foreach row [dict get $rows_at $y] {
            set row_box [$row getBBox]
            if {[$box xMin] < [$row_box xMax] && [$box xMax] > [$row_box xMin]} {
                lappend taken($row) [list [$box xMin] [$box xMax]]
            }
        }
    }
}

proc free_place {inst target} {
    global rows taken site_width
    set width [[$inst getMaster] getWidth]
    set best {}
    set best_cost Inf
    foreach row $rows {
        set row_box [$row getBBox]
        set y [$row_box yMin]
        if {abs($y - [lindex $target 1]) > [dbu 15]} {
            continue
        }
        set left [$row_box xMin]
        set gaps {}
        foreach span [lsort -integer -index 0 $taken($row)] {
            lappend gaps [list $left [lindex $span 0]]
            set left [expr {max($left, [lindex $span 1])}]
        }
        lappend gaps [list $left [$row_box xMax]]
        foreach gap $gaps {
            lassign $gap low high
            set low [expr {[$row_box xMin] + (($low - [$row_box xMin] + $site_width - 1) / $site_width) * $site_width}]
            if {$high - $low < $width} {
                continue
            }
            set x [expr {min(max([lindex $target 0] - $width / 2, $low), $high - $width)}]
            set x [expr {[$row_box xMin] + (($x - [$row_box xMin]) / $site_width) * $site_width}]
            set cost [expr {abs($x + $width / 2 - [lindex $target 0]) + abs($y - [lindex $target 1])}]
            if {$cost < $best_cost} {
                set best_cost $cost
                set best [list $row $x $y]
            }
        }
    }
    if {$best eq {}} {
        error "no free site for [$inst getName] within 15 um of its target"
    }
    lassign $best row x y
    lappend taken($row) [list $x [expr {$x + $width}]]
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

proc new_cell {master_name name target connections} {
    global block
    if {[$block findInst $name] ne "NULL"} {
        error "$name is in the start layout already"
    }
    set inst [odb::dbInst_create $block [master $master_name] $name]
    dict for {pin net} $connections {
        [$inst findITerm $pin] connect $net
    }
    free_place $inst $target
    return $inst
}

proc new_net {name} {
    global block
    if {[$block findNet $name] ne "NULL"} {
        error "net $name is in the start layout already"
    }
    odb::dbNet_create $block $name
}

# Select
# The select and its complement stand at the middle of the four data bits.
set centre {0 0}
foreach flop $data_bits {
    lassign [location_of $flop] x y
    set centre [list [expr {[lindex $centre 0] + $x / 4}] [expr {[lindex $centre 1] + $y / 4}]]
}
set register_high [new_net u_tap.version_select_high]
set register_low [new_net u_tap.version_select_low]
set select [new_net u_tap.version_select]
set select_n [new_net u_tap.version_select_n]
new_cell AND5x1_ASAP7_75t_L u_tap.version_select_and $centre \
    [dict create A [lindex $state_low 0] B [lindex $state_low 1] C [lindex $ir_low 0] D [lindex $ir_low 1] \
        E [lindex $ir_low 2] Y $register_high]
new_cell NOR3x1_ASAP7_75t_L u_tap.version_select_nor $centre \
    [dict create A [lindex $state_high 0] B [lindex $state_high 1] C [lindex $ir_high 0] Y $register_low]
new_cell AND2x2_ASAP7_75t_L u_tap.version_select_buf $centre \
    [dict create A $register_high B $register_low Y $select]
new_cell NAND2x1_ASAP7_75t_L u_tap.version_select_inv $centre \
    [dict create A $register_high B $register_low Y $select_n]

# Ties and bit selects
# Bit k of the version is dr_shift[28 + k]. Version 1 connects the TIEHI of bit 0 and the TIELO of
# bits 1 to 3; the other cell of each pair stays open beside it.
foreach bit {0 1 2 3} flop $data_bits high_connected {1 0 0 0} {
    set target [location_of $flop]
    set tie_net [new_net u_tap.version_bit$bit]
    set high [new_cell TIEHIx1_ASAP7_75t_R u_tap.u_version.u_bit${bit}_high $target \
        [expr {$high_connected ? [dict create H $tie_net] : {}}]]
    set low [new_cell TIELOx1_ASAP7_75t_R u_tap.u_version.u_bit${bit}_low $target \
        [expr {$high_connected ? {} : [dict create L $tie_net]}]]
    set data_pin [$flop findITerm D]
    set old_data [$data_pin getNet]
    $data_pin disconnect
    set new_data [new_net u_tap.version_data$bit]
    $data_pin connect $new_data
    new_cell AO22x1_ASAP7_75t_L u_tap.version_mux$bit $target \
        [dict create A1 $select A2 $tie_net B1 $select_n B2 $old_data Y $new_data]
    puts [format "eco: version bit %d (%s) from %s at %.2f %.2f, %s open at %.2f %.2f, old data %s" $bit \
        [$flop getName] [expr {$high_connected ? [$high getName] : [$low getName]}] \
        {*}[lmap v [$high getLocation] {microns $v}] [expr {$high_connected ? [$low getName] : [$high getName]}] \
        {*}[lmap v [$low getLocation] {microns $v}] [$old_data getName]]
}

# Legality
# The new cells stand in free sites already; the detailed placer only confirms them, with every
# start cell locked.
dict for {inst status} $start_places {
    $inst setPlacementStatus LOCKED
}
detailed_placement
dict for {inst status} $start_places {
    $inst setPlacementStatus $status
}
check_placement
global_connect
save_stage $eco_stage
