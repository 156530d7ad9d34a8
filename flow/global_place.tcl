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
set density [expr {min(0.95, $area / $free_area + $density_margin)}]
puts [format "global: %d cells at %.1f%% of the rows, density %.2f" $count [expr {100.0 * $area / $free_area}] $density]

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

# Order each clock's flops in bands 40 um high, west to east and back, and cut the
# order into chains of equal length.
set chain_report {}
dict for {clock chains} $scan_chains($design) {
  if {![dict exists $flops_by_clock $clock]} {
    stage_error "no scan flops on $clock"
  }
  set ordered {}
  foreach entry [lsort -integer -index 1 [lsort -integer -index 0 [dict get $flops_by_clock $clock]]] {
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
set report [open $report_dir/scan_chains.rpt w]
puts $report [join $chain_report \n]
close $report
puts [join $chain_report \n]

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

# Place for timing and for routing. The lanes' buses fill most of Metal2 to Metal4
# on average, so the placer spreads the cells close to the utilization and widens
# the cells in crowded regions.
global_placement -timing_driven -routability_driven -density $density
foreach register $held {
  $register setPlacementStatus PLACED
}

write_db $build_dir/global.odb
puts "global: done in [expr {[clock seconds] - $stage_start}] s"
