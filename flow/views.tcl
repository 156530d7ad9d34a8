# Timing views and abstract

source [file join [file dirname [info script]] common.tcl]
set stage_start [clock seconds]
set corner $::env(CORNER)

# Early views come from the clock tree's database, so that the top can be placed and
# routed while the partition routes. The top is timed for sign-off on the final ones.
set source [expr {[info exists ::env(VIEW_SOURCE)] ? $::env(VIEW_SOURCE) : "final"}]
set view_dir $build_dir/[expr {$source eq "final" ? "views" : "early_views"}]
file mkdir $view_dir

# Load one corner only, so the view's clock-to-output belongs to that corner. At the
# top, that takes the partition's view of the same corner.
if {$partition in $level_macros($design)} {
  regsub {_slow\.lib$} $::env(PARTITION_LIB) _$corner.lib ::env(PARTITION_LIB)
}
read_db $build_dir/$source.odb
read_libraries $design $corner
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Extract the routed wires with the kit's OpenRCX pattern rules, as sign-off does.
if {$source eq "final"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rcx_dir/IHP_rcx_patterns.rules
  write_corner_spefs $view_dir/${design}_nominal
  file rename -force $view_dir/${design}_nominal_$corner.spef $view_dir/${design}_$corner.spef
  puts "views: $corner extracted in [expr {[clock seconds] - $stage_start}] s"
}

# Time the built tree, without the clock port's driver, which the level above times
# itself.
set ::clock_tree_built 1
set timing_view 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]

# Clear the top's clock port drivers with a null cell, which leaves each port an
# ideal source. The top's SDC sets them in every session, where the partition's
# leaves its own out for the view.
if {$design ne $partition} {
  foreach clock [all_clocks] {
    foreach source_pin [get_property $clock sources] {
      sta::set_drive_cell_cmd NULL NULL [get_ports [get_full_name $source_pin]] NULL 0 0 NULL rise_fall all
    }
  }
}

if {$source eq "final"} {
  read_spef $view_dir/${design}_$corner.spef
} else {
  set_repair_rules
  estimate_parasitics -placement
}

# The top derates the view as a whole, so its arcs carry no derate of their own.
unset_timing_derate
write_timing_model -library_name ${design}_$corner -cell_name $design $view_dir/${design}_$corner.lib

# The abstract blocks every routing layer, and TopMetal1 too. Neither level has
# signal wiring on TopMetal1, so drop that obstruction and keep only the supply pins
# there, on which the top's straps or the chip's grid land.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
  set file [open $view_dir/$design.lef]
  set text [read $file]
  close $file
  set obstruction [string first "  OBS" $text]
  set head [string range $text 0 [expr {$obstruction - 1}]]
  set tail [string range $text $obstruction end]
  if {![regsub {\n\s*LAYER TopMetal1 ;\n(\s*RECT[^\n]*\n)+} $tail "\n" tail]} {
    stage_error "no TopMetal1 obstruction found in the abstract"
  }

  # Add to each supply pin the TopMetal1 straps that its shapes leave out. The
  # abstract gives only the lengths that pdngen made pins of, and at the top the
  # straps run on over the partitions, where the chip's grid lands on them too.
  set strap_layer [[ord::get_db_tech] findLayer TopMetal1]
  foreach net_name {VDD VSS} {
    if {![regexp "\n  PIN $net_name\n.*?\n  END $net_name\n" $head section]} {
      stage_error "no supply pin $net_name in the abstract"
    }
    set covered {}
    set layer ""
    foreach line [split $section "\n"] {
      regexp {^\s+LAYER (\S+) ;} $line -> layer
      if {$layer eq "TopMetal1" && [regexp {^\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> lx ly ux uy]} {
        lappend covered [lmap value [list $lx $ly $ux $uy] {expr {round($value * $dbu)}}]
      }
    }
    set rects ""
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $strap_layer} continue
        set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        lassign $shape lx ly ux uy
        set inside 0
        foreach rect $covered {
          lassign $rect pin_lx pin_ly pin_ux pin_uy
          if {$lx >= $pin_lx && $ly >= $pin_ly && $ux <= $pin_ux && $uy <= $pin_uy} {
            set inside 1
            break
          }
        }
        if {$inside} continue
        append rects "        RECT  [join [lmap value $shape {expr {$value / double($dbu)}}]] ;\n"
        lappend covered $shape
      }
    }
    if {$rects ne ""} {
      regsub "\n  END $net_name\n" $head "\n    PORT\n      LAYER TopMetal1 ;\n$rects    END\n  END $net_name\n" head
      puts "views: [regexp -all RECT $rects] TopMetal1 straps added to $net_name"
    }
  }

  # The abstract has no antenna values, so the level above could not see the gates
  # and diodes behind a pin. Give every signal pin the gate area it reaches inside and
  # the diffusion area of its drivers and diodes.
  set antenna {}
  foreach lef [list $stdcell_lef] {
    set file [open $lef]
    set macro ""
    set pin ""
    foreach line [split [read $file] "\n"] {
      if {[regexp {^MACRO\s+(\S+)} $line -> macro]} continue
      if {[regexp {^\s+PIN\s+(\S+)} $line -> pin]} continue
      if {[regexp {^\s+ANTENNA(GATE|DIFF)AREA\s+([0-9.eE+-]+)} $line -> kind value]} {
        dict set antenna $macro $pin $kind [expr {[dict exists $antenna $macro $pin $kind] ? [dict get $antenna $macro $pin $kind] + $value : $value}]
      }
    }
    close $file
  }
  set antenna_pins 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set gate_area 0.0
    set diffusion_area 0.0
    foreach iterm [$net getITerms] {
      set key [list [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName]]
      if {[dict exists $antenna {*}$key GATE]} {
        set gate_area [expr {$gate_area + [dict get $antenna {*}$key GATE]}]
      }
      if {[dict exists $antenna {*}$key DIFF]} {
        set diffusion_area [expr {$diffusion_area + [dict get $antenna {*}$key DIFF]}]
      }
    }
    set lines ""
    if {$gate_area > 0} {
      append lines [format "    ANTENNAGATEAREA %.4f ;\n" $gate_area]
    }
    if {$diffusion_area > 0} {
      append lines [format "    ANTENNADIFFAREA %.4f ;\n" $diffusion_area]
    }
    if {$lines eq ""} continue
    set pin [string map {[ \\[ ] \\]} [$bterm getName]]
    if {![regsub "(\n  PIN $pin\n(?:\[^\n\]*\n)*?    USE \[A-Z\]+ ;\n)" $head "\\1$lines" head]} {
      stage_error "pin [$bterm getName] not found in the abstract"
    }
    incr antenna_pins
  }
  puts "views: antenna values on $antenna_pins pins"

  set file [open $view_dir/$design.lef w]
  puts -nonewline $file $head$tail
  close $file
}
puts "views: $corner done in [expr {[clock seconds] - $stage_start}] s"
