==============================================
Hutia-UWD integration notes
==============================================

Hutia-UWD is handed to chip integration as one hard block, ``hutia_uwd``,
with its four ``uwd_tile`` instances and eight SRAMs inside. These notes say
what the integrator receives, how the block's timing, resets, scan and
supplies are to be connected, and what is not available yet. The ports and
registers are specified in *Hutia-UWD interface*, and the floorplan and
clocking in *Hutia-UWD burst preamble correlator*, sections 13 to 15.

1 State
=======

The block is not signed off, and no hand-off view exists yet. The window
length is W = 24 symbols.

What exists is listed here:

- The RTL, the reference model and the testbench. The 12 bench runs pass
  against the model, and the model's 40 tests pass.
- The tile's synthesis at W = 24 (14,724 cells, 1,893 registers) and its
  placement run: a core of 515.0 x 1,031.9 um at 49.0%, and the slice report
  with 0 of 1,600 scripted registers moved.
- The tile's sign-off layout run, in which the grid check passes.

What does not exist yet is listed here:

- The top's floorplan, placement, clock tree and routing. Every top size
  below is an estimate and is replaced by the first top layout run.
- The flat clock latency report, the block's power figure and its static IR
  drop.
- Sign-off of either level, and the hand-off views of section 3.

2 Block summary
===============

The block's main figures are given in the following table.

======================= ===================================================
Item                    Value
======================= ===================================================
Cell                    ``hutia_uwd``
Kit                     IHP SG13G2, ``sg13g2_stdcell`` and ``sg13g2_sram``
Core                    3,254 x 2,169.7 um, 3:2 (estimate)
Tile                    ``uwd_tile``, core 515.0 x 1,031.9 um, placed
                        four times
Window length           W = 24 symbols (``ID[7:0]``)
Supplies                VDD (1.2 V nominal) and VSS, on TopMetal2
Signal pins             Metal3, 124 on the west edge, 66 on the east edge
Clocks                  ``clk`` 7.5 ns, ``pclk`` 20 ns, asynchronous
Scan                    8 chains, shift at 40 ns
Corners                 slow 1.08 V 125 C, typical 1.2 V 25 C,
                        fast 1.32 V -40 C
======================= ===================================================

The block uses every metal layer from Metal1 to TopMetal2, so no chip signal
can cross it.

3 Views
=======

The views are listed in the following table. The Makefile is to build all of
them from a clean checkout with the installed tools.

=========================== ====================================================
View                        Content
=========================== ====================================================
GDS                         ``hutia_uwd`` with the tiles and the SRAM layouts
                            merged
LEF                         Abstract of ``hutia_uwd``: outline, signal pins,
                            supply pins, obstructions
Liberty                     One file for each corner, each written with only
                            that corner loaded, so that no corner takes
                            another's delays
Netlist                     Final Verilog of ``hutia_uwd`` and of ``uwd_tile``,
                            SRAMs as instances of the kit's cell
SPEF                        Parasitics of the top and of the tile at each
                            corner; the tile's file applies to each of the four
                            instances
SDC                         The functional and the scan shift modes, with the
                            port budgets
Clock latency report        Insertion delay and skew to every flop and SRAM
                            clock pin, at each corner, from flat timing
=========================== ====================================================

The tile's own GDS, LEF, Liberty and netlist are built too, because the top's
flat timing needs them. The chip does not need them separately.

The layout flow writes the LEF without antenna areas for the block's pins.
The antenna check of the chip must therefore run on the merged GDS with the
kit's deck.

4 Clocks and port budgets
=========================

``clk`` and ``pclk`` enter on the west edge. The block's clock tree is
balanced internally, with every flop and SRAM clock pin inside a 0.7 ns
window and an insertion delay of at most 4.6 ns from the ``clk`` pin, tiles
included. The clock latency report gives the mean insertion delay at each
corner. It is estimated at 3.3 ns for ``clk`` at the slow corner. The only
measured part so far is inside the tile: 1.28 to 1.33 ns from the tile's
clock port to its flops, with 45 ps of skew, in the tile's clock tree run at
W = 32.

The port budgets of *Hutia-UWD interface*, section 2, count from the mean
clock arrival at the block's registers, not from the clock pin. The chip
clocks the block's neighbours so that their registers see the clock at the
same mean arrival as the block's, that is, the neighbours are balanced to the
latency that the report gives. The budgets then apply as follows:

- The channelizer's samples arrive at the pins at most 3.0 ns after the mean
  clock arrival. The channelizer abuts the west edge.
- The reports and ``rpt_ready`` leave or arrive within 3.75 ns, which covers
  the wire across the die to the demodulator.
- The APB signals have 9.0 ns of the 20 ns ``pclk`` period outside the block.
- In scan shift every port has 10 ns outside the block.

Every budget has a minimum of 0 ns, so the chip's own paths need no hold
padding against the block when the clocks are balanced as above. The SDC
states the budgets with the block's own latency, and the chip applies them
with the chip's latency.

The crossings between ``clk`` and ``pclk`` are inside the block and are
synchronised there. The chip needs no relation between the two clocks.

The tiles' own port budgets (2.5 ns on inputs and ``rst_n``, 3.0 ns on
outputs, 10 ns in shift) are set inside the block and derived in the
specification, section 15. The chip sees them only through the flat timing
behind the clock latency report.

5 Reset sequencing
==================

``rst_n`` resets the clk domain and ``presetn`` the APB logic. Both are
asserted asynchronously and released through synchronisers inside the block,
so their release needs no alignment to a clock. The sequence at power-up is:

1. Start ``clk`` and ``pclk``, with ``test_mode`` = 0 and ``scan_en`` = 0.
2. Assert both resets, each for at least 160 ns (8 ``pclk`` periods) while
   both clocks run.
3. Release them in any order.
4. Start APB accesses from the fifth ``pclk`` edge after the later release.
   Earlier accesses can end with ``apb_pslverr`` = 1.
5. Write the profiles, ``PROFILE_SEL``, ``CARRIER_EN`` and then
   ``CONTROL.enable``.

The symbol index and phase in a report count every valid sample of the
carrier since ``rst_n`` was released: the sample at the third ``clk`` edge
after the release is the first one counted. The demodulator must count from
the same reset, or preset the counts (Interface, section 6).

A later ``rst_n`` alone clears the configuration, the counters and the
reports in flight, and the software must write the configuration again.
``presetn`` alone clears only the APB logic.

6 Scan
======

The block is full scan with eight chains from ``scan_in[k]`` to
``scan_out[k]``. Their contents and estimated lengths are given in the
specification, section 11.4. Each tile chain holds 1,893 flops. The longest
chain, one of the top's three clk chains, is estimated at about 3,300 flops,
132 us a load at 25 MHz. In shift, ``scan_en`` and ``test_mode`` are 1 and
every clock runs at 40 ns. Each chain holds flops of one clock, chain 7 the
``pclk`` flops and the others ``clk`` flops, so the two clocks can be pulsed
together in shift. The SRAMs are outside the chains and are held idle while
``scan_en`` is 1.

A chain's order is fixed by the layout flow and is read from the final
netlist. The hand-off holds no test patterns: the project checks each chain
by a shift simulation of the final netlist, and no ATPG is run.

7 Supplies and IR drop
======================

VDD and VSS are on TopMetal2 straps that run east to west across the whole
block and end at its west and east edges. These straps are the supply pins.
The chip grid joins them on TopMetal2. The SRAMs' VDDARRAY is joined to VDD
inside the block, so the block has one supply.

The static IR-drop limit of 3% on each rail is counted from the block's
TopMetal2 pins inward: 1.5% in the top grid and 1.5% inside each tile. The
chip's own drop up to those pins is outside the block's limit, and the chip
must budget it. Each level's sign-off configuration holds its 1.5% share as
a goal. No power figure exists yet. The sign-off run takes the activity of
the testbench's workload run, one sample a cycle over 16 carriers, and will
give the block's power and IR drop.
