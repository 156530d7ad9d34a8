# Placement

source [file join [file dirname [info script]] common.tcl]
set stage_start [clock seconds]

read_db $build_dir/global.odb
read_libraries $design
read_constraints $::env(SDC)
set_repair_rules
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# Split a list of {x y item} into groups of nearby entries, at most limit in each
# and none wider or taller than span.
proc split_groups {entries limit span} {
  set xs [lmap entry $entries {lindex $entry 0}]
  set ys [lmap entry $entries {lindex $entry 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $entries] <= $limit && $width <= $span && $height <= $span} {
    return [list $entries]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $entries]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
    [split_groups [lrange $sorted $half end] $limit $span]]
}

# Give each group of up to eight tied pins within tie_span of each other a tie
# cell of its own, placed among them. Pins are grouped by their own position,
# since all pins of an SRAM share its origin. Cells and nets get different names,
# since a Verilog netlist may not use one name for both. The kit's flops all have a
# reset pin, so every flop without reset ties it high.
#
# Each tied SRAM pin gets a tie of its own. A tie net shared along an SRAM's pin row
# is routed with Metal2 jogs that end on the middle of another pin's wire, and
# extraction then splits a pin off, although the layout connects it.
set ties 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  switch [$master getName] {
    sg13g2_tiehi { set output L_HI }
    sg13g2_tielo { set output L_LO }
    default { continue }
  }
  set net [[$inst findITerm $output] getNet]
  if {$net eq "NULL"} continue
  set loads {}
  set groups {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
      }
      if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend groups [list [list $x $y $iterm]]
      } else {
        lappend loads [list $x $y $iterm]
      }
    }
  }
  if {[llength [$net getBTerms]] || (![llength $loads] && ![llength $groups])} continue
  if {[llength $loads]} {
    lappend groups {*}[split_groups $loads $max_fanout [expr {round($tie_span * $dbu)}]]
  }
  foreach group $groups {
    set x 0
    set y 0
    foreach load $group {
      incr x [lindex $load 0]
      incr y [lindex $load 1]
    }
    incr ties
    set tie [odb::dbInst_create $block $master tie_$ties]
    set tied [odb::dbNet_create $block tie_net_$ties]
    [$tie findITerm $output] connect $tied
    foreach load $group {
      set iterm [lindex $load 2]
      $iterm disconnect
      $iterm connect $tied
    }
    $tie setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $tie setPlacementStatus PLACED
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
puts "place: $ties tie cells"

# Release the test pins while repairing, so that the scan enable and the test
# mode get buffer trees and shift paths are repaired as well. Sign-off's modes
# hold them by case analysis.
unset_case_analysis [get_ports {scan_en test_mode}]

# Buffer every port but the clock with a drive above the weakest.
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# Repair wires and drivers, then setup. Repair works to a slew limit of its own,
# tighter than the kit's, because single-drive gates left on long wires make the
# slowest stages. Timing repair only sizes, swaps and clones, because its buffering
# strings dozens of single buffers in series on side paths here.
estimate_parasitics -placement
set_max_transition $repair_slew [current_design]
repair_design -match_cell_footprint -max_wire_length $max_wire_length
repair_timing -setup -setup_margin 0.0 -repair_tns 100 -match_cell_footprint -skip_buffering
puts "place: repair done"

# Keep the weakest drives off the ports, since repair may have chosen them.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set resized 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {$master ni $weakest_cells} continue
    regexp {^(.*)_\d+$} $master -> function
    set stronger ""
    foreach drive {2 4 8 16} {
      if {[[ord::get_db] findMaster ${function}_$drive] ne "NULL"} {
        set stronger ${function}_$drive
        break
      }
    }
    if {$stronger eq ""} {
      stage_error "[$inst getName] ($master) on port [$bterm getName] has no stronger drive"
    }
    replace_cell [get_cells [$inst getName]] [get_lib_cells */$stronger]
    incr resized
  }
}
puts "place: $resized weakest drives on ports replaced"
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Legalize. Where the rows are full, a second pass may move cells further, and says so.
set_placement_padding -global -left $placement_padding($design) -right $placement_padding($design)
if {[catch {detailed_placement} message]} {
  puts "WARNING: detailed placement failed with the default reach, retrying with a wider one"
  detailed_placement -max_displacement {2000 400}
}

# Repair setup again on the legal places of a padded level, by sizing and swaps
# alone, and legalize what it resized. Legalizing with the padding moves cells far
# enough to undo the first repair.
if {$placement_padding($design)} {
  estimate_parasitics -placement
  repair_timing -setup -setup_margin 0.0 -repair_tns 100 -match_cell_footprint -skip_buffering
  legalize
}
optimize_mirroring
utl::teeFileBegin $report_dir/check_placement.rpt
set failed [catch {check_placement -verbose} message]
utl::teeFileEnd
if {$failed} {
  stage_error "check_placement: $message"
}
check_macros

# timing at the slow corner
estimate_parasitics -placement
check_constraints placed
report_timing_summary placed
lassign [cell_area] count area
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
}
set report [open $report_dir/placed.rpt w]
puts $report [format "cells           %d" $count]
puts $report [format "cell area um2   %.0f" $area]
puts $report [format "of the rows     %.1f%%" [expr {100.0 * $area / $row_area}]]
puts $report [format "setup wns ns    %.3f" [sta::worst_slack -max]]
puts $report [format "setup tns ns    %.3f" [sta::total_negative_slack -max]]
close $report
puts [exec cat $report_dir/placed.rpt]

# Connect the supplies of the cells added since the floorplan, then save the
# database, netlist and picture.
global_connect
write_db $build_dir/placed.odb
write_verilog $build_dir/placed.v
save_image -width 2000 $build_dir/placed.png
puts "place: done in [expr {[clock seconds] - $stage_start}] s"
