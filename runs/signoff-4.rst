signoff-4: both revisions rebuilt from a clean checkout
=======================================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit 7eb6db0 with an
empty build folder. It rebuilt the base from synthesis to the GDS, ran the ECO round
on it, and ran the whole sign-off of each revision on 8 cores. The rebuilt base's
figures equal those of signoff-3 to the last digit, as the flow is repeatable::

  PASS  slack        36 of 36 items passed, 361 s
  PASS  gatesim      22 of 22 items passed, 1248 s
  PASS  drc          3 of 3 items passed
  PASS  ir           2 of 2 items passed
  SIGNOFF PASS asrc_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The clone stood outside the project's usual folder, so the sign-off found no locked
limits beside it and reported ``lock`` as not applicable. The limits file of the
clone is the committed copy, and ``signoff lock`` in the project's folder passes on
the same commit. ``record`` is not applicable in a run that writes the record.

================================ ==============================
Setup slack, func at SS          +68.5 ps
Hold slack, worst (FF)           +4.6 ps
Static IR drop                   VDD 1.59%, VSS 1.39% (limit 3%)
Power, workload window at TT     125.2 mW (SRAMs 93.8 mW, estimate)
DRC, router violations           0, 0
Cells placed, die area           54,660, 30,562 um2
================================ ==============================

The ECO revision's run on the same rebuild is recorded in eco-2.
