.. ==========================================================================
.. window_length.rst  --  choice of the window length by cell count
.. ==========================================================================

==========================
Window length from the size
==========================

The plan sets the window length W from the first synthesis: within the
allowed range, the value whose design comes nearest 82,000 placed cells. The
first synthesis ran at the planned W = 32 with the slow-corner Liberty, the
technology LEF and kept registers.

The counts are given in the following table.

=========================== ========== ========== =========== =================
Synthesis run               Tile cells Tile flops Top cells   Total estimate
=========================== ========== ========== =========== =================
first synthesis, W = 32     18,699     2,453      29,772      104,568
tile at W = 24              14,724     1,893      28,570      87,466
=========================== ========== ========== =========== =================

The total is four tiles plus the top's own logic, before placement. The tile
at W = 32 placed as 20,124 cells, and at W = 24 as 15,861, so the placed total
at W = 24 is about 92,000. W = 24 is the lowest value of the range (24 to 34
after the overrun limit), so it comes nearest. The top's own logic is twice
the plan's estimate of 14,000 cells: 9,610 registers against about 6,000,
mostly the per-carrier run state (16 x 109 bits), ingest counts and staging,
and the CORDIC pipeline with the report fields carried beside it.

Nothing was padded or cut to reach a count. The top's 28,570 cells lie above
the specification's 28,000 but within the 1.5 times that sign-off's size check
allows; this stays open in the README.
