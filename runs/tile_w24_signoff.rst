.. ==========================================================================
.. tile_w24_signoff.rst  --  sign-off of the tile at W = 24
.. ==========================================================================

==========================
Tile sign-off at W = 24
==========================

The tile at W = 24 was taken to GDS (placed slack +0.969 ns, 49.0% after
placement repair, 50.6% at global placement, 1,600 scripted registers, none
moved) and signed off three times.

The first whole run failed four checks:

::

    ERROR power  ... ERROR: Cannot add cell `\scan_en_tree_0_0' because a signal
                 with the same name was already created
    FAIL  parasitics  272 of 16561 loaded nets have no or partial parasitics:
                 scan_en_tree_0_0, scan_en_tree_0_1, ...
    OPEN  bench  run/test=reset: APB write of 0x014: no apb_pready after 64 access cycles
    ERROR gatesim  final/build: yosys exited with 1 (the same name clash)

The scan-enable buffers shared their names with their output nets. The stitch
script now names the nets apart. The APB slave now starts a transfer on
``apb_psel`` whenever it is idle.

The second run failed two checks:

::

    FAIL structure  unread_input: 1 unread inputs not listed: test_mode
    FAIL rtl        sync/rst_n: the design's JSON says "sync": true, but rst_n
                    resets registers only asynchronously

The tile's registers take the top's synchronised reset on their reset pins,
so its design file now says so. ``test_mode`` has no load in the tile, which
has no reset synchroniser to bypass, and is listed with that reason.

The third run (``--record``) gave ``SIGNOFF PASS uwd_tile: 28 passed``. Its
figures are in ``runs/signoff.csv``: setup slack +1.394 ns, hold slack
+0.057 ns, 9.72 mW on the workload, 14,724 synthesized cells, cell area
267,370 um2, static drop within the 1.5% share (goal passed). Excerpt:

::

    PASS  bench        15 of 15 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  equiv        5 of 5 items passed
    PASS  slack        42 of 42 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          9 of 9 items passed
    SIGNOFF PASS uwd_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record

The DRC ran without the density rules (``note: density was not checked``).

A fourth run (``tile-w24-signoff-4``, ``--record``) followed the RTL change in
the peak logic, which is part of the top's bench in which the tile is tested
where it stands; the tile's layout was unchanged. It gave ``SIGNOFF PASS
uwd_tile: 28 passed`` with the same figures, and the top's levels check then
accepted it.
