signoff-9: release 1.0 signed off again from its tag
====================================================

``make signoff``, without recording, ran on a clean clone of the tag ``v1.0`` (commit
96b2536) with an empty build folder, from 17:48 to 19:02 (74 minutes, with the
continuous-integration run and the trial of eco-5 beside it). Its record check
compares every recorded figure of ``runs/signoff.csv``, which came from signoff-8,
with what this run measured::

  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS asrc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS asrc_slice-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The final DEFs of both revisions are byte for byte those of signoff-8, and every own
check passed again, among them the equivalence of the final netlist with the RTL and
of the ECO round with the base. The figures of the README and of signoff-8 therefore
hold for the release commit itself. The views were not built in this run.
