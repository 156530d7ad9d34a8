include = "signoff/mlsd.limits.toml"
design = "designs/mlsd.json"
patience = 4

[files]
synth = "build/mlsd/synth/mlsd.v"
odb = "build/mlsd/final.odb"
gds = "build/mlsd/final.gds"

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
