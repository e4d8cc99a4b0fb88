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

[power]
workload = "test=workload"
