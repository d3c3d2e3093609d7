# -----------------------------------------------------------------------------
# rce_pdn.tcl : power grid from M1 rails to the M9 mesh
# -----------------------------------------------------------------------------

# =============================================================================
# Supplies
# =============================================================================

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# =============================================================================
# Core grid
# =============================================================================

# The package bumps land on the M9 straps, so the block's pins are there.
define_pdn_grid -name core -voltage_domains CORE -pins M9

# Rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Straps
# M6 straps take about 12 of the 84 tracks in each 5.4 um, which leaves over
# 550 of the SRAM band's 656 tracks for the east-west status bus.
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Mesh
# Each rail's bump is a 16 um pad every 50 um, and a bundle of three M9
# straps runs under each pad, because one 1.6 um strap dropped 12 mV between
# the pad and the die's edges. M8 and M9 carry no signals, so M8 is dense
# and spreads the current east and west to the M7 straps.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.8  -pitch 10.8 -offset 3.405
foreach offset {8.5 12.5 16.5} {
  add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 23.4 -pitch 50 -offset $offset
}

# Every 10 um an M7 strap takes the M6 straps up to M8, so that no M6 strap
# carries current further than 10 um. The M7 straps stay at 0.544 um, under
# the layer's 0.64 um width limit.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 9.456 -pitch 20 -offset 2.5

# Vias
# Above M6, pdngen's default cut arrays break the cut spacing of V6 and V8,
# so those connections get a wider cut pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# =============================================================================
# SRAM grid
# =============================================================================

# The SRAMs' supply pins are M4 bars, which the M5 straps cross.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x64 \
  -halo "$::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)"
add_pdn_connect -grid sram -layers {M4 M5}
