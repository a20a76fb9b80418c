# Routed parasitics of a database, from the kit's extraction rules as the flow extracts them
source flow/setup.tcl
set_thread_count $thread_count
source $platform_dir/liberty_suppressions.tcl
foreach file [cell_libs TT] {
    read_liberty $file
}
read_db $::env(POWER_DATABASE)

# setRC.tcl gives the vias the resistance that the rules lack.
source $platform_dir/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(POWER_SPEF)
