include = "signoff/ccl.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/ccl/synth.v"
odb = "build/ccl/final.odb"
gds = "build/ccl/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/ccl_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ccl_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after synthesis and stitched after placement"

[power]
workload = "test=workload"

# Port environment: the neighbouring blocks drive and load every port alike
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10
