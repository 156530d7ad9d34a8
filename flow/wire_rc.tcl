# Wire parasitics by layer

# Values per um at the slow corner, from OpenRCX with the kit's rules on routed nets
# over 100 um (make fit-wire-rc on mlsd_partition_lane, run in build/h_rc/flow/fit).
# Capacitance carries the 12% that sign-off adds for maximum RC, and resistance
# stays nominal as sign-off leaves it. Each cut is the technology LEF's value,
# which extraction takes too.
set wire_layer_rc {
  Metal2 4.6944e-04 1.9198e-04
  Metal3 4.5443e-04 2.2905e-04
  Metal4 4.3893e-04 1.9230e-04
  Metal5 4.4133e-04 1.8344e-04
}
set via_resistance {
  Via1 2.0000e-02
  Via2 2.0000e-02
  Via3 2.0000e-02
  Via4 2.0000e-02
}

# Placement estimates have no vias, and average the layers that carry most wire.
set estimate_layers {Metal2 Metal3 Metal4 Metal5}

# Set every corner by name, so that the database's own layer values stay as the
# LEF gives them. The fast corner takes 0.88 of nominal capacitance, as sign-off
# does, and a corner of any other name takes the slow values.
set capacitance_scale {typ 0.893 fast 0.786}
foreach wire_corner [sta::scenes] {
  set wire_scale 1.0
  if {[dict exists $capacitance_scale $wire_corner]} {
    set wire_scale [dict get $capacitance_scale $wire_corner]
  }
  foreach {wire_layer resistance capacitance} $wire_layer_rc {
    set_layer_rc -corner $wire_corner -layer $wire_layer -resistance $resistance \
      -capacitance [expr {$capacitance * $wire_scale}]
  }
  foreach {wire_layer resistance} $via_resistance {
    set_layer_rc -corner $wire_corner -via $wire_layer -resistance $resistance
  }
  set_wire_rc -corner $wire_corner -signal -layers $estimate_layers
  set_wire_rc -corner $wire_corner -clock -layers $estimate_layers
}
