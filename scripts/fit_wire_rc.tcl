# Wire parasitic fit

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set out_dir $::env(FIT_DIR)
set_thread_count $::env(THREADS)

# read the test block
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_verilog $out_dir/block.v
link_design $::env(BLOCK)
create_clock -name clk -period 7.142 [get_ports clk]

# floorplan on the flow's track grid
initialize_floorplan -site CoreSite -utilization 55 -aspect_ratio 1 -core_space 10
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2
insert_tiecells sg13g2_tielo/L_LO
insert_tiecells sg13g2_tiehi/L_HI
place_pins -hor_layers Metal3 -ver_layers Metal4
set_routing_layers -signal Metal2-Metal5

# place and repair
global_placement -density 0.65
set_wire_rc -signal -layers {Metal2 Metal3}
estimate_parasitics -placement
repair_design
detailed_placement

# Estimate with one unit of resistance and capacitance per um, so that each net's
# estimated capacitance gives its Steiner length.
set_wire_rc -signal -resistance 0.001 -capacitance 0.0001
estimate_parasitics -placement -spef_file $out_dir/estimate.spef
puts "fit: wrote the placement estimate"

# route and extract with the kit's rules
global_route
detailed_route -output_drc $out_dir/route_drc.rpt -verbose 0
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $out_dir/extracted.spef
puts "fit: wrote the extracted parasitics"
