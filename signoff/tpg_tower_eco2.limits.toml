# Tower partition after the second metal-only ECO (release 1.5) on release 1.3's base layers: the same limits from the statement of work
kind = "block"
kit = "ihp-sg13g2"

# Twice the planned 19,000 cells of one partition
cells = 38000

# Core clock, functional and scan shift
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 8.3167
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# Half of the 3% static drop per rail; the top takes the other half
[limits]
ir_drop_pct = 1.5

# Partition signals on Metal1 to Metal5, grid up to TopMetal1
[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Outline frozen with the RTL: 2819.52 x 434.70 um at 53% utilization
[[goal]]
figure = "die_area_um2"
max = 1226000
