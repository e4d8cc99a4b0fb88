include = "signoff/ccl_sky130.limits.toml"
design = "designs/ccl_sky130.json"

[files]
synth = "build/ccl_sky130/synth.v"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

[[mode]]
name = "func"
sdc = ["constraints/ccl_sky130.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ccl_sky130.sdc"]

[power]
workload = "test=workload"

# Port environment: the neighbouring blocks drive and load every port alike
[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# The reference keeps the IHP block's uncertainty and port budgets
[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.26]

[[timing.port]]
name = ["s_axis_*"]
modes = ["func"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]

[[timing.port]]
name = ["m_axis_*"]
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

[[timing.port]]
name = ["apb_p*"]
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
