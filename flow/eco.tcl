# Repair on the routed database

source [file join [file dirname [info script]] common.tcl]
set stage_start [clock seconds]
if {[info exists ::env(ROUTE_THREADS)]} {
  set route_threads $::env(ROUTE_THREADS)
}
set_thread_count $route_threads

# The first round starts from the routed database, and a second from the first's
# result once extracted.
set eco_from [expr {[info exists ::env(ECO_FROM)] ? $::env(ECO_FROM) : "routed"}]
set eco_to [expr {[info exists ::env(ECO_TO)] ? $::env(ECO_TO) : "eco"}]

read_corners $design
read_db $build_dir/$eco_from.odb
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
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
  read_spef -corner $corner $build_dir/${eco_from}_$corner.spef
}
report_timing_summary ${eco_to}_before
report_corners ${eco_to}_before
puts "eco: $eco_from timed in [stage_time]"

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
puts "eco: $before slew, capacitance or fanout misses and failing checks on the $eco_from database"

# Register clock pins that the tree builder left on a net that also drives its
# buffers. Such a net spans its children's clusters, so its edge is slow at the pin,
# and the pin is clocked a buffer ahead of its neighbours. The buffers that an
# earlier round added below do not count.
proc tree_node {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[regexp {^sg13g2_buf_\d+$} $master] || $master in {sg13g2_slgcp_1 sg13g2_lgcp_1}}]
}

proc upper_clock_pins {} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} continue
    set children {}
    set pins {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} continue
      if {[string match clkbuf_eco_* [$inst getName]]} {
        continue
      } elseif {[tree_node $inst]} {
        lappend children $inst
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend pins $iterm
      }
    }
    if {[llength $children] && [llength $pins]} {
      lappend found [list $net $children $pins]
    }
  }
  return $found
}

# Register clock pins farther from their net's driver than the tree's repeater
# spacing
proc far_clock_pins {} {
  global cts_buffer_distance
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} continue
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} continue
    lassign [$driver getAvgXY] - driver_x driver_y
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock] || [tree_node $inst]} continue
      lassign [$iterm getAvgXY] - x y
      set distance [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu)}]
      if {$distance > $cts_buffer_distance} {
        lappend found [list $iterm $driver $distance]
      }
    }
  }
  return $found
}

# Centre the top's groups of sinks on the partitions' window again, on the extracted
# wires, by whole delay buffers at each group's roots, as the tree stage does on its
# estimate. The routed wires clock the top's own registers earlier against the
# partitions' clock pins than that estimate. A group that is late loses only delay
# buffers that sit right at its roots.
set shifts {}
set trunk_root [$block findNet clknet_trunk_root]
if {[info exists ::env(PARTITION_LIB)] && $trunk_root ne "NULL"} {
  set path [partition_clock_path $::env(PARTITION_LIB)]
  if {![llength $path]} {
    stage_error "the partition view has no clock tree path on its clock"
  }
  lassign $path partition_insertion(min) partition_insertion(max)
  set sink_windows {}
  set load_groups {}
  collect_sinks $trunk_root free
  set roots [group_roots $trunk_root]
  if {![dict exists $sink_windows partitions]} {
    stage_error "no partition clock pin below clknet_trunk_root"
  }
  lassign [dict get $sink_windows partitions] low high
  set centre [expr {($low + $high) / 2}]
  puts [format "eco: %-40s %.3f to %.3f ns" partitions $low $high]
  dict for {group window} $sink_windows {
    if {$group eq "partitions"} continue
    set count [expr {round(($centre - ([lindex $window 0] + [lindex $window 1]) / 2) / $clock_delay_step)}]
    puts [format "eco: %-40s %.3f to %.3f ns at %d roots, %+d delay buffers" \
      $group {*}$window [llength [dict get $roots $group]] $count]
    if {$count} {
      dict set shifts $group $count
    }
  }
}

# Gates that an input port drives, on nets without a diode. Neither level's router
# sees the wire beyond the port, and a diode at the level above may join the net
# only through a higher metal, so each such gate gets a diode beside it.
set port_loads {}
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$port getIoType] ne "INPUT"} continue
  set loads {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master getName] eq $antenna_diode} {
      set loads {}
      break
    }
    if {[$iterm isInputSignal] && ![$master isBlock]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads]} {
    lappend port_loads [list $net $loads]
  }
}

# Registers that stay within the repair's margin on the extracted wires in a later
# round, where every path that they launch has room to spare. Each gets its clock
# one buffer later, which helps where the path runs through gates that come in one
# drive only. Every register within the margin is taken, not only those that miss,
# because the repair's pin swaps on their shared logic can push a neighbour over.
set late_registers {}
if {$eco_from ne "routed"} {
  # Find the latest clock arrival at a register, since a later clock may not widen
  # the level's clock window and with it the skew over the hierarchy's sinks.
  set latest_clock 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_twins} continue
    set arrival [late_arrival [get_pins "[sta_name [$inst getName]]/CLK"]]
    if {$arrival ne "" && $arrival > $latest_clock} {
      set latest_clock $arrival
    }
  }
  puts [format "eco: latest register clock arrival %.3f ns" $latest_clock]

  # Note the endpoints first, since a later search frees the paths of this one.
  set missed {}
  foreach path [find_timing_paths -path_delay max -slack_max $eco_setup_margin -group_path_count 100 -endpoint_path_count 1] {
    lappend missed [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
  foreach entry $missed {
    lassign $entry endpoint slack
    set cell [file dirname $endpoint]
    set clock_pin [get_pins -quiet $cell/CLK]
    if {[file tail $endpoint] ne "D" || ![llength $clock_pin]} continue
    set launched [find_timing_paths -from $clock_pin -path_delay max]
    set room [expr {[llength $launched] ? [get_property [lindex $launched 0] slack] : $useful_skew_room}]
    if {$room < $useful_skew_room} continue
    if {[late_arrival $clock_pin] + $late_buffer_delay > $latest_clock} continue
    lappend late_registers [sta::sta_to_db_inst [get_cells $cell]]
    puts [format "eco: %s has %.3f ns and launches with %.3f ns" $cell $slack $room]
  }
}

set upper_pins [upper_clock_pins]
set upper_count 0
foreach entry $upper_pins {
  incr upper_count [llength [lindex $entry 2]]
}
set far_count [llength [far_clock_pins]]
puts "eco: $upper_count register clock pins on nets that drive the tree's buffers, $far_count farther than $cts_buffer_distance um from their driver, [llength $port_loads] input ports without a diode"
if {!$before && !$upper_count && !$far_count && ![dict size $shifts] && ![llength $port_loads] && ![llength $late_registers]} {
  filler_placement $fill_cells
  global_connect
  write_db $build_dir/$eco_to.odb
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

global_route -start_incremental

# Move each such pin to the nearest net that one of the net's own buffers drives,
# where that net has room under the fanout limit. Pins left over share a new
# buffer of their own beside them, on the same net.
if {$eco_clock_buffer ni $clock_cells} {
  stage_error "$eco_clock_buffer is not among the kit's clock cells"
}

# A clock buffer at x y fed from a net, returning the new net that it drives.
proc add_clock_buffer {name input x y} {
  return [lindex [insert_clock_buffer $::eco_clock_buffer $name $input $x $y 1] 1]
}

set moved 0
set added 0
foreach entry $upper_pins {
  lassign $entry net children pins
  set left {}
  foreach pin $pins {
    lassign [$pin getAvgXY] - x y
    set best {}
    foreach child $children {
      if {![regexp {^sg13g2_buf_\d+$} [[$child getMaster] getName]]} continue
      set output [[$child findITerm X] getNet]
      if {$output eq "NULL" || [net_loads $output] >= $max_fanout} continue
      lassign [$child getLocation] child_x child_y
      set distance [expr {abs($child_x - $x) + abs($child_y - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $output]
      }
    }
    if {$best eq ""} {
      lappend left $pin
      continue
    }
    $pin disconnect
    $pin connect [lindex $best 1]
    incr moved
  }
  if {![llength $left]} continue

  incr added
  lassign [[lindex $left 0] getAvgXY] - x y
  set leaf [add_clock_buffer eco_${eco_to}_$added $net $x $y]
  foreach pin $left {
    $pin disconnect
    $pin connect $leaf
    incr moved
  }
}
puts "eco: $moved register clock pins moved to leaf nets, $added clock buffers added"

# Give each far pin a buffer of its own beside it, so that the long wire ends on one
# buffer's input rather than on a register. Where the pin's driver is a tree buffer
# whose own driver stands within three repeater spacings, the new buffer is fed
# from that buffer's input and takes its place in the tree, because fed from the
# pin's own net, one level lower, the pin is clocked late against its neighbours.
# Other pins get buffers spread evenly from their driver, one for each spacing
# after the first.
set far_buffers 0
set far_pins [far_clock_pins]
foreach entry $far_pins {
  lassign $entry pin driver distance
  set net [$pin getNet]
  lassign [$pin getAvgXY] - x y
  set count [expr {max(1, int(ceil($distance / $cts_buffer_distance)) - 1)}]
  set upper [$driver getInst]
  if {[is_buffer $upper] && [[$upper findITerm A] getNet] ne "NULL"} {
    set upper_net [[$upper findITerm A] getNet]
    set upper_driver [tree_driver $upper_net]
    if {$upper_driver ne ""} {
      lassign [$upper_driver getAvgXY] - upper_x upper_y
      set upper_distance [expr {(abs($x - $upper_x) + abs($y - $upper_y)) / double($dbu)}]
      if {$upper_distance <= 3 * $cts_buffer_distance} {
        set net $upper_net
        set driver $upper_driver
        set count 1
      }
    }
  }
  lassign [$driver getAvgXY] - driver_x driver_y
  for {set step 1} {$step <= $count} {incr step} {
    incr far_buffers
    set fraction [expr {$step / double($count)}]
    set net [add_clock_buffer eco_${eco_to}_far_$far_buffers $net \
      [expr {$driver_x + ($x - $driver_x) * $fraction}] [expr {$driver_y + ($y - $driver_y) * $fraction}]]
  }
  $pin disconnect
  $pin connect $net
}
puts "eco: [llength $far_pins] far register clock pins take $far_buffers clock buffers"

# Move the groups by the delay buffers found above.
set delay_buffers 0
dict for {group count} $shifts {
  foreach iterm [dict get $roots $group] {
    lassign [[$iterm getInst] getLocation] x y
    for {set step 0} {$step < $count} {incr step} {
      incr delay_buffers
      lassign [insert_clock_buffer $clock_delay_buffer eco_${eco_to}_delay_$delay_buffers [$iterm getNet] $x $y 1] - output
      $iterm disconnect
      $iterm connect $output
    }
    for {set step 0} {$step > $count} {incr step -1} {
      set output [$iterm getNet]
      set delay [[tree_driver $output] getInst]
      if {![string match clkbuf_*delay_* [$delay getName]] || [net_loads $output] > 1} break
      set input [[$delay findITerm A] getNet]
      $iterm disconnect
      odb::dbInst_destroy $delay
      odb::dbNet_destroy $output
      $iterm connect $input
      incr delay_buffers
    }
  }
}
puts "eco: $delay_buffers delay buffers added or taken out at the groups' roots"

# Clock the late registers through a buffer beside each.
set late_buffers 0
foreach inst $late_registers {
  set pin [$inst findITerm CLK]
  lassign [$pin getAvgXY] - x y
  set net [add_clock_buffer eco_${eco_to}_late_[incr late_buffers] [$pin getNet] $x $y]
  $pin disconnect
  $pin connect $net
}
puts "eco: $late_buffers registers clocked a buffer later"

# Split each clock net that drives more than the fanout limit, such as the register
# clock's root at the top. The loads, in order along the longer side of their
# spread, form equal groups of at most eight, and each group gets a buffer at its
# centre, so every load gains the same buffer.
set split_buffers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net isSpecial] || [llength [$net getBTerms]]} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] - x y
      lappend loads [list $x $y $iterm]
    }
  }
  if {[llength $loads] <= $max_fanout} continue
  set groups [expr {int(ceil([llength $loads] / double($max_fanout)))}]
  if {$groups > $max_fanout} {
    stage_error "clock net [$net getName] has [llength $loads] loads, too many to split once"
  }
  set xs [lmap load $loads {lindex $load 0}]
  set ys [lmap load $loads {lindex $load 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set loads [lsort -integer -index $axis $loads]
  set size [expr {int(ceil([llength $loads] / double($groups)))}]
  for {set first 0} {$first < [llength $loads]} {incr first $size} {
    set group [lrange $loads $first [expr {$first + $size - 1}]]
    set x [expr {[tcl::mathfunc::round [::tcl::mathop::+ {*}[lmap load $group {lindex $load 0}]]] / [llength $group]}]
    set y [expr {[tcl::mathfunc::round [::tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]]] / [llength $group]}]
    incr split_buffers
    set output [add_clock_buffer eco_${eco_to}_split_$split_buffers $net $x $y]
    foreach load $group {
      set iterm [lindex $load 2]
      $iterm disconnect
      $iterm connect $output
    }
  }
}
puts "eco: $split_buffers clock buffers split nets over the fanout limit"

# Put the diodes beside the input ports' gates.
set diode_master [[ord::get_db] findMaster $antenna_diode]
set port_diodes 0
foreach entry $port_loads {
  lassign $entry net loads
  foreach load $loads {
    lassign [$load getAvgXY] - x y
    set diode [odb::dbInst_create $block $diode_master eco_${eco_to}_port_diode_[incr port_diodes]]
    [$diode findITerm A] connect $net
    $diode setLocation [expr {int($x)}] [expr {int($y)}]
    $diode setPlacementStatus PLACED
  }
}
puts "eco: $port_diodes diodes beside the gates of [llength $port_loads] input ports"

# Repair slew, capacitance and fanout, then hold with the delay cells, then setup.
# The repair times its nets on its own estimate, which misses the detour of an
# SRAM input round the stack, so those drivers are strengthened on the extracted
# wires first.
strengthen_sram_drivers $sram_input_slew

# Keep the weakest buffer out of the repairs. A buffer added here is timed on the
# estimate until its net is routed, and on a long or crowded route a buf_1 slows
# the path by far more than the estimate shows.
set_dont_use [get_lib_cells */sg13g2_buf_1]
repair_design

# Strengthen the driver of each pin that the repair leaves over its slew limit. The
# repair can leave a weak buffer on a long branch, such as the scan enable's to the
# lane clock gates.
for {set round 1} {$round <= 3} {incr round} {
  utl::teeStringBegin
  report_check_types -max_slew -violators
  set text [utl::teeStringEnd]
  set drivers {}
  foreach line [split $text \n] {
    if {![regexp {^(\S+/\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} continue
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction == output"] {
      if {[get_property [get_pins $name] direction] eq "input"} {
        dict lappend drivers [get_full_name [get_cells -of_objects $driver]] $name
      } else {
        dict lappend drivers [get_full_name [get_cells -of_objects $driver]]
      }
    }
  }
  set resized 0
  set weakest {}
  foreach name [dict keys $drivers] {
    set found 0
    if {[regexp {^(sg13g2_.*)_(\d+)$} [get_property [get_cells $name] ref_name] -> function drive]} {
      foreach stronger {2 4 8 16} {
        if {$stronger > $drive && [[ord::get_db] findMaster ${function}_$stronger] ne "NULL"} {
          replace_cell [get_cells $name] [lindex [get_lib_cells */${function}_$stronger] 0]
          incr resized
          set found 1
          break
        }
      }
    }
    if {!$found} {
      dict set weakest $name [dict get $drivers $name]
    }
  }
  puts "eco: $resized drivers of pins over their slew limit strengthened in round $round"

  # Buffer the pins whose driver comes in no stronger drive, with the diodes of the
  # net, which stand beside SRAM inputs and add to the load. The buffer is built in
  # the database beside the driver, like the clock tree's.
  set buffered 0
  set block [ord::get_db_block]
  dict for {name pins} $weakest {
    set driver [sta::sta_to_db_inst [get_cells $name]]
    set moved {}
    foreach pin $pins {
      set iterm [sta::sta_to_db_pin [get_pins $pin]]
      if {[$iterm isInputSignal]} {
        lappend moved $iterm
      }
    }
    if {![llength $moved]} continue
    set net [[lindex $moved 0] getNet]
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] getName] eq $antenna_diode} {
        lappend moved $iterm
      }
    }
    incr buffered
    set output [odb::dbNet_create $block eco_${eco_to}_slew_net_$buffered]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $split_buffer] eco_${eco_to}_slew_$buffered]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    [$buffer findITerm VDD] connect [$block findNet VDD]
    [$buffer findITerm VSS] connect [$block findNet VSS]
    foreach iterm $moved {
      $iterm disconnect
      $iterm connect $output
    }
    lassign [$driver getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
  puts "eco: $buffered pins over their slew limit buffered in round $round"
  if {!$resized && !$buffered} break
}

unset_dont_use [get_lib_cells [lmap cell $hold_cells {string cat */ $cell}]]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
set_dont_use [get_lib_cells [lmap cell $hold_cells {string cat */ $cell}]]
# Let setup repair size a scan flop up to its stronger twin, which synthesis and
# placement never use, for flops that drive a heavy load.
unset_dont_use [get_lib_cells -quiet {*/sg13g2_sdfrbp_2 */sg13g2_sdfrbpq_2}]
set setup_margin [expr {$eco_from eq "routed" ? 0.0 : $eco_setup_margin}]
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp -skip_buffer_removal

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
global_route -end_incremental -congestion_report_file $report_dir/congestion_$eco_to.rpt

# Route the touched nets, fill the rows again and check the antennas.
detailed_route -output_drc $report_dir/${eco_to}_drc.rpt -droute_end_iter $route_iterations -verbose 1
filler_placement $fill_cells
global_connect

# Repair antennas that the new cells' wires break, as the antenna stage does.
set antennas [antenna_nets $report_dir/${eco_to}_antennas.rpt]
for {set round 1} {$antennas && $round <= 3} {incr round} {
  puts "eco: round $round of antenna repair on $antennas nets"
  remove_fillers
  repair_antennas $antenna_diode -iterations 1 -ratio_margin $antenna_ratio_margin
  filler_placement $fill_cells
  global_connect
  detailed_route -output_drc $report_dir/${eco_to}_drc.rpt -droute_end_iter $route_iterations -verbose 1
  set antennas [antenna_nets $report_dir/${eco_to}_antennas.rpt]
}
set violations [detailed_route_num_drvs]

set report [open $report_dir/$eco_to.rpt w]
puts $report "misses before      $before"
puts $report "nets rerouted      [dict size $touched]"
puts $report "router violations  $violations"
puts $report "antenna nets       $antennas"
puts $report "run time s         [expr {[clock seconds] - $stage_start}]"
close $report
puts [exec cat $report_dir/$eco_to.rpt]

write_db $build_dir/$eco_to.odb
if {$violations || $antennas} {
  puts "eco: WARNING $violations router violations and $antennas antenna nets left after the repair"
}
puts "eco: done in [stage_time]"
