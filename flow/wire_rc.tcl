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

# Average a wire file's estimate layers by direction, for the Steiner estimate that
# placement and the clock tree use. Gives {horizontal {R C} vertical {R C}}.
proc estimate_values {file} {
  global layer_direction
  source $file
  set values {}
  foreach direction {horizontal vertical} {
    set resistance 0.0
    set capacitance 0.0
    set count 0
    foreach {layer layer_resistance layer_capacitance} $wire_layer_rc {
      if {$layer in $estimate_layers && $layer_direction($layer) eq $direction} {
        set resistance [expr {$resistance + $layer_resistance}]
        set capacitance [expr {$capacitance + $layer_capacitance}]
        incr count
      }
    }
    if {!$count} {
      error "no $direction estimate layer in $file"
    }
    dict set values $direction [list [expr {$resistance / $count}] [expr {$capacitance / $count}]]
  }
  return $values
}
