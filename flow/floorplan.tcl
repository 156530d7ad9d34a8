# Floorplan

source [file join [file dirname [info script]] common.tcl]
set stage_start [clock seconds]

read_kit $design
read_verilog $::env(NETLIST)
link_design $design
read_constraints $::env(SDC)
check_constraints floorplan
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc snap {value step} {
  return [expr {round(ceil($value / $step - 1e-9)) * $step}]
}

proc macro_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  return [list [um [$master getWidth]] [um [$master getHeight]]]
}

# Find the one instance of a macro that plays the given role.
proc macro_instance {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    stage_error "expected one macro matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

# Place a macro by its lower-left corner in die coordinates.
proc place_at {inst x y orientation {exact {}}} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation {*}$exact
  $inst setPlacementStatus FIRM
  lassign [$inst getLocation] placed_x placed_y
  puts [format "floorplan: %s %s at (%.2f, %.2f)" [$inst getName] $orientation [expr {double($placed_x) / $::dbu}] [expr {double($placed_y) / $::dbu}]]
}

# The synthesized cell area sizes both levels.
foreach level [list $partition mlsd] {
  source $::env(BUILD_ROOT)/$level/synth/area.tcl
}
lassign [cell_area] synth_count synth_area
puts [format "floorplan: %d cells, %.0f um2 synthesized" $synth_count $synth_area]

# Drop the synthesis buffers, which repair rebuilds for the placed wires. The
# netlist holds no other buffers yet, so the bare command is safe here.
set buffers 0
foreach inst [$block getInsts] {
  if {[regexp {^sg13g2_buf_\d+$} [[$inst getMaster] getName]]} { incr buffers }
}
remove_buffers
puts "floorplan: removed synthesis buffers ($buffers before)"

# Swap every flop for its scan twin before the power grid, because scan_replace
# crashes on this kit once the grid exists.
scan_replace
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  stage_error "no scan_en net"
}
set plain_flops 0
set scan_flops 0
array set twin_of $scan_twins
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[info exists twin_of($master)]} {
    incr plain_flops
  } elseif {$master in $scan_twins} {
    incr scan_flops
    [$inst findITerm SCE] connect $scan_enable
  }
}
if {$plain_flops} {
  stage_error "$plain_flops flops have no scan twin after scan_replace"
}
puts "floorplan: $scan_flops scan flops, enable on scan_en"

# SRAM sizes
lassign [lef_size $sram_lef(RM_IHPSG13_2P_256x32_c2_bm_bist)] two_port_width two_port_height
lassign [lef_size $sram_lef(RM_IHPSG13_1P_256x48_c2_bm_bist)] one_port_width one_port_height
set partition_sram_area [expr {3 * $two_port_width * $two_port_height}]
set top_sram_area [expr {2 * $one_port_width * $one_port_height + $two_port_width * $two_port_height}]
set partition_core_area [expr {$synth_cell_area($partition) * $area_growth($partition) / $utilization + $partition_sram_area}]
set strip_core_area [expr {$synth_cell_area(mlsd) * $area_growth(mlsd) / $utilization + $top_sram_area}]

# Margins are whole sites across and whole rows up, since the rows snap to them.
set partition_margin_x [snap $partition_margin $site_width]
set partition_margin_y [snap $partition_margin $row_height]
set top_margin_x [snap $top_margin $site_width]
set top_margin_y [snap $top_margin $row_height]

proc partition_die {core_width} {
  global partition_core_area partition_margin_x partition_margin_y row_height
  set core_height [snap [expr {$partition_core_area / $core_width}] $row_height]
  return [list [expr {$core_width + 2 * $partition_margin_x}] [expr {$core_height + 2 * $partition_margin_y}]]
}

proc top_die {partition_width partition_height} {
  global strip_core_area top_margin_x top_margin_y partition_channel row_height
  set width [expr {4 * $partition_width + 3 * $partition_channel + 2 * $top_margin_x}]
  set strip_height [snap [expr {$strip_core_area / ($width - 2 * $top_margin_x)}] $row_height]
  set height [expr {$partition_height + $strip_height + 2 * $top_margin_y}]
  return [list $width $height $strip_height]
}

if {$design eq $partition} {
  # A partition and its channel span a whole number of strap pitches, so that the
  # top's straps land on every partition's supply pins.
  set die_width [expr {$partition_pitches * $topmetal1_pitch - $partition_channel}]
  set core_width [expr {$die_width - 2 * $partition_margin_x}]
  if {$core_width < $two_port_width + 2 * $macro_halo} {
    stage_error "a partition of $partition_pitches pitches has no room for its SRAMs"
  }
  lassign [partition_die $core_width] die_width die_height
  lassign [top_die $die_width $die_height] top_width top_height
  set core_lx $partition_margin_x
  set core_ly $partition_margin_y
  set core_ux [expr {$die_width - $partition_margin_x}]
  set core_uy [expr {$die_height - $partition_margin_y}]
  puts [format "floorplan: partition %.2f x %.2f um, top die %.2f x %.2f um (%.2f:1)" \
    $die_width $die_height $top_width $top_height [expr {$top_width / $top_height}]]
} else {
  set partition_master [[ord::get_db] findMaster $partition]
  lassign [macro_size $partition] partition_width partition_height
  lassign [top_die $partition_width $partition_height] die_width die_height strip_height
  set core_lx $top_margin_x
  set core_ly $top_margin_y
  set core_ux [expr {$die_width - $top_margin_x}]
  set core_uy [expr {$die_height - $top_margin_y}]
  puts [format "floorplan: top die %.2f x %.2f um (%.2f:1), strip %.2f um high" \
    $die_width $die_height [expr {$die_width / $die_height}] $strip_height]
}

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy]

# The rows snap the core to their own grid, so take it back from the database.
set core [$block getCoreArea]
lassign [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]] core_lx core_ly core_ux core_uy

# Put the routing tracks on the cells' grid, which the kit's defaults miss. Metal4
# reaches no cell pin, so its vertical tracks take the layer's own pitch of 0.42 um
# rather than the site's 0.48, for 14% more of the vertical wiring that the lanes
# run short of.
foreach layer {Metal1 Metal2 Metal3 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $site_width -y_offset 0 -y_pitch 0.42
}
make_tracks Metal4 -x_offset 0 -x_pitch 0.42 -y_offset 0 -y_pitch 0.42
make_tracks TopMetal1
make_tracks TopMetal2
set_repair_rules

# place the macros
set halo $macro_halo
if {$design eq $partition} {
  # North to south: tap memory, lane band, covariance memory, decision memory, south band.
  set x [expr {$core_lx + [snap [expr {($core_ux - $core_lx - $two_port_width) / 2}] $site_width]}]
  set tap_y [expr {$core_uy - $two_port_height}]
  set decision_y [snap [expr {$core_ly + $partition_south_band}] $row_height]
  set covariance_y [expr {$decision_y + $two_port_height + $row_height}]
  if {$covariance_y + $two_port_height + 2 * $halo + 50.0 > $tap_y} {
    stage_error "no room for the lane band between the covariance and tap memories"
  }
  place_at [macro_instance *u_tap_memory*] $x $tap_y R0
  place_at [macro_instance *u_covariance_memory*] $x $covariance_y MX
  place_at [macro_instance *u_decision_memory*] $x $decision_y R0
} else {
  # Partitions in a row along the north edge.
  set partition_y [expr {$core_uy - $partition_height}]
  set partition_pitch [expr {$partition_width + $partition_channel}]
  set index 0
  foreach name $partition_instances {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      stage_error "no partition instance $name"
    }
    # Place exactly, since snapping the pins to the top's Metal4 tracks would move
    # the partitions off the straps' pitch.
    place_at $inst [expr {$core_lx + $index * $partition_pitch}] $partition_y R0 -exact
    incr index
  }

  # History SRAMs at the west end and the output buffer at the east end of the strip.
  set history_x $core_lx
  foreach pattern {*u_history_0* *u_history_1*} {
    place_at [macro_instance $pattern] $history_x $core_ly MX
    set history_x [expr {$core_lx + [snap [expr {$history_x - $core_lx + $one_port_width + 2 * $halo}] $site_width]}]
  }
  set output_x [expr {$core_lx + floor(($core_ux - $core_lx - $two_port_width) / $site_width) * $site_width}]
  place_at [macro_instance *u_output_buffer*] $output_x $core_ly MX

  # Keep the top's cells out of the partitions' row and the channels between them.
  set keep_out_y [expr {$partition_y - $halo}]
  create_blockage -region [list $core_lx $keep_out_y $core_ux $core_uy]
}

# Cut the rows under every macro and its halo.
cut_rows -halo_width_x $halo -halo_width_y $halo

# The top keeps no rows in the partitions' band, so the channels hold no rails that
# no strap could reach.
if {$design ne $partition} {
  set removed 0
  foreach row [$block getRows] {
    if {[um [[$row getBBox] yMax]] > $keep_out_y} {
      odb::dbRow_destroy $row
      incr removed
    }
  }
  puts "floorplan: removed $removed rows in the partitions' band"
}

# pins by interface
set all_pins [get_ports *]
if {$design eq $partition} {
  # The clock enters at the middle of the south edge, under the tree's root, so
  # the trunk runs straight north and the top reaches every partition alike.
  set middle [expr {($core_lx + $core_ux) / 2}]
  set_io_pin_constraint -region bottom:[expr {$middle - 5.0}]-[expr {$middle + 5.0}] -pin_names [get_ports clk]
  set other_pins {}
  foreach port $all_pins {
    if {[get_name $port] ne "clk"} { lappend other_pins $port }
  }
  set_io_pin_constraint -region bottom:* -pin_names $other_pins
} else {
  set strip_top [expr {$core_ly + $strip_height}]
  set_io_pin_constraint -region left:$core_ly-$strip_top -pin_names [get_ports {sample_*}]
  set_io_pin_constraint -region right:$core_ly-$strip_top -pin_names [get_ports {bits_*}]

  # Put the clock at the middle of the south edge, where the partitions' trunk
  # starts, so that its halves to the west and east pairs are alike. The pin placer
  # refuses a window of 10 um here (PPL-0107), so the clock gets 100 um.
  set middle [expr {($core_lx + $core_ux) / 2}]
  set_io_pin_constraint -region bottom:[expr {$middle - 50.0}]-[expr {$middle + 50.0}] -pin_names [get_ports clk]
  set south_pins {}
  foreach port $all_pins {
    set name [get_name $port]
    if {![string match sample_* $name] && ![string match bits_* $name] && $name ne "clk"} {
      lappend south_pins $port
    }
  }
  set_io_pin_constraint -region bottom:* -pin_names $south_pins
}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
  -corner_avoidance 20 -min_distance 2

# power grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# pdngen puts a pair's VDD strap at the offset plus the spacing and half a width.
set strap_spacing [expr {$topmetal1_pitch / 2 - $topmetal1_width}]
if {$design eq $partition} {
  set strap_offset $topmetal1_offset
} else {
  # Land the top's straps on the partition's supply pins. The first partition
  # stands at the core's left edge, so its pin offsets are the top's too.
  set strap_offset ""
  foreach mterm [$partition_master getMTerms] {
    if {[$mterm getName] ne "VDD"} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne "TopMetal1"} continue
        if {$strap_offset eq "" || [um [$box xMin]] < $strap_offset} {
          set strap_offset [um [$box xMin]]
        }
      }
    }
  }
  if {$strap_offset eq ""} {
    stage_error "$partition has no VDD pin on TopMetal1"
  }
  set strap_offset [expr {$strap_offset - $strap_spacing - $topmetal1_width / 2}]
  set strap_offset [expr {fmod(fmod($strap_offset, $topmetal1_pitch) + $topmetal1_pitch, $topmetal1_pitch)}]
}

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $topmetal1_width -pitch $topmetal1_pitch \
  -offset $strap_offset -spacing $strap_spacing -extend_to_boundary
# Join each rail to each strap with a stack two cuts wide. A stack the strap's full
# width blocks nine Metal2 and ten Metal4 tracks at every rail, 14% of the vertical
# tracks, and two cuts carry each crossing's few microamperes many times over.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns $rail_stack_columns

# The SRAMs' supply pins run upright on Metal4. Metal5 straps cross them inside each
# SRAM's outline only, which leaves Metal5 to signals elsewhere.
set sram_masters {}
foreach macro $sram_macros {
  if {$macro in $level_macros($design)} { lappend sram_masters $macro }
}
define_pdn_grid -name sram -macro -cells $sram_masters -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $metal5_width -pitch $metal5_pitch \
  -offset $metal5_offset -spacing [expr {$metal5_pitch / 2 - $metal5_width}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
pdngen

# pdngen stops the top's straps short of the partitions, so run each one over the
# full die height, where it lies on the partition's supply pins of its own net.
if {$design ne $partition} {
  set strap_layer [[ord::get_db_tech] findLayer TopMetal1]
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set columns {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $strap_layer || [$box getDX] >= [$box getDY]} continue
        lappend columns [list [$box xMin] [$box xMax]]
      }
    }
    set extension [odb::dbSWire_create $net ROUTED]
    foreach column [lsort -unique $columns] {
      lassign $column x1 x2
      odb::dbSBox_create $extension $strap_layer $x1 [[$block getDieArea] yMin] $x2 [[$block getDieArea] yMax] STRIPE
    }
    puts "floorplan: [llength [lsort -unique $columns]] $net_name straps run over the full die"
  }
}

# check the grid and the macros
foreach net {VDD VSS} {
  utl::teeStringBegin
  set failed [catch {check_power_grid -net $net} message]
  set text [utl::teeStringEnd]
  if {$failed || [regexp {\[(WARNING|ERROR) PSM-\d+\][^\n]*} $text message]} {
    stage_error "power grid on $net: $message"
  }
}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      stage_error "supply pin [$inst getName]/[$mterm getName] is unconnected"
    }
  }
}
check_macros

# Report and save. At the top, utilization counts over the strip below the partitions.
lassign [cell_area] count area
set sized_uy [expr {$design eq $partition ? $core_uy : $partition_y}]
set core_area [expr {($core_ux - $core_lx) * ($sized_uy - $core_ly)}]
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] ne $partition} {
    lassign [macro_size [$master getName]] width height
    set macro_area [expr {$macro_area + $width * $height}]
  }
}
set report [open $report_dir/floorplan.rpt w]
puts $report [format "die             %.2f x %.2f um" $die_width $die_height]
puts $report [format "core            %.2f x %.2f um" [expr {$core_ux - $core_lx}] [expr {$core_uy - $core_ly}]]
puts $report [format "SRAM area       %.0f um2" $macro_area]
puts $report [format "synthesized     %d cells, %.0f um2, utilization %.1f%%" $synth_count $synth_area \
  [expr {100.0 * $synth_area / ($core_area - $macro_area)}]]
puts $report [format "after scan      %d cells, %.0f um2, utilization %.1f%%" $count $area \
  [expr {100.0 * $area / ($core_area - $macro_area)}]]
puts $report "scan flops      $scan_flops"
close $report
puts [exec cat $report_dir/floorplan.rpt]

write_db $build_dir/floorplan.odb
puts "floorplan: done in [expr {[clock seconds] - $stage_start}] s"
