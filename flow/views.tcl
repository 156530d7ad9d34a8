# Partition views

source [file join [file dirname [info script]] common.tcl]
set stage_start [clock seconds]
set corner $::env(CORNER)
set view_dir $build_dir/views
file mkdir $view_dir

# Load one corner only, so the view's clock-to-output belongs to that corner.
read_db $build_dir/placed.odb
read_libraries $design $corner
set timing_view 1
read_constraints $::env(SDC)
set_repair_rules

# Scale the slow corner's wires to nominal at typ and 11% under it at fast.
array set rc_scale {slow 1.0 typ 0.9 fast 0.8}
set_wire_rc -resistance [expr {$wire_resistance * $rc_scale($corner)}] \
  -capacitance [expr {$wire_capacitance * $rc_scale($corner)}]

# The top derates the view as a whole, so its arcs carry no derate of their own.
unset_timing_derate
estimate_parasitics -placement
write_timing_model -library_name ${design}_$corner -cell_name $design $view_dir/${design}_$corner.lib

# The abstract blocks every routing layer, and TopMetal1 too. The partition has no
# signal wiring on TopMetal1, so drop that obstruction and keep only the supply pins
# there, on which the top's straps land.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
  set file [open $view_dir/$design.lef]
  set text [read $file]
  close $file
  set obstruction [string first "  OBS" $text]
  set head [string range $text 0 [expr {$obstruction - 1}]]
  set tail [string range $text $obstruction end]
  if {![regsub {\n\s*LAYER TopMetal1 ;\n(\s*RECT[^\n]*\n)+} $tail "\n" tail]} {
    stage_error "no TopMetal1 obstruction found in the abstract"
  }
  set file [open $view_dir/$design.lef w]
  puts -nonewline $file $head$tail
  close $file
}
puts "views: $corner done in [expr {[clock seconds] - $stage_start}] s"
