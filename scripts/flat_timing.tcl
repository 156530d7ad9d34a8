# Flat timing across the hierarchy

set script [file normalize [info script]]
set root [file dirname [file dirname $script]]
source $root/flow/kit.tcl
set modes {func shift}
set checks {slow {setup hold} fast {hold}}

proc fail {message} {
  puts "flat: ERROR: $message"
  exit 1
}

foreach name {TOP_DIR PARTITION_DIR OUT_DIR} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set top_dir $::env(TOP_DIR)
set partition_dir $::env(PARTITION_DIR)
set out_dir $::env(OUT_DIR)
file mkdir $out_dir
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 1}]

# Run one session for each mode and corner, so that every SDC sees one corner only.
if {![info exists ::env(MODE)]} {
  set start [clock seconds]
  set failed 0
  set rows {}
  foreach mode $modes {
    foreach {corner kinds} $checks {
      set log $out_dir/flat_${mode}_$corner.log
      puts "flat: timing $mode at $corner, log $log"
      set session [clock seconds]
      set env(MODE) $mode
      set env(CORNER) $corner
      if {[catch {exec sta -no_init -no_splash -threads $threads -exit $script >& $log}]} {
        puts "flat: ERROR: the $mode $corner session failed, see $log"
        set failed 1
      }
      unset env(MODE) env(CORNER)
      set file [open $log]
      set text [read $file]
      close $file
      foreach kind $kinds {
        if {[regexp "flat: $mode $corner $kind (\\S+)" $text -> slack]} {
          lappend rows [list $mode $corner $kind $slack]
        } else {
          lappend rows [list $mode $corner $kind missing]
          set failed 1
        }
      }
      puts "flat: $mode $corner took [expr {[clock seconds] - $session}] s"
    }
  }

  # summary
  set file [open $out_dir/flat_timing.txt w]
  foreach channel [list stdout $file] {
    puts $channel [format "%-6s %-5s %-6s %10s" mode corner check "slack ns"]
    foreach row $rows {
      puts $channel [format "%-6s %-5s %-6s %10s" {*}$row]
    }
  }
  close $file
  puts "flat: [expr {[clock seconds] - $start}] s in all"
  if {$failed} {
    fail "some sessions gave no slack"
  }
  exit 0
}

set mode $::env(MODE)
set corner $::env(CORNER)

# read the cells and memories of the corner, and both netlists
read_liberty $stdcell_lib($corner)
foreach macro $sram_macros {
  read_liberty $sram_lib($macro,$corner)
}
read_verilog $partition_dir/$partition.v
read_verilog $top_dir/mlsd.v
if {[catch {link_design mlsd} message]} {
  fail "link: $message"
}
foreach inst $partition_instances {
  if {[get_cells -quiet $inst] eq "" || [get_property [get_cells $inst] ref_name] ne $partition} {
    fail "$inst is not an instance of $partition"
  }
}

# Read each level's extraction, the partition's once for every instance.
read_spef $top_dir/mlsd_$corner.spef
foreach inst $partition_instances {
  read_spef -path $inst $partition_dir/${partition}_$corner.spef
}
with_output_to_variable annotation { report_parasitic_annotation }
puts $annotation
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  fail "no parasitic annotation report"
}

# Read the SDC as the flow does, and stop on any complaint. A placed layout has no
# tree yet, so CLOCK_TREE_BUILT=0 keeps its clocks ideal.
set clock_tree_built [expr {[info exists ::env(CLOCK_TREE_BUILT)] ? $::env(CLOCK_TREE_BUILT) : 1}]
set sdc $root/constraints/mlsd_$mode.sdc
sta::redirect_string_begin
set read_failed [catch {read_sdc $sdc} message]
set text [sta::redirect_string_end]
puts -nonewline $text
if {$read_failed} {
  fail "$sdc: $message"
}
if {[regexp {(Warning|Error|WARNING|ERROR)[^\n]*} $text complaint]} {
  fail "$sdc: $complaint"
}
puts "flat: read $sdc"

# worst slacks
set kinds [dict get $checks $corner]
foreach kind $kinds {
  set min_max [expr {$kind eq "setup" ? "max" : "min"}]
  report_checks -path_delay $min_max -format full_clock_expanded -fields {slew cap fanout} -digits 3
  report_checks -path_delay $min_max -group_path_count 20 -format end
  set slack [sta::worst_slack_cmd $min_max]
  if {abs($slack) > 1e20} {
    fail "no constrained $kind path"
  }
  puts [format "flat: %s %s %s %.3f" $mode $corner $kind [expr {$slack * 1e9}]]
}
exit 0
