# Wire parasitics by layer

# Values per um at the slow corner, from OpenRCX with the kit's rules on routed nets
# over 100 um (make refit-wire-rc on build/mlsd_partition/final.odb).
# Capacitance carries the 12% that sign-off adds for maximum RC, and resistance
# stays nominal as sign-off leaves it. Each cut is the technology LEF's value,
# which extraction takes too.
set wire_layer_rc {
  Metal2 4.5996e-04 1.9636e-04
  Metal3 4.5601e-04 2.1020e-04
  Metal4 4.4217e-04 1.9843e-04
  Metal5 4.4391e-04 1.8426e-04
}
set via_resistance {
  Via1 2.0000e-02
  Via2 2.0000e-02
  Via3 2.0000e-02
  Via4 2.0000e-02
}

# Placement estimates have no vias, and average the layers that carry most wire.
set estimate_layers {Metal2 Metal3 Metal4}
