eco-4: the 940 ps revision by one ECO round on the base of final-4
==================================================================

The base of final-4 is closed at 980 ps and misses 940 ps by 15.5 ps on 29 ends in
the flow's extracted timing and by 10.5 ps on 7 ends in sign-off's (final-4, where
the start is grouped by unit and cause). Every failing path is logic inside one
unit: 23 ends in the lanes' product and accumulator stages, 4 in the tracker's adders
and 2 in the Horner stages, none through an SRAM or a port, and none with more than
2% of its delay in wires. Each path holds cells that a threshold swap can speed up,
so round 1 swaps thresholds on those paths and nothing else, and repairs hold in the
same round where an end falls below 5 ps.

Round 1
-------

``eco/round1.tcl`` on a copy of the base's final database (``make eco``, commit
480168f)::

  repair_timing -setup -setup_margin 0 -sequence vt_swap -few_cells -skip_last_gasp
  # hold repair only if an end is under 5 ps; none was after the swaps

The setup repair swapped 68 cells and, for three ends whose hold the swaps broke,
inserted three BUFx2 hold buffers itself. Its touched report (``touched.rpt``)::

  standard cells in the base     52395
  limit, 4%                       2095
                                   round  running
  added                                3        3
  removed                              0        0
  resized                              0        0
  threshold swapped                   68       68
  moved                                0        0
  touched                             71       71  0.14% of the base
  nets routed again                    6

Of the swaps, 47 went from LVT to SLVT, 19 from RVT to LVT and 2 from RVT to SLVT.
They are 22 full adders of the multipliers and adders, 11 scan flops whose
clock-to-output starts a failing path, and 35 gates and buffers on those paths. A
swap keeps the cell's footprint and pins, so no net but the six around the hold
buffers was routed again, and no start cell moved, which leaves frozen placement
without exceptions. SLVT went from 4.6% to 4.7% of cells.

=============================== ================== ==================
At 940 ps                       start (base)       round 1
=============================== ================== ==================
Setup at SS, flow               -15.5 ps, 29 ends  +0.4 ps
Setup at SS, sign-off           -10.5 ps, 7 ends   +4.9 ps
Hold at SS / FF, flow           +32.8 / +9.3 ps    +32.7 / +9.3 ps
Hold at SS / FF, sign-off       +28.7 / +8.7 ps    +30.1 / +8.7 ps
Standard cells                  52,395             52,398
LVT / RVT / SLVT                13.1 / 82.3 / 4.6% 13.0 / 82.3 / 4.7%
=============================== ================== ==================

Sign-off's figures come from ``signoff run signoff/asrc_slice_eco.toml -D
round=ROUND --only timing`` on each layout; sign-off read about 5 ps more setup slack
than the flow on both. The round used the flow's own extraction. Since the two views
agree on the verdict, no second round on sign-off's parasitics was needed, and the
revision stands on round 1. The revision's whole sign-off is part of the release run
(signoff-8).

Checks of the round
-------------------

* Equivalence with the frozen base: ``make eco-equivalence`` proves the round's
  netlist equal to the base's final netlist with registers paired one to one and the
  scan paths included (``EQUIVALENT (mode strict)``, 5 s). Its broken copy, with the
  second pass-through stage of bit 5 fed from the wrong register and one scan flop's
  SE tied low, fails as it should (``NOT-EQUIVALENT (mode strict)``).
* Frozen items: ``signoff run signoff/asrc_slice_eco.toml --only frozen`` passed 11 of
  11 items (logic, ports, pins, pin order, outline, clock tree, placement, and the
  power-only layers V7, M8, V8 and M9). A first try listed every touched cell as an
  exception to frozen placement and failed, because sign-off refuses an exception
  that matches no change and a swap moves nothing. The exceptions are now the start
  cells that the rounds moved or removed, written by ``scripts/eco_frozen.py`` from
  the rounds' cell tables and checked by ``make signoff`` before the revision's
  sign-off; for round 1 the list is empty. The generator fails on a table with a
  moved cell that the configuration does not list and on an unreadable line.

What was not exercised
----------------------

Only one round was needed. The round resized, moved and removed no cell, so the
legalization of resized cells, the rerouting of their nets, and sign-off's matching
of the wildcard names that the generator writes for escaped brackets did not run in
it. A later trial round for hold (eco-5, not kept) started from this round's
database and resized 132 cells, none of which moved, so sign-off's matching of the
exceptions is still not exercised. The revision's
setup slack of +4.9 ps at SS and the FF hold of +8.7 ps are thin; both are met.
