# Hand-off constraints

source [file join [file dirname [info script]] common.tcl]
set stage_start [clock seconds]
set mode $::env(MODE)

# A trial may write from an earlier database, on ideal wires, and before the clock
# tree with CLOCK_TREE_BUILT=0. Its files go to early_handoff.
set source [expr {[info exists ::env(VIEW_SOURCE)] ? $::env(VIEW_SOURCE) : "final"}]
set handoff_dir $build_dir/[expr {$source eq "final" ? "handoff" : "early_handoff"}]
file mkdir $handoff_dir
set label [file tail $handoff_dir]

# Load all three corners. The port budgets then count from the register nearest the
# mean clock arrival at every corner together, so that one file serves them all.
define_corners slow typ fast
foreach corner {slow typ fast} {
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
read_db $build_dir/$source.odb
puts "handoff: $design $mode from $source.odb"

# Read the working SDC ahead of the parasitics, as the final stage does.
set ::clock_tree_built [expr {[info exists ::env(CLOCK_TREE_BUILT)] ? $::env(CLOCK_TREE_BUILT) : 1}]
read_constraints [file join [file dirname $flow_dir] constraints ${design}_$mode.sdc]
if {$source eq "final"} {
  foreach corner {slow typ fast} {
    read_spef -corner $corner $build_dir/final_$corner.spef
  }
  puts "handoff: read the extracted wires"
} else {
  write_verilog $handoff_dir/$design.v
  puts "handoff: WARNING $source.odb is timed on ideal wires"
}

# Record the worst slacks, which the written file must give again in a clean session.
set file [open $report_dir/${label}_$mode.rpt w]
foreach corner {slow typ fast} {
  set scene [sta::find_scene $corner]
  foreach check {setup hold} side {max min} {
    puts $file [format "%-5s %-5s %.6f" $corner $check [expr {1e9 * [sta::worst_slack_scene $scene $side]}]]
  }
}
close $file
puts [exec cat $report_dir/${label}_$mode.rpt]

# Write every constraint as the timer holds it, with the budgets' reference pins
# named, so that the file needs no script of the flow. Five decimals keep the
# budgets' 4.2852 ns whole and drop the noise of the timer's single precision,
# which holds 28.571 ns as 28.571001.
write_sdc -digits 5 -no_timestamp $handoff_dir/${design}_$mode.sdc
puts "handoff: wrote $handoff_dir/${design}_$mode.sdc in [stage_time]"
