# Mossbunker-MLSD top level: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 26000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Main clock, 140 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.142
uncertainty_ns = [0.05, 0.21]

# Register clock, 35 MHz, asynchronous to clk
[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 28.571
uncertainty_ns = [0.05, 0.9]

# Scan shift, 50 MHz on both clocks
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.21]

[[timing.clock]]
name = "reg_clk"
modes = ["shift"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.9]

# Samples from the abutting channelizer
[[timing.port]]
name = "sample_*"
modes = ["func"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]
driver = "sg13g2_buf_2"
load_ff = 20

# Decided bits to the framer
[[timing.port]]
name = "bits_*"
modes = ["func"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]
driver = "sg13g2_buf_2"
load_ff = 20

# Register port on reg_clk
[[timing.port]]
name = "csr_*"
modes = ["func"]
input_ns = [0.0, 14.0]
output_ns = [0.0, 14.0]
driver = "sg13g2_buf_2"
load_ff = 20

# Sustained throughput of the 64-channel workload
[[goal]]
figure = "bench_msym_per_s"
min = 17.5
