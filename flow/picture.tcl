# Picture of a placed or routed layout from its DEF, for the README and the run records
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_256x32} {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

# The supply straps and their pins would hide the cells and wires, so this session drops them before
# drawing. Display controls need the GUI, which can't save an image offscreen here.
foreach net {VDD VSS} {
    set supply [[ord::get_db_block] findNet $net]
    foreach swire [$supply getSWires] {
        odb::dbSWire_destroy $swire
    }
    foreach term [$supply getBTerms] {
        foreach pin [$term getBPins] {
            odb::dbBPin_destroy $pin
        }
    }
}

save_image -width 1000 $::env(PICTURE_PNG)
