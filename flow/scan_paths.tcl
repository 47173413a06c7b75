# Worst scan_en paths in capture and the TAP outputs on the routed layout, for the run record
source flow/common.tcl
open_stage route/rlm_routed
foreach vt {LVT RVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_FF_nldm_2*.lib*]] 0]
    }
}
set fast_libraries [lmap lib [get_libs *_FF_*] {get_name $lib}]
lappend fast_libraries {*}$sram_masters
set slow_libraries [lmap lib [get_libs *_SS_*] {get_name $lib}]
lappend slow_libraries {*}$sram_masters

set ::clock_tree_built 1
read_sdc -mode capture constraints/rlm_capture.sdc
define_scene capture_ss -mode capture -liberty $slow_libraries
define_scene capture_ff -mode capture -liberty $fast_libraries
read_spef $build/route/rlm_routed.spef

set report $build/route/scan_paths.txt
foreach scene {capture_ss capture_ff} {
    puts "Corner: $scene"
    report_checks -scenes $scene -path_delay max -from [get_ports scan_en] -fields {fanout slew} -digits 1
    report_checks -scenes $scene -path_delay min -from [get_ports scan_en] -fields {fanout slew} -digits 1
    report_checks -scenes $scene -path_delay max -to [get_ports {tap_tdo tap_tdo_en}] -digits 1
    report_checks -scenes $scene -path_delay min -to [get_ports {tap_tdo tap_tdo_en}] -digits 1
}
