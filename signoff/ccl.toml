include = ["signoff/ccl.limits.toml", "signoff/ccl_power.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/ccl/synth.v"
odb = "build/ccl/final.odb"
gds = "build/ccl/final.gds"

# The kit's own views; the flow platform's copy of the 1P Liberty sets a
# read-data load limit that no pin-edge flop meets
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib" }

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

# Coverage exclusions
[[coverage.exclude]]
module = "ccl_reset_sync"
text = ["test_mode ? rst_n_in"]
reason = "test_mode is held at 0 in function mode, and the bypass serves scan alone, which the testbench does not run"

[[coverage.exclude]]
module = "ccl_sequencer"
text = ["default: begin"]
reason = "the state register holds one of its five named codes, and no input leads to the other three"

[[coverage.exclude]]
module = "ccl_merge_engine"
text = ["default: begin"]
reason = "a slot state holds one of its six named codes, and no input leads to the other two"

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

# Scan shift, resets from the pins
[[crossing]]
scheme = "other"
from = ["rst_n", "apb_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses ccl_reset_sync so that scan controls the resets from the pins, and the tester holds them inactive while the chains shift"

# Netlist structure
[[allow]]
what = "unread_input"
names = ["apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "the widest register (MIN_AREA) has 22 bits, and writes to the bits above are ignored"

# The mended RTL faults, planted back one at a time
[[fault]]
patch = "tests/faults/settings_frozen.patch"
fails = "bench:run/test=one_beat"

[[fault]]
patch = "tests/faults/queue_stall.patch"
fails = "bench:run/test=queue_depth"

[[fault]]
name = "held_bus_reset"
patch = "tests/faults/held_bus_reset.patch"
command = "tests/reset_race/run.sh"
says = "RESET RACE FAIL"

[[fault]]
patch = "tests/faults/report_in_turn.patch"
fails = "bench:run/test=records"

[[fault]]
patch = "tests/faults/record_buffers.patch"
fails = "bench:run/test=records"
