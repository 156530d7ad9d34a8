# Technology set-up

source [file join [file dirname [info script]] kit.tcl]

set out_dir $::env(TECH_DIR)
file mkdir $out_dir

read_liberty $stdcell_lib(slow)

# Group every cell by function so that the weakest drive of each can be found.
# A name such as sg13g2_nand2b_2 is function nand2b at drive 2.
set functions [dict create]
set cells {}
foreach cell [get_lib_cells */*] {
  set name [get_name $cell]
  lappend cells $name
  if {[regexp {^(sg13g2_.+)_(\d+)$} $name -> function drive]} {
    dict lappend functions $function $drive
  }
}
set cells [lsort $cells]

# find the weakest drives
set weakest {}
dict for {function drives} $functions {
  if {[llength $drives] > 1} {
    lappend weakest ${function}_[lindex [lsort -integer $drives] 0]
  }
}
set weakest [lsort $weakest]
puts "tech: [llength $cells] cells, [llength $weakest] weakest drives of multi-drive functions"

# Clock gates are the cells whose Liberty group says so.
set clock_gates {}
set library_file [open $stdcell_lib(slow)]
set library_text [read $library_file]
close $library_file
foreach {match name} [regexp -all -inline {cell \(\s*"?(\w+)"?\s*\)\s*\{[^\}]*?clock_gating_integrated_cell} $library_text] {
  lappend clock_gates $name
}
set clock_gates [lsort -unique $clock_gates]

# collect buffers, inverters and delay cells
set buffers {}
set inverters {}
set delay_cells {}
foreach name $cells {
  set cell [get_lib_cells */$name]
  if {[string match sg13g2_dlygate* $name]} {
    lappend delay_cells $name
  } elseif {[$cell is_buffer]} {
    lappend buffers $name
  } elseif {[$cell is_inverter]} {
    lappend inverters $name
  }
}

# Clock nets take buffers, inverters and clock gates, less the weakest drive of each.
set clock_cells {}
foreach name [concat $buffers $inverters $clock_gates] {
  if {$name ni $weakest} { lappend clock_cells $name }
}

# Port buffers are the kit's buffers above the weakest drive.
set port_buffers {}
foreach name $buffers {
  if {$name ni $weakest} { lappend port_buffers $name }
}

# Scan twins are found by name: sg13g2_dfrbp_1 has sg13g2_sdfrbp_1.
set scan_twins {}
foreach name $cells {
  if {[regexp {^sg13g2_(df\w+)$} $name -> base] && "sg13g2_s$base" in $cells} {
    lappend scan_twins $name sg13g2_s$base
  }
}

# Synthesis and repair avoid fill, decap, antenna and delay cells, latches and
# tristates, the clock gates that only the RTL instantiates, the scan flops that
# scan replacement swaps in, and the I/O cells. Hold repair alone frees the delay cells.
set io_cells {}
foreach io_lib [glob -nocomplain $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/*.lib] {
  set io_file [open $io_lib]
  foreach {match name} [regexp -all -inline {cell\s*\(\s*"?(\w+)"?\s*\)} [read $io_file]] {
    lappend io_cells $name
  }
  close $io_file
}
set dont_use {}
foreach name $cells {
  if {[regexp {^sg13g2_(sighold|antennanp|fill_\d+|decap_\d+|dl\w+|sdfbbp_\d+|ebufn_\d+|einvn_\d+|lgcp_\d+|slgcp_\d+)$} $name]} {
    lappend dont_use $name
  }
  if {[regexp {^sg13g2_s(df\w+)$} $name]} { lappend dont_use $name }
}
set dont_use [lsort -unique [concat $dont_use $delay_cells [lsort -unique $io_cells]]]

# write the lists
set out [open $out_dir/cells.tcl w]
puts $out "# Cell lists for $stdcell_lib(slow)"
foreach {variable value} [list \
    clock_cells $clock_cells \
    hold_cells $delay_cells \
    port_buffers $port_buffers \
    weakest_cells $weakest \
    dont_use_cells $dont_use \
    scan_twins $scan_twins] {
  puts $out "set $variable {$value}"
  puts "tech: $variable [llength $value]"
}
close $out
puts "tech: wrote $out_dir/cells.tcl"
