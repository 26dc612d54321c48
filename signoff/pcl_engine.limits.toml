# STEWARTIA-PCL engine partition: the specification's limits
kind = "block"
kit = "ihp-sg13g2"

# planned 24,000 cells at 48 range comparators; ceiling at twice that
cells = 48000

[limits]
# 3% per rail in the hierarchy, shared equally with the top
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# clk at 130 MHz in function
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.69
uncertainty_ns = [0.05, 0.25]

# clk at 50 MHz from the tester in both scan modes
[[timing.clock]]
name = "clk"
modes = ["scan_shift", "scan_capture"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.25]

# partition outline fixed at RTL freeze: 1,404.48 x 970.20 um at 62% starting utilization
[[goal]]
figure = "die_area_um2"
max = 1362700
