# Antenna repair on the detailed route of flow/droute.tcl

source [file join [file dirname [info script]] common.tcl]
set stage_start [clock seconds]
if {[info exists ::env(ROUTE_THREADS)]} {
  set route_threads $::env(ROUTE_THREADS)
}
if {[info exists ::env(ROUTE_ITERATIONS)]} {
  set route_iterations $::env(ROUTE_ITERATIONS)
}
set_thread_count $route_threads

read_db $build_dir/drouted.odb
set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

# Repair the antennas on the finished wires with diodes in up to three rounds. Each
# round takes the fill out to make room, puts it back, and lets the router finish
# the nets that the diodes joined.
set antennas [antenna_nets $report_dir/routed_antennas.rpt]
for {set round 1} {$antennas && $round <= 3} {incr round} {
  puts "routed: round $round of antenna repair on $antennas nets"
  remove_fillers
  repair_antennas $antenna_diode -iterations 1 -ratio_margin $antenna_ratio_margin
  filler_placement $fill_cells
  global_connect
  detailed_route -output_drc $report_dir/routed_drc.rpt -droute_end_iter $route_iterations -verbose 1
  set antennas [antenna_nets $report_dir/routed_antennas.rpt]
}
# The router's count covers only the last detailed route run in this stage; with
# no antenna round, the detailed route stage's count stands.
if {$round > 1} {
  set violations [detailed_route_num_drvs]
} else {
  if {![regexp {router violations\s+(\d+)} [exec cat $report_dir/drouted.rpt] -> violations]} {
    stage_error "no router count in $report_dir/drouted.rpt"
  }
}

set report [open $report_dir/routed.rpt w]
puts $report "router violations   $violations"
puts $report "antenna nets        $antennas"
puts $report "run time s          [expr {[clock seconds] - $stage_start}]"
close $report
puts [exec cat $report_dir/routed.rpt]

# Keep the database when markers or antennas remain, so that the later stages
# and sign-off, whose routing and antenna items count them again, still run.
write_db $build_dir/routed.odb
save_image -width 2000 $build_dir/routed.png
if {$violations || $antennas} {
  puts "routed: WARNING $violations router violations and $antennas antenna nets left"
}
puts "routed: done in [expr {[clock seconds] - $stage_start}] s"
