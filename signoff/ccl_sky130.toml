include = "signoff/ccl_sky130.limits.toml"
design = "designs/ccl_sky130.json"

# The reference stops at synthesis, and its unplaced database stands for the layout
[files]
synth = "build/ccl_sky130/synth.v"
odb = "build/ccl_sky130/synth.odb"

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

# Netlist structure
[[allow]]
what = "unread_input"
names = ["scan_in"]
reason = "the reference gets no scan chains, so the scan inputs of the RTL stay unconnected"

[[allow]]
what = "constant_output"
names = ["scan_out"]
reason = "the reference gets no scan chains, so the scan outputs stay tied low as in the RTL"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "the widest register (MIN_AREA) has 22 bits, and writes to the bits above are ignored"

# Clock crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.cfg_request", "u_cdc.cfg_acknowledge", "u_cdc.status_request", "u_cdc.status_acknowledge"]
reason = "request and acknowledge of the configuration and status handshakes, each through a two-flop ccl_sync"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.cfg_held", "u_cdc.status_held"]
reason = "held buses, stable while the request or acknowledge is up and captured only on the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_rst_n"]
modes = ["func"]
reason = "asserted asynchronously and released through ccl_reset_sync"

# Shift mode, resets from the pins
[[crossing]]
scheme = "other"
from = ["rst_n", "apb_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses ccl_reset_sync, so each reset pin reaches the flops of its domain directly and the tester holds it inactive in this mode"
