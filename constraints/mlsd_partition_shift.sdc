# Partition, scan shift mode

# clocks
create_clock -name clk -period 20.0 [get_ports clk]
set_clock_uncertainty -setup 0.21 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Shift mode holds the scan enable high, so every register loads from its chain.
set_case_analysis 1 [get_ports scan_en]
# Shift mode holds the test mode high, so the reset pin reaches every register directly.
set_case_analysis 1 [get_ports test_mode]

# drivers and loads
set data_inputs {}
foreach port [all_inputs] {
  if {[get_name $port] ni {clk scan_en test_mode}} {
    lappend data_inputs $port
  }
}
set_driving_cell -lib_cell sg13g2_buf_2 -pin X $data_inputs
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports {scan_en test_mode}]
# The session that writes the partition's timing views leaves the clock driver out,
# because the view would count it into every arc and the top times its own driver.
if {![info exists ::timing_view]} {
  set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports clk]
}
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

# The functional split holds at shift speed: 60% of the period outside, 40% inside.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set port_budget [expr {0.6 * 20.0}]
set_input_delay {*}$outside -max $port_budget $data_inputs
set_input_delay {*}$outside -min 0.0 $data_inputs
set_output_delay {*}$outside -max $port_budget [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]
