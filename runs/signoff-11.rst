signoff-11: release 1.1, both revisions signed off from a clean checkout
=========================================================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean clone of commit d5ce3a1 with an
empty build folder, from 22:18 to 23:22 (64 minutes). It rebuilt the base from the
RTL to GDS, ran the ECO round on a copy of it, ran the whole sign-off of both
revisions, checked the ECO configuration's exceptions, and ran the own checks on the
final stage::

  SIGNOFF PASS asrc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS asrc_slice-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``record`` wrote the 16 figures of each revision to ``runs/signoff.csv`` instead of
comparing them.

================================== ======================= ========================
                                   Base, 980 ps            ECO revision, 940 ps
================================== ======================= ========================
Setup at SS / TT / FF, func        +46.2 / +174.1 / +232.4 +12.6 / +154.1 / +212.4
Hold at SS / TT / FF, func         +24.7 / +19.1 / +7.3    +24.7 / +19.1 / +7.3
Shift (10 ns): setup SS, hold FF   +1,251 / +7.3 ps        +1,251 / +7.3 ps
Cycles per instant (bench)         512                     512
Workload window                    1,527 to 10,559 ns      1,465 to 10,128 ns
Placed cells, standard-cell area   55,409, 8,229.4 um2     55,409, 8,229.4 um2
Power at TT, workload              118.84 mW               122.01 mW
SRAMs' share of it (estimate)      93.84 mW                95.95 mW
Clock, sequential power            3.91, 9.88 mW           4.08, 10.30 mW
Leakage at TT                      2.368 mW                2.368 mW
Static IR drop, VDD / VSS          1.53 / 1.39%            1.58 / 1.45%
Clock skew, mean arrival at SS     18.4 ps, 236.8 ps       18.4 ps, 236.8 ps
Port register skew (at most 49 ps) 9.1 ps                  9.1 ps
DRC, router violations, LVS        0, 0, pass              0, 0, pass
Coverage, lines / branches         100 / 100%              100 / 100%
Mutants, all / control             30 of 30, 19 of 20      30 of 30, 19 of 20
================================== ======================= ========================

The worst FF hold (+7.3 ps) is the write data of kernel SRAM A from the framer's head
register. The ECO round found no failing end at 940 ps and touched no cell (run
eco-6), so the revision's layout is the base's: its frozen check passed all 11 items
with 0 changes, and ``scripts/eco_frozen.py --check`` found no moved or removed start
cell. The mutants that sign-off set aside by proof are one of all and two of the
control draw; mutant 101 survives, as in release 1.0. The RTL check rests 582 of
31,483 compare points on random cycles, and the DRC deck ran on 63 of the die's 312
windows, as it draws them.

Own checks
----------

All passed on the same build: floorplan and scan targets (26 of 26), scan shift of all
eight chains, the four-state reset run, SLVT share (5.0%), synthesized cell count
(44,367), pass-through stages (257 of 257 bits through exactly two flops), outline,
clock skew (22.6 ps between registers without derates, against 30 ps), insertion delay
(221.4 to 250.5 ps without derates), equivalence of the final netlist with the RTL
(27 s) and of the ECO round with the base, registers paired one to one (3 s).

Beside it
---------

The same commit's layouts were built in the working clone, byte for byte the same
final DEFs of both revisions. On them ``make views`` wrote and checked both folders
(41 of 41 and 42 of 42 items), ``make release-equivalence`` proved the base's netlist
equal to release 1.0's with registers paired and the gates read as enables (exit 0,
9 s), and ``make power-breakdown`` split this run's per-instance power by part and
unit (run release-1.1). Continuous integration (``make ci``) passed on a clean clone
of commit a15c1e5 with an empty HOME in 8 minutes 46 seconds, and again on commit
eaf1758, which holds this run's records, in 9 minutes 52 seconds.
