# ============================================================================
# hutia_uwd_flow.sdc  --  the layout flow's constraints of the top partition
# ============================================================================

# The flow reads the top's constraints and one addition of its own. Its
# extraction has one capacitance for every corner, where sign-off's fast
# corner has 0.88 of it: on the paths from a tile's outputs to the landing
# registers, whose launch and capture clocks part at the trunk's centre,
# sign-off read hold 0.045 ns under the flow. Those registers get that much
# more hold uncertainty here, so that the flow's hold repair keeps it in
# hand; sign-off's modes do not read this file.
source $::env(UWD_ROOT_DIR)/constraints/hutia_uwd.sdc

set_clock_uncertainty -hold 0.10 [get_pins -of_objects [get_cells u_peak.land_*] -filter "is_clock == 1"]
