==============================================
ECO eco1: revision 0x02, the energy floor
==============================================

Revision 0x02 adds the per-profile energy floor (specification, section
19) to release 1.2 without changing release 1.2's RTL, scripts or layout
stages. Its function is held in patches, and its layout is made by one
scripted stage on release 1.2's routed top, which make rebuilds first.

Files
=====

============================ ==================================================
File                         What it holds
============================ ==================================================
``rtl.patch``                The RTL of revision 0x02 against release 1.2
``model.patch``              The model's floor, rule and ``ID``, with tests
``cases.patch``              The case generator's floor cases and its
                             ``--revision`` option
``bench.patch``              The locked bench's version and undefined-address
                             list, and nothing else
``design.json``              The design of revision 0x02: the patched copy's
                             RTL, bench, model and cases
``hutia_uwd_floor_tb.sv``    Accesses to ``PROFp_FLOOR`` during and in the
                             first cycle after each reset
``uwd_eco1_terms.sv``        The ECO's new cells, written against the nets of
                             release 1.2's routed top
``uwd_eco1_terms.sdc``       Its clock, for its synthesis alone
============================ ==================================================

The layout stage is ``flow/hutia_uwd_eco1/eco.tcl``; its make targets are
in ``flow/hutia_uwd_eco1.mk`` and ``eco/eco1.mk``, and its sign-off
configuration is ``signoff/hutia_uwd_eco1.toml`` (name ``hutia_uwd-eco1``).

Steps
=====

1. ``make eco1-sources`` copies ``rtl/``, ``model/`` and ``tb/`` to
   ``build/hutia_uwd_eco1/src/`` and applies the four patches, with no fuzz
   and no offset.
2. ``make hutia_uwd_eco1-synth`` synthesizes the patched RTL with the top's
   frozen script: the configuration's ``files.synth``, against which the
   sign-off command's ``equiv`` check proves the ECO's netlist, register by
   register. Its ``rtl`` check proves it against the patched RTL.
3. ``make hutia_uwd_eco1-terms`` synthesizes ``uwd_eco1_terms.sv`` alone:
   180 registers, 9 clock gates and the terms that revision 0x02 adds to
   release 1.2's logic (465 cells), listed for the stage by
   ``flow/hutia_uwd_eco1/terms_cells.py``.
4. ``make hutia_uwd_eco1-eco`` runs the stage on release 1.2's
   ``6_final.odb``; ``make hutia_uwd_eco1-final`` writes the final DEF, GDS,
   netlist and SPEF in ``build/hutia_uwd_eco1/results/``.
5. ``make signoff-hutia_uwd_eco1`` and ``make own-checks-eco1`` judge it.

What the stage adds and where
=============================

The terms go behind existing nets; no existing cell is removed, moved or
resized, and none is left without a load (the stage stops on either):

- ``u_cfg``: the read leg of ``PROFp_FLOOR`` and the two ``ID`` bits, ORed
  and ANDed into the D inputs of ``xfer_rdata[19:0]``.
- ``u_apb``: the decode's word-7 term, ANDed behind the NAND4 that excludes
  word 7 of each profile.
- ``u_peak``: E >= floor, ANDed into the D input of ``detect_3``.
- New registers: ``PROFp_FLOOR`` (4 x 20), the block floor (20), the slot
  floors (2 x 20) and the stage floors (2 x 20), each group behind a clock
  gate of its own, whose enable is the enable net of the unit's existing
  gate for the same event, or the write decode for ``PROFp_FLOOR``.

The stage's report (``build/hutia_uwd_eco1/reports/eco_report.txt``) lists
the cells with a new input, the free room in each unit, the tap and arrival
of each new gate, the reset and ``scan_en`` sub-trees, the chain links that
take the new flops, the clock nets held and the nets rerouted. The record
of the release is *Release 1.3 of Hutia-UWD*.
