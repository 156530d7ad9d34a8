# Per-layer wire values

# Set the values of a level's wire file on every corner by name, so that the
# database's own layer values stay as the LEF gives them. The fast corner takes 0.88
# of nominal capacitance, as sign-off does, and a corner of any other name takes the
# slow values.
proc set_wire_values {file} {
  source $file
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
}
