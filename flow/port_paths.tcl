# Worst paths through the indication port on the routed layout, for the run record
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
read_sdc -mode func constraints/rlm_func.sdc
define_scene func_ss -mode func -liberty $slow_libraries
define_scene func_ff -mode func -liberty $fast_libraries
read_spef $build/route/rlm_routed.spef

set report $build/route/port_paths.txt
report_checks -scenes func_ss -path_delay max -from [get_ports ind_ready] -fields {fanout slew} -digits 1 > $report
report_checks -scenes func_ss -path_delay max -to [get_ports {ind_data[*] ind_valid}] -fields {fanout slew} -digits 1 >> $report
report_checks -scenes func_ff -path_delay min -from [get_ports ind_ready] -fields {fanout slew} -digits 1 >> $report
report_checks -scenes func_ss -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end >> $report
