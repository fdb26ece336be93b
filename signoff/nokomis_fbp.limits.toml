# nokomis_fbp: the top level, holding four bp_partition instances

kind = "block"
kit = "ihp-sg13g2"

# Planned size of the top's own logic, partitions excluded, with room for synthesis settings
cells = 66000

# Clocks: core 155 MHz, APB 50 MHz, acquisition 100 MHz, scan shift 25 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 6.451

[[timing.clock]]
name = ["apb_clk"]
modes = ["func"]
period_ns = 20.0

[[timing.clock]]
name = ["pix_clk"]
modes = ["func"]
period_ns = 10.0

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.2]

# Ingest stream, both directions
[[timing.port]]
name = ["s_axis_*"]
modes = ["func"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]
against = "mean"

# Output stream, both directions
[[timing.port]]
name = ["m_axis_*"]
modes = ["func"]
input_ns = [0.0, 2.6]
output_ns = [0.0, 2.6]
against = "mean"

# Configuration
[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
against = "mean"

# Pixel bus, north and south edges
[[timing.port]]
name = ["pix_*"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
against = "mean"

# Other functional ports on the core clock
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]
against = "mean"

# Scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
against = "mean"

# Drivers and loads of every port
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

# Sustained backprojection throughput, from the workload run's FIGURE updates_per_cycle line.
# LANES = 2, the accepted value nearest the planned cells per partition; the
# requirements halve the 16 updates per cycle of LANES = 4 at 2.
[[goal]]
figure = "bench_updates_per_cycle"
min = 8.0

# Outline at RTL freeze: 3,386.88 x 2,033.64 um (6.888 mm2) from 62% starting
# utilization in the partitions, rounded up to 6.9 mm2, within the 7 mm2 limit
[[goal]]
figure = "die_area_um2"
max = 6900000
