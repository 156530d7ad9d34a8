# Set-up common to the OpenROAD stages

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/wire_rc.tcl
source $::env(TECH_DIR)/cells.tcl

set design $::env(DESIGN)

set estimate_rc [estimate_values $flow_dir/wire_rc_$design.tcl]
set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir
set_thread_count $::env(THREADS)

proc stage_error {message} {
  puts "ERROR: $message"
  exit 1
}

# Read the kit, the level's macros and, at the top, the partition's views.
proc read_kit {design} {
  global tech_lef stdcell_lef stdcell_lib sram_lef sram_lib level_macros partition
  read_lef $tech_lef
  read_lef $stdcell_lef
  read_liberty $stdcell_lib(slow)
  foreach macro $level_macros($design) {
    if {$macro eq $partition} {
      read_lef $::env(PARTITION_LEF)
      read_liberty $::env(PARTITION_LIB)
    } else {
      read_lef $sram_lef($macro)
      read_liberty $sram_lib($macro,slow)
    }
  }
}

# Read the Liberty views that go with a stored database.
proc read_libraries {design {corner slow}} {
  global stdcell_lib sram_lib level_macros partition
  read_liberty $stdcell_lib($corner)
  foreach macro $level_macros($design) {
    if {$macro eq $partition} {
      read_liberty $::env(PARTITION_LIB)
    } else {
      read_liberty $sram_lib($macro,$corner)
    }
  }
}

# Read an SDC and stop on any name that matches nothing or any other complaint.
proc read_constraints {sdc} {
  utl::teeStringBegin
  set failed [catch {read_sdc $sdc} message]
  set text [utl::teeStringEnd]
  if {$failed} {
    stage_error "$sdc: $message"
  }
  if {[regexp {\[(WARNING|ERROR) STA-\d+\][^\n]*} $text complaint]} {
    stage_error "$sdc: $complaint"
  }
  puts "read $sdc"
}

# Stop on unconstrained endpoints, unclocked registers, loops and clock conflicts.
proc check_constraints {label} {
  global report_dir
  utl::teeFileBegin $report_dir/${label}_check_setup.rpt
  set clean [check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks]
  utl::teeFileEnd
  if {!$clean} {
    stage_error "check_setup found problems, see $report_dir/${label}_check_setup.rpt"
  }
  puts "check_setup clean"
}

# Set wire parasitics and the cells that repair may use.
proc set_repair_rules {} {
  global dont_use_cells min_routing_layer max_routing_layer
  set_routing_layers -signal $min_routing_layer-$max_routing_layer
  lassign [dict get $::estimate_rc horizontal] h_resistance h_capacitance
  lassign [dict get $::estimate_rc vertical] v_resistance v_capacitance
  foreach kind {-signal -clock} {
    set_wire_rc $kind -h_resistance $h_resistance -h_capacitance $h_capacitance \
      -v_resistance $v_resistance -v_capacitance $v_capacitance
  }
  foreach cell $dont_use_cells {
    set lib_cells [get_lib_cells -quiet */$cell]
    if {[llength $lib_cells]} {
      set_dont_use $lib_cells
    }
  }
}

# Write timing reports at the slow corner.
proc report_timing_summary {label} {
  global report_dir
  set file $report_dir/${label}_timing.rpt
  utl::teeFileBegin $file
  report_tns
  report_wns
  report_worst_slack -max
  report_worst_slack -min
  report_checks -path_delay max -group_path_count 20 -format end
  report_checks -path_delay max -fields {slew cap input_pins fanout} -digits 3
  report_checks -path_delay min -fields {slew cap input_pins fanout} -digits 3
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  utl::teeFileEnd
}

# Count the cells that are placed logic, leaving out the macros.
proc cell_area {} {
  set area 0.0
  set count 0
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    incr count
  }
  return [list $count $area]
}

# Every macro is fixed inside the core, on the manufacturing grid, and clear of the others.
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      stage_error "macro $name is not fixed"
    }
    set box [$inst getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] lx ly ux uy
    if {$lx < [$core xMin] || $ly < [$core yMin] || $ux > [$core xMax] || $uy > [$core yMax]} {
      stage_error "macro $name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
      stage_error "macro $name is off the manufacturing grid"
    }
    foreach other $boxes {
      lassign $other other_name olx oly oux ouy
      if {$lx < $oux && $olx < $ux && $ly < $ouy && $oly < $uy} {
        stage_error "macro $name overlaps $other_name"
      }
    }
    lappend boxes [list $name $lx $ly $ux $uy]
  }
  puts "macros: [llength $boxes] placed legally"
}

# Load the slow and the fast corner together, so that hold repair sees both.
proc read_corners {design} {
  global stdcell_lib sram_lib level_macros partition
  define_corners slow fast
  foreach corner {slow fast} {
    read_liberty -corner $corner $stdcell_lib($corner)
    foreach macro $level_macros($design) {
      if {$macro eq $partition} {
        regsub {_slow\.lib$} $::env(PARTITION_LIB) _$corner.lib view
        read_liberty -corner $corner $view
      } else {
        read_liberty -corner $corner $sram_lib($macro,$corner)
      }
    }
  }
}

# Repair hold at both corners, with delay cells allowed for it alone, and return the
# number of cells added. The count comes from the database, because repair_timing
# zeroes its own whenever it takes an insertion back.
proc repair_hold {} {
  global hold_cells hold_margin hold_buffer_percent
  set delay_cells [get_lib_cells [lmap cell $hold_cells {string cat */ $cell}]]
  set before [llength [[ord::get_db_block] getInsts]]
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
  set_dont_use $delay_cells
  return [expr {[llength [[ord::get_db_block] getInsts]] - $before}]
}

# Write the extraction nominal and for each timing corner, with its capacitance
# scaled as sign-off scales it for maximum and minimum RC.
set corner_capacitance {slow 1.12 typ 1.0 fast 0.88}
proc write_corner_spefs {base} {
  write_spef $base.spef
  dict for {corner scale} $::corner_capacitance {
    exec sed -e "1,/^\\*C_UNIT/s/^\\*C_UNIT 1 PF/*C_UNIT $scale PF/" $base.spef > ${base}_$corner.spef
  }
}

# Legalize with the level's padding. Where the rows are full, a second pass may move
# cells further, and says so.
proc legalize {} {
  global design placement_padding
  set_placement_padding -global -left $placement_padding($design) -right $placement_padding($design)
  if {[catch {detailed_placement} message]} {
    puts "WARNING: detailed placement failed with the default reach, retrying with a wider one"
    detailed_placement -max_displacement {2000 400}
  }
}

# Rename every net that carries a port's name without reaching that port, because a
# written netlist joins it to the port. Returns the count.
proc rename_stray_port_nets {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach net [$block getNets] {
    set port [$block findBTerm [$net getName]]
    if {$port eq "NULL" || [$port getNet] eq $net} continue
    set name "[regsub -all {[^A-Za-z0-9]+} [$net getName] _]internal"
    if {[$block findNet $name] ne "NULL"} {
      stage_error "net $name exists already"
    }
    $net rename $name
    incr renamed
  }
  return $renamed
}

proc stage_time {} {
  return "[expr {[clock seconds] - $::stage_start}] s"
}

proc report_corners {label} {
  global report_dir
  set file [open $report_dir/$label.rpt w]
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    foreach check {setup hold} side {max min} {
      puts $file [format "%-5s %-5s wns ns  %7.3f" $corner $check [expr {1e9 * [sta::worst_slack_scene $scene $side]}]]
      puts $file [format "%-5s %-5s tns ns  %7.3f" $corner $check [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene $side]}]]
    }
  }
  lassign [cell_area] count area
  puts $file [format "cells           %d" $count]
  puts $file [format "cell area um2   %.0f" $area]
  close $file
  puts [exec cat $report_dir/$label.rpt]
}

# Clock tree path inside the partition, min and max in ns, from a timing view.
# Returns an empty list where the view has none.
proc partition_clock_path {lib} {
  set file [open $lib]
  set text [read $file]
  close $file
  set path {}
  foreach side {min max} {
    set pattern [string cat "timing_type : ${side}_clock_tree_path;" {\s*cell_rise\(scalar\)\s*.\s*values\("([0-9.eE+-]+)"\)}]
    if {![regexp $pattern $text -> value]} {
      return {}
    }
    lappend path $value
  }
  return $path
}

# Count the nets that break an antenna rule on the routed wires.
proc antenna_nets {report} {
  utl::teeStringBegin
  check_antennas -report_file $report
  set text [utl::teeStringEnd]
  if {![regexp {Found (\d+) net violations} $text -> count]} {
    stage_error "no antenna count in the check's output"
  }
  return $count
}

# A buffer named clkbuf_NAME at x y, fed from a net, driving a new net clknet_NAME,
# marked as a clock net if asked. Returns the buffer and its net.
proc insert_clock_buffer {master name input x y {clock 0}} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] clkbuf_$name]
  set output [odb::dbNet_create $block clknet_$name]
  if {$clock} {
    $output setSigType CLOCK
  }
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $output
  [$buffer findITerm VDD] connect [$block findNet VDD]
  [$buffer findITerm VSS] connect [$block findNet VSS]
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  return [list $buffer $output]
}

# Clock tree walks shared by the tree and ECO stages
proc tree_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc net_loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr count }
  }
  return $count
}

# Late arrival of a rising clk at a pin, in ns.
proc late_arrival {pin} {
  set found ""
  dict for {key time} [clock_arrival::edges [lindex [$pin vertices] 0] rise max] {
    if {[lindex $key 0] ne "clk"} continue
    if {$found eq "" || $time > $found} { set found $time }
  }
  return [expr {$found eq "" ? "" : 1e9 * $found}]
}

proc sta_name {name} {
  return [string map {\\[ [ \\] ]} $name]
}

proc is_buffer {inst} {
  return [regexp {^sg13g2_buf_\d+$} [[$inst getMaster] getName]]
}

proc is_clock_gate {inst} {
  return [expr {[[$inst getMaster] getName] in {sg13g2_slgcp_1 sg13g2_lgcp_1}}]
}

# Walk the tree below a net and widen each group's arrival window by its sinks. A
# group is the partitions, a clock gate's sinks, or the free clock's. Returns the
# groups below the net and notes those below each load.
proc collect_sinks {net group} {
  global partition partition_insertion sink_windows load_groups
  set below {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set output [expr {[is_clock_gate $inst] ? "GCLK" : "X"}]
    if {[is_buffer $inst] || [is_clock_gate $inst]} {
      if {[$inst findITerm $output] eq "NULL" || [[$inst findITerm $output] getNet] eq "NULL"} continue
      set child_group [expr {[is_clock_gate $inst] ? [$inst getName] : $group}]
      set groups [collect_sinks [[$inst findITerm $output] getNet] $child_group]
    } else {
      set pin [get_pins -quiet "[sta_name [$inst getName]]/[[$iterm getMTerm] getName]"]
      if {![llength $pin]} continue
      set arrival [late_arrival $pin]
      if {$arrival eq ""} continue
      if {[[$inst getMaster] getName] eq $partition} {
        set groups partitions
        set low [expr {$arrival + $partition_insertion(min)}]
        set high [expr {$arrival + $partition_insertion(max)}]
      } else {
        set groups $group
        set low $arrival
        set high $arrival
      }
      if {[dict exists $sink_windows $groups]} {
        lassign [dict get $sink_windows $groups] other_low other_high
        set low [expr {min($low, $other_low)}]
        set high [expr {max($high, $other_high)}]
      }
      dict set sink_windows $groups [list $low $high]
    }
    dict set load_groups $iterm $groups
    set below [lsort -unique [concat $below $groups]]
  }
  return $below
}

# The highest loads with one group below them, where a delay moves that group alone.
proc group_roots {net} {
  global load_groups
  set roots {}
  foreach iterm [$net getITerms] {
    if {![dict exists $load_groups $iterm]} continue
    set groups [dict get $load_groups $iterm]
    if {[llength $groups] == 1} {
      dict lappend roots $groups $iterm
      continue
    }
    set inst [$iterm getInst]
    set output [expr {[is_clock_gate $inst] ? "GCLK" : "X"}]
    dict for {group pins} [group_roots [[$inst findITerm $output] getNet]] {
      dict lappend roots $group {*}$pins
    }
  }
  return $roots
}

# Give each driver of an SRAM input whose slew exceeds the limit a stronger drive of
# its function, one step a round. The wires keep their parasitics, so each round
# reads the new slews without a new estimate. The estimate before global route takes
# such a net straight across the SRAM stack, while its route goes round through a
# side channel at up to three times the length.
proc strengthen_sram_drivers {limit} {
  set block [ord::get_db_block]
  set strengthened 0
  set ::strengthened_nets {}
  for {set round 1} {$round <= 3} {incr round} {
    set drivers {}
    foreach inst [$block getInsts] {
      if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set pin [get_pins -quiet "[sta_name [$inst getName]]/[[$iterm getMTerm] getName]"]
        if {![llength $pin] || [get_property $pin slew_max] <= $limit} continue
        set driver [tree_driver $net]
        if {$driver ne ""} {
          dict set drivers [$driver getInst] 1
          dict set ::strengthened_nets $net 1
        }
      }
    }
    set resized 0
    foreach inst [dict keys $drivers] {
      if {![regexp {^(sg13g2_.*)_(\d+)$} [[$inst getMaster] getName] -> function drive]} continue
      foreach stronger {2 4 8 16} {
        if {$stronger > $drive && [[ord::get_db] findMaster ${function}_$stronger] ne "NULL"} {
          replace_cell [get_cells [sta_name [$inst getName]]] [lindex [get_lib_cells */${function}_$stronger] 0]
          incr resized
          break
        }
      }
    }
    puts "strengthened $resized drivers of SRAM inputs over $limit ns in round $round"
    incr strengthened $resized
    if {!$resized} break
  }
  return $strengthened
}
