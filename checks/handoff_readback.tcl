# Read-back of the hand-off views in a fresh session, as chip integration reads them
set views $::env(READBACK_VIEWS)
set platform $::env(PLATFORM_DIR)
set corner $::env(READBACK_CORNER)
set suffix [string tolower $corner]

if {$::env(READBACK_STEP) eq "top"} {
    # Test top
    # The block's LEF and Liberty stand for it in a top that instances it. The technology LEF is a
    # run-time copy with the OVERLAP layer, which the kit's file leaves commented out.
    read_lef $::env(READBACK_TECH)
    read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
    read_lef $platform/lef/fakeram_256x64.lef
    read_lef $views/rlm.lef
    read_liberty $views/rlm_$suffix.lib
    read_verilog $::env(READBACK_TOP)
    link_design handoff_top

    # Pins of the two views as the tool sees them
    set master [[ord::get_db] findMaster rlm]
    set lef_pins {}
    foreach term [$master getMTerms] {
        if {[$term getSigType] ni {POWER GROUND}} {
            lappend lef_pins [$term getName]
        }
    }
    set liberty_pins [lmap pin [get_lib_pins rlm_$suffix/rlm/*] {get_name $pin}]
    foreach pin $lef_pins {
        if {$pin ni $liberty_pins} {
            puts "readback fault: $pin is a pin of the LEF and not of rlm_$suffix.lib"
        }
    }
    foreach pin $liberty_pins {
        if {$pin ni $lef_pins} {
            puts "readback fault: $pin is a pin of rlm_$suffix.lib and not of the LEF"
        }
    }
    puts "readback top $corner: [llength $lef_pins] LEF signal pins, [llength $liberty_pins] Liberty pins"

    # Placement
    # The block is placed with a margin, and an SRAM macro stands in for the channel estimator in
    # the notch. The placement check holds the stand-in to the block's OVERLAP outline.
    set margin 10
    set width [ord::dbu_to_microns [$master getWidth]]
    set height [ord::dbu_to_microns [$master getHeight]]
    initialize_floorplan -die_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
        -core_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] -site asap7sc7p5t
    set block [ord::get_db_block]
    set instance [$block findInst u_rlm]
    $instance setLocation [ord::microns_to_dbu $margin] [ord::microns_to_dbu $margin]
    $instance setPlacementStatus FIRM

    set standin_master [[ord::get_db] findMaster fakeram_256x64]
    set standin [odb::dbInst_create $block $standin_master estimator_standin]
    lassign $::env(READBACK_NOTCH) notch_x notch_y
    set x [expr {[ord::microns_to_dbu [expr {$margin + $notch_x}]] - [$standin_master getWidth] / 2}]
    set y [expr {[ord::microns_to_dbu [expr {$margin + $notch_y}]] - [$standin_master getHeight] / 2}]
    $standin setLocation $x $y
    $standin setPlacementStatus FIRM
    check_placement -verbose
    puts "readback top $corner: the stand-in placed in the notch at $notch_x $notch_y um"
} else {
    # Netlist, parasitics and constraints
    set mode $::env(READBACK_MODE)
    foreach vt {LVT RVT SLVT} {
        foreach group {SEQ INVBUF SIMPLE AO OA} {
            read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]] 0]
        }
    }
    foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_256x32} {
        read_liberty $platform/lib/NLDM/$macro.lib
    }
    read_verilog $views/rlm.v
    link_design rlm
    read_spef $views/rlm.spef
    read_sdc $views/rlm_${mode}_$suffix.sdc

    # Parasitics
    # A driver without loads, such as an adder's unused carry, has no net in the SPEF, so only
    # drivers with loads must be annotated.
    with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
    set unannotated 0
    foreach line [split $annotation \n] {
        if {![regexp {^ (\S+)$} $line -> name]} {
            continue
        }
        set driver [get_pins -quiet $name]
        if {$driver eq ""} {
            set driver [get_ports -quiet $name]
        }
        set net [get_nets -quiet -of_objects $driver]
        if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
            puts "readback fault: $name drives loads without parasitics"
            incr unannotated
        }
    }
    puts "readback parasitics $mode $corner: $unannotated loaded drivers without parasitics"

    # Unconstrained endpoints
    # The timer lists endpoints whose register check the mode's constants switch off, such as the
    # SI pin of a flop whose SE is held at 0, even where set_max_delay still bounds them. Those
    # with a finite late slack are bounded and pass. The others have no constraint at all.
    with_output_to_variable listing {check_setup -verbose -unconstrained_endpoints}
    set bounded 0
    set open 0
    foreach line [split $listing \n] {
        if {[regexp {^\s*Warning: There are (\d+) unconstrained endpoints} $line -> count]} {
            set listed $count
            continue
        }
        if {![regexp {^  (\S.*\S)\s*$} $line -> name]} {
            continue
        }
        set object [get_pins -quiet $name]
        if {$object eq ""} {
            set object [get_ports -quiet $name]
        }
        if {$object eq ""} {
            puts "readback fault: check_setup names $name, which is no pin or port"
            incr open
            continue
        }
        # Tcl reads INF as a number, so an infinite slack is told apart by its text.
        set slack [get_property $object slack_max]
        if {[string is double -strict $slack] && ![string match -nocase *inf* $slack]} {
            incr bounded
        } else {
            puts "readback unconstrained $mode $corner $name"
            incr open
        }
    }
    if {[info exists listed] && $listed != $bounded + $open} {
        puts "readback fault: check_setup counts $listed unconstrained endpoints and lists [expr {$bounded + $open}]"
    }
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    puts [format "readback timing %s %s unconstrained %d bounded %d setup_ps %.1f hold_ps %.1f" \
        $mode $corner $open $bounded $setup $hold]
}
