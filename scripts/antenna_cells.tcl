# Cells at antenna markers

read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Read the markers' points
set handle [open $::env(MARKERS)]
gets $handle header
set points {}
while {[gets $handle line] >= 0} {
  lassign [split $line ,] x y rule ratio rules cell
  if {$cell ne [$block getName]} {
    puts "antenna_cells: ($x, $y) $rule $ratio inside cell $cell, which this database does not hold"
    continue
  }
  lappend points [list $x $y $rule $ratio]
}
close $handle

# Name every instance whose outline holds each point
foreach point $points {
  lassign $point x y rule ratio
  set px [expr {round($x * $dbu)}]
  set py [expr {round($y * $dbu)}]
  set found 0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {$px < [$box xMin] || $px > [$box xMax] || $py < [$box yMin] || $py > [$box yMax]} continue
    set master [[$inst getMaster] getName]
    lassign [$inst getOrigin] origin_x origin_y
    set inside [format "%.3f %.3f" [expr {($px - $origin_x) / double($dbu)}] [expr {($py - $origin_y) / double($dbu)}]]
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets "[[$iterm getMTerm] getName]=[[$iterm getNet] getName]"
      }
    }
    if {[llength $nets] > 4} {
      set nets "[llength $nets] inputs"
    }
    puts "antenna_cells: ($x, $y) $rule $ratio in [$inst getName] ($master, [$inst getOrient], $inside um from its origin) $nets"
    incr found
  }
  if {!$found} {
    puts "antenna_cells: ($x, $y) $rule $ratio in no instance"
  }
}
