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
set sdc_dir [expr {[info exists ::env(SDC_DIR)] ? [file normalize $::env(SDC_DIR)] : "$root/constraints"}]
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 1}]

# PARTITION_SPEF_INSTANCES can leave an instance without parasitics, for the bad case
# only. Its drivers are then unannotated and the run fails.
set spef_instances $partition_instances
if {[info exists ::env(PARTITION_SPEF_INSTANCES)]} {
  set spef_instances $::env(PARTITION_SPEF_INSTANCES)
}
foreach inst $spef_instances {
  if {$inst ni $partition_instances} {
    fail "PARTITION_SPEF_INSTANCES: $inst is not a partition instance"
  }
}

# Run one session for each mode and corner, so that every SDC sees one corner only.
if {![info exists ::env(MODE)]} {
  file mkdir $out_dir
  set sessions {}
  foreach mode $modes {
    foreach corner [dict keys $checks] {
      lappend sessions $mode/$corner
    }
  }

  # Run only FLAT_SESSIONS (for example func/slow) when given, for the bad cases.
  set title "Flat timing of mlsd, constraints from $sdc_dir"
  if {[info exists ::env(FLAT_SESSIONS)]} {
    if {![llength $::env(FLAT_SESSIONS)]} {
      fail "FLAT_SESSIONS is empty"
    }
    foreach session $::env(FLAT_SESSIONS) {
      if {$session ni $sessions} {
        fail "FLAT_SESSIONS: no session $session, choose from $sessions"
      }
    }
    set sessions $::env(FLAT_SESSIONS)
    append title ", $sessions only"
    puts "flat: only $sessions, not a sign-off run"
  }
  puts "flat: constraints from $sdc_dir"

  set start [clock seconds]
  set rows {}
  set failures {}
  foreach session $sessions {
    lassign [split $session /] mode corner
    set log $out_dir/flat_${mode}_$corner.log
    puts "flat: timing $mode at $corner, log $log"
    set session_start [clock seconds]
    set env(MODE) $mode
    set env(CORNER) $corner
    set crashed [catch {exec sta -no_init -no_splash -threads $threads -exit $script >& $log}]
    unset env(MODE) env(CORNER)
    set text ""
    if {[file readable $log]} {
      set file [open $log]
      set text [read $file]
      close $file
    }
    foreach line [regexp -all -inline -line {^(?:flat: (?!read )|Error).*$} $text] {
      puts "  $line"
    }
    set stopped [expr {![regexp -line "^flat: $mode $corner complete\$" $text]}]
    if {$stopped} {
      lappend failures "$mode $corner session stopped early, see $log"
    }

    # Count the drivers that no SPEF reached.
    set unannotated missing
    if {![regexp -line "^flat: $mode $corner unannotated (\\d+)\$" $text -> unannotated]} {
      lappend failures "$mode $corner gave no annotation count"
    } elseif {$unannotated > 0} {
      lappend failures "$mode $corner $unannotated unannotated drivers"
    }

    # Judge each kind of check on its worst slack.
    foreach kind [dict get $checks $corner] {
      set result pass
      set slack missing
      if {![regexp -line "^flat: $mode $corner $kind slack (\\S+) ns (pass|FAIL)\$" $text -> slack verdict]
          || ![string is double -strict $slack]} {
        lappend failures "$mode $corner $kind gave no slack"
        set result FAIL
      } elseif {$verdict ne "pass" || $slack < 0} {
        lappend failures "$mode $corner $kind slack $slack ns"
        set result FAIL
      }
      if {$stopped || $unannotated ne "0"} {
        set result FAIL
      }
      lappend rows [list $mode $corner $kind $slack $unannotated $result]
    }

    # A session that failed with nothing found against it is a failure all the same.
    if {$crashed && [lsearch -glob $failures "$mode $corner *"] < 0} {
      lappend failures "$mode $corner session failed, see $log"
      set rows [lmap row $rows {
        expr {[lrange $row 0 1] eq [list $mode $corner] ? [lreplace $row 5 5 FAIL] : $row}
      }]
    }
    puts "flat: $mode $corner took [expr {[clock seconds] - $session_start}] s"
  }

  # Write the summary.
  set file [open $out_dir/flat_timing.txt w]
  foreach channel [list stdout $file] {
    puts $channel $title
    puts $channel [format "%-6s %-6s %-6s %10s %12s  %s" mode corner check "slack ns" unannotated result]
    foreach row $rows {
      puts $channel [format "%-6s %-6s %-6s %10s %12s  %s" {*}$row]
    }
    foreach failure $failures {
      puts $channel "FAIL: $failure"
    }
    if {![llength $failures]} {
      puts $channel "PASS: [llength $rows] checks met with every driver annotated"
    }
  }
  close $file
  puts "flat: [expr {[clock seconds] - $start}] s in all, summary in $out_dir/flat_timing.txt"
  if {[llength $failures]} {
    fail "[llength $failures] failures"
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
  if {$inst in $spef_instances} {
    read_spef -path $inst $partition_dir/${partition}_$corner.spef
  } else {
    puts "flat: $inst left without parasitics"
  }
}

# Count the unannotated drivers, and name the first few. A driver whose network
# misses some of its loads counts as well, since those loads see no wire.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  fail "no parasitic annotation report"
}
set listed [lmap line [regexp -all -inline -line {^ \S.*$} $annotation] {string trim $line}]
if {[llength $listed] != $unannotated + $partial} {
  fail "the annotation report lists [llength $listed] drivers, not [expr {$unannotated + $partial}]"
}

# Leave out drivers that drive nothing, such as an SRAM's unused read port, since
# they have no wire to annotate. Every other one counts.
set unannotated_names {}
set unloaded 0
foreach name $listed {
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
    set loads 0
    if {$net ne ""} {
      set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
      incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
    }
    if {!$loads} {
      incr unloaded
      continue
    }
  }
  lappend unannotated_names $name
}
set count [llength $unannotated_names]
puts "flat: $mode $corner $unloaded unannotated drivers drive nothing and are left out"
puts "flat: $mode $corner unannotated $count"
foreach name [lrange $unannotated_names 0 9] {
  puts "flat: unannotated driver $name"
}
if {$count > 10} {
  puts "flat: [expr {$count - 10}] more unannotated drivers"
}

# Read the SDC as the flow does, and stop on any complaint. A placed layout has no
# tree yet, so CLOCK_TREE_BUILT=0 keeps its clocks ideal.
set clock_tree_built [expr {[info exists ::env(CLOCK_TREE_BUILT)] ? $::env(CLOCK_TREE_BUILT) : 1}]
set sdc $sdc_dir/mlsd_$mode.sdc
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

# Report the worst slack of each check, and fail on a negative one.
set violated 0
foreach kind [dict get $checks $corner] {
  set min_max [expr {$kind eq "setup" ? "max" : "min"}]
  report_checks -path_delay $min_max -format full_clock_expanded -fields {slew cap fanout} -digits 3
  report_checks -path_delay $min_max -group_path_count 20 -format end
  set slack [sta::worst_slack_cmd $min_max]
  if {abs($slack) > 1e20} {
    fail "no constrained $kind path"
  }
  set verdict [expr {$slack < 0 ? "FAIL" : "pass"}]
  if {$slack < 0} {
    incr violated
  }
  puts [format "flat: %s %s %s slack %.4f ns %s" $mode $corner $kind [expr {$slack * 1e9}] $verdict]
}
puts "flat: $mode $corner complete"
if {$count > 0} {
  fail "$count unannotated drivers"
}
if {$violated} {
  fail "$violated checks with negative slack"
}
exit 0
