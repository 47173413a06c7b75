# Version 2: bit 0 moves from its TIEHI to its TIELO and bit 1 from its TIELO to its TIEHI. The
# bit's net keeps its name and its loads; only the driving tie changes.
source flow/common.tcl
read_db $::env(ECO_START_ODB)
read_libraries
set block [ord::get_db_block]

proc tie {bit side} {
    global block
    set inst [$block findInst u_tap.u_version.u_bit${bit}_$side]
    if {$inst eq "NULL"} {
        error "no version tie u_tap.u_version.u_bit${bit}_$side"
    }
    return $inst
}

# The version nets, read from the ties that drive them now
set version 0
foreach bit {0 1 2 3} {
    set high [[tie $bit high] findITerm H]
    set low [[tie $bit low] findITerm L]
    if {([$high getNet] eq "NULL") == ([$low getNet] eq "NULL")} {
        error "version bit $bit: exactly one of its ties must drive it"
    }
    if {[$high getNet] ne "NULL"} {
        set version [expr {$version | (1 << $bit)}]
    }
}
puts "eco: version in the start layout $version"
if {$version != 1} {
    error "the start layout must carry version 1"
}

foreach bit {0 1} from {high low} to {low high} {
    set from_pin [[tie $bit $from] findITerm [expr {$from eq "high" ? "H" : "L"}]]
    set to_pin [[tie $bit $to] findITerm [expr {$to eq "high" ? "H" : "L"}]]
    set net [$from_pin getNet]
    $from_pin disconnect
    $to_pin connect $net
    puts "eco: version bit $bit net [$net getName] moves from [[$from_pin getInst] getName] to [[$to_pin getInst] getName]"
}

save_stage $::env(ECO_OUTPUT)
