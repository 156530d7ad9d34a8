# Clock tree and timing repair

source [file join [file dirname [info script]] common.tcl]
set stage_start [clock seconds]

read_corners $design
read_db $build_dir/placed.odb
read_constraints $::env(SDC)
set_repair_rules
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Take the SRAM clock pins off the clock before the tree is built. The builder would
# put them on a macro tree of their own, clocked apart from their output registers,
# and they are hung back on the registers' branch below.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
  foreach pin {A_CLK B_CLK} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    lappend sram_clock_pins [list $inst $iterm [$iterm getNet]]
    $iterm disconnect
  }
}
puts "cts: [llength $sram_clock_pins] SRAM clock pins taken off the clock"

# Take the partitions' clock pins off the clock too, at the top. The builder hangs
# them on its tree one by one and leaves them up to 0.35 ns apart, so they get a
# trunk of their own below, equal in wire and buffers to every pin.
set partition_pins {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set port [$block findBTerm [get_full_name $source]]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} continue
    foreach iterm [[$port getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] getName] ne $partition} continue
      lappend partition_pins $iterm
      set trunk_port $port
    }
  }
}
if {[llength $partition_pins]} {
  set clock_net [$trunk_port getNet]
  foreach iterm $partition_pins {
    $iterm disconnect
  }
  puts "cts: [llength $partition_pins] partition clock pins taken off the clock"
}

# Build the tree from buffers only, so that every net on it carries the clock's own
# polarity and an SRAM can hang on any of them. The leaves and the root follow the
# kit's fanout limit of 8. The tree gets no wider rules, because the router drops
# them again under congestion, and no dummy loads, which the builder would take
# from cells that the clock cell list bars.
foreach cell [concat $cts_buffers $cts_root_buffer $clock_delay_buffer] {
  if {$cell ni $clock_cells} {
    stage_error "$cell is not among the kit's clock cells"
  }
}
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
  -sink_clustering_enable -sink_clustering_size $max_fanout \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -distance_between_buffers $cts_buffer_distance \
  -apply_ndr none -repair_clock_nets -dont_use_dummy_load
puts "cts: tree built in [stage_time]"

# A point inside the core and clear of every macro and its halo, moved out the
# shortest way.
proc free_point {x y} {
  global macro_boxes
  set core [[ord::get_db_block] getCoreArea]
  for {set pass 0} {$pass < 4} {incr pass} {
    set x [expr {min(max($x, [$core xMin]), [$core xMax])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax])}]
    set moved 0
    foreach box $macro_boxes {
      lassign $box lx ly ux uy
      if {$x <= $lx || $x >= $ux || $y <= $ly || $y >= $uy} continue
      set best {}
      foreach {nx ny} [list [expr {$lx - 1}] $y [expr {$ux + 1}] $y $x [expr {$ly - 1}] $x [expr {$uy + 1}]] {
        if {$nx < [$core xMin] || $nx > [$core xMax] || $ny < [$core yMin] || $ny > [$core yMax]} continue
        set distance [expr {abs($nx - $x) + abs($ny - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $nx $ny] }
      }
      if {$best ne ""} {
        lassign $best - x y
        set moved 1
      }
    }
    if {!$moved} break
  }
  return [list $x $y]
}

# A clock buffer between two nets, powered and centred on a free point near x y.
proc add_clock_buffer {name master input output x y} {
  set block [ord::get_db_block]
  set cell [[ord::get_db] findMaster $master]
  set inst [odb::dbInst_create $block $cell $name]
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  [$inst findITerm VDD] connect [$block findNet VDD]
  [$inst findITerm VSS] connect [$block findNet VSS]
  lassign [free_point $x $y] x y
  $inst setLocation [expr {round($x - [$cell getWidth] / 2)}] [expr {round($y - [$cell getHeight] / 2)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# Keep the buffers below out of the macros and their halos.
set macro_boxes {}
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}

if {[llength $partition_pins]} {
  # Put a root buffer at the clock port, ahead of both the top's tree and the trunk.
  set port_box [[lindex [$trunk_port getBPins] 0] getBBox]
  set root_net [odb::dbNet_create $block clknet_trunk_root]
  $root_net setSigType CLOCK
  foreach iterm [$clock_net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $root_net
    }
  }
  set root [add_clock_buffer clkbuf_trunk_root $cts_root_buffer $clock_net $root_net \
    [expr {([$port_box xMin] + [$port_box xMax]) / 2}] [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]

  # Order the pins west to east, and run the trunk a little south of them.
  set ordered {}
  set pin_y 0
  foreach iterm $partition_pins {
    lassign [$iterm getAvgXY] - x y
    lappend ordered [list $iterm $x $y]
    set pin_y [expr {$pin_y + $y / [llength $partition_pins]}]
  }
  set ordered [lsort -real -index 1 $ordered]
  set count [llength $ordered]
  if {$count & ($count - 1)} {
    stage_error "the partition trunk needs a power of two of partition clock pins, not $count"
  }
  set trunk_y [expr {$pin_y - $partition_trunk_offset * $dbu}]

  proc node_point {group} {
    global trunk_y row_height dbu
    if {[llength $group] == 1} {
      lassign [lindex $group 0] - x y
      return [list $x [expr {$y - 2 * $row_height * $dbu}]]
    }
    return [list [expr {([lindex $group 0 1] + [lindex $group end 1]) / 2.0}] $trunk_y]
  }

  # Build the trunk level by level: the root to the centre, the centre to a node per
  # half, and so on down to a buffer beside each pin. Every edge of a level gets the
  # same number of buffers, the last one at its node, so every pin sees the same
  # wire and the same buffers.
  lassign [$root getLocation] root_x root_y
  set edges [list [list $root_net $root_x $root_y {*}[node_point $ordered] $ordered]]
  set trunk_buffers 0
  while {[llength $edges]} {
    set segments 1
    foreach edge $edges {
      lassign $edge - x y child_x child_y
      set length [expr {(abs($child_x - $x) + abs($child_y - $y)) / $dbu}]
      set segments [expr {max($segments, int(ceil($length / $partition_trunk_spacing)))}]
    }
    set next {}
    foreach edge $edges {
      lassign $edge net x y child_x child_y group
      for {set step 1} {$step <= $segments} {incr step} {
        incr trunk_buffers
        set output [odb::dbNet_create $block clknet_trunk_$trunk_buffers]
        $output setSigType CLOCK
        add_clock_buffer clkbuf_trunk_$trunk_buffers $cts_root_buffer $net $output \
          [expr {$x + ($child_x - $x) * $step / double($segments)}] \
          [expr {$y + ($child_y - $y) * $step / double($segments)}]
        set net $output
      }
      if {[llength $group] == 1} {
        [lindex $group 0 0] connect $net
        continue
      }
      set half [expr {[llength $group] / 2}]
      foreach part [list [lrange $group 0 [expr {$half - 1}]] [lrange $group $half end]] {
        lappend next [list $net $child_x $child_y {*}[node_point $part] $part]
      }
    }
    set edges $next
  }
  puts "cts: partition trunk of $trunk_buffers buffers and a root buffer at the port"
}

# Hang each SRAM's clock pins on the tree where its output registers' clock passes,
# on the latest net that still arrives a margin ahead of the first of them. Only
# nets above every clock gate are taken, because the SRAMs run on the free clock.
# Nets from the clock port down to a register's clock pin, ungated part only.
proc ungated_path {net} {
  set path {}
  for {set step 0} {$step < 64} {incr step} {
    set path [linsert $path 0 $net]
    if {[llength [$net getBTerms]]} break
    set driver [tree_driver $net]
    if {$driver eq ""} { return {} }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_buf_\d+$} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {$master in {sg13g2_slgcp_1 sg13g2_lgcp_1}} {
      set path {}
      set net [[$inst findITerm CLK] getNet]
    } else {
      return {}
    }
  }
  return $path
}

# Registers that take an SRAM's read data, through at most a few gates.
proc output_registers {inst} {
  set registers {}
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[string match *_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  for {set level 0} {$level < 4 && [llength $nets]} {incr level} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set cell [$iterm getInst]
        if {[[$cell getMaster] isBlock]} continue
        if {[$cell findITerm CLK] ne "NULL"} {
          if {[[$iterm getMTerm] getName] in {D SCD}} { lappend registers $cell }
          continue
        }
        foreach output [$cell getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
        }
      }
    }
    set nets [lsort -unique $next]
  }
  return [lsort -unique $registers]
}

# Time the tree as built, so that each SRAM can be placed by arrival.
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
sta::worst_slack_cmd max
set register_clock {}
foreach pin [get_pins -hierarchical */CLK] {
  dict set register_clock [get_full_name $pin] $pin
}

# A clock buffer for an SRAM's pins at x y, fed from a net. Returns the buffer and
# the net that it drives.
proc add_sram_buffer {master input x y} {
  global sram_buffers
  incr sram_buffers
  return [insert_clock_buffer $master sram_$sram_buffers $input $x $y]
}

set sram_report {}
set sram_buffers 0
# Take the SRAMs in name order, so that each run hangs them alike.
set sram_insts [lsort -unique [lmap entry $sram_clock_pins {lindex $entry 0}]]
set sram_insts [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $sram_insts]
foreach inst $sram_insts {
  set name [$inst getName]
  set pins {}
  foreach entry $sram_clock_pins {
    if {[lindex $entry 0] eq $inst} { lappend pins [lindex $entry 1] }
  }
  set registers [output_registers $inst]
  if {![llength $registers]} {
    stage_error "SRAM $name has no output registers to share a branch with"
  }

  # The first arrival among the registers, and every ungated net above them.
  set first ""
  set candidates {}
  foreach register $registers {
    set pin_name [sta_name [$register getName]]/CLK
    if {![dict exists $register_clock $pin_name]} {
      stage_error "no timing pin for $pin_name"
    }
    set arrival [late_arrival [dict get $register_clock $pin_name]]
    if {$arrival ne "" && ($first eq "" || $arrival < $first)} { set first $arrival }
    set path [ungated_path [[$register findITerm CLK] getNet]]
    if {![llength $path]} {
      stage_error "no ungated clock path to [$register getName]"
    }
    set candidates [concat $candidates $path]
  }
  if {$first eq ""} {
    stage_error "the output registers of SRAM $name have no clock arrival"
  }

  # Order the nets by the arrival at their driver, latest first.
  set timed {}
  foreach net [lsort -unique $candidates] {
    if {[llength [$net getBTerms]]} continue
    set driver [tree_driver $net]
    set pin [get_pins -quiet "[sta_name [[$driver getInst] getName]]/[[$driver getMTerm] getName]"]
    if {![llength $pin]} continue
    set arrival [late_arrival $pin]
    if {$arrival eq ""} continue
    lappend timed [list $net $arrival]
  }
  set timed [lsort -real -decreasing -index 1 $timed]

  # Take the latest net that is early enough, either directly or, where the pins
  # would be too late, too slow or over the fanout limit there, through a buffer of
  # their own beside them, which lands about one buffer later. The pins' own load
  # makes the net later and its edge slower, so check each direct choice on the
  # timing.
  set target ""
  set target_arrival ""
  set sram_pins [lmap pin $pins {get_pins "[sta_name $name]/[[$pin getMTerm] getName]"}]
  foreach entry $timed {
    lassign $entry net arrival
    if {$arrival <= $first - $sram_clock_lead($design) && [net_loads $net] + [llength $pins] <= $max_fanout} {
      foreach pin $pins {
        $pin connect $net
      }
      estimate_parasitics -placement
      sta::worst_slack_cmd max
      set target_arrival [tcl::mathfunc::max {*}[lmap pin $sram_pins {late_arrival $pin}]]
      set target_slew [tcl::mathfunc::max {*}[lmap pin $sram_pins {get_property $pin slew_max}]]
      foreach pin $pins {
        $pin disconnect
      }
      if {$target_arrival <= $first - $sram_clock_lead($design) && $target_slew <= $sram_clock_slew} {
        set target $net
        break
      }
    }
    if {$arrival <= $first - 2 * $sram_clock_lead($design) - $sram_buffer_delay && [net_loads $net] < $max_fanout} {
      lassign [[lindex $pins 0] getAvgXY] found x y
      lassign [add_sram_buffer $cts_root_buffer $net $x $y] buffer target
      foreach pin $pins {
        $pin connect $target
      }
      estimate_parasitics -placement
      sta::worst_slack_cmd max
      set target_arrival [tcl::mathfunc::max {*}[lmap pin $sram_pins {late_arrival $pin}]]
      foreach pin $pins {
        $pin disconnect
      }
      if {$target_arrival <= $first - $sram_clock_lead($design)} {
        break
      }

      # Take back a buffer that lands too late, and go on to an earlier net.
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $target
      set target ""
    }
  }
  if {$target eq ""} {
    stage_error "no net on the clock tree early enough and with room for SRAM $name"
  }
  foreach pin $pins {
    $pin connect $target
  }
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set target_arrival [tcl::mathfunc::max {*}[lmap pin $sram_pins {late_arrival $pin}]]

  # Delay the SRAM towards its registers, one buffer beside its pins at a time, while
  # it stays the margin ahead of the first. An SRAM clocked well ahead of its
  # registers widens the skew over every sink of the hierarchy.
  lassign [[lindex $pins 0] getAvgXY] found pin_x pin_y
  while 1 {
    lassign [add_sram_buffer $clock_delay_buffer $target [expr {int($pin_x)}] [expr {int($pin_y)}]] delay delayed
    foreach pin $pins {
      $pin disconnect
      $pin connect $delayed
    }
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set delayed_arrival [tcl::mathfunc::max {*}[lmap pin $sram_pins {late_arrival $pin}]]
    if {$delayed_arrival > $first - $sram_clock_lead($design)} {
      foreach pin $pins {
        $pin disconnect
        $pin connect $target
      }
      odb::dbInst_destroy $delay
      odb::dbNet_destroy $delayed
      break
    }
    set target $delayed
    set target_arrival $delayed_arrival
  }
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set target_slew [tcl::mathfunc::max {*}[lmap pin $sram_pins {get_property $pin slew_max}]]
  lappend sram_report [format "%-36s on %-28s at %.3f ns, slew %.3f ns, first of its %d registers at %.3f ns" \
    $name [$target getName] $target_arrival $target_slew [llength $registers] $first]
  if {$target_arrival > $first} {
    stage_error "SRAM $name is clocked at $target_arrival ns, after its first output register at $first ns"
  }
}
puts [join $sram_report \n]
set file [open $report_dir/sram_clocks.rpt w]
puts $file [join $sram_report \n]
close $file

if {[llength $partition_pins]} {
  # Clock tree path inside the partition, from its timing view
  set path [partition_clock_path $::env(PARTITION_LIB)]
  if {![llength $path]} {
    stage_error "the partition view has no clock tree path on its clock"
  }
  lassign $path partition_insertion(min) partition_insertion(max)

  proc measure_groups {} {
    global sink_windows load_groups root_net
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set sink_windows {}
    set load_groups {}
    collect_sinks $root_net free
    return $sink_windows
  }

  # Put delay buffers in front of a load, or take ours away again where count is negative.
  set delay_buffers 0
  proc shift_load {iterm count} {
    global delay_buffers clock_delay_buffer
    set block [ord::get_db_block]
    lassign [[$iterm getInst] getLocation] x y
    for {} {$count > 0} {incr count -1} {
      incr delay_buffers
      set input [$iterm getNet]
      set output [odb::dbNet_create $block clknet_delay_$delay_buffers]
      $output setSigType CLOCK
      $iterm disconnect
      $iterm connect $output
      add_clock_buffer clkbuf_delay_$delay_buffers $clock_delay_buffer $input $output $x $y
    }
    for {} {$count < 0} {incr count} {
      set output [$iterm getNet]
      set driver [[tree_driver $output] getInst]
      if {![string match clkbuf_delay_* [$driver getName]] || [net_loads $output] > 1} break
      set input [[$driver findITerm A] getNet]
      $iterm disconnect
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $output
      $iterm connect $input
    }
  }

  # Move every group's window onto the centre of the latest one by whole delay
  # buffers at the group's roots, the SRAMs going with their registers. A second
  # round takes up what the first one's estimate of a buffer's delay missed.
  for {set round 1} {$round <= 2} {incr round} {
    set windows [measure_groups]
    set roots [group_roots $root_net]
    set latest [tcl::mathfunc::max {*}[lmap window [dict values $windows] {
      expr {([lindex $window 0] + [lindex $window 1]) / 2}
    }]]
    dict for {group window} $windows {
      set count [expr {round(($latest - ([lindex $window 0] + [lindex $window 1]) / 2) / $clock_delay_step)}]
      puts [format "cts: %-40s %.3f to %.3f ns at %d roots, %+d delay buffers" \
        $group {*}$window [llength [dict get $roots $group]] $count]
      foreach iterm [dict get $roots $group] {
        shift_load $iterm $count
      }
    }
  }
  puts "cts: groups balanced with $delay_buffers delay buffers in [stage_time]"
}

# Split each clock net that drives more than the fanout limit, such as the register
# clock's root at the top. The loads, in order along the longer side of their
# spread, form equal groups of at most the limit, and each group gets a buffer at
# its centre, so every load gains the same buffer.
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
    set x [expr {round([::tcl::mathop::+ {*}[lmap load $group {lindex $load 0}]] / double([llength $group]))}]
    set y [expr {round([::tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group]))}]
    incr split_buffers
    set output [odb::dbNet_create $block clknet_split_$split_buffers]
    $output setSigType CLOCK
    foreach load $group {
      set iterm [lindex $load 2]
      $iterm disconnect
      $iterm connect $output
    }
    add_clock_buffer clkbuf_split_$split_buffers $clock_split_buffer $net $output $x $y
  }
  puts "cts: [$net getName] split into $groups groups of its [llength $loads] loads"
}

# Legalize the tree's buffers.
legalize
puts "cts: SRAMs hung on their branches in [stage_time]"

# Time with the built tree from here on, with the port budgets moved to it again,
# since the SRAMs have joined it.
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
if {[llength $partition_pins]} {
  # Report the groups and the partition pins as placed.
  set port_arrival [late_arrival [sta::get_port_pin_error port [get_ports [$trunk_port getName]]]]
  set windows [measure_groups]
  dict for {group window} $windows {
    puts [format "cts: %-40s %.3f to %.3f ns after the port" $group \
      [expr {[lindex $window 0] - $port_arrival}] [expr {[lindex $window 1] - $port_arrival}]]
  }
  foreach iterm $partition_pins {
    set pin [get_pins "[sta_name [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"]
    puts [format "cts: clock pin %-30s %.3f ns after the port" [get_full_name $pin] [expr {[late_arrival $pin] - $port_arrival}]]
  }
  set low [tcl::mathfunc::min {*}[lmap window [dict values $windows] {lindex $window 0}]]
  set high [tcl::mathfunc::max {*}[lmap window [dict values $windows] {lindex $window 1}]]
  puts [format "cts: skew over every sink %.3f ns" [expr {$high - $low}]]
}
report_corners cts_before_repair

# Repair hold at both corners.
repair_hold
puts "cts: hold repaired in [stage_time]"

# Repair setup by sizing and swapping only, as placement does.
repair_timing -setup -setup_margin 0.0 -repair_tns $setup_repair_tns -skip_buffering \
  -max_passes $setup_repair_passes
puts "cts: setup repaired in [stage_time]"

# A last hold pass, since sizing for setup can shorten the shortest paths too.
repair_hold

legalize
optimize_mirroring
utl::teeFileBegin $report_dir/cts_check_placement.rpt
set failed [catch {check_placement -verbose} message]
utl::teeFileEnd
if {$failed} {
  stage_error "check_placement: $message"
}
check_macros

estimate_parasitics -placement
check_constraints cts
report_timing_summary cts
report_corners cts
report_cts -out_file $report_dir/cts_tree.rpt

# Connect the supplies of the cells added since the floorplan.
global_connect

write_db $build_dir/cts.odb
puts "cts: done in [stage_time]"
