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

write_db $::env(BAD_ODB)
puts "make_bad_layout: wrote $::env(BAD_ODB)"
