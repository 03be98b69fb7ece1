release-1.2: the 1.1 GHz grade against the 940 ps revision
===========================================================

Release 1.2 adds a third revision, a speed grade at 909 ps, made by timing ECO rounds
on the frozen release 1.1 base that continue from the 940 ps revision's round 1. Both
revisions' figures come from run signoff-12, one ``make signoff
SIGNOFF_FLAGS=--record`` on a clean checkout of commit 3118767, unless a row names
another run. Power is sign-off's, on the locked workload at TT, and the standard cells'
part is split by ``make power-breakdown`` from that run's per-instance tables. The SRAM
figures rest on the macros' typical-only views and are estimates.

=============================================== ======================== ========================
Figure                                          ECO revision, 940 ps     1.1 GHz grade, 909 ps
=============================================== ======================== ========================
Setup, func, SS / FF                            +12.6 / +212.4 ps        +8.0 / +196.9 ps
Hold, func, SS / FF                             +24.7 / +7.3 ps          +24.8 / +7.3 ps
Setup, shift (10 ns), SS / FF                   +1,250.8 / +1,450.5 ps   +1,251.0 / +1,450.6 ps
Hold, shift, SS / FF                            +24.7 / +7.3 ps          +24.8 / +7.3 ps
Setup uncertainty timed with                    29.4 ps (3%: 28.2 ps)    29.4 ps (3%: 27.3 ps)
Rounds                                          round 1                  round 1, then 2 and 3
Cells touched in each round                     round 1: 0               round 2: 419, round 3: 3
Cells touched from the base, of 2,216 allowed   0                        422 (0.76%)
Threshold swapped, resized, added, moved        0, 0, 0, 0               415, 3, 4, 0
Standard cells                                  55,409                   55,413
LVT / RVT / SLVT share                          13.3 / 81.7 / 5.0%       12.7 / 81.6 / 5.7%
Hold buffers                                    4,984                    4,988
Power at TT, workload                           122.01 mW                124.63 mW
of it standard cells                            26.07 mW                 26.98 mW
flops, clock tree, hold buffers                 10.30, 4.02, 0.39 mW     10.65, 4.15, 0.41 mW
Leakage at TT                                   2.368 mW                 2.371 mW
Static IR drop, VDD / VSS (limit 3%)            1.58 / 1.45%             1.63 / 1.49%
``in_valid`` to the skid gate's enable          +84.4 ps                 +80.0 ps
``out_ready`` to the packer's entry gates       +42.5 ps                 +25.7 ps
Pass-through, worst segment (pins to stage 1)   +96.4 ps                 +78.1 ps
Pass-through, stage 1 to 2, stage 2 to pins     +271.1, +159.0 ps        +240.0, +143.2 ps
Equivalence with the base, registers paired     round 1, 3 s             rounds 2 and 3, 2 s and 3 s
Frozen check against the base                   11 of 11, 0 changes      11 of 11, 0 changes
Supply wiring against the base                  67,983 shapes the same   67,983 shapes the same
Views check                                     42 of 42                 42 of 42
=============================================== ======================== ========================

The port-started enable and pass-through rows are sign-off's setup slack at SS. The
940 ps figures of those rows come from run signoff-11's tables, since the revision's
layout and constraints are the same in both runs.

The grade costs 0.9 mW of standard-cell power against the 940 ps revision, 3.5%: it
switches 3.4% more often, and its leakage at TT rises by 3 uW. The SRAM
estimate rises with the clock as well, from 95.95 to 97.65 mW, so the static drop
rises by 0.05 points on VDD and stays under 1.7%.

The grade's slack comes from threshold swaps on 415 cells in the lanes' carry chains,
the Horner stages and the tracker's adders (run eco-7), and from three hold cells on
the ``in_valid`` path to the skid register taken down to HB1 (run eco-8), which moved
that end from +2.4 to +110.0 ps. Its worst FF hold is the base's, +7.3 ps on kernel
SRAM A's write data; no round changed that path. ``out_ready`` to the packer's entry
gates loses 16.8 ps against 940 ps, and the pass-through's first segment 18.3 ps. A
path from a port keeps only the share of the period that its input delay leaves, so
it loses that share of the 31 ps cut: 15.5 ps at 50% and 17.1 ps at 45%. No round
touched either path. ``in_valid`` to the skid gate loses only 4.4 ps, against 18.6 ps
at its 40%, because round 3 took the port's input hold cell down to HB1.

Not covered: the grade's rounds moved no start cell, so sign-off's frozen exceptions
for moved cells still have not been read on this base, and the views of the grade were
checked in the same clone as the run, after it, not inside ``make signoff``.
