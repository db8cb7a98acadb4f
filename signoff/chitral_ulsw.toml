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

# ---------------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------------

[power]
workload = "case=workload"
