# Clock tree and timing repair

source [file join [file dirname [info script]] common.tcl]
set stage_start [clock seconds]

proc lib_cells {names} {
  return [get_lib_cells -quiet [lmap name $names {string cat */ $name}]]
}

read_corners $design
read_db $build_dir/placed.odb
read_constraints $::env(SDC)
set_repair_rules
set_wire_rc -clock -resistance $clock_wire_resistance -capacitance $clock_wire_capacitance
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Take the SRAM clock pins off the clock before the tree is built. The builder would
# put them on a macro tree of their own, clocked apart from their output registers,
# and they are hung back on the registers' branch below.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
  foreach pin {A_CLK B_CLK} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    lappend sram_clock_pins [list $inst $iterm [$iterm getNet]]
    $iterm disconnect
  }
}
puts "cts: [llength $sram_clock_pins] SRAM clock pins taken off the clock"

# Build the tree from buffers only, so that every net on it carries the clock's own
# polarity and an SRAM can hang on any of them. The leaves and the root follow the
# kit's fanout limit of 8. The tree gets no wider rules, because the router drops
# them again under congestion, and no dummy loads, which the builder would take
# from cells that the clock cell list bars.
foreach cell [concat $cts_buffers $cts_root_buffer] {
  if {$cell ni $clock_cells} {
    stage_error "$cell is not among the kit's clock cells"
  }
}
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
  -sink_clustering_enable -sink_clustering_size $max_fanout \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -distance_between_buffers $cts_buffer_distance \
  -apply_ndr none -repair_clock_nets -dont_use_dummy_load
puts "cts: tree built in [stage_time]"

# Hang each SRAM's clock pins on the tree where its output registers' clock passes,
# on the latest net that still arrives a margin ahead of the first of them. Only
# nets above every clock gate are taken, because the SRAMs run on the free clock.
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

# Nets from the clock port down to a register's clock pin, ungated part only.
proc ungated_path {net} {
  set path {}
  for {set step 0} {$step < 64} {incr step} {
    set path [linsert $path 0 $net]
    if {[llength [$net getBTerms]]} break
    set driver [tree_driver $net]
    if {$driver eq ""} { return {} }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_buf_\d+$} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {$master in {sg13g2_slgcp_1 sg13g2_lgcp_1}} {
      set path {}
      set net [[$inst findITerm CLK] getNet]
    } else {
      return {}
    }
  }
  return $path
}

# Registers that take an SRAM's read data, through at most a few gates.
proc output_registers {inst} {
  set registers {}
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[string match *_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  for {set level 0} {$level < 4 && [llength $nets]} {incr level} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set cell [$iterm getInst]
        if {[[$cell getMaster] isBlock]} continue
        if {[$cell findITerm CLK] ne "NULL"} {
          if {[[$iterm getMTerm] getName] in {D SCD}} { lappend registers $cell }
          continue
        }
        foreach output [$cell getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
        }
      }
    }
    set nets [lsort -unique $next]
  }
  return [lsort -unique $registers]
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

# Time the tree as built, so that each SRAM can be placed by arrival.
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
sta::worst_slack_cmd max
set register_clock {}
foreach pin [get_pins -hierarchical */CLK] {
  dict set register_clock [get_full_name $pin] $pin
}

set sram_report {}
set sram_buffers 0
foreach inst [lsort -unique [lmap entry $sram_clock_pins {lindex $entry 0}]] {
  set name [$inst getName]
  set pins {}
  foreach entry $sram_clock_pins {
    if {[lindex $entry 0] eq $inst} { lappend pins [lindex $entry 1] }
  }
  set registers [output_registers $inst]
  if {![llength $registers]} {
    stage_error "SRAM $name has no output registers to share a branch with"
  }

  # The first arrival among the registers, and every ungated net above them.
  set first ""
  set candidates {}
  foreach register $registers {
    set pin_name [sta_name [$register getName]]/CLK
    if {![dict exists $register_clock $pin_name]} {
      stage_error "no timing pin for $pin_name"
    }
    set arrival [late_arrival [dict get $register_clock $pin_name]]
    if {$arrival ne "" && ($first eq "" || $arrival < $first)} { set first $arrival }
    set path [ungated_path [[$register findITerm CLK] getNet]]
    if {![llength $path]} {
      stage_error "no ungated clock path to [$register getName]"
    }
    set candidates [concat $candidates $path]
  }
  if {$first eq ""} {
    stage_error "the output registers of SRAM $name have no clock arrival"
  }

  # Order the nets by the arrival at their driver, latest first.
  set timed {}
  foreach net [lsort -unique $candidates] {
    if {[llength [$net getBTerms]]} continue
    set driver [tree_driver $net]
    set pin [get_pins -quiet "[sta_name [[$driver getInst] getName]]/[[$driver getMTerm] getName]"]
    if {![llength $pin]} continue
    set arrival [late_arrival $pin]
    if {$arrival eq ""} continue
    lappend timed [list $net $arrival]
  }
  set timed [lsort -real -decreasing -index 1 $timed]

  # Take the latest net that is early enough, either directly or, where the pins
  # would be too late, too slow or over the fanout limit there, through a buffer of
  # their own beside them, which lands about one buffer later. The pins' own load
  # makes the net later and its edge slower, so check each direct choice on the
  # timing.
  set target ""
  set target_arrival ""
  set sram_pins [lmap pin $pins {get_pins "[sta_name $name]/[[$pin getMTerm] getName]"}]
  foreach entry $timed {
    lassign $entry net arrival
    if {$arrival <= $first - $sram_clock_lead && [net_loads $net] + [llength $pins] <= $max_fanout} {
      foreach pin $pins {
        $pin connect $net
      }
      estimate_parasitics -placement
      sta::worst_slack_cmd max
      set target_arrival [tcl::mathfunc::max {*}[lmap pin $sram_pins {late_arrival $pin}]]
      set target_slew [tcl::mathfunc::max {*}[lmap pin $sram_pins {get_property $pin slew_max}]]
      foreach pin $pins {
        $pin disconnect
      }
      if {$target_arrival <= $first - $sram_clock_lead && $target_slew <= $sram_clock_slew} {
        set target $net
        break
      }
    }
    if {$arrival <= $first - 2 * $sram_clock_lead - $sram_buffer_delay && [net_loads $net] < $max_fanout} {
      incr sram_buffers
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cts_root_buffer] clkbuf_sram_$sram_buffers]
      set target [odb::dbNet_create $block clknet_sram_$sram_buffers]
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $target
      [$buffer findITerm VDD] connect [$block findNet VDD]
      [$buffer findITerm VSS] connect [$block findNet VSS]
      lassign [[lindex $pins 0] getAvgXY] found x y
      $buffer setLocation [expr {int($x)}] [expr {int($y)}]
      $buffer setPlacementStatus PLACED
      set target_arrival [expr {$arrival + $sram_buffer_delay}]
      break
    }
  }
  if {$target eq ""} {
    stage_error "no net on the clock tree early enough and with room for SRAM $name"
  }
  foreach pin $pins {
    $pin connect $target
  }
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set target_arrival [tcl::mathfunc::max {*}[lmap pin $sram_pins {late_arrival $pin}]]
  set target_slew [tcl::mathfunc::max {*}[lmap pin $sram_pins {get_property $pin slew_max}]]
  lappend sram_report [format "%-36s on %-28s at %.3f ns, slew %.3f ns, first of its %d registers at %.3f ns" \
    $name [$target getName] $target_arrival $target_slew [llength $registers] $first]
  if {$target_arrival > $first} {
    stage_error "SRAM $name is clocked at $target_arrival ns, after its first output register at $first ns"
  }
}
puts [join $sram_report \n]
set file [open $report_dir/sram_clocks.rpt w]
puts $file [join $sram_report \n]
close $file

# Legalize the tree's buffers.
legalize
puts "cts: SRAMs hung on their branches in [stage_time]"

# Time with the built tree from here on, with the port budgets moved to it again,
# since the SRAMs have joined it.
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_corners cts_before_repair

# Repair hold at both corners, with delay cells allowed only for this step.
unset_dont_use [lib_cells $hold_cells]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
set_dont_use [lib_cells $hold_cells]
puts "cts: hold repaired in [stage_time]"

# Repair setup by sizing and swapping only, as placement does.
repair_timing -setup -setup_margin 0.0 -repair_tns $setup_repair_tns -skip_buffering \
  -max_passes $setup_repair_passes
puts "cts: setup repaired in [stage_time]"

# A last hold pass, since sizing for setup can shorten the shortest paths too.
unset_dont_use [lib_cells $hold_cells]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
set_dont_use [lib_cells $hold_cells]

legalize
optimize_mirroring
utl::teeFileBegin $report_dir/cts_check_placement.rpt
set failed [catch {check_placement -verbose} message]
utl::teeFileEnd
if {$failed} {
  stage_error "check_placement: $message"
}
check_macros

estimate_parasitics -placement
check_constraints cts
report_timing_summary cts
report_corners cts
report_cts -out_file $report_dir/cts_tree.rpt

# Connect the supplies of the cells added since the floorplan.
global_connect

write_db $build_dir/cts.odb
puts "cts: done in [stage_time]"
