================================================
ECO eco3: revision 0x03, the floor's reject flag
================================================

Revision 0x03 adds ``STATUS[5]`` floor_reject to revision 0x02 and reads
``ID[15:8]`` = 0x03 (*Hutia-UWD burst preamble correlator*, section 21).
Revision 0x02's patched copy, ``build/hutia_uwd_eco1/src/``, stays as it
is; revision 0x03 is held in patches against it, applied to a copy.

Files
=====

========================== ====================================================
File                       What it holds
========================== ====================================================
``rtl.patch``              The RTL of revision 0x03 against revision 0x02:
                           ``reject_3`` and ``floor_reject`` in ``uwd_peak``,
                           ``STATUS[5]`` and ``ID`` in ``uwd_cfg``, their
                           connection in ``hutia_uwd``
``model.patch``            The model's ``STATUS[5]`` and ``ID`` revision, with
                           tests
``cases.patch``            The case generator's reject cases and its
                           ``--revision 3``
``bench.patch``            The locked bench's version and ``STATUS_MASK``, and
                           nothing else
``floor_bench.patch``      The version in a copy of revision 0x02's bench
                           ``eco/eco1/hutia_uwd_floor_tb.sv``, the
                           configuration's extra bench
``design.json``            The design of revision 0x03: the patched copy's RTL,
                           bench, model and cases
``hutia_uwd_reject_tb.sv`` The event at ``u_peak`` and ``STATUS[5]`` at
                           ``u_cfg``, checked in every cycle by assertion
``bad_held.patch``         A broken copy for that bench: the event flop on the
                           detection register's gated clock
``bad_clear.patch``        A broken copy for that bench: a write of 1 wins over
                           a new event
========================== ====================================================

The make targets are in ``eco/eco3.mk``, and the sign-off configuration is
``signoff/hutia_uwd_eco3.toml`` (name ``hutia_uwd-eco3``). The reject cases
lie in ``tests/cases/reject/`` (*Testbench cases*, reject cases).

Steps
=====

1. ``make eco3-sources`` makes revision 0x02's copy if needed
   (``make eco1-sources``), copies its ``rtl/``, ``model/`` and ``tb/`` and
   ``eco/eco1/hutia_uwd_floor_tb.sv`` to ``build/hutia_uwd_eco3/src/``, and
   applies the five patches with no fuzz and no offset. It then writes every
   case of the generator at ``--revision 3`` into
   ``build/hutia_uwd_eco3/cases/``, and copies queue7's files there.
   ``make eco3-sources-bad`` shows that the patch step fails on a patch with
   a changed context line and on one that would apply at an offset.
2. ``make eco3-cases`` writes the reject cases into ``tests/cases/reject/``
   with the patched generator; ``make eco3-model`` runs the patched model's
   tests, which fail while any case file differs from what it writes.
3. ``make eco3-function`` runs the configuration's lock, design and bench
   checks: 12 runs of the locked bench with the patch, the reject cases in
   the last.
4. ``make eco3-reject-bench`` runs ``hutia_uwd_reject_tb`` on the patched
   RTL; ``make eco3-reject-bench-bad`` shows that it fails on each broken
   copy with its own message.
5. ``make -f tools/formal.mk formal-eco3`` runs the proof that answers the
   survivor of the revision's default mutant draw (*Hutia-UWD formal
   checks*, section 8.2).
