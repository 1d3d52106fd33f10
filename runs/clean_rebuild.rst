.. ==========================================================================
.. clean_rebuild.rst  --  make signoff from a clean checkout
.. ==========================================================================

=============================
Rebuild from a clean checkout
=============================

``make -k signoff`` ran in a fresh clone of commit 7cac2d9, with an empty
build folder: the tile from RTL to GDS and its sign-off, then the top and its
sign-off, then the project's own checks.

The tile came out byte for byte as recorded (its final DEF, LEF and Liberty
equal the recorded build's) and gave ``SIGNOFF PASS uwd_tile: 29 passed``,
``record`` included.

The top passed 30 checks and failed one:

::

    FAIL  record       16 of 17 items passed
            fail excepted_endpoints: 18234, recorded as 18236 (within 0.02)
    SIGNOFF FAIL hutia_uwd (not signed off): 30 passed; failed: record

Its synthesized netlist and its floorplan and placement DEFs equal the
recorded build's; the DEFs differ from the clock tree stage on, with the
same stamps of every input. The rebuilt top reads setup +0.155 ns and hold
+0.015 ns against the recorded +0.266 ns and +0.007 ns. A rerun in the
recorded build folder had given the same final DEF byte for byte, so the
difference follows the folder, not the run. Its cause was not found; the
miss stands in the open items.
