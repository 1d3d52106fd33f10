.. ==========================================================================
.. power_cells.rst  --  where the top's power and cells go, release 1.0
.. ==========================================================================

=================================================
Power and cells of the top at release 1.0
=================================================

This record splits the top's power on the workload, 65.90 mW, and its
44,857 placed cells without fill by unit, by class and by kind of power,
and gives the causes of its 8,037 repair buffers and 3,125 clock-tree
cells. It measures the released design and changes nothing in it.

Every figure below comes from run power-breakdown-1: ``make
power-breakdown``'s command, run on the release 1.0 databases (commit
d50a6f8, run clean-signoff-2, then release-1.0; fresh clone). The power
figures are those of the sign-off command's power analysis in run
clean-signoff-2. The excerpt is ``runs/excerpts/power_breakdown.txt``.

1 Method
========

Inputs, all from the build folder of that clone, read and not written:

- the routed DEFs of both levels (``6_final.def``), with the synthesized
  netlists and flow constraints for the cell classes;
- the sign-off power analysis of each level: the power of every instance
  (internal, switching, leakage), at the typical corner (1.20 V, 25 C),
  on the workload's activity (bench run ``test=workload``);
- the analysis totals of each level's sign-off report;
- the workload's pin activity, and the flow logs of placement, clock tree,
  global route and detailed route.

Cells are classed by the rules of the cell classes report
(``make cell-classes``). Its class "logic from synthesis" is split here into
registers, clock gates and logic.

A cell is given the unit of the RTL instance in ``hutia_uwd`` as follows:

- Named cells. Synthesis keeps the RTL hierarchy in the names of
  registers, clock gates, SRAMs and some gates: a cell named ``u_NAME.*``
  belongs to ``u_NAME``.
- Unnamed gates and tie cells. A gate takes the unit that owns most of the
  pins it drives, seen through flow-inserted buffers; gates are resolved
  outward from the named cells, nearest first. 38 gates drive pins of more
  than one unit and take the majority.
- Flow-inserted buffers (clock tree, repair, hold, scan enable tree, hook
  buffers). A buffer takes the unit of the pins at the end of its buffer
  tree when they all belong to one unit. A tree that reaches more than one
  unit is counted in the row "shared".
- Antenna diodes. A diode takes the unit of the other pins on its net.
- Output ports count for the unit that drives them: ``rpt_*`` the report,
  ``apb_*`` the APB, ``scan_out`` the test ports.

The tiles are macros at the top. The top's power table gives them 0 W, and
the analysis adds each tile's own sign-off power, 9.716 mW, once for each
of the four placements. That power comes from the tile's analysis on the
activity of ``u_tile0`` in the top's workload; ``u_tile1`` to ``u_tile3``
have no analysis of their own.

The register clock-pin share comes from a second openroad run of the same
analysis (the same libraries, layout, parasitics and activity) in which
every register pin but CLK is held still, with its duty kept. A register's
internal power in that run is what its clock pin costs; the rest is the
data's share. The run reproduced each register's analysed internal power.

2 Reconciliation
================

============================================= ============ ============
Sum                                           Rows         Analysis
============================================= ============ ============
One tile, its instances                       9.7165 mW    9.7165 mW
Top, its instances (tiles at 0 W)             27.0326 mW   n/a
Top with 4 x 9.7165 mW of tiles               65.8985 mW   65.8985 mW
Top's internal, its instances                 20.6086 mW   20.6086 mW
Top's switching, its instances                6.4075 mW    6.4075 mW
Top's leakage, its instances                  0.0165 mW    0.0165 mW
Placed cells without fill                     44,857       44,857
============================================= ============ ============

The residue is 0.0000 mW in every row. The report's internal, switching
and leakage figures cover the top's own instances only, not the tiles.
Fill cells (190,194) carry 0 W; the 12 macros (8 SRAMs, 4 tiles) are not
placed cells.

3 By unit
=========

Power is the top's cells of the unit; a tile row adds the tile's 9.716 mW.
"Flow" counts the unit's flow-inserted cells (clock, repair, hold, scan,
hook, antenna, tie).

================ ======================== ====== ===== ========= ======
Unit             Function                 Cells  Flow  Power     Share
================ ======================== ====== ===== ========= ======
``u_tile0``      tile, phase 0            254    253   9.814 mW  14.9%
``u_tile1``      tile, phase 1            233    233   9.791 mW  14.9%
``u_tile2``      tile, phase 2            247    247   9.786 mW  14.8%
``u_tile3``      tile, phase 3            312    312   9.795 mW  14.9%
``u_ingest``     ingest                   5,336  1,653 4.459 mW  6.8%
``u_queue``      write queue              3,117  1,120 1.941 mW  2.9%
``u_ring``       ring and 8 SRAMs         4,945  3,755 5.097 mW  7.7%
``u_sched``      scheduler                5,952  1,322 2.638 mW  4.0%
``u_context``    feeder: block context    735    99    0.441 mW  0.7%
``u_peak``       peak                     10,643 3,953 4.728 mW  7.2%
``u_cordic``     CORDIC                   6,580  1,104 0.272 mW  0.4%
``u_report``     report                   1,560  607   0.192 mW  0.3%
``u_apb``        APB                      430    149   0.231 mW  0.4%
``u_cfg``        configuration registers  2,874  635   2.807 mW  4.3%
``u_clk_reset``  clk reset synchronizer   3      1     0.012 mW  0.0%
``u_pclk_reset`` pclk reset synchronizer  3      1     0.004 mW  0.0%
test ports       ``scan_out`` drivers     16     16    0.002 mW  0.0%
shared           buffer trees over units  1,612  1,612 3.841 mW  5.8%
no unit          trunk taps that drive    5      5     0.048 mW  0.1%
                 no pin
Total                                     44,857       65.899 mW 100%
================ ======================== ====== ===== ========= ======

- The four tiles take 39.186 mW (59.5%), of which 38.866 mW is the tiles'
  own analysis and 0.320 mW the top's 1,046 cells at their pins (tile
  input buffers, edge diodes, tile clock port cells, repair buffers).
- ``u_ring``'s row holds the 8 SRAMs: 1.627 mW.
- Peak and CORDIC together: 17,223 cells, 5.000 mW. APB, configuration and
  the pclk reset synchronizer together: 3,307 cells, 3.043 mW.
- The shared row is the trunk and tap trees of the clock (281 cells), the
  branches of the reset and scan enable trees (1,086 repair buffers, 242
  scan enable cells) and 3 hold cells.
- The reset synchronizer's test bypass multiplexer (``_19753_``, which
  drives the 7,951 reset pins of ``clk``) has no RTL name, so it counts
  under ``u_peak``, which owns most of its pins.
- Five tap buffers of the trunk (``clk_band_c3_s``,
  ``clk_channel_c0_lower``, ``clk_channel_c0_upper``, ``clk_channel_c3_lower``,
  ``clk_channel_c3_upper``) drive no pin: their columns have no register
  on that side.

The excerpt gives each unit's cells by class.

4 By class
==========

Top, its own instances (the tiles' power is in the second table):

============================== ======= ========= ========= ======== ========= ======
Class                          Cells   Internal  Switching Leakage  Total     Share
============================== ======= ========= ========= ======== ========= ======
Registers                      9,612   10.979 mW 0.504 mW  0.007 mW 11.490 mW 42.5%
Clock gates                    182     0.388 mW  0.016 mW  0.000 mW 0.405 mW  1.5%
Logic                          17,493  0.207 mW  0.588 mW  0.002 mW 0.797 mW  2.9%
Logic rebuilt by setup repair  493     0.009 mW  0.029 mW  0.000 mW 0.037 mW  0.1%
Clock tree                     3,125   6.970 mW  3.881 mW  0.004 mW 10.855 mW 40.2%
Repair buffers                 8,037   0.296 mW  1.226 mW  0.001 mW 1.523 mW  5.6%
Hold cells                     1,747   0.087 mW  0.040 mW  0.000 mW 0.127 mW  0.5%
Scan enable tree               980     0.000 mW  0.000 mW  0.000 mW 0.000 mW  0.0%
Hook buffers                   444     0.052 mW  0.119 mW  0.000 mW 0.171 mW  0.6%
Antenna diodes                 837     0.000 mW  0.000 mW  0.000 mW 0.000 mW  0.0%
Tie cells                      1,907   0.000 mW  0.000 mW  0.000 mW 0.000 mW  0.0%
SRAMs (macros)                 8       1.620 mW  0.005 mW  0.002 mW 1.627 mW  6.0%
Total                          44,857  20.609 mW 6.407 mW  0.016 mW 27.033 mW 100%
============================== ======= ========= ========= ======== ========= ======

One tile (its own analysis); the top counts it four times, 38.866 mW and
66,016 placed cells:

============================== ======= ========= ========= ======== ======== ======
Class                          Cells   Internal  Switching Leakage  Total    Share
============================== ======= ========= ========= ======== ======== ======
Registers                      1,893   4.857 mW  0.662 mW  0.001 mW 5.521 mW 56.8%
Clock gates                    12      0.030 mW  0.007 mW  0.000 mW 0.038 mW 0.4%
Logic                          12,445  0.918 mW  1.337 mW  0.002 mW 2.257 mW 23.2%
Logic rebuilt by setup repair  373     0.025 mW  0.038 mW  0.000 mW 0.063 mW 0.6%
Clock tree                     361     0.798 mW  0.847 mW  0.000 mW 1.645 mW 16.9%
Repair buffers                 818     0.036 mW  0.153 mW  0.000 mW 0.188 mW 1.9%
Hold cells                     39      0.003 mW  0.002 mW  0.000 mW 0.005 mW 0.1%
Scan enable tree, antenna, tie 563     0.000 mW  0.000 mW  0.000 mW 0.000 mW 0.0%
Total                          16,504  6.667 mW  3.046 mW  0.003 mW 9.716 mW 100%
============================== ======= ========= ========= ======== ======== ======

The scan enable tree, the antenna diodes and the tie cells draw no power on
the workload: scan enable and test mode stay at 0. The switching power of
a clock net is booked to the clock-tree cell that drives it, and so holds
the clock pins of the registers and SRAMs on that net.

5 By kind of power, and the clock network
=========================================

=================== ========= ========= ======== =========
Part                Internal  Switching Leakage  Total
=================== ========= ========= ======== =========
Top's instances     20.609 mW 6.407 mW  0.016 mW 27.033 mW
4 tiles             26.668 mW 12.184 mW 0.014 mW 38.866 mW
Total               47.277 mW 18.592 mW 0.030 mW 65.899 mW
=================== ========= ========= ======== =========

Leakage is 0.05% of the total at the typical corner.

The clock network:

=========================== =============== ======= ==========
Part                        Level           Cells   Power
=========================== =============== ======= ==========
Clock tree                  top             3,125   10.855 mW
Clock gates                 top             182     0.405 mW
Register clock pins         top             9,612   6.979 mW
Clock tree                  4 tiles         1,444   6.581 mW
Clock gates                 4 tiles         48      0.151 mW
Register clock pins         4 tiles         7,572   9.862 mW
SRAM clock pins             top             8       not separated
Clock network               both                    34.833 mW
=========================== =============== ======= ==========

- The clock network takes 34.833 mW, 52.9% of 65.899 mW.
- The registers' data takes 4.001 mW at the top (of 10.979 mW internal)
  and 9.566 mW in the four tiles (of 19.428 mW internal).
- The SRAM's Liberty books its read and write energy on its clock arcs
  under ``A_MEN``. The clock pin alone is not a separate entry, so the 8
  SRAMs' 1.627 mW is not split.

Registers of the top by clock gating (power in mW; "quiet": Q toggles in
under 1% of the workload's clk cycles):

============= ========= ====== ======= ======= ======= ===== ==========
Unit          Registers Power  Ungated Ungated Quiet   Quiet Quiet,
                                       power   ungated power clock pins
============= ========= ====== ======= ======= ======= ===== ==========
``u_ingest``  1,332     2.774  87      0.526   34      0.196 0.195
``u_peak``    2,575     2.560  106     0.595   102     0.576 0.575
``u_cfg``     719       2.041  359     2.040   354     2.010 2.009
``u_sched``   1,108     1.459  250     1.339   209     1.132 1.128
``u_queue``   911       1.097  74      0.418   62      0.353 0.351
``u_ring``    603       0.789  27      0.169   7       0.033 0.031
``u_context`` 163       0.393  73      0.382   43      0.216 0.215
``u_apb``     85        0.183  85      0.183   85      0.183 0.183
``u_cordic``  1,588     0.105  15      0.086   15      0.086 0.086
``u_report``  524       0.072  12      0.069   12      0.069 0.069
resets        4         0.016  4       0.016   4       0.016 0.016
Total         9,612     11.490 1,092   5.824   927     4.870 4.857
============= ========= ====== ======= ======= ======= ===== ==========

- 8,520 of the top's 9,612 registers sit behind its 182 clock gates and
  take 5.666 mW. The 1,092 ungated registers take 5.824 mW.
- 927 ungated registers hold their output in over 99% of cycles; their
  clock pins cost 4.857 mW. 354 of them are in ``u_cfg`` (event counters
  and status words), 209 in ``u_sched``.
- In each tile, 1,877 of 1,893 registers sit behind its 12 gates, and
  1,388 of them toggle in 10% or more of the cycles (4.887 mW of the
  tile's 5.521 mW of registers).

6 Repair buffers (8,037)
========================

By the repair that made them (the name that the resizer gives):

=============== ====================================== ====== ========
Name            Repair                                 Cells  Power
=============== ====================================== ====== ========
``rebuffer*``   setup repair (``repair_timing``)       3,025  0.509 mW
``load_slew*``  slew limit (``repair_design``)         2,471  0.603 mW
``fanout*``     fan-out limit (``repair_design``)      2,352  0.374 mW
``max_cap*``    capacitance limit (``repair_design``)  6      0.007 mW
``input*``      input port buffers                     76     0.028 mW
``output*``     output port buffers                    107    0.002 mW
=============== ====================================== ====== ========

Masters: ``sg13g2_buf_1`` 4,652, ``sg13g2_inv_1`` 1,334, ``sg13g2_buf_2``
1,235, ``sg13g2_inv_2`` 320, ``sg13g2_buf_4`` 155, ``sg13g2_inv_4`` 123,
``sg13g2_buf_8`` 119, ``sg13g2_inv_8`` 45, ``sg13g2_buf_16`` 32,
``sg13g2_inv_16`` 2, and 20 delay cells that hold repair made of them.

The flow's logs give the causes by stage (cell counts from the cell
classes report of run clean-signoff-2):

- Placement, ``repair_design``: 310 slew, 337 fan-out and 587 capacitance
  violations, 4,687 buffers in 2,173 nets, 764 cells resized. The limits
  are the library's, with a fan-out limit of 8 on every net (*Hutia-UWD
  burst preamble correlator*, section 14).
- Floorplan, ``repair_timing`` before the tree: 562 buffers in, 406 out.
  Its slack is not yet meaningful: the port budgets count from the mean
  clock arrival, and before the tree the worst end (``u_tile0/rst_n``)
  misses by 204.9 ns.
- Clock tree, ``repair_timing`` with a setup margin of 0.5 ns: 1,272 ends
  at a worst slack of -3.495 ns (``u_queue.write_symbol[23]``), 2,989
  buffers in, 2,200 out, 9,464 cells resized (4,005 up), 237 cones
  rebuilt. The tree builder reported the clk registers 2,369 ps apart,
  derates and both edges counted.
- Global route: 243 buffers against 512 capacitance violations that the
  log counts again at every later step, and 698 setup buffers for 23 ends.
- Detailed route: 12 setup buffers.

The DEF gives the nets. 3,222 repair buffers, 40% of them, sit on two
nets that do not switch on the workload:

- the clk reset, from the reset synchronizer's test bypass multiplexer to
  7,951 ``RESET_B`` pins: 1,973 buffers (``sg13g2_buf_1`` 1,304,
  ``sg13g2_buf_2`` 606, ``sg13g2_buf_8`` 41), 0.001 mW;
- ``scan_en``, to 4,943 ``SCE`` pins: 1,249 repair buffers on top of the
  scan stitch hook's tree, 0.000 mW.

The other 4,815 repair buffers stand in small trees: each SRAM's 64
read-data outputs get one ``sg13g2_buf_1`` each (512), and the largest
tree on a logic net holds 30. By unit, ``u_peak`` holds 1,656,
``u_ring`` 1,572, ``u_ingest`` 942, ``u_sched`` 726, ``u_queue`` 608 and the
shared trees 1,086. The repair buffers take 1.523 mW in all, 2.3% of the
total.

Hold cells (1,747, 0.127 mW) are ``sg13g2_buf_1`` 966, ``sg13g2_buf_2`` 44,
``sg13g2_buf_4`` 26 and delay cells 711; 814 of them are in ``u_peak``, and
323 pad the paths from the tiles' outputs to the landing registers. The
flow's hold margin is 0.1 ns at the fast corner.

7 Clock tree (3,125 cells)
==========================

======================================= ===== =============================== =========
Part                                    Cells Masters                         Power
======================================= ===== =============================== =========
Trunk, the clock hook's buffers         50    buf_8 28, buf_16 22             1.179 mW
Balancing delay cells                   111   buf_2 76, dlygate4sd3_1 35      0.499 mW
Tree builder, ``pclk``                  20    inv_8 12, inv_4 4, inv_16 3     0.096 mW
Tree builder, under the 11 taps         613   buf_8 177, buf_4 163, buf_1 75, 6.805 mW
                                              buf_16 67, others 131
Tree builder, behind the 182 gates      2,331 buf_16 2,328, buf_8 3           2.277 mW
======================================= ===== =============================== =========

How the tree is built (*Hutia-UWD burst preamble correlator*, section 14,
and the clock hooks of the top's flow): the trunk hook places the feed,
the band, channel and tile branches and a buffer for each SRAM clock pin,
and moves every register and gate to the tap of its column. The tree
builder then builds the 182 gated nets first, with no inverters, and the
11 taps and ``pclk`` next, each with a skew bound of 0.1 ns and clusters
of 8. The balance hook pads every tap up to the latest tap's mean
arrival, the tile clock ports to the flops' mean less the tile's latency,
and the SRAM pins to 0.1 ns ahead of the earliest flop.

Why the tree is deep and late (4_1_cts log):

- Two gated nets span the band. ``u_peak.u_land_gate`` clocks 314
  registers over 6,379 um of tree wire: 98 buffers, depth 18, 2,065 ps.
  ``u_queue.u_write_gate`` clocks 93 registers over 4,793 um: 57
  buffers, depth 13, 1,696 ps. The next deepest, of ``u_ring``'s bank
  gates, take 1,146 to 1,411 ps; 115 of the 182 gated trees take 300 to
  650 ps.
- Each tap tree balances the registers that it clocks directly against
  the latency behind its gates. The builder reports its taps reaching a
  gate 725 to 2,174 ps before their last register. The tap trees reach
  depth 10 to 23 and 1,146 to 2,391 ps; 229 of their 613 cells drive a
  single clock cell, links that add delay and no fan-out (1.797 mW).
- The balance hook then added 111 delay cells (0.499 mW): the flops' mean
  arrival is 3.809 ns, the earliest 3.722 ns, and the tile ports 2.551 ns
  (flow's estimate at the slow corner).
- The builder took ``sg13g2_buf_16`` for 2,328 of the 2,331 cells behind
  the gates; the flow gives it no buffer list.
- The builder widened the buffer distance to 151.2 um and could
  not keep it in the taps' trees (cells up to 174 um apart).

Sign-off's clock latency report of the same layouts (run clock-latency-5)
gives 4.182 ns of insertion delay and 0.479 ns of skew at the slow corner.

8 Three changes the figures point to
====================================

None of these is made. Each needs a new layout and a whole sign-off.

1. Clock gates for the quiet ungated registers of the top. 927 ungated
   registers hold their output in over 99% of the workload's cycles; their
   clock pins cost 4.857 mW (section 5; ``u_cfg`` 2.009 mW, ``u_sched``
   1.128 mW). Expected saving: about 4.7 mW (7% of 65.90 mW), taken as
   their clock-pin power less one gate for 16 registers at the present
   gates' mean of 2.2 uW each (about 58 gates, 0.13 mW). Enables held
   off keep their registers' data, so the function does not change. The
   RTL is frozen, so the gates need an RTL release (``uwd_clkgate`` in
   ``uwd_cfg``, ``uwd_sched`` and the others); synthesis could infer
   gates for the 490 of them that it mapped with an enable, but not for
   the 437 mapped without one. Risk to timing: each enable gets a clock-gating setup check
   at the slow corner (``u_cfg``'s counters take their events from units
   across the band), and more gated nets under the taps lengthen the tap
   trees unless change 2 comes with it.

2. No gated tree across the band. Split ``u_peak.u_land_gate`` into one
   gate for each tile's landing registers (about 79 each, above each
   tile), and ``u_queue.u_write_gate`` by region, so that the deepest
   gated tree falls from 2,065 ps to 1,411 ps, the next deepest.
   Expected saving: at most 340 cells and 2.30 mW, the tap trees' 229
   links (1.797 mW) and the 111 balancing cells (0.499 mW), which add
   delay only; and up to 0.65 ns less insertion delay (2,065 less 1,411
   ps). Only a new tree shows how much of that bound goes. Risk to timing: the SRAM clocks and
   the tile ports are set against the flops' mean and move with it; hold
   into the SRAMs has +0.093 ns at the fast corner (run clean-signoff-2)
   and the port budgets count from the mean arrival. The split is an RTL
   change (a gate is an instance of ``uwd_clkgate``) or a clone of each
   gate by a clock hook, which the equivalence check must then prove.

3. Planned fan-out trees for the clk reset and ``scan_en``. 3,222 repair
   buffers and the scan enable tree's 980 cells serve two static nets
   (section 6). A tree of fan-out 8 needs 1,138 buffers for 7,951 reset pins and
   710 for 4,947 scan enable pins. Expected saving: about 2,350 cells
   (5.2% of 44,857; 835 on the reset, 1,519 on ``scan_en``), counted as
   the present cells less those minimums; 0.001 mW, since neither net
   switches on the workload. Risk to timing: recovery and removal of the
   reset at the far registers (the tiles' ``rst_n`` has +0.927 ns of
   setup slack at the slow corner, run top-w24-signoff-5), the slew limit
   on long branches, and hold of ``SCE`` in scan shift mode (+0.094 ns at
   the fast corner).

9 What was not measured
=======================

- The tiles' power at their own placements. The analysis counts
  ``u_tile0``'s activity for all four; ``u_tile1`` to ``u_tile3`` have no
  analysis of their own.
- The SRAMs' clock-pin share: their Liberty gives no clock-only entry.
- Power at the slow or fast corner, and peak or idle power: the sign-off
  analysis is of the typical corner on the workload only.
- The cause of each of the 3,025 setup-repair buffers: the log gives the
  repair's first worst end and totals, not the path of each buffer.
- The savings of section 8 are estimates from these tables; none was
  laid out, timed or analysed.

10 Corrections
==============

Two counts of this record were wrong. The later counts on the same release
1.1 netlist and final DEF (run recovery-counts-1, ``make recovery-counts``,
excerpt ``runs/excerpts/recovery_counts.txt``) give:

- ``scan_en`` reaches 9,794 ``SCE`` pins (9,612 of registers, 182 of clock
  gates), not 4,943. Sections 6 and 8 counted only the pins that repair
  buffers drive; the scan stitch hook's tree drives the other 4,851. With
  the tiles' 4 ``scan_en`` pins and 8 logic pins the net has 9,806 sinks,
  and a fan-out-8 tree needs 1,404 buffers, not 710, so the saving of change
  3 is about 1,661 cells, not 2,350.
- Counted as clock cells that drive exactly one clock buffer or gate, the
  tap trees hold 303 single-fanout links, not 229; 229 is the count of
  those that drive a buffer.

The sections above stand as written when the record was made.
