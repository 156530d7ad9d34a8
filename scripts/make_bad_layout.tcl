# Deliberately broken layout

read_db $::env(ODB)
set block [ord::get_db_block]

# flip the tap memory
foreach inst [$block getInsts] {
  if {[string match *u_tap_memory* [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient MX
    $inst setPlacementStatus FIRM
  }
}

# move one pin to the north edge
set die [$block getDieArea]
set bterm [$block findBTerm obs_valid]
foreach bpin [$bterm getBPins] {
  foreach box [$bpin getBoxes] {
    set width [$box getDX]
    set height [$box getDY]
    set layer [$box getTechLayer]
  }
  odb::dbBPin_destroy $bpin
}
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin $layer [expr {[$die xMax] / 2}] [expr {[$die yMax] - $height}] \
  [expr {[$die xMax] / 2 + $width}] [$die yMax]
$bpin setPlacementStatus PLACED

# Restitch the scan flops in x order alone, across the whole layout.
source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]
source $::env(TECH_DIR)/cells.tcl
set entries {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_twins} continue
  lappend entries [list [lindex [$inst getLocation] 0] $inst]
}
set previous ""
foreach entry [lsort -integer -index 0 $entries] {
  set inst [lindex $entry 1]
  if {$previous ne "" && [[$previous findITerm Q] getNet] ne "NULL"} {
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect [[$previous findITerm Q] getNet]
  }
  set previous $inst
}

write_db $::env(BAD_ODB)
puts "make_bad_layout: wrote $::env(BAD_ODB)"
