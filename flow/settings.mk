# ---------------------------------------------------------------------------
# settings.mk : flow settings by stage
# ---------------------------------------------------------------------------

# Run
THREADS                = 8

# Kit
PLATFORM_DIR           = /opt/orfs/flow/platforms/asap7
SITE                   = asap7sc7p5t
MACRO_MASTERS          = fakeram_256x64 fakeram7_64x28
TAP_MASTER             = TAPCELL_ASAP7_75t_R
DONT_USE_CELLS         = DFFHQx4_* *x1p*_ASAP7_* *xp33_ASAP7_* *xp25_ASAP7_* *xp2_ASAP7_*

# Floorplan
START_UTILIZATION      = 0.54
ASPECT_RATIO           = 1.5
NOTCH_WIDTH_SHARE      = 0.35
NOTCH_HEIGHT_SHARE     = 0.40
CORE_MARGIN            = 1.08
BANK_CHANNEL           = 19.0
WEST_STRIP             = 19.0
MACRO_HALO             = 2.0
TAP_DISTANCE           = 25
PIN_LAYER_HORIZONTAL   = M4
PIN_LAYER_VERTICAL     = M5
PIN_LENGTH             = 0.3
LINK_PIN_PITCH         = 1.056
SAMPLE_PIN_PITCH       = 1.056
TEST_PIN_PITCH         = 2.016

# Power grid
RAIL_PITCH             = 0.54
STRAP_PITCH_M5         = 5.4
STRAP_PITCH_M6         = 5.4
STRAP_PITCH_M7         = 10.8
STRAP_PITCH_TOP        = 21.6

# Routing layers
MIN_ROUTING_LAYER      = M2
MAX_ROUTING_LAYER      = M7

# Placement
PLACE_DENSITY          = 0.64
PLACE_SEED             = 1

# Scan
SCAN_CHAINS            = 16
