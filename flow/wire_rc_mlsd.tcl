# Wire parasitics by layer

# Values per um at the slow corner, from OpenRCX with the kit's rules on routed nets
# over 100 um (make refit-wire-rc on build/mlsd/final.odb of flow-T17b). Metal4's
# capacitance is flow-T19's instead (make correlate-rc on its routed database),
# because the shorter strip of that layout packs its vertical runs closer and read
# 13.1% above flow-T17b's value.
# Capacitance carries the 12% that sign-off adds for maximum RC, and resistance
# stays nominal as sign-off leaves it. Each cut is the technology LEF's value,
# which extraction takes too.
set wire_layer_rc {
  Metal2 4.7750e-04 1.8506e-04
  Metal3 4.4900e-04 2.4706e-04
  Metal4 4.6490e-04 2.2230e-04
  Metal5 4.4423e-04 2.3699e-04
}
set via_resistance {
  Via1 2.0000e-02
  Via2 2.0000e-02
  Via3 2.0000e-02
  Via4 2.0000e-02
}

# Placement estimates have no vias, and average the layers that carry most wire.
set estimate_layers {Metal2 Metal3 Metal5}
