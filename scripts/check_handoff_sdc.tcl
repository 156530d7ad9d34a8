# Hand-off constraints in a clean session

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/kit.tcl
set design $::env(DESIGN)
set mode $::env(MODE)
set build_dir $::env(BUILD_DIR)
set source [expr {[info exists ::env(VIEW_SOURCE)] ? $::env(VIEW_SOURCE) : "final"}]
set handoff_dir $build_dir/[expr {$source eq "final" ? "handoff" : "early_handoff"}]
set label [file tail $handoff_dir]

proc fail {message} {
  puts "check_handoff_sdc: ERROR: $message"
  exit 1
}

# Read every corner's Liberty and the hand-off netlist, as a chip team's timer would.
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
read_verilog $handoff_dir/$design.v
if {[catch {link_design $design} message]} {
  fail "link: $message"
}
puts "check_handoff_sdc: linked $handoff_dir/$design.v"

# Stop on a net with two drivers. Where the database keeps an inner net named after
# a port, write_verilog joins the two, and the netlist shorts their drivers.
set shorted {}
foreach net [get_nets *] {
  if {[llength [sta::net_driver_pins $net]] > 1} {
    lappend shorted [get_full_name $net]
  }
}
if {[llength $shorted]} {
  fail "[llength $shorted] nets of the netlist have more than one driver: [lrange $shorted 0 9]"
}

# Read the written SDC and stop on any complaint.
set sdc $handoff_dir/${design}_$mode.sdc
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
puts "check_handoff_sdc: read $sdc"

# Read the hand-off parasitics after the SDC, as the writing session did.
if {$source eq "final"} {
  foreach corner {slow typ fast} {
    read_spef -corner $corner $handoff_dir/${design}_$corner.spef
  }
  puts "check_handoff_sdc: read the parasitics of every corner"
}

# Compare each corner's worst slacks with those of the working SDC.
set file [open $build_dir/reports/${label}_$mode.rpt]
set working {}
foreach line [split [string trim [read $file]] "\n"] {
  lassign $line corner check slack
  dict set working $corner $check $slack
}
close $file
set mismatches 0
puts [format "%-5s %-5s %14s %14s" corner check "working ns" "handoff ns"]
foreach corner {slow typ fast} {
  set scene [sta::find_scene $corner]
  foreach check {setup hold} side {max min} {
    set slack [format %.6f [expr {1e9 * [sta::worst_slack_scene $scene $side]}]]
    set expected [dict get $working $corner $check]
    set verdict ""
    if {abs($slack - $expected) > 1e-4} {
      set verdict "  differs"
      incr mismatches
    }
    puts [format "%-5s %-5s %14.4f %14.4f%s" $corner $check $expected $slack $verdict]
  }
}
if {$mismatches} {
  fail "$mismatches worst slacks differ from the working SDC's"
}
puts "check_handoff_sdc: $design $mode gives the working SDC's worst slacks"
