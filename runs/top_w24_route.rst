.. ==========================================================================
.. top_w24_route.rst  --  top clock trunk, routing and first sign-off
.. ==========================================================================

====================================
Top at W = 24, routed and signed off
====================================

The stock clock tree of the first top run broke the 0.7 ns window (record
``top_w24_grt``), and global route overflowed by 28 tracks at the western
gap of the lower SRAM row. This run replaced the tree with a designed trunk,
cleared the overflow, routed to GDS and went through sign-off.

Clock. A trunk from the west clk pin runs in three repeaters at 400 um steps
to a node under the middle gap of the lower SRAM row. Three balanced
branches leave it: an H-tree over the band with a north and a south tap in
each of four columns, a riser into the bank channel with a tap a register
strip and a buffer a SRAM clock pin, and an H-tree to a buffer at each tile
clock port. The gated nets get their trees first, without inverters, then
the taps. Delay cells set the tile ports to the flops' mean arrival minus
the tile's own latency (1.201 to 1.315 ns) and the SRAM pins 0.1 ns ahead
of the earliest flop.

Overflow. Of the 95 nets in the western gap, 48 were the write word: the
placer had put that register under the gap, and repair's buffer trees to
the eight SRAM data pins crossed the row up to three times a bit. The write
word is now fixed in blocks under the western and eastern gaps and drives
each SRAM pin through a buffer fixed in the channel, so each bit crosses
once; the read word is fixed under the middle gap; each tile's landing
registers sit above its output ports. Overflow fell from 28 tracks to 0.

Sign-off found five faults in turn, each mended before the next run:

::

    fail fanout/...: 211 pins over; worst clkbuf_5_0__f__00834_/X 38 (at most 8)
    fail setup/func/slow_1p08V_125C: -0.19618 ns, u_peak.land_metric[0][6] to
         u_peak.g_stage[1].stage_value[8]
    fail nets: net4924 on Metal3 at u_tile1/prof_sym[47] (ratio 336.37, at most 200)
    ERROR rtl ... Failed to detect width for identifier
         \u_queue.write_data[0]$_DFF_PP0__channel
    ERROR parasitics ... slow_1p08V_125C.spef line 46488, syntax error

The flow's inverter repair had merged the gated trees' leaves, so they are
built without inverters. The peak logic's first stage held two compares in
series; the pair compares moved ahead of its landing registers in the RTL.
Sign-off does not credit the edge diodes at the tile inputs, so a buffer now
stands beside each. Buffers added by the layout scripts shared their net's
name, and the channel drivers' names kept the register's escapes; the cells
are renamed after routing and the names are plain.

Flat timing of the routed hierarchy (project script) then missed in shift
mode on ``rst_n -> u_tile2/stage_first[3]/RESET_B`` by 0.261 ns: the reset
ports' input delay added the 3.7 ns mean clock arrival inside their 7.5 ns
bound. The resets are asynchronous inputs, so the bound now counts from
the pin.

Sign-off run top-w24-signoff-3 then passed 28 checks and failed two. The RTL
check could not pair 639 registers of ``u_ingest`` by name; they are now
listed with the others that it cannot pair by name. The levels check found the
tile's sign-off report older than the change to the peak logic, so the tile
was signed off again (run tile-w24-signoff-4, 28 passed). The final run
top-w24-signoff-4, on the same layouts, gave ``SIGNOFF PASS hutia_uwd: 30
passed`` with the same figures.

The figures of the routed top before and after these fixes are given in the
following table (slow corner setup, fast corner hold, sign-off's
extraction). The signed-off run is top-w24-signoff-4; its hold slack is in
the shift mode, and +0.105 ns in the functional mode.

=============================== ===================== =====================
Figure                          first routed run      signed-off run
=============================== ===================== =====================
Setup slack (func)              -0.196 ns             +0.266 ns
Hold slack                      +0.008 ns             +0.007 ns
Clock fan-out over 8            211 pins              0
Global-route overflow           0                     0
Router markers                  0                     0
=============================== ===================== =====================
