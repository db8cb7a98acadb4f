# Chitral-ULSW limits of the four-bank derivative: the specification's
# limits with the replay buffer in four 256x128 banks. A 256x128 bank counts
# 4.0 mW for IR analysis, the figure of two 256x64 banks, since it reads and
# writes twice their word.
kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeram7_64x28 = 0.6

# Functional clocks
[[timing.clock]]
name = "clk_dac"
modes = ["func"]
period_ns = 0.888889
uncertainty_ns = [0.010, 0.026667]

[[timing.clock]]
name = "clk_half"
modes = ["func"]
period_ns = 1.777778
uncertainty_ns = [0.010, 0.053334]

[[timing.clock]]
name = "clk_qtr"
modes = ["func"]
period_ns = 3.555556
uncertainty_ns = [0.010, 0.106667]

[[timing.clock]]
name = "clk_mac"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.010, 0.060]

# Scan shift
[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# MAC-side links and frame strobe
[[timing.port]]
name = "ing_*"
modes = ["func"]
input_ns = [0.100, 0.900]
output_ns = [0.100, 0.900]

[[timing.port]]
name = "sts_*"
modes = ["func"]
input_ns = [0.100, 0.900]
output_ns = [0.100, 0.900]

[[timing.port]]
name = "frm_strobe"
modes = ["func"]
input_ns = [0.100, 0.900]

# PHY sample buses, timed at the PHY's pins
[[timing.port]]
name = "tx*"
modes = ["func"]
output_ns = [-0.030, 0.355]
against = "pin"

# Throughput and replay latency from the workload
[[goal]]
figure = "bench_samples_per_kcycle"
min = 1000

[[goal]]
figure = "bench_replay_latency_cycles"
max = 120

[[goal]]
figure = "bench_latency_mismatch_cycles"
max = 0

# Outline of the derivative, set at its RTL freeze: the rectangle around the
# L that 54% starting utilization of the L's core gives for the frozen
# netlist (216.270 x 144.180 um on the row-pair grid).
[[goal]]
figure = "die_area_um2"
max = 31230
