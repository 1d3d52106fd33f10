.. ==========================================================================
.. top_w24_grt.rst  --  first top placement and global route
.. ==========================================================================

===================================
Top at W = 24, through global route
===================================

The first top run took the RTL at W = 24 through synthesis, floorplan,
placement, the stock clock tree and global route, on the tile's routed
abstract. Synthesis gave 28,570 standard cells and 9,610 registers beside the
eight SRAMs and four tiles.

The floorplan is sized from the cells with the scan swap and one tie a load:
core 3,247.20 x 2,165.94 um, 53.2% at global placement (cells 832,891 um2,
SRAMs 745,444 um2, tiles 2,161,495 um2). The SRAMs stand in two rows of four
with 36.4 um gaps and a 180 um bank channel; the tiles stand 30 um apart
along the south edge.

The figures at each step are given in the following table.

=============================== ===============================================
Step                            Result
=============================== ===============================================
Placement, before repair        worst setup -2.49 ns, total -665 ns
Placement, after setup repair   worst setup +0.81 ns, total 0
SRAM read path                  +1.41 ns (clock to data 5.42 ns)
Read word to the four tiles     +4.37 ns
Tile outputs to landing         +5.01 ns
Global route, propagated clocks worst setup +0.14 ns, hold +0.29 ns
Global route overflow           28 tracks, all at the western lower-row gap
=============================== ===============================================

Two long paths came from the RTL and were closed by repair: the write
queue's carrier number selects a backlog 16:1, adds 1 over 24 bits and fans
out to all 16 carriers (9.41 ns before repair); and the peak logic's first
stage ran two 16-bit compares in series before a 67-bit 4:1 select (9.5 ns
before repair). The second returned after routing and was moved in the RTL
(record ``top_w24_route``).

Without a bank channel kept free of logic, the CORDIC settled in the channel
and the crossings overflowed by 3,228 tracks; the channel now holds cells
only in six rows beside each SRAM pin edge.

The stock clock tree put the SRAM clock pins at 1.99 to 2.19 ns, the tile
clock ports at 1.73 to 1.83 ns and top registers up to 3.64 ns, which breaks
the 0.7 ns window; the cap of 4.6 ns held. A designed trunk followed.
