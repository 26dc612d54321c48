# STEWARTIA-PCL top level: the specification's limits
kind = "block"
kit = "ihp-sg13g2"

# planned 27,000 cells of the top's own logic; ceiling at twice that
cells = 54000

[limits]
# 3% per rail in the hierarchy, shared equally with each engine partition
ir_drop_pct = 1.5

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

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

# header window, west
[[timing.port]]
name = "hdr_*"
modes = ["func"]
input_ns = [0.0, 3.1]

# pass-through from the MAC cluster, west
[[timing.port]]
name = "pt_in*"
modes = ["func"]
input_ns = [0.0, 4.2]

# results, east
[[timing.port]]
name = "res_*"
modes = ["func"]
output_ns = [0.0, 3.5]

# pass-through to the traffic manager, east
[[timing.port]]
name = "pt_out*"
modes = ["func"]
output_ns = [0.0, 3.8]

# every port at the tester
[[timing.port]]
name = "*"
modes = ["scan_shift", "scan_capture"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

# drivers and loads of every port in every mode
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

# 32.5 Mpps: one packet of four lookups every 4 cycles
[[goal]]
figure = "bench_packet_mpps"
min = 32.5

# fixed header-to-result latency
[[goal]]
figure = "bench_latency_cycles"
max = 49

# block outline fixed at RTL freeze: 2,833.92 x 2,342.34 um, two partitions, a 24.96 um channel and the spine
[[goal]]
figure = "die_area_um2"
max = 6638100
