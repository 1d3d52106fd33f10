.. ==========================================================================
.. tile_w32.rst  --  first tile layout at the planned window
.. ==========================================================================

======================
Tile at W = 32, routed
======================

The first tile run took the RTL at W = 32 from synthesis to detailed route
with the column placement and scan stitch in place.

The figures are given in the following table.

=============================== ===================================
Step                            Result
=============================== ===================================
Synthesis                       18,699 cells, 2,453 flops, 12 gates
Floorplan                       core 583.2 x 1164.2 um
Placement                       49.1%, 2,071 registers in 25 columns
Slack at placement              +0.690 ns, hold +0.285 ns
Global route                    32 tracks over the adjusted capacity
Detailed route                  extracted slack +1.090 ns
Slice report                    0 registers moved
=============================== ===================================

Without a slew limit in the tile's constraints, the 0.9 mm wires from the
tree nodes to the roots at the north edge stayed unbuffered and placement
slack read -1.00 ns. ``set_max_transition 1.0`` in every tile SDC brought it
to +0.50 ns; synthesis aimed 2.22 ns inside the clock, which gave faster
adders and +0.690 ns (1.22 ns gave 3% less area and -0.93 ns).

Sign-off's routing check found one Metal2 spacing marker on
``product_tap[1][6]``, which the router's own check did not report. The run
was superseded by the W = 24 tile before it was mended.
