# Repair on the routed database

source [file join [file dirname [info script]] common.tcl]
set stage_start [clock seconds]
if {[info exists ::env(ROUTE_THREADS)]} {
  set route_threads $::env(ROUTE_THREADS)
}
set_thread_count $route_threads

read_corners $design
read_db $build_dir/routed.odb
set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

# Take the fill out ahead of the timing, since any later edit of the database
# leaves the resizer's parasitics invalid (EST-0104).
remove_fillers

# Time the routed wires as flow/extract.tcl extracted them.
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
set_repair_rules
set_wire_values $flow_dir/wire_rc_$design.tcl
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/routed_$corner.spef
}
report_timing_summary eco_routed
report_corners eco_routed
puts "eco: timed in [stage_time]"

proc violation_count {} {
  set count [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    foreach side {max min} {
      if {[sta::worst_slack_scene $scene $side] < 0} { incr count }
    }
  }
  return $count
}

set before [violation_count]
puts "eco: $before slew, capacitance or fanout misses and failing checks on the routed database"
if {!$before} {
  filler_placement $fill_cells
  global_connect
  write_db $build_dir/eco.odb
  puts "eco: nothing to repair, done in [stage_time]"
  exit
}

# Note each cell's master and place and each net's pins, to find what the repair touched.
array set cell_before {}
foreach inst [$block getInsts] {
  set cell_before([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getPlacementStatus]]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
array set net_before {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set net_before([$net getName]) [net_pins $net]
}

# Repair slew, capacitance and fanout, then hold with the delay cells, then setup.
global_route -start_incremental
repair_design
unset_dont_use [get_lib_cells [lmap cell $hold_cells {string cat */ $cell}]]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
set_dont_use [get_lib_cells [lmap cell $hold_cells {string cat */ $cell}]]
repair_timing -setup -skip_last_gasp -skip_buffer_removal

# Lock the untouched cells while legalizing, so that only new and resized ones move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists cell_before($name)]} continue
  lassign $cell_before($name) master x y status
  if {$master ne [[$inst getMaster] getName] || $status ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
legalize
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Take the wires off every net whose pins changed, moved or were resized.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists cell_before($name)]} {
    lassign $cell_before($name) master x y
    if {$master eq [[$inst getMaster] getName] && [list $x $y] eq [$inst getLocation]} continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![info exists net_before($name)] || $net_before($name) ne [net_pins $net]} {
    dict set touched $name $net
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $report_dir/congestion_eco.rpt

# Route the touched nets, fill the rows again and check the antennas.
detailed_route -output_drc $report_dir/eco_drc.rpt -droute_end_iter $route_iterations -verbose 1
filler_placement $fill_cells
global_connect

# Repair antennas that the new cells' wires break, as the antenna stage does.
set antennas [antenna_nets $report_dir/eco_antennas.rpt]
for {set round 1} {$antennas && $round <= 3} {incr round} {
  puts "eco: round $round of antenna repair on $antennas nets"
  remove_fillers
  repair_antennas $antenna_diode -iterations 1 -ratio_margin $antenna_ratio_margin
  filler_placement $fill_cells
  global_connect
  detailed_route -output_drc $report_dir/eco_drc.rpt -droute_end_iter $route_iterations -verbose 1
  set antennas [antenna_nets $report_dir/eco_antennas.rpt]
}
set violations [detailed_route_num_drvs]

set report [open $report_dir/eco.rpt w]
puts $report "misses before      $before"
puts $report "nets rerouted      [dict size $touched]"
puts $report "router violations  $violations"
puts $report "antenna nets       $antennas"
puts $report "run time s         [expr {[clock seconds] - $stage_start}]"
close $report
puts [exec cat $report_dir/eco.rpt]

write_db $build_dir/eco.odb
if {$violations || $antennas} {
  puts "eco: WARNING $violations router violations and $antennas antenna nets left after the repair"
}
puts "eco: done in [stage_time]"
