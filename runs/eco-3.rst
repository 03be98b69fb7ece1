eco-3: ECO revision signed off on the rebuild of signoff-6
==========================================================

In the same ``make signoff`` run as signoff-6, the ECO round ran on the rebuilt base's
final database at 940 ps. The base already meets 940 ps in the flow's own extracted
timing (setup +18.3 ps at SS, hold +31.9 ps at SS and +12.3 ps at FF), because its
repair aims at 0.94 ns, so the round found nothing to repair. Its report
(``touched.rpt``)::

  standard cells in the base    51974
  limit, 4%                      2078
  touched                           0  0.00%
  nets routed again                 0

The whole sign-off of the revision then passed::

  PASS  frozen       7 of 7 items passed, 382 s
  PASS  lvs          7 of 7 items passed, 576 s
  PASS  routing      6 of 6 items passed, 1068 s
  PASS  power        3 of 3 items passed, 1234 s
  PASS  gatesim      22 of 22 items passed, 1351 s
  SIGNOFF PASS asrc_slice-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

================================ ==============================
Setup slack, func at SS, 940 ps  +25.1 ps (lane 3, lower product to product)
Hold slack, SS / FF              +32.4 / +12.3 ps
Frozen items                     logic, ports, pins, pin order, outline, clock tree,
                                 placement: 0 changes each
Static IR drop                   VDD 1.67%, VSS 1.59% (limit 3%)
Power, workload window at TT     129.2 mW (SRAMs 95.9 mW, estimate)
DRC, router violations           0, 0
================================ ==============================

The revision is timed with 29.4 ps of setup uncertainty on ``clk``, which the
specification's limits hold for the base period; 3% of 940 ps would be 28.2 ps. The
frozen check's start is the base's final DEF read into a database, as in eco-2.
