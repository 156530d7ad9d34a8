# Global route, antenna repair and fill

source [file join [file dirname [info script]] common.tcl]
set stage_start [clock seconds]

read_corners $design
read_db $build_dir/cts.odb
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
set_repair_rules
set_wire_rc -clock -resistance $clock_wire_resistance -capacitance $clock_wire_capacitance
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set diode_master [[ord::get_db] findMaster $antenna_diode]

# The partitions' abstracts carry no gate area of their own, so the router cannot
# see the antenna on a wire into them. Put a diode beside every partition input
# and beside every gate that a partition output drives.
set diodes 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $partition} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set places {}
    if {[$iterm isInputSignal]} {
      lappend places [lrange [$iterm getAvgXY] 1 2]
    } else {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
          lappend places [lrange [$load getAvgXY] 1 2]
        }
      }
    }
    foreach place $places {
      lassign $place x y
      set diode [odb::dbInst_create $block $diode_master partition_diode_[incr diodes]]
      [$diode findITerm A] connect $net
      $diode setLocation [expr {int($x)}] [expr {int($y)}]
      $diode setPlacementStatus PLACED
    }
  }
}
if {$diodes} {
  global_connect
  legalize
  puts "grouted: $diodes diodes at the partitions' pins"
}

# Take the tree's non-default rules off. Under congestion the router drops them a
# few nets at a time and starts its extra passes over for each batch.
set cleared 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
puts "grouted: non-default rules taken off $cleared nets"

# Route signals on Metal2 to Metal5. Metal2 and Metal3 keep room for pin access,
# which the detailed router needs most on this kit.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustments($design) {
  set_global_routing_layer_adjustment $layer $adjustment
}
utl::teeStringBegin
global_route -congestion_report_file $report_dir/congestion.rpt -allow_congestion -verbose \
  -congestion_iterations $congestion_iterations
set text [utl::teeStringEnd]
puts "grouted: routed in [stage_time]"

# Stop on any overflow, and keep the database and a picture to find where.
set overflow [regexp {GRT-0115|GRT-0116} $text]
if {[regexp {\nTotal\s+\d+\s+\d+\s+[0-9.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $text -> total]} {
  puts "grouted: total overflow $total"
  if {$total > 0} { set overflow 1 }
}
if {$overflow} {
  write_db $build_dir/grouted_overflow.odb
  save_image -width 2000 $build_dir/grouted_overflow.png
  stage_error "global route overflows, see $report_dir/congestion.rpt"
}

# Repair hold again on the routed wires, with delay cells allowed for it alone.
estimate_parasitics -global_routing
report_corners grouted_before_repair
unset_dont_use [get_lib_cells [lmap cell $hold_cells {string cat */ $cell}]]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
set_dont_use [get_lib_cells [lmap cell $hold_cells {string cat */ $cell}]]

# Reroute only what legalizing the new cells moved.
global_route -start_incremental
legalize
global_route -end_incremental -congestion_report_file $report_dir/congestion_repair.rpt
puts "grouted: hold repaired in [stage_time]"

# Repair antennas with diodes, then fill the rows, decap left out.
repair_antennas $antenna_diode -iterations 5 -ratio_margin $antenna_ratio_margin
check_placement
filler_placement $fill_cells
global_connect
check_antennas -report_file $report_dir/grouted_antennas.rpt

estimate_parasitics -global_routing
report_timing_summary grouted
report_corners grouted
write_db $build_dir/grouted.odb
puts "grouted: done in [stage_time]"
