# Baikal-CCL on IHP SG13G2: the specification's limits

kind = "block"
kit = "ihp-sg13g2"
cells = 62000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

# Clocks
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["apb_clk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

# Pixel stream, west edge
[[timing.port]]
name = ["s_axis_*"]
modes = ["func"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]

# Record stream, east edge
[[timing.port]]
name = ["m_axis_*"]
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

# APB, north edge
[[timing.port]]
name = ["apb_p*"]
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Scan ports in functional mode
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Sustained line rate of the workload run
[[goal]]
figure = "bench_line_cycles"
max = 640

# Outline
[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.48
max = 1.52

# Outline frozen at RTL freeze: 2,254.56 x 1,504.44 um from 56% starting utilization
[[goal]]
figure = "die_area_um2"
min = 3390000
max = 3393000
