# Port registers: the indication slice at its pins, and room for the input hold buffers

set block [ord::get_db_block]
set core [$block getCoreArea]

# Cells that a port reaches through buffers and inverters, and the registers where that ends.
# With cone set, every combinational cell on the way counts, not only buffers.
proc port_cells {port direction {cone 0}} {
    set block [ord::get_db_block]
    set cells [dict create]
    set registers [dict create]
    set nets [list [[$block findBTerm $port] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        set pins [list [$net getFirstOutput]]
        if {$direction eq "in"} {
            set pins [$net getITerms]
        }
        foreach iterm $pins {
            if {$iterm eq "NULL" || ($direction eq "in" && [$iterm getIoType] ne "INPUT")} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isSequential]} {
                dict set registers [$inst getName] $inst
                continue
            }
            if {[dict exists $cells [$inst getName]] || [$master isBlock]
                || !($cone || [regexp {^(BUF|INV)} [$master getName]])} {
                continue
            }
            dict set cells [$inst getName] $inst
            foreach pin [$inst getITerms] {
                set wanted [expr {$direction eq "in" ? "OUTPUT" : "INPUT"}]
                if {[$pin getIoType] eq $wanted && [$pin getNet] ne "NULL"
                    && [[$pin getNet] getSigType] eq "SIGNAL"} {
                    lappend nets [$pin getNet]
                }
            }
        }
    }
    list [dict values $cells] [dict values $registers]
}

# Indication slice
# ind_ready enables every register of the slice at the same edge, so the slice is placed in a
# region beside the ind_ready pin, at the east end of the indication pins: its cone (the port
# buffer, port_free and one gate a bit), the 28 word registers, ind_valid and skid_valid. The
# outputs then carry the wire to the western pins, because their budget has more room.
lassign [port_cells ind_ready in 1] slice_gates slice_registers
set slice_cells [concat $slice_gates $slice_registers]
foreach bterm [$block getBTerms] {
    if {[regexp {^ind_(data|valid)} [$bterm getName]]} {
        lassign [port_cells [$bterm getName] out] buffers registers
        lappend slice_cells {*}$buffers {*}$registers
    }
}
set slice_cells [lsort -unique $slice_cells]
if {[llength $slice_registers] != 30 || [llength $slice_cells] > 200} {
    error "port place: the indication slice has [llength $slice_registers] registers and [llength $slice_cells] cells, not 30 and a few dozen"
}

# The region starts at the core's south edge and reaches west from the ind_valid pin, at four
# times the slice's cell area.
set slice_area 0
foreach inst $slice_cells {
    set slice_area [expr {$slice_area + [[$inst getMaster] getWidth] * double([[$inst getMaster] getHeight])}]
}
lassign [[$block findBTerm ind_ready] getFirstPinLocation] found ready_x ready_y
lassign [[$block findBTerm ind_valid] getFirstPinLocation] found valid_x valid_y
set slice_height [expr {[ord::microns_to_dbu 4.32]}]
set slice_width [expr {round(4 * $slice_area / $slice_height)}]
set slice_east [expr {$valid_x + [ord::microns_to_dbu 2.0]}]
set slice_west [expr {$slice_east - $slice_width}]
set slice_region [odb::dbRegion_create $block indication_slice]
odb::dbBox_create $slice_region $slice_west [$core yMin] $slice_east [expr {[$core yMin] + $slice_height}]
foreach inst $slice_cells {
    if {![$inst isFixed]} {
        $slice_region addInst $inst
    }
}
puts [format "port place: indication slice of %d cells (%.1f um2) in x %.1f to %.1f um, y up to %.1f um" \
    [llength $slice_cells] [expr {$slice_area / 1e6}] [ord::dbu_to_microns $slice_west] \
    [ord::dbu_to_microns $slice_east] [ord::dbu_to_microns [expr {[$core yMin] + $slice_height}]]]

# Room for the input hold buffers
# The registers at the stream and ring inputs (274 and 18) are clocked after the port mean at FF
# and need hold buffers of their own. Each keeps one BUFx2 (5 sites) free on either side, so that
# the buffers find a site beside it after the clock tree, where the port strips are otherwise full.
set input_registers {}
foreach bterm [$block getBTerms] {
    if {[regexp {^(est_t(data|valid|last|user)|cov_t(data|valid|last|user)|ring_in_)} [$bterm getName]]} {
        lassign [port_cells [$bterm getName] in 1] gates registers
        lappend input_registers {*}$registers
    }
}
set input_registers [lsort -unique $input_registers]
if {[llength $input_registers] != 292} {
    error "port place: [llength $input_registers] registers at the stream and ring inputs, not 292"
}
set_placement_padding -instances [get_cells [lmap inst $input_registers {$inst getName}]] -left 5 -right 5
puts "port place: [llength $input_registers] input registers padded by 5 sites on each side"
