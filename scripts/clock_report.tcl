# Clock tree figures

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/common.tcl
set odb_file $::env(ODB)
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/${design}_func.sdc"}]

# Limits may be lowered from the command line, for example INSERTION_LIMIT=0.5.
foreach {name variable} {
  insertion INSERTION_LIMIT
  top_insertion TOP_INSERTION_LIMIT
  partition_pin PARTITION_PIN_LIMIT
  skew SKEW_LIMIT
} {
  if {[info exists ::env($variable)]} {
    set clock_limit($name) $::env($variable)
  }
}

set failures 0
proc judge {label value limit} {
  global failures
  if {$value > $limit} {
    incr failures
    puts [format "FAIL %-44s %7.3f ns  limit %.3f" $label $value $limit]
  } else {
    puts [format "ok   %-44s %7.3f ns  limit %.3f" $label $value $limit]
  }
}

read_db $odb_file
read_libraries $design slow
set block [ord::get_db_block]
puts "clock_report: $design in $odb_file, slow corner"

# Extract a routed layout with the rules that sign-off reads, and estimate a placed one.
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rcx_dir/IHP_rcx_patterns.rules
  write_corner_spefs $report_dir/clock_report
  set spef $report_dir/clock_report_slow.spef
  puts "clock_report: extracted parasitics"
} else {
  set_repair_rules
  puts "clock_report: WARNING the layout is not routed, so wires are estimated"
}
# Time the partition from its clock pin, as its timing views do. The SDC's clock
# driver stands for the top's buffer, whose delay belongs to the top's figures.
set ::clock_tree_built 1
if {$design eq $partition} {
  set ::timing_view 1
}
read_constraints $sdc
set_propagated_clock [all_clocks]
if {$routed} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}
sta::worst_slack_cmd max

# Late arrival of a rising clock at a pin, and at the clock port.
proc late_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set found ""
  dict for {key time} [clock_arrival::edges $vertex rise max] {
    if {[lindex $key 0] ne "clk"} continue
    if {$found eq "" || $time > $found} { set found $time }
  }
  return $found
}
set port_pin [sta::get_port_pin_error port [get_ports clk]]
set port_arrival [late_arrival $port_pin]
if {$port_arrival eq ""} {
  puts "FAIL the clock port clk has no propagated arrival"
  exit 1
}

# Sinks of clk: every register and SRAM clock pin, and at the top each partition's
# clock pin. Clock gates are part of the tree, not sinks.
set sinks {}
set partition_pins {}
foreach pattern {*/CLK */A_CLK */B_CLK */clk} {
  foreach pin [get_pins -quiet -hierarchical $pattern] {
    set cell [[[$pin instance] cell] name]
    if {$cell in {sg13g2_slgcp_1 sg13g2_lgcp_1}} continue
    set arrival [late_arrival $pin]
    if {$arrival eq ""} continue
    set latency [expr {1e9 * ($arrival - $port_arrival)}]
    if {$cell eq $partition} {
      dict set partition_pins [get_full_name $pin] $latency
    } else {
      dict set sinks [get_full_name $pin] $latency
    }
  }
}
if {![dict size $sinks]} {
  puts "FAIL no clocked sinks of clk found"
  exit 1
}
set latencies [dict values $sinks]
set earliest [tcl::mathfunc::min {*}$latencies]
set latest [tcl::mathfunc::max {*}$latencies]
puts [format "clock_report: %d sinks of clk, from %.3f to %.3f ns after the clock pin" \
  [dict size $sinks] $earliest $latest]

# List the five earliest and the five latest sinks.
set ordered [lsort -real -stride 2 -index 1 $sinks]
foreach {pin latency} [concat [lrange $ordered 0 9] [lrange $ordered end-9 end]] {
  puts [format "clock_report:   %7.3f ns  %s" $latency $pin]
}

if {$design eq $partition} {
  judge "insertion to every register and SRAM" $latest $clock_limit(insertion)
} else {
  # The partition's own insertion comes from its timing view.
  set path [partition_clock_path $::env(PARTITION_LIB)]
  if {![llength $path]} {
    puts "FAIL the partition view has no clock tree path on its clock"
    exit 1
  }
  lassign $path inside(min) inside(max)
  puts [format "clock_report: partition insertion %.3f to %.3f ns, from its view" $inside(min) $inside(max)]
  judge "insertion to the top's registers and SRAMs" $latest $clock_limit(top_insertion)
  dict for {pin latency} $partition_pins {
    judge "clock pin $pin" $latency $clock_limit(partition_pin)
    judge "insertion through $pin" [expr {$latency + $inside(max)}] $clock_limit(top_insertion)
    set earliest [expr {min($earliest, $latency + $inside(min))}]
    set latest [expr {max($latest, $latency + $inside(max))}]
  }
}
judge "skew over every sink" [expr {$latest - $earliest}] $clock_limit(skew)

# An SRAM clocked after its output registers loses the read path. Its registers
# take its read data through at most a few gates.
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

foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
  set name [string map {\\[ [ \\] ]} [$inst getName]]
  set registers {}
  foreach register [output_registers $inst] {
    set pin_name [string map {\\[ [ \\] ]} [$register getName]]/CLK
    if {[dict exists $sinks $pin_name]} {
      lappend registers [dict get $sinks $pin_name]
    }
  }
  if {![llength $registers]} {
    incr failures
    puts "FAIL SRAM $name has no clocked output registers"
    continue
  }
  set first_register [tcl::mathfunc::min {*}$registers]
  foreach port {A_CLK B_CLK} {
    if {![dict exists $sinks $name/$port]} continue
    set sram [dict get $sinks $name/$port]
    judge "$name/$port after its [llength $registers] registers" [expr {$sram - $first_register}] 0.0
  }
}

if {$failures} {
  puts "clock_report: $failures figures over their limits"
  exit 1
}
puts "clock_report: every figure within its limit"
