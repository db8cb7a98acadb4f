# Chitral-ULSW limits of the 1.25 GHz speed grade: the specification's
# limits with the sample clock at 1.25 GHz and its divided clocks at a half
# and a quarter of it. Setup uncertainty stays 3% of each period, hold
# uncertainty 10 ps, and the PHY and MAC budgets are unchanged.
kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram_256x64 = 2.0
macro_mw.fakeram7_64x28 = 0.6

# Functional clocks
[[timing.clock]]
name = "clk_dac"
modes = ["func"]
period_ns = 0.8
uncertainty_ns = [0.010, 0.024]

[[timing.clock]]
name = "clk_half"
modes = ["func"]
period_ns = 1.6
uncertainty_ns = [0.010, 0.048]

[[timing.clock]]
name = "clk_qtr"
modes = ["func"]
period_ns = 3.2
uncertainty_ns = [0.010, 0.096]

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

# Outline: the grade keeps the 1.125 GHz part's L, a 1.5:1 rectangle of
# about 213.0 x 142.0 um
[[goal]]
figure = "die_area_um2"
max = 30300
