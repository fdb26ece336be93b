# bp_partition: the hardened backprojection partition, placed four times

kind = "block"
kit = "ihp-sg13g2"

# Planned size with LANES = 4, with room for synthesis settings; LANES = 2 is built
cells = 52000

# Clocks: core 155 MHz, scan shift 25 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 6.451

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.2]

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Outline at RTL freeze: 1.340 mm2 from 62% starting utilization, rounded up to 1.35 mm2
[[goal]]
figure = "die_area_um2"
max = 1350000
