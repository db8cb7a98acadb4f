# ---------------------------------------------------------------------------
# chitral_ulsw_eco.toml : sign-off of the OVERFLOW read clear ECO
# ---------------------------------------------------------------------------

# Release 1.3: release 1.2's routed layout with the cones of the changed
# registers copied in. The design is the patched copy that make writes
# under the ECO's build folder.
include = "signoff/chitral_ulsw.limits.toml"
design  = "build/chitral_ulsw_eco/source/design.json"

related_clocks = [["clk_dac", "clk_half", "clk_qtr"]]

# ---------------------------------------------------------------------------
# Layout files
# ---------------------------------------------------------------------------

[files]
synth = "build/chitral_ulsw_eco/synth/chitral_ulsw.v"
def   = "build/chitral_ulsw_eco/final/chitral_ulsw.def"
gds   = "build/chitral_ulsw_eco/final/chitral_ulsw.gds"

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
# Power
# ---------------------------------------------------------------------------

[power]
workload = "case=workload"

# ---------------------------------------------------------------------------
# ECO
# ---------------------------------------------------------------------------

# Against release 1.2's final layout: no start cell moves, and the clock
# trees, pins and outline stay as they are.
# The cells below are removed: the old next-state logic of the registers
# that took new cones, left without loads and swept by the ECO stage (its
# report lists each with its master).
[frozen]
start  = "build/chitral_ulsw/final/chitral_ulsw.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "gates of the OVERFLOW count's old next-state logic, dead once its registers took the new cones, swept by the ECO"
except = [
          "_065171_", "_065172_", "_095025_", "_095253_", "_095254_", "_095255_",
          "_095256_", "_095257_", "_095258_", "_095259_", "_095260_", "_095261_",
          "_095262_", "_095293_", "_095294_", "_095298_", "_095299_", "_095300_",
          "_095301_", "_095302_", "_095395_", "_095396_", "_095397_", "_095398_",
          "_095399_", "_095400_", "_095401_", "_095402_", "_095403_", "_095404_",
          "_095405_", "_095406_", "_095407_", "_095408_", "_095409_", "_095410_",
          "_095411_", "_095412_", "_095413_", "_095414_", "_095415_", "_095416_",
          "_095417_", "_095418_", "_095419_", "_095420_", "_095421_", "_095422_",
          "_095423_", "_095424_", "_095425_", "_095426_", "_095427_", "_095428_",
          "_095429_", "_095430_", "_095431_", "_095432_", "_095479_", "_095480_",
          "_095481_", "_095482_"]

[[goal]]
figure = "cells_added"
max    = 500

[[goal]]
figure = "nets_rerouted"
max    = 2000

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "setup_slack_ns"
min    = 0.020

[[goal]]
figure = "hold_slack_ns"
min    = 0.010

[[goal]]
figure = "power_mw"
max    = 42.10

# ---------------------------------------------------------------------------
# Own checks and their bad inputs
# ---------------------------------------------------------------------------

# Faults planted in the patched copy's status unit, which the status unit
# bench must catch; release 1.2's own faults stand in its configuration.
[[fault]]
name    = "lost_read_clears"
build   = "sed -i 's/assign overflow_clear = .*;/assign overflow_clear = overflow_read;/' build/chitral_ulsw_eco/source/rtl/status.sv"
command = "make -o build/chitral_ulsw_eco/source/applied eco-status-unit"
says    = "STATUS FAIL"

[[fault]]
name    = "clear_over_drop"
build   = "sed -i 's/assign dropped_total = .*;/assign dropped_total = overflow_clear ? 0 : overflow + drop + lost;/' build/chitral_ulsw_eco/source/rtl/status.sv"
command = "make -o build/chitral_ulsw_eco/source/applied eco-status-unit"
says    = "STATUS FAIL"
