# Placement

source [file join [file dirname [info script]] common.tcl]
set stage_start [clock seconds]

read_db $build_dir/global.odb
read_libraries $design
read_constraints $::env(SDC)
set_repair_rules
set block [ord::get_db_block]

# Share tie cells among at most eight nearby pins.
foreach port {sg13g2_tiehi/L_HI sg13g2_tielo/L_LO} {
  repair_tie_fanout -max_fanout $max_fanout */$port
}

# Release the test pins while repairing, so that the scan enable and the test
# mode get buffer trees and shift paths are repaired as well. Sign-off's modes
# hold them by case analysis.
unset_case_analysis [get_ports {scan_en test_mode}]

# Buffer every port but the clock with a drive above the weakest.
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# repair wires, drivers and setup
estimate_parasitics -placement
repair_design -match_cell_footprint
repair_timing -setup -setup_margin 0.0 -repair_tns 100 -match_cell_footprint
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

# legalize
detailed_placement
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
set report [open $report_dir/placed.rpt w]
puts $report [format "cells           %d" $count]
puts $report [format "cell area um2   %.0f" $area]
puts $report [format "setup wns ns    %.3f" [sta::worst_slack -max]]
puts $report [format "setup tns ns    %.3f" [sta::total_negative_slack -max]]
close $report
puts [exec cat $report_dir/placed.rpt]

# save the database, netlist and picture
write_db $build_dir/placed.odb
write_verilog $build_dir/placed.v
if {[ord::openroad_gui_compiled]} {
  save_image -width 2000 $build_dir/placed.png
}
puts "place: done in [expr {[clock seconds] - $stage_start}] s"
