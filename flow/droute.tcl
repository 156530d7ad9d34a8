# Detailed route of the globally routed database. The database is written with
# whatever markers the router leaves, so that the antenna stage (flow/route.tcl)
# and any later attempt start from it instead of routing again; the markers are
# counted in the report and the antenna stage fails on any that remain.

source [file join [file dirname [info script]] common.tcl]
set stage_start [clock seconds]
if {[info exists ::env(ROUTE_THREADS)]} {
  set route_threads $::env(ROUTE_THREADS)
}
if {[info exists ::env(ROUTE_ITERATIONS)]} {
  set route_iterations $::env(ROUTE_ITERATIONS)
}
set_thread_count $route_threads

read_db $build_dir/grouted.odb

# Route signals on Metal2 to Metal5, as globally routed.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
detailed_route -output_drc $report_dir/drouted_drc.rpt -droute_end_iter $route_iterations -verbose 1

set report [open $report_dir/drouted.rpt w]
puts $report "router violations   [detailed_route_num_drvs]"
puts $report "threads             $route_threads"
puts $report "run time s          [expr {[clock seconds] - $stage_start}]"
close $report
puts [exec cat $report_dir/drouted.rpt]

write_db $build_dir/drouted.odb
puts "drouted: done in [expr {[clock seconds] - $stage_start}] s"
