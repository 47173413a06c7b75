# Netlists and the raw abstract of the routed block for the hand-off
source flow/common.tcl
set views $::env(HANDOFF_DIR)
set work $::env(HANDOFF_WORK)
read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]

# Cells without a signal pin
# Fillers and taps hold no logic, so both netlists leave them out.
set physical {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[info exists seen([$master getName])]} {
        continue
    }
    set seen([$master getName]) 1
    set signals 0
    foreach term [$master getMTerms] {
        if {[$term getSigType] ni {POWER GROUND}} {
            incr signals
        }
    }
    if {!$signals} {
        lappend physical [$master getName]
    }
}
puts "handoff: cells left out of the netlists: [lsort $physical]"

# Netlists
write_verilog -remove_cells $physical $views/rlm.v
write_verilog -include_pwr_gnd -remove_cells $physical $views/rlm.pg.v

# Abstract
# The writer obstructs the whole box on every layer, notch included. Its pins are kept and the
# obstructions are drawn again from the outline afterwards.
write_abstract_lef -bloat_occupied_layers $work/rlm_abstract.lef
