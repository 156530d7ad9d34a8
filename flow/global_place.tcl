# Global placement

source [file join [file dirname [info script]] common.tcl]
set stage_start [clock seconds]

read_db $build_dir/floorplan.odb
read_libraries $design
read_constraints $::env(SDC)
set_repair_rules
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Aim the placer a little above the utilization that the cells now reach.
lassign [cell_area] count area
set free_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set free_area [expr {$free_area + double([$box dx]) * [$box dy] / ($dbu * $dbu)}]
}
set density [expr {min(0.95, max($least_density($design), $area / $free_area + $density_margin))}]
puts [format "global: %d cells at %.1f%% of the rows, density %.2f" $count [expr {100.0 * $area / $free_area}] $density]

# Keep cells out of the rows beside the covariance and decision memories while the
# placer runs. No vertical wire crosses the two macros, so logic placed beside or
# below them sends its nets through the side channels, which then overflow. The
# blockages come off once the cells are placed, for repair and fill.
set guides {}
if {$design eq $partition} {
  set stack {}
  foreach inst [$block getInsts] {
    if {[string match *u_covariance_memory* [$inst getName]] || [string match *u_decision_memory* [$inst getName]]} {
      lappend stack [$inst getBBox]
    }
  }
  if {[llength $stack] != 2} {
    stage_error "expected the covariance and decision memories, found [llength $stack] macros"
  }
  set halo_dbu [expr {round($macro_halo * $dbu)}]
  set stack_lx [tcl::mathfunc::min {*}[lmap box $stack {$box xMin}]]
  set stack_ux [tcl::mathfunc::max {*}[lmap box $stack {$box xMax}]]
  set stack_ly [expr {[tcl::mathfunc::min {*}[lmap box $stack {$box yMin}]] - $halo_dbu}]
  set stack_uy [expr {[tcl::mathfunc::max {*}[lmap box $stack {$box yMax}]] + $halo_dbu}]
  set core [$block getCoreArea]
  lappend guides [odb::dbBlockage_create $block [$core xMin] $stack_ly $stack_lx $stack_uy]
  lappend guides [odb::dbBlockage_create $block $stack_ux $stack_ly [$core xMax] $stack_uy]
  set guide_area 0.0
  foreach guide $guides {
    set box [$guide getBBox]
    set guide_area [expr {$guide_area + double([$box getDX]) * [$box getDY] / ($dbu * $dbu)}]
  }
  set free_area [expr {$free_area - $guide_area}]
  set density [expr {min(0.95, $area / $free_area + $density_margin)}]
  puts [format "global: rows beside the lower SRAM stack held free (%.0f um2), density %.2f" $guide_area $density]
}

# Put each partition's dispatch queue in the rows right under that partition's
# observation pins, and hold it there while the rest is placed around it. The
# queue's head drives the pins, and the broadcast into the queues has a whole
# cycle from its register to cross the strip. The registers stand two widths
# apart, so that the queue's multiplexers and the repair's buffers find room
# between them and the rows under the pins stay routable.
set queue_width [expr {round(720.0 * $dbu)}]
set queues {}
if {$design ne $partition} {
  set core [$block getCoreArea]
  set site_dbu [expr {round($site_width * $dbu)}]
  foreach name $partition_instances {
    set partition_inst [$block findInst $name]
    set pin_x {}
    foreach iterm [$partition_inst getITerms] {
      if {![string match obs_* [[$iterm getMTerm] getName]]} continue
      lassign [$iterm getAvgXY] found x y
      if {$found} { lappend pin_x $x }
    }
    if {![llength $pin_x]} {
      stage_error "$name has no observation pins"
    }
    set centre [expr {([tcl::mathfunc::min {*}$pin_x] + [tcl::mathfunc::max {*}$pin_x]) / 2}]
    set index [string range $name end end]
    set prefix "u_dispatch.g_partition\\\[$index\\\]."
    set members {}
    foreach inst [$block getInsts] {
      if {[string first $prefix [$inst getName]] == 0} { lappend members $inst }
    }
    if {![llength $members]} {
      stage_error "no dispatch queue cells for $name"
    }

    # Fill rows from the top of the strip down, west to east, on whole sites.
    set left [expr {max([$core xMin], $centre - $queue_width / 2)}]
    set left [expr {min($left, [$core xMax] - $queue_width)}]
    set left [expr {[$core xMin] + (($left - [$core xMin]) / $site_dbu) * $site_dbu}]
    set rows {}
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[$box xMin] <= $left && [$box xMax] >= $left + $queue_width} {
        lappend rows [list [$box yMin] $row]
      }
    }
    set rows [lsort -integer -decreasing -index 0 $rows]
    set row_index 0
    set x $left
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $members] {
      set width [[$inst getMaster] getWidth]
      if {$x + $width > $left + $queue_width} {
        incr row_index
        set x $left
      }
      set row [lindex $rows $row_index 1]
      if {$row eq ""} {
        stage_error "no row left for the dispatch queue of $name"
      }
      $inst setOrient [$row getOrient]
      $inst setLocation $x [[$row getBBox] yMin]
      $inst setPlacementStatus FIRM
      lappend queues $inst
      set x [expr {$x + 3 * $width}]
    }
    puts [format "global: %d dispatch queue cells of %s held in %d rows under x %.1f um" \
      [llength $members] $name [expr {$row_index + 1}] [expr {double($centre) / $dbu}]]
    set queue_bottom [[$row getBBox] yMin]

    # Hold the partition's decided-word slice in the rows under its queue, centred on
    # its decided-word pins. Left to the placer, the slice can split between the
    # partition and the merge, and the path between its halves then crosses the
    # strip twice.
    set pin_x {}
    foreach iterm [$partition_inst getITerms] {
      if {![string match dec_* [[$iterm getMTerm] getName]]} continue
      lassign [$iterm getAvgXY] found x y
      if {$found} { lappend pin_x $x }
    }
    set centre [expr {([tcl::mathfunc::min {*}$pin_x] + [tcl::mathfunc::max {*}$pin_x]) / 2}]
    set prefix "g_decided\\\[$index\\\].u_slice."
    set members {}
    foreach inst [$block getInsts] {
      if {[string first $prefix [$inst getName]] == 0} { lappend members $inst }
    }
    if {![llength $members]} {
      stage_error "no decided-word slice cells for $name"
    }
    set left [expr {max([$core xMin], $centre - $queue_width / 2)}]
    set left [expr {min($left, [$core xMax] - $queue_width)}]
    set left [expr {[$core xMin] + (($left - [$core xMin]) / $site_dbu) * $site_dbu}]
    set rows {}
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[$box xMin] <= $left && [$box xMax] >= $left + $queue_width && [$box yMin] < $queue_bottom} {
        lappend rows [list [$box yMin] $row]
      }
    }
    set rows [lsort -integer -decreasing -index 0 $rows]
    set row_index 0
    set x $left
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $members] {
      set width [[$inst getMaster] getWidth]
      if {$x + $width > $left + $queue_width} {
        incr row_index
        set x $left
      }
      set row [lindex $rows $row_index 1]
      if {$row eq ""} {
        stage_error "no row left for the decided-word slice of $name"
      }
      $inst setOrient [$row getOrient]
      $inst setLocation $x [[$row getBBox] yMin]
      $inst setPlacementStatus FIRM
      lappend queues $inst
      set x [expr {$x + 3 * $width}]
    }
    puts [format "global: %d decided-word slice cells of %s held in %d rows under x %.1f um" \
      [llength $members] $name [expr {$row_index + 1}] [expr {double($centre) / $dbu}]]
  }
}

# Place without pins, stitch the scan chains, then place the pins next to what they
# reach and place again around them.
global_placement -skip_io -density $density

# Stitch the scan chains by location, each chain on one clock.
proc clock_source {net} {
  for {set step 0} {$step < 32} {incr step} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {$master in {sg13g2_slgcp_1 sg13g2_lgcp_1}} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^sg13g2_(buf|inv)_\d+$} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc port_term {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    stage_error "no port $name"
  }
  return $bterm
}

# Order each clock's flops in bands 40 um high, west to east and back, and cut the
# order into chains of equal length. The band's sort comes last, as lsort is stable.
proc stitch_scan_chains {} {
  global block dbu design scan_chains scan_twins scan_band synchronizer_first_stage
  set flops_by_clock [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_twins} continue
    set clock [clock_source [[$inst findITerm CLK] getNet]]
    if {![dict exists $scan_chains($design) $clock]} {
      stage_error "scan flop [$inst getName] is clocked from '$clock', which has no chain"
    }
    lassign [$inst getLocation] x y
    set band [expr {int($y / ($scan_band * $dbu))}]
    set key [expr {$band % 2 ? -$x : $x}]
    dict lappend flops_by_clock $clock [list $band $key $inst]
  }

  set chain_report {}
  dict for {clock chains} $scan_chains($design) {
    if {![dict exists $flops_by_clock $clock]} {
      stage_error "no scan flops on $clock"
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [dict get $flops_by_clock $clock]]] {
      lappend ordered [lindex $entry 2]
    }
    set total [llength $ordered]
    set per_chain [expr {int(ceil(double($total) / [llength $chains]))}]
    set first 0
    foreach chain $chains {
      set members [lrange $ordered $first [expr {$first + $per_chain - 1}]]
      incr first $per_chain

      # A chain may not end on a synchronizer's first stage.
      set last [lindex $members end]
      if {[string match $synchronizer_first_stage [$last getName]]} {
        set members [lreplace $members end-1 end $last [lindex $members end-1]]
      }

      set previous [[port_term scan_in\[$chain\]] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block scan_in_$chain]
        [port_term scan_in\[$chain\]] connect $previous
      }
      foreach inst $members {
        set scan_data [$inst findITerm SCD]
        $scan_data disconnect
        $scan_data connect $previous
        set output [$inst findITerm Q]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
          set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
          $output connect $previous
        }
      }
      set out_port [port_term scan_out\[$chain\]]
      $out_port disconnect
      $out_port connect $previous
      lappend chain_report [format "chain %2d  %-8s %5d flops  ends on %s" $chain $clock [llength $members] [[lindex $members end] getName]]
    }
  }
  return $chain_report
}

stitch_scan_chains

# A stitched scan output may leave a tie cell driving nothing.
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "sg13g2_tiehi"} {
    set net [[$inst findITerm L_HI] getNet]
  } elseif {$master eq "sg13g2_tielo"} {
    set net [[$inst findITerm L_LO] getNet]
  } else {
    continue
  }
  if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
  -corner_avoidance 20 -min_distance 2

# Put every register that takes an SRAM output just outside the keep-out in front
# of its pin, and hold it there while the rest is placed around it.
proc registers_on {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_buf_\d+$} $master]} {
      set found [concat $found [registers_on [[$inst findITerm X] getNet]]]
    } elseif {$master in $::scan_twins && [[$iterm getMTerm] getName] eq "D"} {
      lappend found $inst
    }
  }
  return $found
}

set row_dbu [expr {round($row_height * $dbu)}]
set site_dbu [expr {round($site_width * $dbu)}]
set core [$block getCoreArea]
set held {}
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  set facing_north [expr {[$inst getOrient] eq "MX"}]
  set index 0
  foreach iterm [$inst getITerms] {
    if {![string match *_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    lassign [$iterm getAvgXY] found pin_x pin_y
    foreach register [registers_on [$iterm getNet]] {
      set band [expr {$index % 2}]
      incr index
      if {$facing_north} {
        set y [expr {[$box yMax] + round($macro_halo * $dbu) + $band * $row_dbu}]
        set y [expr {[$core yMin] + (($y - [$core yMin] + $row_dbu - 1) / $row_dbu) * $row_dbu}]
      } else {
        set y [expr {[$box yMin] - round($macro_halo * $dbu) - (1 + $band) * $row_dbu}]
        set y [expr {[$core yMin] + (($y - [$core yMin]) / $row_dbu) * $row_dbu}]
      }
      set x [expr {[$core xMin] + (($pin_x - [$core xMin]) / $site_dbu) * $site_dbu}]
      $register setLocation $x $y
      $register setPlacementStatus FIRM
      lappend held $register
    }
  }
}
puts "global: [llength $held] SRAM output registers held at their pins"

# Hold the partition's configuration registers in the rows above the covariance
# memory's output registers, one width apart, since every lane reads them. Left to
# the placer, they stay beside their pins in the south band and draw a lane's noise
# adder there, whose covariance path then crosses the SRAM stack twice.
if {$design eq $partition} {
  set configuration {}
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^([a-z_]+)\[\d+\]\$_} $name -> register] && $register in $configuration_registers} {
      lappend configuration $inst
    }
  }
  if {[llength $configuration] != $configuration_register_count} {
    stage_error "expected $configuration_register_count configuration registers, found [llength $configuration]"
  }
  set memory [$block findInst u_covariance_memory.u_macro]
  if {$memory eq "NULL"} {
    stage_error "no covariance memory"
  }
  set memory [$memory getBBox]
  set left [expr {[$core xMin] + (([$memory xMin] - [$core xMin]) / $site_dbu) * $site_dbu}]
  set y [expr {[$memory yMax] + round($macro_halo * $dbu) + 2 * $row_dbu}]
  set y [expr {[$core yMin] + (($y - [$core yMin] + $row_dbu - 1) / $row_dbu) * $row_dbu}]
  set x $left
  set rows 1
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $configuration] {
    set width [[$inst getMaster] getWidth]
    if {$x + $width > [$memory xMax]} {
      set x $left
      incr y $row_dbu
      incr rows
    }
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend held $inst
    set x [expr {$x + 2 * $width}]
  }
  puts "global: [llength $configuration] configuration registers held in $rows rows above the covariance memory"
}

# Hold the traceback's registers in the rows under the decision memory's output
# registers, which its walk reads every cycle. Left to the placer, its state
# registers go to the lane band, and the traceback's clock gate then lands between
# the bands, so its clock runs round the SRAM stack.
if {$design eq $partition} {
  set traceback {}
  foreach inst [$block getInsts] {
    if {[string match u_traceback.* [$inst getName]] && [[$inst getMaster] getName] in $scan_twins} {
      lappend traceback $inst
    }
  }
  if {![llength $traceback]} {
    stage_error "no traceback registers"
  }
  set memory [$block findInst u_decision_memory.u_macro]
  if {$memory eq "NULL"} {
    stage_error "no decision memory"
  }
  set memory [$memory getBBox]
  set width [expr {round(240.0 * $dbu)}]
  set left [expr {([$memory xMin] + [$memory xMax] - $width) / 2}]
  set left [expr {[$core xMin] + (($left - [$core xMin]) / $site_dbu) * $site_dbu}]
  set y [expr {[$memory yMin] - round($macro_halo * $dbu) - 3 * $row_dbu}]
  set y [expr {[$core yMin] + (($y - [$core yMin]) / $row_dbu) * $row_dbu}]
  set x $left
  set rows 1
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $traceback] {
    set cell_width [[$inst getMaster] getWidth]
    if {$x + $cell_width > $left + $width} {
      set x $left
      incr y -$row_dbu
      incr rows
    }
    if {$y < [$core yMin]} {
      stage_error "no row left for the traceback registers"
    }
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend held $inst
    set x [expr {$x + 2 * $cell_width}]
  }
  puts "global: [llength $traceback] traceback registers held in $rows rows under the decision memory"
}

# Place for timing and for routing. The lanes' buses fill most of Metal2 to Metal4
# on average, so the placer spreads the cells close to the utilization and widens
# the cells in crowded regions. A level that is legalized with padding is placed
# with it, so that legalizing moves its cells little.
set padding {}
if {$placement_padding($design)} {
  set padding [list -pad_left $placement_padding($design) -pad_right $placement_padding($design)]
}
global_placement -timing_driven -routability_driven -density $density {*}$padding

# Move each listed register to the middle of the registers and pins that start its
# input paths. The placer puts such a register beside its one far load, so the long
# wire then follows its decode logic in the same cycle, where after the move it
# follows the register and has the whole cycle.
proc input_startpoints {register} {
  global scan_twins
  set points {}
  set seen [dict create $register 1]
  set frontier [list $register]
  while {[llength $frontier]} {
    set next {}
    foreach inst $frontier {
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        if {$inst eq $register && [[$iterm getMTerm] getName] ne "D"} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        foreach bterm [$net getBTerms] {
          lassign [$bterm getFirstPinLocation] found x y
          if {$found} { lappend points [list $x $y] }
        }
        set driver [tree_driver $net]
        if {$driver eq ""} continue
        set gate [$driver getInst]
        if {[dict exists $seen $gate]} continue
        dict set seen $gate 1
        set master [$gate getMaster]
        if {[$master isBlock] || [$master getName] in $scan_twins} {
          lassign [$driver getAvgXY] found x y
          if {$found} { lappend points [list $x $y] }
        } elseif {![string match sg13g2_tie* [$master getName]]} {
          lappend next $gate
        }
      }
    }
    set frontier $next
  }
  return $points
}

set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_twins} continue
  foreach pattern $input_side_registers($design) {
    if {![string match $pattern* [$inst getName]]} continue
    set points [input_startpoints $inst]
    if {![llength $points]} continue
    set x [expr {[::tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
    set y [expr {[::tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
    lassign [$inst getLocation] old_x old_y
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    puts [format "global: %s moved from (%.0f, %.0f) to (%.0f, %.0f) um, the middle of its %d startpoints" \
      [$inst getName] [expr {double($old_x) / $dbu}] [expr {double($old_y) / $dbu}] \
      [expr {$x / $dbu}] [expr {$y / $dbu}] [llength $points]]
    incr moved
  }
}
puts "global: $moved registers moved to their input side"

# Stitch the chains again on the flops' new places, since the placement above moves
# them hundreds of um from where they were first ordered.
set chain_report [stitch_scan_chains]

# Take out the buffers that the timing-driven placement put on the first chains and
# that the new order left driving nothing. Their nets go too, since a dangling net
# that keeps a port's name (scan_out[2]) is joined to the port in a written netlist.
set removed 0
while 1 {
  set unloaded {}
  foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_buf_\d+$} [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL" || ([llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1)} {
      lappend unloaded $inst
    }
  }
  if {![llength $unloaded]} break
  foreach inst $unloaded {
    set net [[$inst findITerm X] getNet]
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    if {$input ne "NULL" && [llength [$input getITerms]] == 0 && [llength [$input getBTerms]] == 0} {
      odb::dbNet_destroy $input
    }
  }
  incr removed [llength $unloaded]
}
puts "global: removed $removed buffers that the new chain order left driving nothing"

# Rename a net that kept a port's name after the port moved to another chain end.
# Where the placer buffered the first chain end, the buffered side keeps the port's
# name and can feed other gates, which a written netlist would join to the port.
puts "global: [rename_stray_port_nets] nets renamed off port names"

# Take out the buffers that the timing-driven placement kept, where the level's
# placement repairs on the final places instead. Placed while the cells are still
# spread, they sit on the top's compact paths, a buffer after almost every gate of
# the matched filter's multiplier stage.
if {!$keep_placement_buffers($design)} {
  set names {}
  foreach inst [$block getInsts] {
    if {[string match place* [$inst getName]] && [is_buffer $inst]} {
      lappend names [sta_name [$inst getName]]
    }
  }
  if {[llength $names]} {
    remove_buffers {*}$names
  }
  puts "global: removed [llength $names] buffers of the timing-driven placement"
}
# Move each gate whose loads are all among the listed registers, or gates already
# moved, to the middle of those loads, working back from the registers. The placer
# leaves such gates, like the merge's grant gates, between the far partitions'
# slices, so the path runs out to them and back again.
set targets {}
foreach inst [$block getInsts] {
  foreach pattern [concat $pulled_registers($design) $input_side_registers($design)] {
    if {[string match $pattern* [$inst getName]] && [[$inst getMaster] getName] in $scan_twins} {
      dict set targets $inst 1
    }
  }
}
set pulled {}
set frontier [dict keys $targets]
while {[llength $frontier]} {
  set next {}
  foreach inst $frontier {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
      if {[dict exists $targets $inst] && [[$iterm getMTerm] getName] ne "D"} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [llength [$net getBTerms]]} continue
      set driver [tree_driver $net]
      if {$driver eq ""} continue
      set gate [$driver getInst]
      set master [[$gate getMaster] getName]
      if {[dict exists $targets $gate] || [dict exists $pulled $gate] || [[$gate getMaster] isBlock]
          || $master in $scan_twins || [string match sg13g2_tie* $master] || [is_clock_gate $gate]
          || [$gate getPlacementStatus] ne "PLACED"} continue
      set xs {}
      set ys {}
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set load_inst [$load getInst]
        if {![dict exists $targets $load_inst] && ![dict exists $pulled $load_inst]} {
          set xs {}
          break
        }
        lassign [$load_inst getLocation] x y
        lappend xs $x
        lappend ys $y
      }
      if {![llength $xs]} continue
      $gate setLocation [expr {[::tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[::tcl::mathop::+ {*}$ys] / [llength $ys]}]
      dict set pulled $gate 1
      lappend next $gate
    }
  }
  set frontier $next
}
puts "global: [dict size $pulled] gates moved to the [dict size $targets] registers of [join [concat $pulled_registers($design) $input_side_registers($design)] {, }]"

set report [open $report_dir/scan_chains.rpt w]
puts $report [join $chain_report \n]
close $report
puts [join $chain_report \n]
foreach register $held {
  $register setPlacementStatus PLACED
}
foreach guide $guides {
  odb::dbBlockage_destroy $guide
}
foreach inst $queues {
  $inst setPlacementStatus PLACED
}

write_db $build_dir/global.odb
puts "global: done in [expr {[clock seconds] - $stage_start}] s"
