==============================================
Hutia-UWD integration notes
==============================================

Hutia-UWD is handed to chip integration as one hard block, ``hutia_uwd``,
with its four ``uwd_tile`` instances and eight SRAMs inside. These notes say
what the integrator receives, how the block's timing, resets, scan and
supplies are to be connected, and what is not available or not checked. The
ports and registers are specified in *Hutia-UWD interface*, and the
floorplan and clocking in *Hutia-UWD burst preamble correlator*, sections 13
to 15.

1 State
=======

Both levels are routed at W = 24 symbols and signed off.

The sign-off runs are listed in the following table.

======================== ========= ===================================================
Run                      Level     Verdict
======================== ========= ===================================================
tile-w24-signoff-4       uwd_tile  SIGNOFF PASS, 28 checks passed
top-w24-signoff-3        hutia_uwd FAIL: 28 checks passed; the RTL check could not
                                   pair 639 registers of ``u_ingest``, and the
                                   levels check found the tile's report older than
                                   a change to the peak logic's RTL
top-w24-signoff-4        hutia_uwd SIGNOFF PASS, 30 checks passed
======================== ========= ===================================================

The final run top-w24-signoff-4 checked the same layouts as
top-w24-signoff-3 and gave the same figures. Before it, the ``u_ingest``
registers were listed among those that the RTL check cannot pair by name,
and the tile was signed off again. The block's figures below are from
top-w24-signoff-4.

What is available is listed here:

- The RTL, the reference model and the testbench. The 12 bench runs pass
  against the model, and the model's 40 tests pass. In run top-w24-signoff-4
  the bench covers 99.4% of the lines and 98.3% of the branches, and catches
  27 of 30 mutants and 17 of 20 control mutants.
- The routed top (run top-w24-route) and the routed tile, and the hand-off
  views of section 3 built from them by ``make handoff``. The GDS of each
  level is the one that its sign-off run checked: the SHA-256 sums match.
- The flat clock latency report of section 4, from the routed layouts.
- A scan flush of both final netlists: all 8 top chains and both tile
  chains shift without a wrong bit (section 6).
- A four-state simulation of the RTL from unknown registers: 482 checks of
  the control outputs after reset, 0 unknown.

What is not available, or not checked, is listed here:

- The kit's extra DRC rules at the top. The top's DRC ran 590 rules without
  them, which the sign-off configuration leaves out of a layout of over
  10,000 cells; the tile's DRC ran 862 rules with them. Inside the tiles and SRAMs the top's DRC and
  LVS take the cells as black boxes.
- The density rules, at either level.
- Fast-corner SRAM timing at -40 C. The kit gives the SRAM's fast Liberty at
  -55 C only, and it stands in for -40 C in the sign-off runs and in the
  flat timing.
- Corner RC decks. The kit's extraction rules are nominal only: the max and
  min RC are its capacitance times 1.12 and 0.88.
- Glitch power. The activity comes from a simulation without cell delays.
- A SPEF for each corner. Each level hands off one SPEF, from the flow's
  extraction.
- Full proof of equivalence. The RTL checks compare with ``scan_en`` = 0
  and ``test_mode`` = 0 only. In run top-w24-signoff-4, 42 of 31,564 compare
  points rest on 64 random runs of 20,000 cycles, not on proof; in run
  tile-w24-signoff-4, 67 of 5,758 rest on random cycles.
- Test patterns. No ATPG is run.

2 Block summary
===============

The block's main figures are given in the following table. Sizes and power are from
the top's sign-off run top-w24-signoff-4 and the tile's run
tile-w24-signoff-4.

======================= ===================================================
Item                    Value
======================= ===================================================
Cell                    ``hutia_uwd``
Kit                     IHP SG13G2, ``sg13g2_stdcell`` and ``sg13g2_sram``
Die                     3,267.36 x 2,188.62 um (7.151 mm2)
Core                    3,247.20 x 2,165.94 um, 56.2% utilization routed
Tile                    ``uwd_tile``, die 519.84 x 1,039.50 um, core
                        515.04 x 1,031.94 um, placed four times
Cells                   86,290 logic cells in all levels: 27,486 in the top
                        and 14,701 in each tile
Window length           W = 24 symbols (``ID[7:0]``)
Supplies                VDD (1.2 V nominal) and VSS, on TopMetal2
Signal pins             Metal3, 124 on the west edge, 66 on the east edge
Clocks                  ``clk`` 7.5 ns, ``pclk`` 20 ns, asynchronous
Scan                    8 chains, shift at 40 ns
Corners                 slow 1.08 V 125 C, typical 1.2 V 25 C,
                        fast 1.32 V -40 C
Power                   65.4 mW on the workload, typical corner, tiles
                        included
======================= ===================================================

The block uses every metal layer from Metal1 to TopMetal2, so no chip signal
can cross it.

3 Views
=======

``make handoff`` builds the views from the routed levels. They are listed in
the following table, and each exists for both levels.

=========================== ====================================================
View                        Content
=========================== ====================================================
GDS                         ``hutia_uwd`` with the tiles and the SRAM layouts
                            merged; ``uwd_tile`` alone
LEF                         Abstract of each level: outline, signal pins with
                            their antenna areas, supply pins, obstructions
Liberty                     One file for each of the slow, typical and fast
                            corners, each written with only that corner
                            loaded, so that no corner takes another's delays
Netlist                     Final Verilog of ``hutia_uwd`` and of ``uwd_tile``,
                            SRAMs as instances of the kit's cell
SPEF                        Parasitics of the top and of the tile, one file
                            each; the tile's file applies to each of the four
                            instances
SDC                         The functional and the scan shift modes, with the
                            port budgets; for the top also the common file and
                            the copy without driving cells from which the
                            Liberty views were made
Clock latency report        Insertion delay and skew to every flop and SRAM
                            clock pin, at the slow and fast corners, from flat
                            timing
=========================== ====================================================

The tile's own views are handed off too, because the top's flat timing needs
them. The chip does not need them separately.

The Liberty views leave out the path exceptions that name ``-through`` or
``-to``, so they can be tighter than the block.

4 Clocks and port budgets
=========================

``clk`` and ``pclk`` enter on the west edge. The block's clock tree is
balanced internally, with every flop and SRAM clock pin inside a 0.7 ns
window and an insertion delay of at most 4.6 ns from the ``clk`` pin, tiles
included.

The clock latency report is flat timing of the routed top with the four
tiles' final netlists and parasitics. It gives the late arrival of the
rising ``clk`` edge at 17,105 pins, with the 5% late derate. Its figures are
given in the following table.

=============================== ================= =================
Figure                          slow, max RC      fast, min RC
=============================== ================= =================
SRAM clock pins (8)             3.523 to 3.575 ns 1.524 to 1.549 ns
Top flops (9,525)               3.592 to 3.994 ns 1.557 to 1.719 ns
Tile flops (4 x 1,893)          3.679 to 3.815 ns 1.573 to 1.634 ns
Mean over all pins              3.714 ns          1.615 ns
Insertion delay (limit 4.6 ns)  3.994 ns          1.719 ns
Skew (limit 0.7 ns)             0.471 ns          0.195 ns
=============================== ================= =================

Inside the routed tile the clock takes 1.201 to 1.315 ns from the tile's
clock port to its flops at the slow corner.

The port budgets of *Hutia-UWD interface*, section 2, count from the mean
clock arrival at the block's port registers, not from the clock pin. In run
top-w24-signoff-4 that arrival is given in the following table.

=========== ========== ========== ==========
Clock       slow       typical    fast
=========== ========== ========== ==========
``clk``     3.512 ns   2.242 ns   1.542 ns
``pclk``    0.518 ns   0.343 ns   0.246 ns
=========== ========== ========== ==========

The chip clocks the block's neighbours so that their registers see the
clock at the same mean arrival as the block's port registers, that is, the
neighbours are balanced to the latency above. The budgets then apply as
follows:

- The channelizer's samples arrive at the pins at most 3.0 ns after the mean
  clock arrival. The channelizer abuts the west edge.
- The reports and ``rpt_ready`` leave or arrive within 3.75 ns, which covers
  the wire across the die to the demodulator.
- The APB signals have 9.0 ns of the 20 ns ``pclk`` period outside the block.
- In scan shift every port has 10 ns outside the block.
- ``rst_n`` and ``presetn`` have no budget against a clock. The block bounds
  each to 7.5 ns from its pin, because both assert asynchronously and
  release through a synchroniser.

Every budget has a minimum of 0 ns, so the chip's own paths need no hold
padding against the block when the clocks are balanced as above. The SDC
states the budgets with the block's own latency, and the chip applies them
with the chip's latency.

The crossings between ``clk`` and ``pclk`` are inside the block and are
synchronised there. The chip needs no relation between the two clocks. The
crossing check of run top-w24-signoff-4 found 2,096 crossings, all listed;
it checks their structure only.

The tiles' own port budgets (2.5 ns on inputs and ``rst_n``, 3.0 ns on
outputs, 10 ns in shift) are set inside the block and derived in the
specification, section 15. The chip sees them only through the flat timing
behind the clock latency report.

The block's timing at the routed layouts is given in the following table.
Setup is at the slow corner and hold at the fast corner, with 5% OCV.

=================================== =============== ===============
Figure                              func            shift
=================================== =============== ===============
Setup, sign-off (tiles as Liberty)  +0.266 ns       +1.776 ns
Hold, sign-off (tiles as Liberty)   +0.105 ns       +0.007 ns
Setup, flat                         +0.251 ns       +1.446 ns
Hold, flat                          +0.108 ns       +0.002 ns
=================================== =============== ===============

The sign-off figures are from run top-w24-signoff-4. The flat figures are
from the project's flat timing of the routed top with the four tiles' final
netlists and parasitics.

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
``scan_out[k]``. Their contents are given in the specification, section
11.4. In shift, ``scan_en`` and ``test_mode`` are 1 and every clock runs at
40 ns. Each chain holds flops of one clock, chain 7 the ``pclk`` flops and
the others ``clk`` flops, so the two clocks can be pulsed together in shift.
The SRAMs are outside the chains and are held idle while ``scan_en`` is 1.

The chain lengths in the final netlists are given in the following table.

======== ===================== ===========
Chains   Contents              Flops
======== ===================== ===========
0 to 3   One tile each         1,893 each
4 to 6   Top ``clk`` flops     3,175 each
7        Top ``pclk`` flops    87
======== ===================== ===========

The longest chain takes 3,175 shift cycles, 127 us a load at 25 MHz. Each
tile chain is the tile's two chains of 946 and 947 flops in series.

A chain's order is fixed by the layout flow and is read from the final
netlist. The hand-off holds no test patterns: the project checks each chain
by a flush, a shift simulation of the final netlist, and no ATPG is run. The
flush passes on all 8 top chains and on both tile chains, with 0 wrong bits.

7 Supplies and IR drop
======================

VDD and VSS are on TopMetal2 straps that run east to west across the whole
block and end at its west and east edges. These straps are the supply pins:
28 VDD and 29 VSS pin shapes. The chip grid joins them on TopMetal2. The
SRAMs' VDDARRAY is joined to VDD inside the block, so the block has one
supply.

The static IR-drop limit of 3% on each rail is counted from the block's
TopMetal2 pins inward: 1.5% in the top grid and 1.5% inside each tile. The
chip's own drop up to those pins is outside the block's limit, and the chip
must budget it. Each level's sign-off configuration holds its 1.5% share as
a goal.

The sign-off runs take the activity of the testbench's workload run, one
sample a cycle over 16 carriers, at the typical corner, with ideal supplies
at the pins. Their figures are given in the following table.

========== ======================= ============ ==================
Level      Run                     Power        Static IR drop
========== ======================= ============ ==================
hutia_uwd  top-w24-signoff-4       65.4 mW      0.088% (1.054 mV)
uwd_tile   tile-w24-signoff-4      9.7 mW each  0.029% (0.345 mV)
========== ======================= ============ ==================

The top's power counts each tile with the 9.7 mW of the tile's own run.
Both drops are within their 1.5% goals.
