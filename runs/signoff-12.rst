signoff-12: release 1.2, three revisions signed off from a clean checkout
=========================================================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean clone of commit 3118767 with an
empty build folder, from 00:57 to 02:16 (79 minutes). It rebuilt the base from the
RTL to GDS, ran the 940 ps revision's round and the grade's two rounds on copies of
it, wrote the grade's start record, ran the whole sign-off of the three revisions,
checked both ECO configurations' exceptions, and ran the own checks on the base's
final stage and on the grade's last round::

  SIGNOFF PASS asrc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS asrc_slice-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS asrc_slice-grade: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``record`` wrote the 16 figures of each revision to ``runs/signoff.csv`` instead of
comparing them; the grade's rows are new.

The base and the 940 ps revision came out as in run signoff-11: the content stamps of
all nine flow stages and of the ECO round, and the final DEFs of both, are byte for
byte those of that run, and so are their sign-off figures.

================================== ==================== ==================== ====================
                                   Base, 980 ps         ECO, 940 ps          Grade, 909 ps
================================== ==================== ==================== ====================
Setup at SS / TT / FF, func        +46.2 / +174.1 /     +12.6 / +154.1 /     +8.0 / +138.6 /
                                   +232.4               +212.4               +196.9
Hold at SS / TT / FF, func         +24.7 / +19.1 /      +24.7 / +19.1 /      +24.8 / +18.6 /
                                   +7.3                 +7.3                 +7.3
Shift (10 ns): setup SS, hold FF   +1,251 / +7.3 ps     +1,251 / +7.3 ps     +1,251 / +7.3 ps
Period goal                                             0.94 ns              0.909 ns
Cycles per instant (bench)         512                  512                  512
Workload window                    1,527 to 10,559 ns   1,465 to 10,128 ns   1,416 to 9,794 ns
Placed cells                       55,409               55,409               55,413
Cells added, resized, moved                             0, 0, 0              4, 418, 0
Power at TT, workload              118.84 mW            122.01 mW            124.63 mW
SRAMs' share of it (estimate)      93.84 mW             95.95 mW             97.65 mW
Leakage at TT                      2.368 mW             2.368 mW             2.371 mW
Static IR drop, VDD / VSS          1.53 / 1.39%         1.58 / 1.45%         1.63 / 1.49%
Clock skew, mean arrival at SS     18.4, 236.8 ps       18.4, 236.8 ps       18.4, 236.8 ps
Port register skew (at most 49 ps) 9.1 ps               9.1 ps               9.2 ps
DRC, router violations, LVS        0, 0, pass           0, 0, pass           0, 0, pass
Frozen items against the base                           11 of 11, 0 changes  11 of 11, 0 changes
Coverage, lines / branches         100 / 100%           100 / 100%           100 / 100%
Mutants, all / control             30 of 30, 19 of 20   30 of 30, 19 of 20   30 of 30, 19 of 20
================================== ==================== ==================== ====================

Sign-off counts the grade's 415 threshold swaps and 3 hold cell sizes as 418 resized
cells. Its frozen check found no change to placement, since the rounds moved no start
cell, and ``scripts/eco_frozen.py --check`` found no moved or removed start cell in
either ECO revision, with the clock network's cells given to it. The worst setup end
of the grade is a lane product (``g_lane[0]``'s ``lower_product[18]``, +8.0 ps), and
its worst FF hold end, in every revision, the write data of kernel SRAM A (+7.3 ps).
Mutant 101 survives, as in releases 1.0 and 1.1. The RTL check rests 582 of 31,483
compare points on random cycles, and the DRC deck ran on 63 of the die's 312 windows,
as it draws them.

Own checks
----------

All passed in the same run. On the base's final stage: floorplan and scan targets, scan shift of all eight chains, the four-state reset run on the RTL, SLVT share
(5.0%), synthesized cell count, pass-through stages, outline, clock skew (22.6 ps
without derates, against 30 ps), insertion delay (221.4 to 250.5 ps), equivalence of
the final netlist with the RTL (16 s) and of the 940 ps revision's round with the base,
registers paired (3 s). On the grade's round 3: the same floorplan and scan targets,
scan shift of all eight chains, the four-state reset run on its routed netlist, SLVT
share (5.7%, of 55,413 cells), pass-through stages, outline, clock skew (22.6 ps) and
insertion delay (221.4 to 250.4 ps), equivalence with the RTL (18 s), and each of its
rounds against the base, registers paired (2 s and 3 s). The supply wiring of round 1
and of the grade's rounds 2 and 3 matched the base's in all 67,983 shapes, vias and
definitions.

Beside it
---------

In the same clone after the run, ``make views`` wrote and checked the three folders
(41 of 41, 42 of 42 and 42 of 42 items). In the working clone, on layouts built from
the same inputs, the broken-input checks each failed as they should: ``make
check-views-broken`` (three folders), ``make grade-checks-broken`` (a clock buffer
among the exceptions, a moved supply rail and deleted via, a netlist whose packer
ignores the reset), and ``make grade-round-broken`` (a round edit that swaps a clock
buffer is rejected, and a round over the 4% limit stops, neither writing a database).
``make power-breakdown`` split this run's per-instance power of the 940 ps revision
and the grade by part (run release-1.2). Continuous integration (``make ci``) passed
on a clean clone of commit e260a05 with an empty HOME in 8 minutes 10 seconds, and
again on commit 6d4aa36, whose README names the release, in 6 minutes 59 seconds.
