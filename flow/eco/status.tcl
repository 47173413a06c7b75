# STATUS fixes of release 1.5 in metal: spare gates of the nearest groups take the new logic, the
# clk-side framing summary flop carries the length fault, and only wires and vias change.
# STATUS_TRIAL=1 makes fix 1 alone (bits 0 and 1 from the synchronized carrier bits).
source flow/common.tcl
open_stage $::env(ECO_INPUT)
set block [ord::get_db_block]
set trial [expr {[info exists ::env(STATUS_TRIAL)] && $::env(STATUS_TRIAL)}]
set uses {}

# Queries
proc register {name} {
    global block
    set prefix "[string map {\[ \\\[ \] \\\]} $name]\$"
    set found [lmap inst [$block getInsts] {
        expr {[string first $prefix [$inst getName]] == 0 ? $inst : [continue]}
    }]
    if {[llength $found] != 1} {
        error "register $name: [llength $found] flops"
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

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "net [$net getName] has no driver"
}

proc driver_of {net master_pattern} {
    set iterm [driver $net]
    set master [[[$iterm getInst] getMaster] getName]
    if {![string match $master_pattern $master]} {
        error "net [$net getName] is driven by $master, not $master_pattern"
    }
    return [$iterm getInst]
}

# The one logic input that a register output feeds, scan inputs aside
proc logic_load {net} {
    set found [lmap iterm [$net getITerms] {
        expr {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI" ? $iterm : [continue]}
    }]
    if {[llength $found] != 1} {
        error "net [$net getName] feeds [llength $found] logic inputs"
    }
    return [lindex $found 0]
}

proc new_net {name} {
    global block
    if {[$block findNet $name] ne "NULL"} {
        error "net $name is in the start layout already"
    }
    odb::dbNet_create $block $name
}

proc rewire {iterm net} {
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    puts "eco: cut [[$iterm getInst] getName]/[[$iterm getMTerm] getName] from [$old getName], connected to [$net getName]"
    return $old
}

# Spares
# A group's spares are spare_<group>_<function>; each input is on the group's tie net until taken.
proc centre {inst} {
    set box [$inst getBBox]
    list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc nearest_group {x y} {
    global block
    set best {}
    set best_distance Inf
    foreach inst [$block getInsts] {
        if {![regexp {^spare_(g\d+)_tielo$} [$inst getName] -> group]} {
            continue
        }
        lassign [centre $inst] group_x group_y
        set distance [expr {abs($group_x - $x) + abs($group_y - $y)}]
        if {$distance < $best_distance} {
            set best $group
            set best_distance $distance
        }
    }
    puts [format "eco: group %s is %.1f um from %.1f %.1f" $best $best_distance $x $y]
    return $best
}

proc take {group function use connections} {
    global block uses
    set inst [$block findInst spare_${group}_$function]
    if {$inst eq "NULL"} {
        error "no spare spare_${group}_$function"
    }
    set tie [$block findNet spare_${group}_low]
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            if {[$iterm getNet] ne $tie} {
                error "[$inst getName] is taken already"
            }
            $iterm disconnect
        }
    }
    dict for {pin net} $connections {
        [$inst findITerm $pin] connect $net
    }
    puts "eco: took [$inst getName] ([[$inst getMaster] getName]) at [format {%.2f %.2f} {*}[centre $inst]] for $use"
    lappend uses [list [$inst getName] $use]
    return $inst
}

# Fix 1: summary bits from the synchronized carrier bits
# The ring synchronizers give QN, and the read gates take the inverted summary bit, so each new
# bit is the AND of its three carrier QNs. Carrier bits 0 to 2 are framing, 3 to 5 overflow.
set framing_old [pin_net [register u_regfile.u_ring_sync.stage2\[2\]] QN]
set overflow_old [pin_net [register u_regfile.u_ring_sync.stage2\[1\]] QN]
set framing_gate [logic_load $framing_old]
set overflow_gate [logic_load $overflow_old]
set status_select_n [pin_net [$framing_gate getInst] A1]
if {[[$framing_gate getMTerm] getName] ne "A2" || [[$overflow_gate getMTerm] getName] ne "A2"
        || [pin_net [$overflow_gate getInst] A1] ne $status_select_n} {
    error "the summary bits' read gates are not the OA22 pair on the STATUS select"
}
set read_group [nearest_group {*}[centre [$framing_gate getInst]]]

foreach summary {framing overflow} first {0 3} gate [list $framing_gate $overflow_gate] {
    set carriers [lmap bit [list $first [expr {$first + 1}] [expr {$first + 2}]] {
        pin_net [register u_regfile.u_ring_sync_carrier.stage2\[$bit\]] QN
    }]
    set pair [new_net u_regfile.status_${summary}_pair_n]
    set summary_n [new_net u_regfile.status_${summary}_n]
    set index [expr {$first == 0 ? 0 : 2}]
    set index_bit [expr {$first == 0 ? 0 : 1}]
    take $read_group and2$index "STATUS bit $index_bit $summary summary, carriers 0 and 1" [dict create A [lindex $carriers 0] B [lindex $carriers 1] Y $pair]
    take $read_group and2[expr {$index + 1}] "STATUS bit $index_bit $summary summary, carrier 2" [dict create A $pair B [lindex $carriers 2] Y $summary_n]
    rewire $gate $summary_n
}

# The RTL ties the synchronizer's unused inputs low and keeps their flops, and the rtl check pairs
# the flops by name, so each unused first stage takes the group's tie net.
set unused_bits [expr {$trial ? {1 2} : {1}}]
foreach bit $unused_bits {
    rewire [[register u_regfile.u_ring_sync.stage1\[$bit\]] findITerm D] [$block findNet spare_${read_group}_low]
}

proc write_uses {} {
    global uses build
    set table [open $build/eco/spare_uses.tsv w]
    puts $table "# Generated by flow/eco/status.tcl: the spares that the STATUS fix takes"
    puts $table "instance\tuse"
    foreach row $uses {
        puts $table [join $row \t]
    }
    close $table
}

if {$trial} {
    write_uses
    save_stage $::env(ECO_OUTPUT)
    exit
}

# Fix 2: the length fault on the framing summary flop
# The flop keeps its clock, scan pins and chain place. Its new next state is
# reset & (event | (length & ~apply)), the form of the carrier bits' own AO32, whose reset and
# inverted apply nets it shares.
set sticky [register u_regfile.framing_sticky]
set carrier_next [driver_of [pin_net [register u_regfile.framing_carrier_sticky\[0\]] D] AO32*]
set apply_n [pin_net [register u_regfile.cfg_apply] QN]
set reset [pin_net $carrier_next A1]
if {[pin_net $carrier_next B1] ne $reset || [pin_net $carrier_next A2] ne $apply_n} {
    error "[$carrier_next getName] is not reset & (event | (carrier & ~apply))"
}
set sticky_q {}
foreach iterm [[pin_net $sticky QN] getITerms] {
    if {[$iterm isInputSignal] && [string match INV* [[[$iterm getInst] getMaster] getName]]} {
        set sticky_q [pin_net [$iterm getInst] Y]
    }
}
if {$sticky_q eq {}} {
    error "no inverter on [$sticky getName]/QN"
}

# The event: issue stage 0 valid with its drop flag (bit 0 of the tag), both as QN. Its gate
# stands in the register file's group with the rest, since a taken spare leaves its group
# incomplete, and the group nearest the two flops (g22) would have left some 2,000 more cells out
# of the spares' reach. The two register outputs run to it instead.
set valid [register u_dispatch.stage_valid\[0\]]
set drop [register u_dispatch.stage_tag\[0\]\[0\]]
set sticky_group [nearest_group {*}[centre $sticky]]
set event [new_net u_dispatch.length_fault_event]
take $sticky_group nor21 "STATUS bit 11 length-fault event" [dict create A [pin_net $valid QN] B [pin_net $drop QN] Y $event]

# The carrier bits' reset net already has a long wire and a weak driver, and one more load there
# cost the reset paths 11 ps of setup. The new gate takes the branch of the same reset tree, and
# of the same polarity, that has a load nearest to it.
proc buffer_tree_root {net} {
    while {1} {
        set inst [[driver $net] getInst]
        if {![string match {BUF*} [[$inst getMaster] getName]] && ![string match {INV*} [[$inst getMaster] getName]]} {
            return $net
        }
        set net [pin_net $inst A]
    }
}

proc reset_branches {root} {
    set branches [list [list $root 0]]
    set found {}
    while {[llength $branches]} {
        set branches [lassign $branches branch]
        lassign $branch net inversions
        lappend found $branch
        foreach iterm [$net getITerms] {
            set master [[[$iterm getInst] getMaster] getName]
            if {[$iterm isInputSignal] && ([string match {BUF*} $master] || [string match {INV*} $master])} {
                lappend branches [list [pin_net [$iterm getInst] Y] [expr {$inversions + [string match {INV*} $master]}]]
            }
        }
    }
    return $found
}

proc parity {net branches} {
    foreach branch $branches {
        if {[lindex $branch 0] eq $net} {
            return [expr {[lindex $branch 1] % 2}]
        }
    }
    error "net [$net getName] is not in its reset tree"
}

lassign [centre [$block findInst spare_${sticky_group}_ao32]] gate_x gate_y
set branches [reset_branches [buffer_tree_root $reset]]
set wanted [parity $reset $branches]
set best_distance Inf
foreach branch $branches {
    lassign $branch net inversions
    if {$inversions % 2 != $wanted} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [centre [$iterm getInst]] x y
            set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set nearest_reset $net
            }
        }
    }
}
puts [format "eco: reset branch %s has a load %.1f um from the new gate (the carrier bits' branch is %s)" \
    [$nearest_reset getName] $best_distance [$reset getName]]

set sticky_next [new_net u_regfile.length_fault_next]
take $sticky_group ao32 "STATUS bit 11 sticky next state" [dict create A1 $nearest_reset A2 $apply_n A3 $sticky_q B1 $nearest_reset B2 $event \
    Y $sticky_next]
rewire [$sticky findITerm D] $sticky_next

# Bit 11 and the version in STATUS [15:12]
# Each is added to the read data bit that the ring node takes on its reply mux, as
# old | (STATUS select & bit). The spares of one group give one form a bit.
set status_select [pin_net [driver_of $status_select_n INV*] A]
set length_n $framing_old
set old {}
foreach bit {11 12 13 14 15} {
    set reply [driver_of [pin_net [register u_ring_node.ring_out_data\[$bit\]] D] AO32*]
    dict set old $bit [$reply findITerm B2]
}
set version {}
foreach bit {0 1 2 3} {
    set nets {}
    foreach side {high low} pin {H L} {
        set net [[[$block findInst u_tap.u_version.u_bit${bit}_$side] findITerm $pin] getNet]
        if {$net ne "NULL"} {
            lappend nets $net
        }
    }
    if {[llength $nets] != 1} {
        error "version bit $bit has [llength $nets] connected ties"
    }
    lappend version [lindex $nets 0]
}
set read_data {}
dict for {bit iterm} $old {
    dict set read_data $bit [new_net u_regfile.status_read_data$bit]
}

# Bit 11: select & length & framing summary, where length & summary = ~(length_n | summary_n)
set length_read [new_net u_regfile.status_length]
take $read_group nor20 "STATUS bit 11 read with bit 0" [dict create A $length_n B [$block findNet u_regfile.status_framing_n] Y $length_read]
take $read_group ao21 "STATUS bit 11 read data" [dict create A1 $status_select A2 $length_read B [[dict get $old 11] getNet] \
    Y [dict get $read_data 11]]

# Bit 12: an AO22 with the old bit on both B inputs
take $read_group ao22 "STATUS bit 12 version bit 0" [dict create A1 $status_select A2 [lindex $version 0] \
    B1 [[dict get $old 12] getNet] B2 [[dict get $old 12] getNet] Y [dict get $read_data 12]]

# Bit 13: two NAND2s, on the old bit's own complement (the input of the inverter that drives it)
set old_13_n [pin_net [driver_of [[dict get $old 13] getNet] INV*] A]
set select_13 [new_net u_regfile.status_version1_n]
take $read_group nand20 "STATUS bit 13 version bit 1 select" [dict create A $status_select B [lindex $version 1] Y $select_13]
take $read_group nand21 "STATUS bit 13 read data" [dict create A $select_13 B $old_13_n Y [dict get $read_data 13]]

# Bit 14: an AOI21 and an inverter
set read_14_n [new_net u_regfile.status_read_data14_n]
take $read_group aoi21 "STATUS bit 14 version bit 2" [dict create A1 $status_select A2 [lindex $version 2] B [[dict get $old 14] getNet] \
    Y $read_14_n]
take $read_group inv0 "STATUS bit 14 read data" [dict create A $read_14_n Y [dict get $read_data 14]]

# Bit 15: an OAI21 on the complements of the select, the version bit and the old bit
set old_15_n [pin_net [driver_of [[dict get $old 15] getNet] INV*] A]
set version_3_n [new_net u_regfile.status_version3_n]
take $read_group inv1 "STATUS bit 15 version bit 3 complement" [dict create A [lindex $version 3] Y $version_3_n]
take $read_group oai21 "STATUS bit 15 read data" [dict create A1 $status_select_n A2 $version_3_n B $old_15_n Y [dict get $read_data 15]]

dict for {bit iterm} $old {
    rewire $iterm [dict get $read_data $bit]
}

write_uses
save_stage $::env(ECO_OUTPUT)
