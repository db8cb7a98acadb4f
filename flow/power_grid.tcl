# ---------------------------------------------------------------------------
# power_grid.tcl : supply rails, straps and block supply pins
# ---------------------------------------------------------------------------

source flow/load.tcl
read_db $::env(PREVIOUS)

# Supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Core grid
# ---------------------------------------------------------------------------

# M1 and M2 rails on the rows, M5 and M6 straps on the kit's pitch, M7 to
# reach the top, and the block's supply pins as M8 and M9 straps.
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}

set rail_pitch $::env(RAIL_PITCH)
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch $::env(STRAP_PITCH_M5) -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $::env(STRAP_PITCH_M6) -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.32  -pitch $::env(STRAP_PITCH_M7) -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 1.6   -pitch $::env(STRAP_PITCH_TOP) -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 1.6   -pitch $::env(STRAP_PITCH_TOP) -offset 4.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default V6 and V8 arrays break the via spacing rules above M6, so the
# cuts are spread to the pitch that the rules allow.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ---------------------------------------------------------------------------
# Macro grid
# ---------------------------------------------------------------------------

# The memories' supply pins are horizontal M4 bars; the core's M5 straps
# cross every macro, and this grid drops the M4 to M5 vias.
define_pdn_grid -name memories -voltage_domains CORE -macro -cells $::env(MACRO_MASTERS) \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid memories -layers {M4 M5}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(STAGE_ODB)
write_def $::env(STAGE_DEF)
