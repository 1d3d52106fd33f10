# ============================================================================
# tapcell.tcl  --  rows cut clear of the macros
# ============================================================================

# The kit needs no tap cells. Rows are cut 4 um clear of every macro, so that
# no rail runs along a macro edge inside the SRAM grid's halo, where it would
# get no via up to the straps.
cut_rows -halo_width_x 4.0 -halo_width_y 4.0
