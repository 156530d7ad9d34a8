# Endpoint setup slack of one stage

source [file join [file dirname [file normalize [info script]]] .. flow common.tcl]
set start [clock seconds]
set stage $::env(STAGE)
set out $::env(OUT)

# Time the stage's database at the slow corner as the flow sees it at that stage.
# A test block outside the levels has standard cells only.
if {[info exists level_macros($design)]} {
  read_libraries $design slow
} else {
  read_liberty $stdcell_lib(slow)
}
read_db $::env(ODB)
if {$stage ne "placed"} {
  set ::clock_tree_built 1
}
read_constraints $::env(SDC)
set_repair_rules
if {[info exists ::env(WIRE_RC)] && $::env(WIRE_RC) ne ""} {
  set_wire_values $::env(WIRE_RC)
  puts "margin: wire values from $::env(WIRE_RC)"
}

switch $stage {
  placed -
  cts {
    estimate_parasitics -placement
  }
  grouted {
    estimate_parasitics -global_routing
  }
  final {
    read_spef $::env(SPEF)
  }
  default {
    stage_error "unknown stage $stage"
  }
}

# every endpoint's setup slack
set count 0
set file [open $out w]
foreach pin [sta::endpoints] {
  set slack [get_property $pin slack_max]
  if {![string is double -strict $slack] || abs($slack) > 1e6} continue
  puts $file "[get_full_name $pin]\t$slack"
  incr count
}
close $file
if {!$count} {
  stage_error "no constrained endpoint"
}
puts [format "margin: %s %d endpoints, worst setup slack %.3f ns, in %d s" \
  $stage $count [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[clock seconds] - $start}]]
