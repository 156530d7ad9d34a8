# Physical flow settings

source [file join [file dirname [info script]] kit.tcl]

# floorplan
set utilization 0.52

# Cell area grows from synthesis to the routed database by scan, repair, the clock
# tree, hold buffers and diodes, so the cores are sized for the grown area. The
# partition's routed cells take 1.42 times its synthesized area. The top's factor
# is its growth of 1.95 to the clock tree with a little room for routing's repairs.
# It grows more, because its repair buffers about 5,000 nets of its 5.3 mm strip
# for wire length and fanout.
array set area_growth {mlsd_partition 1.42 mlsd 2.0}

# A partition and its channel span this many TopMetal1 strap pitches (1296 um).
# With the partition's growth of 1.42 and the top's of 2.0, 26 and 27 pitches keep
# the die within 0.1 of 2:1 (1.93:1 and 2.08:1), and 27 gives the shorter partition.
set partition_pitches 27
set macro_halo 10.0
set partition_channel 28.8
set partition_margin 1.92
set partition_south_band 70.0
set top_margin 10.0
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal4
set min_routing_layer Metal2
set max_routing_layer Metal5
set dout_reach 50.0

# Power grid. The strap pitch is 100 sites, and a partition plus its channel is a
# whole number of pitches, so the top's straps land on every partition's pins.
set rail_width 0.44
set metal5_width 2.0
set metal5_pitch 20.0
set metal5_offset 5.0
set topmetal1_width 4.0
set topmetal1_pitch 48.0
set topmetal1_offset 8.0
set rail_stack_columns 2

# scan chains by clock, and the registers that may not end one
array set scan_chains {
  mlsd_partition {clk {0 1 2 3}}
  mlsd {clk {16 17 18} reg_clk {19}}
}
set scan_band 40.0
set synchronizer_first_stage *first_stage*

# Placement and the clock tree estimate each Steiner segment at the mean of the
# level's estimate layers that run in its direction, from flow/wire_rc_LEVEL.tcl.
array set layer_direction {Metal2 vertical Metal3 horizontal Metal4 vertical Metal5 horizontal}

# placement
set density_margin 0.03

# The partition's configuration registers, which every lane reads
set configuration_registers {noise_variance noise_floor process_noise initial_variance initial_tap_i initial_tap_q}
set configuration_register_count 95

# The top's placer aims at this density at least. At the rows' own fill (0.41)
# it spreads every unit along the whole 5.3 mm strip, and global route overflows
# at the strip's busiest column.
array set least_density {mlsd_partition 0.0 mlsd 0.6}
# The partition keeps the buffers of its timing-driven placement. The top takes
# them out, because they sit on its compact paths, and its placement repair
# buffers on the final places.
array set keep_placement_buffers {mlsd_partition 1 mlsd 0}

# The top's cells keep one site free on each side when legalized, so that the rows
# under the partitions' input pins, which take the queues, the configuration wires'
# repeaters and the repair's buffers, stay routable.
array set placement_padding {mlsd_partition 0 mlsd 1}

# The gates that feed only these registers are moved next to them after global
# placement, so that the words from the far partitions cross the strip on wires alone.
array set pulled_registers {mlsd_partition {} mlsd {u_merge.merge_word u_register_file.readback_result}}

# These registers are placed at the middle of their input paths' startpoints after
# global placement, and the gates that feed only them follow. The register file's
# readback request bits each drive one far partition pin.
array set input_side_registers {mlsd_partition {} mlsd {u_register_file.readback_valid}}
set port_buffer sg13g2_buf_4
set max_wire_length 400
set repair_slew 0.5
set max_fanout 8

# A tie cell drives its pins straight, so its group stays within this span to keep
# the SRAMs' tied inputs under their 0.38 ns slew limit.
set tie_span 40.0

# clock tree and timing repair

# The tree uses buffers only, so every net on it carries the clock upright.
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer sg13g2_buf_16
# Repeaters every 400 um, since the tree's wires add little delay over that span,
# and at 200 um half of a lane's ten levels are repeaters.
set cts_buffer_distance 400.0
set cts_cluster_diameter 100.0

# A register clock pin that the ECO moves off an upper net of the tree and finds
# no leaf net with room for, or that stands far from its driver, gets a buffer of
# this cell.
set eco_clock_buffer sg13g2_buf_8

# A clock net over the fanout limit after the tree is split behind buffers of this cell.
set clock_split_buffer sg13g2_buf_8

# The partitions' clock trunk, at the top, runs this far south of their clock pins,
# in um. It carries no sinks, so its repeaters stand up to 700 um apart rather than
# the tree's 400, which brings the pins in at 1.8 ns rather than 2.3 ns.
set partition_trunk_offset 40.0
set partition_trunk_spacing 700.0

# The top's groups of sinks are balanced against the partitions by whole buffers of
# this cell, each worth about this much at the slow corner, in ns.
set clock_delay_buffer sg13g2_buf_16
set clock_delay_step 0.1

# An SRAM's clock pins hang on the tree at least this far ahead of its first output
# register, in ns, and a buffer added for them counts as the second figure. The
# top keeps more, because its output buffer's lead shrinks by about 0.1 ns from
# the tree's estimate to the extracted wires.
array set sram_clock_lead {mlsd_partition 0.05 mlsd 0.15}
set sram_buffer_delay 0.15

# An SRAM's clock pins take a net only if their slew stays under this, in ns,
# below the macro's limit of 0.38 ns.
set sram_clock_slew 0.3

# Hold is repaired to a margin, with delay cells among the choices, and setup by
# sizing and swapping within a bounded effort.
set hold_margin 0.05
set hold_buffer_percent 20
set setup_repair_tns 20
set setup_repair_passes 4

# The second ECO round repairs setup to this margin, in ns, because the touched
# nets time worse once routed and extracted than on the repair's estimate.
set eco_setup_margin 0.05

# A register within that margin in the second ECO round is clocked a buffer later
# only where every path that it launches has this much slack, in ns.
set useful_skew_room 0.3
# A buffer that clocks a register later adds about this much, in ns.
set late_buffer_delay 0.15

# Global route, antennas and fill. Metal2 and Metal3 keep room for pin access.
# In the partition, 0.3 on Metal2 moves a sixth of its wiring to Metal4 and cuts
# the detailed router's first-pass markers by 22%, and 0.5 overflows Metal4. Its
# Metal3 keeps only 0.05, because every connection between the lanes and the south
# band turns east-west at the side channels' mouths, where 0.15 overflows. The
# top's strip carries its east-west buses over the history memories on Metal3
# and Metal5, so those keep nothing in reserve there. Its vertical wiring keeps
# to Metal2 unless pushed, and 0.5 there moves some of it to Metal4 and cuts the
# detailed router's markers, while 0.2 on Metal3 overflows.
array set layer_adjustments {
  mlsd_partition {Metal2 0.3 Metal3 0.05 Metal4 0.0 Metal5 0.0}
  mlsd {Metal2 0.5 Metal3 0.0 Metal4 0.1 Metal5 0.0}
}
set congestion_iterations 30

# Buffering in the setup rounds at global route. The partition goes without it,
# because it strings long chains of rebuffer cells on survivor-exchange paths,
# which time far worse once rerouted than on the repair's estimate.
array set route_setup_buffering {
  mlsd_partition 0
  mlsd 1
}
# The setup rounds at global route repair to this margin, in ns, so that the hold
# cells, stronger SRAM drivers, delay cells and diodes placed after them leave
# setup met.
set route_setup_margin 0.05
# A driver of an SRAM input gets a stronger drive where the routed slew at the pin
# exceeds this, in ns, two thirds of the macro's limit of 0.595 ns at the slow corner.
set sram_input_slew 0.4
set antenna_diode sg13g2_antennanp
set antenna_ratio_margin 30
set split_buffer sg13g2_buf_4
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# detailed route
set route_threads 6
set route_iterations 64

# extraction, with the kit's rules for each corner
set rcx_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx

# clock limits at the slow corner, in ns from the level's clock pin
array set clock_limit {
  insertion 2.7
  top_insertion 5.1
  partition_pin 2.4
  skew 0.7
}
