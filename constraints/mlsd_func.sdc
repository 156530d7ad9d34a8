# Top level, functional mode

# clocks
create_clock -name clk -period 7.142 [get_ports clk]
create_clock -name reg_clk -period 28.571 [get_ports reg_clk]
set_clock_uncertainty -setup 0.21 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
set_clock_uncertainty -setup 0.9 [get_clocks reg_clk]
set_clock_uncertainty -hold 0.05 [get_clocks reg_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Functional mode holds the scan enable low.
set_case_analysis 0 [get_ports scan_en]
# Functional mode holds the test mode low, so both reset synchronizers are in use.
set_case_analysis 0 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

# port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set register_side [at_mean_arrival reg_clk]

# sample link
set_input_delay {*}$outside -max 2.9 [get_ports {sample_valid sample_data[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {sample_valid sample_data[*]}]
set_output_delay {*}$outside -max 2.9 [get_ports sample_ready]
set_output_delay {*}$outside -min 0.0 [get_ports sample_ready]

# bits link
set_input_delay {*}$outside -max 3.2 [get_ports bits_ready]
set_input_delay {*}$outside -min 0.0 [get_ports bits_ready]
set_output_delay {*}$outside -max 3.2 [get_ports {bits_valid bits_data[*] bits_channel[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {bits_valid bits_data[*] bits_channel[*]}]

# register port
set_input_delay {*}$register_side -max 14.0 [get_ports {csr_req csr_write csr_addr[*] csr_wdata[*]}]
set_input_delay {*}$register_side -min 0.0 [get_ports {csr_req csr_write csr_addr[*] csr_wdata[*]}]
set_output_delay {*}$register_side -max 14.0 [get_ports {csr_ack csr_rdata[*]}]
set_output_delay {*}$register_side -min 0.0 [get_ports {csr_ack csr_rdata[*]}]

# Scan ports get half the period outside. Chains 0 to 18 run on clk and chain 19 on reg_clk.
set clk_scan_in {}
set clk_scan_out {}
for {set chain 0} {$chain < 19} {incr chain} {
  lappend clk_scan_in "scan_in\[$chain\]"
  lappend clk_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$outside -max 3.571 [get_ports $clk_scan_in]
set_input_delay {*}$outside -min 0.0 [get_ports $clk_scan_in]
set_output_delay {*}$outside -max 3.571 [get_ports $clk_scan_out]
set_output_delay {*}$outside -min 0.0 [get_ports $clk_scan_out]
set_input_delay {*}$register_side -max 14.285 [get_ports {scan_in[19]}]
set_input_delay {*}$register_side -min 0.0 [get_ports {scan_in[19]}]
set_output_delay {*}$register_side -max 14.285 [get_ports {scan_out[19]}]
set_output_delay {*}$register_side -min 0.0 [get_ports {scan_out[19]}]

# Each reset is asserted asynchronously and reaches its two-flop synchronizer within
# one clk period. Hold is not checked because the synchronizer takes the release.
set_max_delay -ignore_clock_latency 7.142 -from [get_ports {rst_n reg_rst_n}]
# The asynchronous resets have no hold relation to either clock.
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# The request crosses from reg_clk into a two-flop synchronizer. The bound of one clk
# period keeps the wire short enough to leave the synchronizer its resolution time.
set_max_delay -ignore_clock_latency 7.142 \
  -from [get_cells {u_register_front_end.request$*}] \
  -to [get_cells {u_register_file.u_request_sync.first_stage$*}]
# The request synchronizer's input has no hold relation to clk.
set_false_path -hold \
  -from [get_cells {u_register_front_end.request$*}] \
  -to [get_cells {u_register_file.u_request_sync.first_stage$*}]

# The acknowledge crosses from clk into a two-flop synchronizer, bounded alike.
set_max_delay -ignore_clock_latency 7.142 \
  -from [get_cells {u_register_file.acknowledge$*}] \
  -to [get_cells {u_register_front_end.u_acknowledge_sync.first_stage$*}]
# The acknowledge synchronizer's input has no hold relation to reg_clk.
set_false_path -hold \
  -from [get_cells {u_register_file.acknowledge$*}] \
  -to [get_cells {u_register_front_end.u_acknowledge_sync.first_stage$*}]

# The held access (write, address, data) is stable from before the request rises
# until it falls, at least two clk periods before it is captured, so one period bounds it.
set_max_delay -ignore_clock_latency 7.142 \
  -from [get_cells {u_register_front_end.held_*}] \
  -to [get_cells {u_register_file.access_*}]
# The held access has no hold relation to clk while the request is high.
set_false_path -hold \
  -from [get_cells {u_register_front_end.held_*}] \
  -to [get_cells {u_register_file.access_*}]

# The read data is loaded with the acknowledge and changes only at an access, which
# the clk side starts only on a request raised after the synchronized acknowledge
# has fallen, and a reset leaves it as it is. The front end captures it only while
# the synchronized acknowledge is high, at least two reg_clk periods after the load,
# so one clk period bounds it.
set_max_delay -ignore_clock_latency 7.142 \
  -from [get_cells {u_register_file.read_data*}] \
  -to [get_cells {u_register_front_end.csr_rdata*}]
# The read data has no hold relation to reg_clk while the acknowledge is high.
set_false_path -hold \
  -from [get_cells {u_register_file.read_data*}] \
  -to [get_cells {u_register_front_end.csr_rdata*}]
