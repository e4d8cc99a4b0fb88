# Baikal-CCL sky130 reference netlist: the specification's limits

kind = "block"
kit = "sky130hd"
cells = 44000

# Clocks
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 12.5

[[timing.clock]]
name = ["apb_clk"]
modes = ["func"]
period_ns = 20.0

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0

# Sustained line rate of the workload run
[[goal]]
figure = "bench_line_cycles"
max = 640
