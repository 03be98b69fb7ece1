signoff-8: release run of both revisions
========================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean clone of commit 480168f with an
empty build folder, from 16:44 to 17:44 (59 minutes, eight sign-off jobs). It
synthesized and laid out the base (final-4's flow), ran the ECO round of eco-4 on a
copy of the routed base, gave each revision its whole sign-off, checked the ECO
configuration's exceptions against the round, and ran the own checks. The final DEFs
of both revisions are byte for byte those of the working builds of final-4 and
eco-4::

  SIGNOFF PASS asrc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  signoff/asrc_slice_eco.toml: 0 moved or removed start cells listed, as in build/eco/round1/cells.txt
  SIGNOFF PASS asrc_slice-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

No check failed in either revision. The record check is not applicable in a
recording run; the recorded figures are in ``runs/signoff.csv``.

=================================== ====================== ======================
                                    Base, 980 ps           ECO revision, 940 ps
=================================== ====================== ======================
Setup at SS, func                   +29.5 ps               +4.9 ps
Hold at SS / FF, func               +28.7 / +8.7 ps        +30.1 / +8.7 ps
Shift (10 ns): setup SS, hold FF    +1,276 / +8.7 ps       +1,276 / +8.7 ps
Cycles per instant (bench)          512                    512
Workload window                     1,527 to 10,559 ns     1,465 to 10,128 ns
Placed cells, standard-cell area    52,395, 8,045.8 um2    52,398, 8,046.0 um2
Power at TT, workload               125.4 mW               128.8 mW
SRAMs' share of it (estimate)       93.8 mW                95.9 mW
Leakage at TT                       2.367 mW               2.367 mW
Static IR drop, VDD / VSS           1.62 / 1.39%           1.68 / 1.44%
Clock skew, mean arrival at SS      19.2 ps, 234.0 ps      19.2 ps, 234.0 ps
DRC, router violations, LVS         0, 0, pass             0, 0, pass
Coverage, lines / branches          100 / 100%             100 / 100%
Mutants, all / control              30 of 30, 19 of 20     30 of 30, 19 of 20
=================================== ====================== ======================

The ECO revision's frozen check passed all 11 items, with sign-off's own count of the
change: 3 cells added, 68 resized (the threshold swaps), 0 moved or removed, and 115
nets with changed wiring, against the 6 nets whose wires the round removed; the
router also reroutes neighbours of the nets it routes again. The sign-off's DRC deck
ran on 63 of the die's 312 windows, as it draws them, and its notes list 39,570
markers in 14 rules that stock blocks break too. Mutant 101 survives in both, as in
signoff-7. The RTL check rests 582 of 31,483 compare points on random cycles.

Own checks
----------

All passed on the same build: floorplan and scan targets, scan shift of all eight
chains (1,254 or 1,255 flops each), the four-state reset run, SLVT share (4.6%),
synthesized cell count (44,077), pass-through stages (257 of 257 bits through exactly
two flops), outline, clock skew (24.1 ps between registers without derates, against
30 ps), insertion delay (219.2 to 250.2 ps without derates), equivalence of the final
netlist with the RTL (24 s) and of the ECO round with the base, registers
paired one to one (3 s).

Views
-----

``make views`` then ran in the same clone (2 minutes 15 seconds, one session a corner
and a mode, four threads each) and wrote both revisions' views into
``build/views/base`` and ``build/views/eco``. The views check passed 41 of 41 items
on the base and 42 of 42 on the ECO revision, among them the functional clock at 980
and 940 ps, each Liberty model timed at its revision's period, and the ECO abstract
against every pin of the base's. ``make check-views-broken`` failed on the broken
copies of both revisions as it should, with the expected lines (an empty TT SPEF,
a missing LEF pin and Liberty pin, an output without arcs, swapped mode constraints
in the base, and a 980 ps clock, a missing pin against the base and a Liberty model timed at 980 ps in
the ECO revision).
