# Floorplan and scan check

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/settings.tcl
source $::env(TECH_DIR)/cells.tcl
set design $::env(DESIGN)
set odb_file $::env(ODB)
set synth_dir $::env(SYNTH_DIR)

# Misses listed in signoff/pending under a key of this check are reported
# as open and do not fail the run.
set pending_keys {}
set pending_file [file join $flow_dir .. signoff pending]
if {[file exists $pending_file]} {
  set stream [open $pending_file]
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^(layout\.\S+)} $line -> key]} {
      lappend pending_keys $key
    }
  }
  close $stream
}

set failures 0
proc fail {message {key ""}} {
  global failures pending_keys
  if {$key ne "" && $key in $pending_keys} {
    puts "OPEN $message (listed in signoff/pending as $key)"
    return
  }
  incr failures
  puts "FAIL $message"
}
proc pass {message} {
  puts "ok   $message"
}

read_db $odb_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
proc um {value} {
  return [expr {double($value) / $::dbu}]
}
puts "check_layout: $design in $odb_file"

# settings the specification fixes
if {$utilization != 0.52} { fail "utilization target is $utilization, not 0.52" } else { pass "utilization target 0.52" }
if {$partition_channel > 30.0} { fail "partition channel $partition_channel um exceeds 30 um" } else { pass "partition channel $partition_channel um" }
if {$max_routing_layer ne "Metal5" || $min_routing_layer ne "Metal2"} {
  fail "signal routing on $min_routing_layer to $max_routing_layer, not Metal2 to Metal5"
} else {
  pass "signal routing on Metal2 to Metal5"
}
if {$macro_halo <= 0} { fail "no keep-out around the SRAMs" } else { pass "SRAM keep-out $macro_halo um" }

# size and cell count
source $synth_dir/area.tcl
set die [$block getDieArea]
set core [$block getCoreArea]
# At the top, the strip below the partitions is what the cells were sized for.
set sized_uy [$core yMax]
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  lappend macros $inst
  set box [$inst getBBox]
  if {[$master getName] eq $partition} {
    set sized_uy [expr {min($sized_uy, [$box yMin])}]
  } else {
    set macro_area [expr {$macro_area + [um [$box getDX]] * [um [$box getDY]]}]
  }
}
set core_area [expr {[um [$core dx]] * [um [expr {$sized_uy - [$core yMin]}]]}]
set planned [expr {$synth_cell_area($design) * $area_growth($design) / ($core_area - $macro_area)}]
if {abs($planned - $utilization) > 0.015} {
  fail [format "grown synthesized cells fill %.1f%% of the core less SRAMs, not %.0f%%" [expr {100 * $planned}] [expr {100 * $utilization}]]
} else {
  pass [format "grown synthesized cells fill %.1f%% of the core less SRAMs" [expr {100 * $planned}]]
}

# Measure the utilization of this database, fill, decap and taps left out. Only a
# routed database is held to the target, within 3 points.
set cell_area 0.0
set routed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
  if {[string match *fill* [$master getName]] || [string match *decap* [$master getName]]} continue
  if {[[$inst getBBox] yMin] >= $sized_uy} continue
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set measured [expr {$cell_area / ($core_area - $macro_area)}]
if {$routed && abs($measured - $utilization) > 0.03} {
  fail [format "routed cells fill %.1f%% of the core less SRAMs, not %.0f%%" [expr {100 * $measured}] [expr {100 * $utilization}]] layout.$design.routed_utilization
} else {
  pass [format "%s cells fill %.1f%% of the core less SRAMs" [expr {$routed ? "routed" : "placed"}] [expr {100 * $measured}]]
}
if {$synth_cells($design) > $cell_limit($design)} {
  fail "$synth_cells($design) synthesized cells, over the limit of $cell_limit($design)" layout.$design.synthesized_cells
} else {
  pass "$synth_cells($design) synthesized cells, limit $cell_limit($design)"
}
set aspect [expr {double([$die dx]) / [$die dy]}]
if {$design eq "mlsd" && ($aspect < 1.8 || $aspect > 2.2)} {
  fail [format "die is %.2f:1, not about 2:1" $aspect]
} else {
  pass [format "die %.1f x %.1f um (%.2f:1)" [um [$die dx]] [um [$die dy]] $aspect]
}

# macro placement and orientation
proc find_macro {pattern} {
  foreach inst $::macros {
    if {[string match $pattern [$inst getName]]} { return $inst }
  }
  fail "no macro matching $pattern"
  return ""
}
proc expect_orientation {inst orientation} {
  if {$inst eq ""} return
  if {[$inst getOrient] ne $orientation} {
    fail "[$inst getName] is [$inst getOrient], not $orientation"
  } else {
    pass "[$inst getName] $orientation"
  }
}
if {$design eq $partition} {
  set tap [find_macro *u_tap_memory*]
  set covariance [find_macro *u_covariance_memory*]
  set decision [find_macro *u_decision_memory*]
  expect_orientation $tap R0
  expect_orientation $covariance MX
  expect_orientation $decision R0
  if {$tap ne "" && $covariance ne "" && $decision ne ""} {
    set tap_y [[$tap getBBox] yMin]
    set covariance_y [[$covariance getBBox] yMin]
    set decision_y [[$decision getBBox] yMin]
    if {!($tap_y > $covariance_y && $covariance_y > $decision_y)} {
      fail "SRAMs are not tap, covariance, decision from north to south"
    } elseif {[$core yMax] - [[$tap getBBox] yMax] > $macro_halo * $dbu} {
      fail "tap memory is not at the north edge"
    } else {
      pass "SRAMs stacked tap, covariance, decision from north to south"
    }
  }
} else {
  foreach pattern {*u_history_0* *u_history_1* *u_output_buffer*} {
    set inst [find_macro $pattern]
    expect_orientation $inst MX
    if {$inst ne "" && [[$inst getBBox] yMin] - [$core yMin] > $macro_halo * $dbu} {
      fail "[$inst getName] is not on the south edge"
    }
  }
  set history [find_macro *u_history_0*]
  set output [find_macro *u_output_buffer*]
  if {$history ne "" && $output ne "" && [[$history getBBox] xMax] >= [[$output getBBox] xMin]} {
    fail "history SRAMs are not west of the output buffer"
  }
  set previous ""
  foreach name $partition_instances {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      fail "no partition $name"
      continue
    }
    expect_orientation $inst R0
    set box [$inst getBBox]
    if {[$core yMax] - [$box yMax] > $row_height * $dbu} {
      fail "$name is not on the north edge"
    }
    if {$previous ne ""} {
      set channel [um [expr {[$box xMin] - [$previous xMax]}]]
      set pitch [um [expr {[$box xMin] - [$previous xMin]}]]
      if {$channel > 30.0 || $channel < 0} {
        fail [format "channel before %s is %.2f um" $name $channel]
      } elseif {abs($pitch / $topmetal1_pitch - round($pitch / $topmetal1_pitch)) > 1e-6} {
        fail [format "partition pitch %.2f um is no multiple of the strap pitch" $pitch]
      } else {
        pass [format "channel before %s %.2f um" $name $channel]
      }
    }
    set previous $box
  }
}

# keep-outs around SRAMs
set intruders 0
set sram_boxes {}
foreach inst $macros {
  if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    set halo [expr {round($macro_halo * $dbu) - 1}]
    lappend sram_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach keep_out $sram_boxes {
    lassign $keep_out lx ly ux uy
    if {[$box xMin] < $ux && [$box xMax] > $lx && [$box yMin] < $uy && [$box yMax] > $ly} {
      incr intruders
      if {$intruders <= 5} { puts "     [$inst getName] lies in an SRAM keep-out" }
    }
  }
}
if {$intruders} { fail "$intruders cells in SRAM keep-outs" } else { pass "SRAM keep-outs clear" }

# pins by side
set misplaced 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set placed 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set placed 1
      set layer [[$box getTechLayer] getName]
      if {$design eq $partition || ![regexp {^(sample|bits)_} $name]} {
        set side south
        set on_side [expr {[$box yMin] == [$die yMin]}]
      } elseif {[string match sample_* $name]} {
        set side west
        set on_side [expr {[$box xMin] == [$die xMin]}]
      } else {
        set side east
        set on_side [expr {[$box xMax] == [$die xMax]}]
      }
      if {!$on_side} {
        incr misplaced
        puts "     pin $name is not on the $side edge"
      }
      if {$layer ni {Metal2 Metal3 Metal4 Metal5}} {
        incr misplaced
        puts "     pin $name is on $layer"
      }
    }
  }
  if {!$placed} {
    incr misplaced
    puts "     pin $name is not placed"
  }
}
if {$misplaced} { fail "$misplaced pin problems" } else { pass "every pin on its edge and layer" }

# supply wiring stays off TopMetal2
set top_metal2 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "TopMetal2"} { incr top_metal2 }
    }
  }
}
if {$top_metal2} { fail "$top_metal2 supply shapes on TopMetal2" } else { pass "nothing on TopMetal2" }

# scan flops and chains
set plain 0
set scan 0
set loose 0
set chain_ends {}
array set twin_of $scan_twins
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[info exists twin_of($master)]} {
    incr plain
  } elseif {$master in $scan_twins} {
    incr scan
    foreach pin {SCE SCD} {
      if {[[$inst findITerm $pin] getNet] eq "NULL"} { incr loose }
    }
  }
}
if {$plain} { fail "$plain flops without scan" }
if {!$scan} { fail "no scan flops" }
if {$loose} { fail "$loose scan pins unconnected" }
if {!$plain && $scan && !$loose} { pass "$scan scan flops, every SCE and SCD connected" }
dict for {clock chains} $scan_chains($design) {
  foreach chain $chains {
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      fail "scan_out\[$chain\] is not connected"
      continue
    }
    set driver ""
    foreach iterm [[$bterm getNet] getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    while {$driver ne "" && [regexp {^sg13g2_buf_\d+$} [[$driver getMaster] getName]]} {
      set source [[$driver findITerm A] getNet]
      set driver ""
      foreach iterm [$source getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
      }
    }
    if {$driver eq "" || [[$driver getMaster] getName] ni $scan_twins} {
      fail "scan_out\[$chain\] is not driven by a scan flop"
    } elseif {[string match $synchronizer_first_stage [$driver getName]]} {
      fail "chain $chain ends on the synchronizer stage [$driver getName]"
    } else {
      pass "chain $chain ends on [$driver getName]"
    }
  }
}

# Measure the chain links, from each scan flop back through buffers to the flop
# that feeds its scan input. Chains stitched band by band average about half a
# band's height a link, and an order across the whole layout runs to hundreds of um.
set links 0
set link_total 0.0
set longest {0.0 "" ""}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_twins} continue
  set net [[$inst findITerm SCD] getNet]
  set feeder ""
  for {set step 0} {$step < 8 && $net ne "NULL"} {incr step} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} break
    if {[regexp {^sg13g2_buf_\d+$} [[$driver getMaster] getName]]} {
      set net [[$driver findITerm A] getNet]
      continue
    }
    if {[[$driver getMaster] getName] in $scan_twins} { set feeder $driver }
    break
  }
  if {$feeder eq ""} continue
  lassign [$inst getLocation] x y
  lassign [$feeder getLocation] feeder_x feeder_y
  set length [um [expr {abs($x - $feeder_x) + abs($y - $feeder_y)}]]
  incr links
  set link_total [expr {$link_total + $length}]
  if {$length > [lindex $longest 0]} {
    set longest [list $length [$feeder getName] [$inst getName]]
  }
}
if {!$links} {
  fail "no scan link between two flops found"
} else {
  set mean_link [expr {$link_total / $links}]
  set summary [format "%d scan links, %.1f mm in all, %.1f um mean, longest %.1f um (%s to %s)" \
    $links [expr {$link_total / 1000}] $mean_link {*}$longest]
  if {$mean_link > $scan_band} {
    fail "$summary: the mean exceeds the $scan_band um band"
  } else {
    pass $summary
  }
}

# Every SRAM output lands in a register within reach of its pin, buffers followed.
set far 0
set checked 0
set unregistered 0
foreach inst $macros {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    if {![string match *_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    set loads 0
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal]} { incr loads }
    }
    if {!$loads} continue
    lassign [$iterm getAvgXY] found pin_x pin_y
    set nets [list [$iterm getNet]]
    set seen 0
    set registers $checked
    while {[llength $nets] && $seen < 64} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      incr seen
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set load_inst [$load getInst]
        set load_master [[$load_inst getMaster] getName]
        if {[regexp {^sg13g2_buf_\d+$} $load_master]} {
          lappend nets [[$load_inst findITerm X] getNet]
        } elseif {$load_master in $scan_twins && [[$load getMTerm] getName] eq "D"} {
          lassign [$load_inst getLocation] x y
          set distance [expr {[um [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]}]
          incr checked
          if {$distance > $dout_reach} {
            incr far
            if {$far <= 5} { puts [format "     %s/%s to %s: %.1f um" [$inst getName] [[$iterm getMTerm] getName] [$load_inst getName] $distance] }
          }
        }
      }
    }
    if {$checked == $registers} { incr unregistered }
  }
}
if {$unregistered} {
  puts "note $unregistered SRAM outputs pass through logic before any register"
}
if {!$checked} {
  fail "no SRAM output register found"
} elseif {$far} {
  fail "$far of $checked SRAM output registers lie beyond $dout_reach um"
} else {
  pass "$checked SRAM output registers within $dout_reach um"
}

if {$failures} {
  puts "check_layout: $failures failures"
  exit 1
}
puts "check_layout: passed"
