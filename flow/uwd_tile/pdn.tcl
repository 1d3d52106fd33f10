# ============================================================================
# pdn.tcl  --  tile supply grid: rails, Metal4 and Metal5 straps
# ============================================================================

# Metal1 and Metal5 are both horizontal, so vertical Metal4 straps join the
# cell rails to the Metal5 straps. The Metal5 straps are the tile's supply
# pins, which the top's TopMetal1 straps cross.

# ------------------------------------------------------------- connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------- grid
define_pdn_grid -name tile -voltage_domains CORE -pins Metal5

# Rails on every row
add_pdn_stripe -grid tile -layer Metal1 -width 0.44 -followpins

# Straps, VDD and VSS in pairs: Metal4 every 50.4 um (8% of its tracks),
# Metal5 every 37.8 um (ten rows)
add_pdn_stripe -grid tile -layer Metal4 -width 1.60 -spacing 23.60 -pitch 50.40 -offset 12.00
add_pdn_stripe -grid tile -layer Metal5 -width 4.00 -spacing 14.90 -pitch 37.80 -offset 8.00

add_pdn_connect -grid tile -layers {Metal1 Metal4}
add_pdn_connect -grid tile -layers {Metal4 Metal5}
