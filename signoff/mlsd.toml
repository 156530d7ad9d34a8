include = ["signoff/mlsd.limits.toml", "signoff/mlsd.power.toml"]
design = "designs/mlsd.json"
patience = 4

[files]
synth = "build/mlsd/synth/mlsd.v"
odb = "build/mlsd/final.odb"
gds = "build/mlsd/final.gds"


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
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/mlsd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mlsd_shift.sdc"]

[[macro]]
name = "mlsd_partition"
lef = "build/mlsd_partition/views/mlsd_partition.lef"
gds = "build/mlsd_partition/final.gds"
lib = { slow = "build/mlsd_partition/views/mlsd_partition_slow.lib", typical = "build/mlsd_partition/views/mlsd_partition_typ.lib", fast = "build/mlsd_partition/views/mlsd_partition_fast.lib" }

# Port budgets that the specification leaves to the project: scan ports, and
# every interface in shift mode, where both clocks run at 50 MHz.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 3.571]
output_ns = [0.0, 3.571]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "sample_*"
modes = ["shift"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "bits_*"
modes = ["shift"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "csr_*"
modes = ["shift"]
input_ns = [0.0, 14.0]
output_ns = [0.0, 14.0]
driver = "sg13g2_buf_2"
load_ff = 20

# clocks, resets and test controls
[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 20

# Clock-domain crossings of the register port and the resets
[[crossing]]
scheme = "synchroniser"
from = ["u_register_file.acknowledge", "u_register_front_end.request"]
reason = "request and acknowledge of the four-phase handshake between reg_clk and clk"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.first_stage", "u_core_reset.second_stage", "u_core_reset_reg_clk.first_stage", "u_core_reset_reg_clk.second_stage"]
modes = ["func"]
reason = "rst_n is asserted asynchronously and released through the clk reset synchronizer, and through a reg_clk one for the register front end"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_register_reset.first_stage", "u_register_reset.second_stage"]
modes = ["func"]
reason = "reg_rst_n is asserted asynchronously and released through the reg_clk reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_register_file.read_data"]
to = ["u_register_front_end.csr_rdata"]
reason = "read data is loaded with the acknowledge, changes only at an access started on a request raised after the synchronized acknowledge has fallen, is not reset, and is captured only while the synchronized acknowledge is high"

[[crossing]]
scheme = "qualified"
from = ["u_register_front_end.held_write", "u_register_front_end.held_address", "u_register_front_end.held_write_data"]
to = ["u_register_file.access_write", "u_register_file.access_address", "u_register_file.access_data"]
reason = "the access is held on the reg_clk side while the request is high, and captured after the synchronized request rises"

# Scan, stitched after synthesis. The scan ports stand in the RTL with their
# outputs tied low, and the layout rewires them.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and stitched after global placement"
