# Views and stage files shared by the layout scripts

set platform $::env(PLATFORM_DIR)
set build $::env(BUILD_DIR)
set sram_masters {fakeram_256x64 fakeram_256x128 fakeram7_256x32}

proc read_libraries {} {
    global platform sram_masters
    set libs $platform/lib/NLDM
    foreach vt {LVT RVT SLVT} {
        foreach group {SEQ INVBUF SIMPLE AO OA} {
            read_liberty [lindex [lsort [glob $libs/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*]] 0]
        }
    }
    foreach macro $sram_masters {
        read_liberty $libs/$macro.lib
    }

    # Repairs keep to the cells that synthesis may use. SLVT logic is open only to a run that asks
    # for it, since it may hold at most 35% of the cells, and flops stay LVT.
    set barred {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDF* ICG* *_ASAP7_75t_R DFF*_SL DHL*_SL DLL*_SL}
    if {!([info exists ::env(FLOW_SLVT)] && $::env(FLOW_SLVT))} {
        lappend barred *_ASAP7_75t_SL
    }
    set_dont_use $barred
}

proc read_lefs {} {
    global platform sram_masters
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {L R SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro $sram_masters {
        read_lef $platform/lef/$macro.lef
    }
}

# Stages are named by folder and file under the build folder (floorplan/1_floorplan).
proc open_stage {name} {
    global build
    read_db $build/$name.odb
    read_libraries
}

proc save_stage {name} {
    global build
    file mkdir [file dirname $build/$name]
    write_db $build/$name.odb
    write_def $build/$name.def
}

# Hooks of the tool that runs the layout, where one is given for this stage
proc run_hook {stage} {
    if {[info exists ::env(FLOW_HOOKS)] && [file exists $::env(FLOW_HOOKS)/$stage.tcl]} {
        source $::env(FLOW_HOOKS)/$stage.tcl
    }
}

# The L's inner corner in microns: the one vertex of the polygon that lies inside its box
proc inner_corner {polygon} {
    set box [$polygon getEnclosingRect]
    foreach point [$polygon getPoints] {
        lassign $point x y
        if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
            return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        }
    }
    error "the outline has no inner corner"
}

# SLVT recovery after the repair stages
source flow/vt_recovery.tcl
