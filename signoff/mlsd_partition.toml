include = ["signoff/mlsd_partition.limits.toml", "signoff/mlsd_partition.power.toml"]
design = "designs/mlsd_partition.json"
patience = 6

[files]
synth = "build/mlsd_partition/synth/mlsd_partition.v"
odb = "build/mlsd_partition/final.odb"
gds = "build/mlsd_partition/final.gds"


# Time with the installed kit's own cell Liberty (revision 0.1.4), as the flow
# does. The default is the copy in the OpenROAD flow's platform (revision 0.1.3),
# whose delays are up to 7% lower on the partition's covariance path.
[[corner]]
name = "slow_1p08V_125C"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"

[[corner]]
name = "typ_1p20V_25C"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"

[[corner]]
name = "fast_1p32V_m40C"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/mlsd_partition_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mlsd_partition_shift.sdc"]

# The history memory stands in the top level, which the partition's bench runs around it.
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# Partition port budgets, derived in the specification (Clocks and test) and the
# integration notes: every port is registered at both ends and the top takes 60%
# of the period in functional mode.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 4.285]
output_ns = [0.0, 4.285]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 12.0]
output_ns = [0.0, 12.0]
driver = "sg13g2_buf_2"
load_ff = 20

# Scan, stitched after synthesis. The scan ports stand in the RTL with their
# outputs tied low, and the layout rewires them.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and stitched after global placement"

# The partition's own ports, which the top's bench cannot drive. The top offers a readback
# only when the last one is done, so a request offered while another is in progress is
# tried here alone.
[[extra_bench]]
top = "mlsd_partition_tb"
files = ["tb/mlsd_bench_pkg.sv", "tb/partition/mlsd_partition_tb.sv"]
plusargs = ["+test=partition_readback +seed=12"]
timescale = "1ns/1ps"
