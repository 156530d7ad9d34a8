# Global route, antenna repair and fill

source [file join [file dirname [info script]] common.tcl]
set stage_start [clock seconds]

read_corners $design
read_db $build_dir/cts.odb
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
set_repair_rules
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set diode_master [[ord::get_db] findMaster $antenna_diode]

# Place a diode on a net at a point, for the legalizer to move to a site.
proc place_diode {net name x y} {
  global diode_master
  set diode [odb::dbInst_create [ord::get_db_block] $diode_master $name]
  [$diode findITerm A] connect $net
  $diode setLocation [expr {int($x)}] [expr {int($y)}]
  $diode setPlacementStatus PLACED
}

# Split the nets over the fanout limit, since timing counts a diode as a load. The
# loads nearest the driver stay on its net, and the rest, in order along the longer
# side of their spread, form groups of at most the limit, each behind a buffer at
# its centre. A diode is a load like any other, so it goes with the gate beside it,
# and the history memories' bit-mask nets of 24 pins carry 48 loads with their
# diodes. Returns the count of buffers.
set split_count 0
proc split_over_fanout {} {
  global max_fanout split_buffer split_count
  set block [ord::get_db_block]
  set splits {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {$driver eq "" || [llength $loads] <= $max_fanout} continue

    lassign [$driver getAvgXY] - x y
    set placed {}
    foreach iterm $loads {
      lassign [$iterm getAvgXY] - load_x load_y
      lappend placed [list [expr {abs($load_x - $x) + abs($load_y - $y)}] $load_x $load_y $iterm]
    }
    set placed [lsort -real -index 0 $placed]
    for {set kept [expr {$max_fanout - 1}]} {$kept >= 0} {incr kept -1} {
      set groups [expr {int(ceil(([llength $placed] - $kept) / double($max_fanout)))}]
      if {$kept + $groups <= $max_fanout} break
    }
    if {$kept < 0} {
      stage_error "net [$net getName] has [llength $loads] loads, too many to split once"
    }
    set moved [lrange $placed $kept end]
    set xs [lmap load $moved {lindex $load 1}]
    set ys [lmap load $moved {lindex $load 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set moved [lsort -integer -index $axis $moved]
    set size [expr {int(ceil([llength $moved] / double($groups)))}]
    for {set first 0} {$first < [llength $moved]} {incr first $size} {
      set group [lrange $moved $first [expr {$first + $size - 1}]]
      set center_x [expr {round([::tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group]))}]
      set center_y [expr {round([::tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / double([llength $group]))}]
      lappend splits [list $net [llength $loads] [lmap load $group {lindex $load 3}] $center_x $center_y]
    }
  }

  # Build the buffers in the database, like the tree's own.
  set buffer_master [[ord::get_db] findMaster $split_buffer]
  foreach split $splits {
    lassign $split net loads moved x y
    incr split_count
    set output [odb::dbNet_create $block fanout_split_net_$split_count]
    set buffer [odb::dbInst_create $block $buffer_master fanout_split_$split_count]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    [$buffer findITerm VDD] connect [$block findNet VDD]
    [$buffer findITerm VSS] connect [$block findNet VSS]
    foreach iterm $moved {
      $iterm disconnect
      $iterm connect $output
    }
    $buffer setLocation [expr {round($x - [$buffer_master getWidth] / 2)}] [expr {round($y - [$buffer_master getHeight] / 2)}]
    $buffer setPlacementStatus PLACED
    puts "grouted: [$net getName] split, [llength $moved] of its $loads loads behind fanout_split_$split_count"
  }
  return [llength $splits]
}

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
      place_diode $net partition_diode_[incr diodes] $x $y
    }
  }
}

# Put a diode beside every SRAM input that logic drives, at both levels. The router
# does not see the SRAM's gates, and the SRAM's own wire takes up to 41% of the
# antenna limit. The kit's deck misses these, because it counts a driver that only
# a higher metal joins.
set sram_diodes 0
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[string match *CLK [[$iterm getMTerm] getName]]} continue
    set tied 0
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
        set tied 1
      }
    }
    if {$tied} continue
    lassign [$iterm getAvgXY] found x y
    place_diode $net sram_diode_[incr sram_diodes] $x $y
  }
}

# Put a diode beside every gate that an input port drives, whether or not the net
# has one already. The wire beyond the port belongs to the level above, and a diode
# elsewhere on the net may join it only through a higher metal.
set port_diodes 0
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$port getIoType] ne "INPUT"} continue
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$iterm isInputSignal] || [$master isBlock] || [$master getName] eq $antenna_diode} continue
    lassign [$iterm getAvgXY] found x y
    place_diode $net port_diode_[incr port_diodes] $x $y
  }
}
global_connect
legalize
puts "grouted: $diodes diodes at the partitions' pins, $sram_diodes at the SRAMs' inputs, $port_diodes at the input ports' gates"

# Split the nets that these diodes took over the fanout limit before the routes are
# timed, so that the repairs below see the buffers.
if {[split_over_fanout]} {
  legalize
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

# Time the routes with the per-layer wire values fitted to extraction. The
# database keeps the technology LEF's, which give about half the capacitance of
# the extracted routes and so time them optimistically.
set_wire_values $flow_dir/wire_rc_$design.tcl
estimate_parasitics -global_routing
report_corners grouted_before_repair


# Repair setup on the routed wires, and reroute only the nets that the repair
# changed. The repair times its new nets on the Steiner estimate, and a rerouted
# net can take a detour, so it runs again on a fresh estimate while setup misses.
set setup_options [list -setup -setup_margin $route_setup_margin -skip_last_gasp -skip_buffer_removal]
if {!$route_setup_buffering($design)} {
  lappend setup_options -skip_buffering
}
for {set round 1} {$round <= 3} {incr round} {
  global_route -start_incremental
  repair_timing {*}$setup_options
  legalize
  global_route -end_incremental -congestion_report_file $report_dir/congestion_setup.rpt
  estimate_parasitics -global_routing
  set slack [expr {1e9 * [sta::worst_slack_cmd max]}]
  puts [format "grouted: setup round %d, worst setup slack %.3f ns" $round $slack]
  if {$slack >= $route_setup_margin} break
}
puts "grouted: setup repaired in [stage_time]"

# Repair hold again on the routed wires, and reroute only what legalizing the new
# cells moved. A call of repair_timing ends after its first pass once it takes an
# insertion back, and its own estimate of the nets that it changed drifts from the
# routes, so it runs again on a fresh estimate while it adds cells and misses the margin.
for {set round 1} {$round <= 3} {incr round} {
  global_route -start_incremental
  set added [repair_hold]
  legalize
  global_route -end_incremental -congestion_report_file $report_dir/congestion_repair.rpt
  estimate_parasitics -global_routing
  set slack [expr {1e9 * [sta::worst_slack_cmd min]}]
  puts [format "grouted: hold round %d added %d cells, worst hold slack %.3f ns" $round $added $slack]
  if {!$added || $slack > $hold_margin - 0.001} break
}
puts "grouted: hold repaired in [stage_time]"

# Strengthen the drivers of SRAM inputs that the routes take round the SRAM stack.
# This comes after the repairs, since a swap outside the resizer leaves its
# parasitics inconsistent for any later repair in the session (EST-0104).
global_route -start_incremental
set strengthened [strengthen_sram_drivers $sram_input_slew]

# Put a delay cell in front of each SRAM input that a stronger driver took under the
# hold margin, where setup has a nanosecond to spare. The cells are built in the
# database, since the resizer stops after the swaps above.
set delay_master [[ord::get_db] findMaster [lindex $hold_cells 0]]
set delayed 0
foreach net [dict keys $strengthened_nets] {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
    set pin [get_pins "[sta_name [$inst getName]]/[[$iterm getMTerm] getName]"]
    set hold_slack [get_property $pin slack_min]
    if {$hold_slack >= $hold_margin || [get_property $pin slack_max] < 1.0} continue
    incr delayed

    set output [odb::dbNet_create $block sram_hold_net_$delayed]
    set cell [odb::dbInst_create $block $delay_master sram_hold_$delayed]
    [$cell findITerm A] connect $net
    [$cell findITerm X] connect $output
    [$cell findITerm VDD] connect [$block findNet VDD]
    [$cell findITerm VSS] connect [$block findNet VSS]
    $iterm disconnect
    $iterm connect $output
    lassign [$iterm getAvgXY] - x y
    $cell setLocation [expr {int($x)}] [expr {int($y)}]
    $cell setPlacementStatus PLACED

    # Give the SRAM pin its diode again, since the one beside it stays on the driver's net
    place_diode $output sram_hold_diode_$delayed $x $y
    puts [format "grouted: delay cell before %s, hold slack %.3f ns" [get_full_name $pin] $hold_slack]
  }
}
legalize
global_route -end_incremental -congestion_report_file $report_dir/congestion_sram.rpt
puts "grouted: $strengthened drivers of SRAM inputs strengthened, $delayed delay cells put before their pins"

# Repair antennas with diodes.
repair_antennas $antenna_diode -iterations 5 -ratio_margin $antenna_ratio_margin

# Split the nets that the antenna repair took over the fanout limit, reroute them,
# and check their antennas again.
global_route -start_incremental
set split [split_over_fanout]
legalize
global_route -end_incremental -congestion_report_file $report_dir/congestion_split.rpt
if {$split} {
  repair_antennas $antenna_diode -iterations 5 -ratio_margin $antenna_ratio_margin
}

# Fill the rows, decap left out.
check_placement
filler_placement $fill_cells
global_connect
check_antennas -report_file $report_dir/grouted_antennas.rpt

estimate_parasitics -global_routing
report_timing_summary grouted
report_corners grouted
write_db $build_dir/grouted.odb
puts "grouted: done in [stage_time]"
