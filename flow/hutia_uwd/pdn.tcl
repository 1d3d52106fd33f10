# ============================================================================
# pdn.tcl  --  top supply grid: rails, top straps, SRAM and tile grids
# ============================================================================

# The core grid is the cell rails under TopMetal1 and TopMetal2 straps; the
# TopMetal2 straps are the partition's supply pins. Over each SRAM, Metal5
# straps cross its upright Metal4 supply pins in both supply bands (VDD
# within 38.8 um of the pin edge, VDDARRAY from 45.5 um on) and reach up to
# TopMetal1. Over each tile, TopMetal1 lands on the tile's Metal5 straps;
# the top draws no Metal5 there.

# ------------------------------------------------------------- connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------- core grid
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2

# Rails on every row
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins

# Straps, VDD and VSS in pairs every 75.6 um (twenty rows)
add_pdn_stripe -grid core -layer TopMetal1 -width 2.20 -pitch 75.60 -offset 13.60
add_pdn_stripe -grid core -layer TopMetal2 -width 2.20 -pitch 75.60 -offset 13.60

add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ------------------------------------------------------------- SRAMs
# A pair every 19.6 um gives each supply band at least one VDD strap in
# either orientation: the VDD band is 38.8 um high, the VDDARRAY band 73.3.
define_pdn_grid -name sram -macro -cells RM_IHPSG13_1P_256x64_c2_bm_bist -voltage_domains CORE \
    -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_stripe  -grid sram -layer Metal5 -width 2.20 -spacing 7.60 -pitch 19.60 -offset 3.00
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# ------------------------------------------------------------- tiles
define_pdn_grid -name tile -macro -cells uwd_tile -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid tile -layers {Metal5 TopMetal1}
