signoff-7: both revisions signed off with the bench of bench-2
==============================================================

The testbench case of bench-2 changes what the sign-off's bench, gate-level, coverage
and mutant checks run, so ``make signoff SIGNOFF_FLAGS=--record`` ran again in the
clone of signoff-6, now at commit eb1bd62. No input of the flow had changed, so every
stage and the ECO round were taken from that build by their content stamps, and the
layout is the one of signoff-6 and eco-3::

  PASS  bench        14 of 14 items passed, 949 s
  PASS  gatesim      22 of 22 items passed, 1442 s
  PASS  mutants      2 of 2 items passed, 1716 s
  SIGNOFF PASS asrc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

  PASS  frozen       7 of 7 items passed, 469 s
  PASS  gatesim      22 of 22 items passed, 1353 s
  PASS  mutants      2 of 2 items passed, 1768 s
  SIGNOFF PASS asrc_slice-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every figure of the record (``runs/signoff.csv``) came out as in signoff-6: setup
+65.1 ps at 980 ps and +25.1 ps at 940 ps, hold +32.4 ps at SS and +12.3 ps at FF,
static drop 1.61% and 1.67% on VDD, power 125.7 and 129.2 mW at TT, 0 DRC and router
violations, 0 cells touched by the ECO round. Coverage stayed at 100% of lines and
branches, and the mutants at 30 of 30 and 19 of 20, with mutant 101 alive as bench-2
explains. The sign-off notes that one control mutant is caught only by the extra
run ``long``, so the bench's own runs alone catch 90% of the control mutants.

The own checks on the final stage passed again, as listed in signoff-6.
