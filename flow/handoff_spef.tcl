# Parasitics of the routed block, extracted from its DEF as sign-off extracts them
source flow/common.tcl
read_lefs
read_def $::env(HANDOFF_DEF)

# Via resistances
# The technology LEF has none. The platform's values are given in the Liberty units, so the
# libraries are read first.
read_libraries
source $platform/setRC.tcl

# The platform's rules hold a single model, which sign-off uses at SS, TT and FF alike, so one file
# serves every corner. A rules file with more models would need a file for each.
set rules $platform/rcx_patterns.rules
set channel [open $rules]
set models [regexp -all -line {^DensityModel\s+\d+} [read $channel]]
close $channel
if {$models != 1} {
    error "$rules holds $models models, and the hand-off writes one SPEF"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef $::env(HANDOFF_DIR)/rlm.spef
