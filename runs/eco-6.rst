eco-6: the 940 ps revision on the gated base
============================================

Round 1 ran again, unchanged, on a copy of the gated base's routed database (``make
eco`` in run signoff-11, commit d5ce3a1). Its report of the start, in the flow's
extracted timing at 940 ps::

  0 failing setup ends at ss

and its touched report::

  standard cells in the base    55409
  limit, 4%                      2216
  touched                             0        0  0.00% of the base
  nets routed again                   0

The gated base meets 940 ps before any edit: +1.9 ps of setup at SS in the flow's
timing and +12.6 ps in sign-off's, with hold at +7.3 ps at FF (run signoff-11). The
base was repaired to 980 ps with 5 ps in hand as before (run final-4), but its
critical paths, in the lanes' products and the coefficient generator, came out about
40 ps inside 980 ps after extraction. The power recovery at the tree stage left
29.1 ps, and from the tree stage's estimate to the extracted, tuned layout the worst
slack rose by 12.8 ps more, against -1.2 to +3.7 ps in runs final-1 to final-3 that
the specification's timing budget took the margin from. Round 1 therefore found nothing to
swap and no hold to repair, and the revision's layout is the base's.

Sign-off of the revision at 940 ps passed (29 checks). Its frozen check compared the
round with the base and found 0 changes in all 11 items (logic, ports, pins, pin
order, outline, clock tree, placement, and the layers V7 to M9), and the equivalence
of the round with the base, registers paired one to one, took 3 s. The revision
differs from the base only in its constraints' clock period, its timing and its
power (122.01 mW at TT against 118.84 mW).

Not exercised: with no edit, neither the round's routing of changed nets nor the
frozen exceptions for moved cells ran on this base.
