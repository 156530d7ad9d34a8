# Wire parasitic correlation

set script_dir [file dirname [file normalize [info script]]]
source $script_dir/../flow/kit.tcl
source $script_dir/../flow/settings.tcl
source $script_dir/../flow/wire_rc.tcl
set out_dir $::env(OUT_DIR)
set name $::env(NAME)
set wire_rc [expr {[info exists ::env(WIRE_RC)] ? $::env(WIRE_RC) : "$script_dir/../flow/wire_rc_mlsd_partition.tcl"}]
set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set min_length 100.0
file mkdir $out_dir
if {[info exists ::env(THREADS)]} {
  set_thread_count $::env(THREADS)
}
set start [clock seconds]

proc fail {message} {
  puts "correlate: ERROR: $message"
  exit 1
}

# Read the via resistance of every cut layer from the technology LEF, as extraction
# must not use what set_layer_rc has written into a database.
set file [open $tech_lef]
set lef [read $file]
close $file
set cut_resistance {}
foreach {-> layer body} [regexp -all -inline -line {^LAYER (\S+)\n((?:(?!^END ).*\n)*?)^END \1} $lef] {
  if {[regexp -line {^\s*TYPE\s+CUT\s*;} $body] && [regexp -line {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $body -> ohms]} {
    dict set cut_resistance $layer $ohms
  }
}
if {![dict exists $cut_resistance Via1]} {
  fail "no via resistance found in $tech_lef"
}

# Read the routed layout. The Liberty units must be in place before the wire file
# is read, or set_layer_rc would store its numbers unscaled.
read_liberty $stdcell_lib(slow)
read_db $::env(ODB)
set tech [ord::get_db_tech]
set routing_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getName] ni {Metal1 TopMetal1 TopMetal2}} {
    lappend routing_layers $layer
  }
}

# Record the per-um values that the estimate takes from the wire file.
set_wire_values $wire_rc
set scene [lindex [sta::scenes] 0]
set file [open $out_dir/${name}_assumed.csv w]
puts $file "layer,kind,resistance_ohm,capacitance_ff"
foreach layer $routing_layers {
  set ohm_per_um [expr {[est::layer_resistance $layer $scene] * 1e-6}]
  set ff_per_um [expr {[est::layer_capacitance $layer $scene] * 1e9}]
  puts $file [format "%s,wire,%.6g,%.6g" [$layer getName] $ohm_per_um $ff_per_um]
  set cut [$layer getLowerLayer]
  puts $file [format "%s,via,%.6g,0" [$cut getName] [est::layer_resistance $cut $scene]]
}
close $file
puts "correlate: assumed values from $wire_rc in $out_dir/${name}_assumed.csv"

# Record the Steiner estimate of global placement, placement and the clock tree for
# each estimate layer, at the mean that the flow takes for the layer's direction.
source $wire_rc
set estimate_rc [estimate_values $wire_rc]
set file [open $out_dir/${name}_estimate.csv w]
puts $file "layer,direction,resistance_ohm,capacitance_ff"
foreach layer $estimate_layers {
  set direction $layer_direction($layer)
  lassign [dict get $estimate_rc $direction] resistance capacitance
  set ohm_per_um [sta::resistance_ui_sta $resistance]
  set ff_per_um [expr {[sta::capacitance_ui_sta $capacitance] * 1e15}]
  puts $file [format "%s,%s,%.6g,%.6g" $layer $direction $ohm_per_um $ff_per_um]
  puts [format "correlate: estimate on %s (%s) %.4f ohm/um %.4f fF/um" $layer $direction $ohm_per_um $ff_per_um]
}
close $file
puts "correlate: Steiner estimate from $wire_rc in $out_dir/${name}_estimate.csv"
if {[info exists ::env(ASSUMED_ONLY)]} {
  exit 0
}

# restore the kit's via resistance
dict for {layer ohms} $cut_resistance {
  [$tech findLayer $layer] setResistance $ohms
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Extract as sign-off does, and write the nominal, slow and fast parasitics.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef $out_dir/${name}_nominal.spef
foreach {corner scale} {slow 1.12 fast 0.88} {
  exec sed -e "1,/^\\*C_UNIT/s/^\\*C_UNIT 1 PF/*C_UNIT $scale PF/" $out_dir/${name}_nominal.spef > $out_dir/${name}_$corner.spef
}
write_verilog $out_dir/$name.v
puts "correlate: extracted in [expr {[clock seconds] - $start}] s"

# keep each net's totals for the check below
set totals {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
  set resistance 0.0
  foreach rseg [$net getRSegs] {
    set resistance [expr {$resistance + [$rseg getResistance 0]}]
  }
  dict set totals [$net getName] [list $resistance [expr {[$net getTotalCapacitance] + [$net getTotalCouplingCap]}]]
}

# Extract again with one resistor for every wire and via and with coupling grounded,
# so that each resistor belongs to one layer and carries all of its capacitance.
extract_parasitics -ext_model_file $rules -max_res 0 -no_merge_via_res -coupling_threshold 1e9
puts "correlate: split by layer in [expr {[clock seconds] - $start}] s"

# Sum resistance, capacitance and length by layer over the long nets.
set sums {}
set worst_resistance 0.0
set split_resistance 0.0
set merged_resistance 0.0
set stray_nets 0
set worst_capacitance 0.0
set long_nets 0
foreach net [$block getNets] {
  set net_name [$net getName]
  if {![dict exists $totals $net_name]} continue
  set wire [$net getWire]
  set net_sums {}
  set net_run 0.0
  set net_resistance 0.0
  set net_capacitance 0.0
  foreach rseg [$net getRSegs] {
    set shape [$wire getShape [$rseg getShapeId]]
    set resistance [$rseg getResistance 0]
    set capacitance [$rseg getCapacitance 0 1.0]
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set key [list [[[$via getBottomLayer] getUpperLayer] getName] via]
      set run 0.0
      set count 1
    } else {
      set layer [$shape getTechLayer]
      set key [list [$layer getName] wire]
      # Take the centre line, without the end extensions.
      set run [expr {max([$shape getLength] - [$layer getWidth], 0) / double($dbu)}]
      set count 0
    }
    set net_run [expr {$net_run + $run}]
    set net_resistance [expr {$net_resistance + $resistance}]
    set net_capacitance [expr {$net_capacitance + $capacitance}]
    if {![dict exists $net_sums $key]} {
      dict set net_sums $key {0.0 0 0.0 0.0}
    }
    lassign [dict get $net_sums $key] total_run total_count total_resistance total_capacitance
    dict set net_sums $key [list [expr {$total_run + $run}] [expr {$total_count + $count}] \
      [expr {$total_resistance + $resistance}] [expr {$total_capacitance + $capacitance}]]
  }
  if {$net_run <= $min_length} continue
  incr long_nets

  # check the split against the sign-off totals
  lassign [dict get $totals $net_name] resistance capacitance
  if {$capacitance > 0 && $resistance > 0} {
    set worst_resistance [expr {max($worst_resistance, abs($net_resistance / $resistance - 1))}]
    set split_resistance [expr {$split_resistance + $net_resistance}]
    set merged_resistance [expr {$merged_resistance + $resistance}]
    if {abs($net_resistance / $resistance - 1) > 0.05} {
      incr stray_nets
      puts [format "correlate: %s split resistance %.1f ohm against %.1f merged" $net_name $net_resistance $resistance]
    }
    set worst_capacitance [expr {max($worst_capacitance, abs($net_capacitance / $capacitance - 1))}]
  }

  # add the net to the layer sums
  dict for {key values} $net_sums {
    if {![dict exists $sums $key]} {
      dict set sums $key {0 0.0 0 0.0 0.0}
    }
    set old [dict get $sums $key]
    set new [list [expr {[lindex $old 0] + 1}]]
    foreach total [lrange $old 1 end] value $values {
      lappend new [expr {$total + $value}]
    }
    dict set sums $key $new
  }
}
if {!$long_nets} {
  fail "no routed net over $min_length um"
}
puts [format "correlate: %d nets over %.0f um, split totals within %.2f%% (R) and %.2f%% (C) of the sign-off extraction" \
  $long_nets $min_length [expr {$worst_resistance * 100}] [expr {$worst_capacitance * 100}]]

# The split must keep every net's capacitance and the resistance of the long nets
# together, or the table would be wrong. The sign-off run merges short resistors in
# series, and a few nets' own resistance then moves by more than 5% (up to 8.5% on 4
# of 28,210 nets of one partition route), so those are listed and only counted.
set total_error [expr {abs($split_resistance / $merged_resistance - 1)}]
puts [format "correlate: split resistance of the long nets within %.2f%% of the sign-off total, %d nets over 5%%" \
  [expr {$total_error * 100}] $stray_nets]
if {$total_error > 0.01 || $stray_nets > 0.001 * $long_nets || $worst_capacitance > 0.01} {
  fail "the split extraction does not keep the totals of the sign-off one"
}

# per-layer sums
set file [open $out_dir/${name}_extracted.csv w]
puts $file "layer,kind,nets,length_um,vias,resistance_ohm,capacitance_ff"
foreach key [lsort [dict keys $sums]] {
  lassign [dict get $sums $key] nets run count resistance capacitance
  puts $file [format "%s,%s,%d,%.3f,%d,%.6g,%.6g" {*}$key $nets $run $count $resistance $capacitance]
}
close $file
puts "correlate: wrote $out_dir/${name}_extracted.csv in [expr {[clock seconds] - $start}] s"
