# ---------------------------------------------------------------------------
# chitral_ulsw.toml : sign-off configuration of the block
# ---------------------------------------------------------------------------

include = "signoff/chitral_ulsw.limits.toml"
design  = "design.json"

related_clocks = [["clk_dac", "clk_half", "clk_qtr"]]

# ---------------------------------------------------------------------------
# Layout files
# ---------------------------------------------------------------------------

[files]
synth = "build/chitral_ulsw/synth/chitral_ulsw.v"
def   = "build/chitral_ulsw/final/chitral_ulsw.def"
gds   = "build/chitral_ulsw/final/chitral_ulsw.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ---------------------------------------------------------------------------
# Port drivers, loads and scan budgets
# ---------------------------------------------------------------------------

# The limits fix no driver or load. A BUFx4 and 4 fF stand for the MAC
# fabric and the PHY's input pins.
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4

# The tester's scan pins, with 5% to 30% of the 10 ns scan period outside
[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.5, 3.0]
output_ns = [0.5, 3.0]

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_64x28"
model = ["models/fakeram7_64x28.sv"]

# ---------------------------------------------------------------------------
# Scan, added after placement
# ---------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "scan flops are swapped after the floorplan and stitched after global placement"

# A chain that passes from one clock tree to another does so through a
# latch, open while the launching tree's clock is low, so that the next
# tree's flop takes the bit half a scan period after it was launched.
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches of the scan chains where a chain passes between clock trees; in the functional mode they feed only scan inputs, which scan_en = 0 deselects"

# ---------------------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------------------

# Shift mode: the tester holds the functional inputs steady while scan_clk
# shifts, and the scan flops behind them only pass shift data.
[[crossing]]
scheme = "static"
modes  = ["shift"]
from   = ["ing_data", "ing_valid", "sts_ready", "frm_strobe"]
reason = "functional inputs are held steady by the tester during shift"

[[crossing]]
scheme = "synchroniser"
from   = ["u_clkgen.release_all", "u_strobe.toggle",
          "u_ingest.u_link.u_fifo.write_gray", "u_ingest.u_link.u_fifo.read_gray",
          "u_ingest.u_link.u_fifo.write_request", "u_ingest.u_link.u_fifo.write_acknowledge",
          "u_ingest.u_link.u_fifo.read_request", "u_ingest.u_link.u_fifo.read_acknowledge",
          "u_status.u_link.u_fifo.write_gray", "u_status.u_link.u_fifo.read_gray",
          "u_status.u_link.u_fifo.write_request", "u_status.u_link.u_fifo.write_acknowledge",
          "u_status.u_link.u_fifo.read_request", "u_status.u_link.u_fifo.read_acknowledge",
          "u_clkgen.u_reset_mac.stage_last"]
gated_by = ["u_clkgen.release_all"]
reason = "Gray pointers, request and acknowledge toggles, the strobe toggle, the converter release flag and the MAC reset, each into a two-stage synchronizer; the MAC reset synchronizer of the status unit is also cleared by the converter release"

[[crossing]]
scheme = "reset"
from   = ["rst_dac_n", "rst_mac_n"]
to     = ["u_clkgen.u_reset_dac.stage_first", "u_clkgen.u_reset_dac.stage_last",
          "u_clkgen.u_reset_converter_mac.stage_first", "u_clkgen.u_reset_converter_mac.stage_last",
          "u_clkgen.u_reset_mac.stage_first", "u_clkgen.u_reset_mac.stage_last"]
reason = "each reset pin asserts its synchronizers asynchronously and is released through them"

[[crossing]]
scheme = "other"
from   = ["rst_dac_n"]
to     = ["u_clkgen.enable_dac"]
reason = "rst_dac_n sets the clk_dac root gate enable asynchronously, so the gate opens from any power-up state; the set releases into a register that holds 1 until the reset sequence clears it, which the clock generator's unit bench and the reset phase simulation show"

[[crossing]]
scheme = "qualified"
from   = ["u_ingest.u_link.u_fifo.storage", "u_status.u_link.u_fifo.storage"]
reason = "FIFO words, read only behind a synchronized write pointer that shows them written"

# ---------------------------------------------------------------------------
# Goals of release 1.6 at 1.125 GHz
# ---------------------------------------------------------------------------

# The layout is built to the 1.25 GHz grade's constraints and is the same
# layout as that grade's, so its cells and area are held to that grade's
# goals here too.
[[goal]]
figure = "setup_slack_func_SS_ns"
min    = 0.030

[[goal]]
figure = "hold_slack_ns"
min    = 0.010

[[goal]]
figure = "power_mw"
max    = 38.0

[[goal]]
figure = "placed_cells"
max    = 57500

[[goal]]
figure = "cell_area_um2"
max    = 8550

# The grade keeps release 1.4's function cycle for cycle, so the replay
# latency stays exactly 55 cycles.
[[goal]]
figure = "bench_replay_latency_cycles"
min    = 55
max    = 55

# ---------------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------------

[power]
workload = "case=workload"

# ---------------------------------------------------------------------------
# Own checks and their bad inputs
# ---------------------------------------------------------------------------

# The layout checks run on the built layout as it stands (make -o), so that
# no stage is rebuilt in the fault's copy.
[[fault]]
name    = "converter_reset_inside_cycle"
patch   = "sim/async_converter_reset.patch"
command = "make link-reset"
says    = "LINKRESET FAIL"

[[fault]]
name    = "divider_phase"
patch   = "sim/shifted_divider.patch"
command = "make reset-sim-case"
says    = "PHASE FAIL"

[[fault]]
name    = "cutover_gap"
patch   = "sim/cutover_gap.patch"
command = "make reset-sim-case"
says    = "PHASE FAIL"

[[fault]]
name    = "tx_valid_without_reset"
patch   = "sim/no_reset_tx_valid.patch"
command = "make xcheck"
says    = "XCHECK FAIL"

[[fault]]
name    = "output_data_without_reset"
patch   = "sim/no_output_reset.patch"
command = "make xcheck"
says    = "XCHECK FAIL"

[[fault]]
name    = "no_chain_flush"
patch   = "sim/no_chain_flush.patch"
command = "make xcheck"
says    = "XCHECK FAIL"

[[fault]]
name    = "inverted_half_flush"
patch   = "sim/inverted_half_flush.patch"
command = "make xcheck"
says    = "XCHECK FAIL"

[[fault]]
name    = "status_lost_read_clears"
patch   = "sim/status_lost_read_clears.patch"
command = "make status-unit"
says    = "STATUS FAIL"

[[fault]]
name    = "status_clear_over_drop"
patch   = "sim/status_clear_over_drop.patch"
command = "make status-unit"
says    = "STATUS FAIL"

[[fault]]
name    = "status_count_wraps"
patch   = "sim/status_count_wraps.patch"
command = "make status-unit"
says    = "STATUS FAIL"

[[fault]]
name    = "status_fifo_drop_uncounted"
patch   = "sim/status_fifo_drop_uncounted.patch"
command = "make status-unit"
says    = "STATUS FAIL"

[[fault]]
name    = "gate_held_open"
patch   = "sim/gate_held_open.patch"
command = "make memory-gate"
says    = "MEMGATE FAIL"

[[fault]]
name    = "gate_misses_read"
patch   = "sim/gate_misses_read.patch"
command = "make memory-gate"
says    = "MEMGATE FAIL"

[[fault]]
name    = "map_gate_held_open"
patch   = "sim/map_gate_held_open.patch"
command = "make memory-gate"
says    = "MEMGATE FAIL"

[[fault]]
name    = "map_gate_write_only"
patch   = "sim/map_gate_write_only.patch"
command = "make memory-gate"
says    = "MEMGATE FAIL"

[[fault]]
name    = "turned_bank"
build   = "python3 tests/cases/bad_floorplan.py build/chitral_ulsw/6_detail_place.def build/chitral_ulsw/6_detail_place.def"
command = "make -o build/chitral_ulsw/6_detail_place.odb check-floorplan"
says    = "FAULT"
release = true
needs   = ["build/chitral_ulsw/6_detail_place.def", "build/chitral_ulsw/6_detail_place.odb",
           "build/chitral_ulsw/5_scan_stitch.def"]

[[fault]]
name    = "heavy_clock_leaf"
build   = "python3 tests/faults/heavy_clock_leaf.py build/chitral_ulsw/final/chitral_ulsw.spef"
command = "make -o build/chitral_ulsw/final/chitral_ulsw.def clock-report"
says    = "FAIL: a clock figure misses its limit"
release = true
needs   = ["build/chitral_ulsw/final/chitral_ulsw.odb", "build/chitral_ulsw/final/chitral_ulsw.def",
           "build/chitral_ulsw/final/chitral_ulsw.spef"]

[[fault]]
name    = "abstract_upper_layers"
patch   = "tests/faults/abstract_upper_layers.patch"
command = "make -o build/chitral_ulsw/final/chitral_ulsw.gds check-views"
says    = "FAULT"
release = true
needs   = ["build/chitral_ulsw/final/chitral_ulsw.odb", "build/chitral_ulsw/final/chitral_ulsw.def",
           "build/chitral_ulsw/final/chitral_ulsw.spef", "build/chitral_ulsw/final/chitral_ulsw.gds",
           "build/chitral_ulsw/final/chitral_ulsw.v"]

[[fault]]
name    = "converter_reset_after_test_mode"
patch   = "tests/faults/converter_reset_only.patch"
command = "make test-exit"
says    = "TESTEXIT FAIL"
release = true
needs   = ["build/chitral_ulsw/5_scan_stitch.odb", "build/chitral_ulsw/reports/scan_chains.rpt"]

[[fault]]
name    = "swapped_scan_inputs"
patch   = "tests/faults/swapped_scan_inputs.patch"
command = "make scan-sim"
says    = "SCAN FAIL"
release = true
needs   = ["build/chitral_ulsw/5_scan_stitch.odb", "build/chitral_ulsw/reports/scan_chains.rpt"]
