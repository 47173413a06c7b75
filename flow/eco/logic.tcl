# ECO stage 1: the logic change of the new netlist, patched into the start database
#
# The patch is found by query, not by names: gate and net names differ between any two syntheses.
# patch.py simulates the start database and the new netlist with random words keyed by register,
# port and macro pin names, finds the registers whose next state differs, copies their new cones
# down to nets that the database already carries, removes the registers that the new netlist
# lacks and sweeps what is left without loads. The new cells are unplaced here. New flops are scan
# flops with SE on scan_en and SI on their own QN until stage 3 stitches them. A removed flop's
# successor in its chain takes the removed flop's SI net at once, since an undriven SI stops the
# equivalence check.
source flow/common.tcl
read_db $::env(ECO_START_ODB)
read_libraries

set block [ord::get_db_block]
set db [ord::get_db]
file mkdir $build/eco

# Connectivity as patch.py reads it
# Names are written as the database keeps them, brackets escaped, so that the patch can name
# every instance and net exactly.
proc write_connectivity {block path} {
    set dump [open $path w]
    foreach term [$block getBTerms] {
        set net [$term getNet]
        puts $dump [join [list port [$term getName] [$term getIoType] [expr {$net eq "NULL" ? "-" : [$net getName]}]]]
    }
    foreach inst [$block getInsts] {
        set line [list inst [$inst getName] [[$inst getMaster] getName]]
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            lappend line [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "-" : [$net getName]}]
        }
        if {[llength $line] > 3} {
            puts $dump [join $line]
        }
    }
    close $dump
}
write_connectivity $block $build/eco/start_netlist.txt
set cells_before [llength [$block getInsts]]

# Patch
set libraries {}
foreach vt {LVT RVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        lappend libraries [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*]] 0]
    }
}
foreach macro $sram_masters {
    lappend libraries $platform/lib/NLDM/$macro.lib
}
exec python3 flow/eco/patch.py --netlist $::env(ECO_NETLIST) --start $build/eco/start_netlist.txt \
    --liberty {*}$libraries --out $build/eco >@ stdout 2>@ stderr

proc existing {kind object name} {
    if {$object eq "NULL"} {
        error "patch: no $kind $name in the database"
    }
    return $object
}

# Apply
# Nets left without any connection by a removed cell go with it.
set emptied {}
set patch [open $build/eco/patch.txt]
while {[gets $patch line] >= 0} {
    set words [split $line " "]
    lassign $words verb first second third
    switch $verb {
        net {
            odb::dbNet_create $block $first
        }
        inst {
            set master [existing master [$db findMaster $second] $second]
            odb::dbInst_create $block $master $first
        }
        connect {
            set inst [existing instance [$block findInst $first] $first]
            set net [existing net [$block findNet $third] $third]
            [existing pin [$inst findITerm $second] $first/$second] connect $net
        }
        disconnect {
            set inst [existing instance [$block findInst $first] $first]
            [existing pin [$inst findITerm $second] $first/$second] disconnect
        }
        remove {
            set inst [existing instance [$block findInst $first] $first]
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
                    lappend emptied [$iterm getNet]
                }
            }
            odb::dbInst_destroy $inst
        }
        default {
            error "patch: unknown line $line"
        }
    }
}
close $patch
set nets_removed 0
foreach net [lsort -unique $emptied] {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        incr nets_removed
    }
}
# Check
# The patched database is simulated again against the new netlist, and must match it.
write_connectivity $block $build/eco/patched_netlist.txt
exec python3 flow/eco/patch.py --verify --netlist $::env(ECO_NETLIST) --start $build/eco/patched_netlist.txt \
    --liberty {*}$libraries >@ stdout 2>@ stderr

puts "eco: [llength [$block getInsts]] instances, [expr {[llength [$block getInsts]] - $cells_before}] net change, $nets_removed emptied nets removed"

save_stage eco/1_logic
set fillers {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
write_verilog -remove_cells $fillers $build/eco/1_logic.v
