# Wire parasitic test block

source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]
set out_dir $::env(FIT_DIR)
set_thread_count $::env(THREADS)
set start [clock seconds]

# read the test block
read_lef $tech_lef
read_lef $stdcell_lef
read_liberty $stdcell_lib(slow)
read_verilog $out_dir/block.v
link_design $::env(BLOCK)
create_clock -name clk -period 7.142 [get_ports clk]

# floorplan on the flow's track grid
initialize_floorplan -site $site -utilization 55 -aspect_ratio 1 -core_space 10
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2
insert_tiecells sg13g2_tielo/L_LO
insert_tiecells sg13g2_tiehi/L_HI
place_pins -hor_layers Metal3 -ver_layers Metal4
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# place and repair
global_placement -density 0.65
set_wire_rc -signal -layers {Metal2 Metal3}
estimate_parasitics -placement
repair_design
detailed_placement
write_db $out_dir/placed.odb
puts "fit: placed in [expr {[clock seconds] - $start}] s"

# Route with the partition's layer adjustments, so that each layer is about as full
# as in the partition, whose lane the block is.
foreach {layer adjustment} $layer_adjustments(mlsd_partition) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route
write_db $out_dir/grouted.odb
detailed_route -output_drc $out_dir/route_drc.rpt -verbose 0
write_db $out_dir/routed.odb
puts "fit: routed in [expr {[clock seconds] - $start}] s, wrote $out_dir/routed.odb"
