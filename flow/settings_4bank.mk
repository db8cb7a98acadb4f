# ---------------------------------------------------------------------------
# settings_4bank.mk : four-bank derivative flow settings by stage
# ---------------------------------------------------------------------------

# Run
THREADS                = 8

# Kit
PLATFORM_DIR           = /opt/orfs/flow/platforms/asap7
SITE                   = asap7sc7p5t
MACRO_MASTERS          = fakeram_256x128 fakeram7_64x28
TAP_MASTER             = TAPCELL_ASAP7_75t_R
DONT_USE_CELLS         = DFFHQx4_* *x1p*_ASAP7_* *xp33_ASAP7_* *xp25_ASAP7_* *xp2_ASAP7_*

# Floorplan
START_UTILIZATION      = 0.54
OUTLINE_WIDTH          = 216.270
OUTLINE_HEIGHT         = 144.180
ASPECT_RATIO           = 1.5
NOTCH_WIDTH_SHARE      = 0.35
NOTCH_HEIGHT_SHARE     = 0.40
CORE_MARGIN            = 1.08
BANK_CHANNEL           = 21.6
WEST_STRIP             = 19.0
MACRO_HALO             = 2.0
TAP_DISTANCE           = 25
PIN_LAYER_HORIZONTAL   = M4
PIN_LAYER_VERTICAL     = M5
PIN_LENGTH             = 0.3
NOTCH_PIN_SETBACK      = 0.096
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
PLACE_KEEP_RESIZE      = 0
PORT_BUFFER            = BUFx4_ASAP7_75t_R
SCAN_ENABLE_BUFFER     = BUFx4_ASAP7_75t_R
SCAN_ENABLE_FANOUT     = 24
BANK_TREE_BUFFER       = BUFx6f_ASAP7_75t_R
BANK_TREE_DRIVE        = 3

# Spare cells
SPARE_SHARE            = 0.01
SPARE_VT               = R
SPARE_MASTERS          = INVx2 INVx2 BUFx2 NAND2x1 NAND2x1 NOR2x1 AOI21x1 OAI21x1 AO22x1 DFFHQNx1
SPARE_TIE              = TIELOx1
SPARE_UNITS            = u_status u_config u_ingest.u_parser u_cutover
SPARE_UNIT_CLUSTERS    = 2
SPARE_ROOT_CLEARANCE   = 20

# Scan
SCAN_CHAINS            = 16
SCAN_LENGTH_SLACK      = 2
SCAN_LOCKUP_CELL       = DLLx1_ASAP7_75t_R
SCAN_CLOCK_PAIRS       = clk_dac:clk_half clk_dac:clk_qtr clk_half:clk_qtr clk_mac:clk_qtr

# Clock tree
CTS_WIRE_LAYER         = M5
CTS_ROOT_GATE          = ICGx5p33DC
CTS_CHAIN_GATE         = ICGx3
CTS_MEMORY_GATE        = ICGx5
CTS_ROOT_MUX           = AO22x2
CTS_ROOT_VT            = L
CTS_BUFFER_VT          = L
CTS_BUFFER_SIZES       = 4 8 12
CTS_MAX_SKEW           = 15
CTS_MAX_SLEW           = 50
CTS_CLUSTER_SIZE       = 24
CTS_CLUSTER_DIAMETER   = 40
TX_CLOCK_LEAD          = 25
TX_DELAY_SIZES         = 2 3 4 8 12

# Repair
SETUP_MARGIN           = 10
SETUP_BUFFERING        = 0
DESIGN_RULE_MARGIN     = 12
HOLD_MARGIN            = 12
LEAKAGE_SLACK          = 150

# Global route
ROUTING_ADJUSTMENT     = 0.25

# Detailed route
FILL_CELLS             = FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
