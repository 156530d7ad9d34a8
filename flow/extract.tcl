# Extraction of the routed database

source [file join [file dirname [info script]] common.tcl]
set stage_start [clock seconds]

# Extract in a session of its own, with the rules that sign-off reads. Extraction
# drops the router's patch wires from the database in memory, and a detailed route
# that later reads such a database stops on its pin jogs (DRT-1010).
set extract_from [expr {[info exists ::env(EXTRACT_FROM)] ? $::env(EXTRACT_FROM) : "routed"}]
read_db $build_dir/$extract_from.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_dir/IHP_rcx_patterns.rules
write_corner_spefs $build_dir/$extract_from
puts "extract: done in [stage_time]"
