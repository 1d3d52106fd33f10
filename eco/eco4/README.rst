=====================================================
ECO eco4: revision 0x07, read data kept through rst_n
=====================================================

Revision 0x07 gives the read data register of ``uwd_cfg`` (``xfer_rdata``)
no reset and reads ``ID[15:8]`` = 0x07 (*Hutia-UWD burst preamble
correlator*, section 23). Revision 0x03's patched copy,
``build/hutia_uwd_eco3/src/``, stays as it is; revision 0x07 is held in
patches against it, applied to a copy.

Files
=====

========================== ====================================================
File                       What it holds
========================== ====================================================
``rtl.patch``              The RTL of revision 0x07 against revision 0x03:
                           ``xfer_rdata`` without reset and ``ID`` in
                           ``uwd_cfg``
``model.patch``            The model's ``ID`` revision, with its tests
``cases.patch``            The case generator's ``--revision 4``
``bench.patch``            The locked bench's version, and nothing else
``floor_bench.patch``      The version in the floor bench of revision 0x03's
                           copy, the configuration's extra bench
``design.json``            The design of revision 0x07: the patched copy's RTL,
                           bench, model and cases
``uwd_eco4_terms.sv``      The ``ID`` terms on the nets of release 1.5's top,
                           for the metal-only stage
``uwd_eco4_terms.sdc``     The clock of the terms' own synthesis
========================== ====================================================

The make targets are in ``eco/eco4.mk``, the stage's in
``flow/hutia_uwd_eco4.mk`` and its own checks in ``flow/eco4.mk``. The
sign-off configurations are ``signoff/hutia_uwd_eco4.toml``
(``hutia_uwd-eco4``) and ``signoff/uwd_tile_eco4.toml`` (``uwd_tile-eco4``,
the tile with spares in revision 0x07's bench, ``designs/uwd_tile_eco4.json``).

Steps
=====

1. ``make eco4-sources`` makes revision 0x03's copy if needed
   (``make eco3-sources``), copies its ``rtl/``, ``model/`` and ``tb/`` to
   ``build/hutia_uwd_eco4/src/``, and applies the five patches with no fuzz
   and no offset. It then writes every case of the generator at
   ``--revision 4`` into ``build/hutia_uwd_eco4/cases/``, and copies queue7's
   files there. ``make eco4-sources-bad`` shows that the patch step fails on
   a patch with a changed context line and on one that would apply at an
   offset.
2. ``make eco4-model`` runs the patched model's tests.
3. ``make eco4-function`` runs the configuration's lock, design and bench
   checks: 12 runs of the locked bench with the patch, the reset run among
   them.
4. ``make eco4-survivor`` holds ``uwd_peak`` and ``uwd_context`` equal to
   revision 0x03's and runs the proof that answers the survivor of both
   revisions' default mutant draw (``formal-eco3``).
5. ``make hutia_uwd_eco4-final`` synthesises the revision with the frozen
   script, runs the stage ``eco4`` on release 1.5's routed top and the
   flow's report and GDS steps.
