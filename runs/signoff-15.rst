signoff-15: release 1.5, the collared base and both ECO revisions signed off from a clean checkout
==================================================================================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean clone of commit 4aeee8a with an
empty build folder, from 21:23 to 23:25 (122 minutes). It rebuilt the collared base from the RTL to
GDS (its stage stamps and final DEF are byte for byte those of the working build's
attempt 8 of run route-1), ran the 940 ps revision's round and the grade's two rounds
on copies of it, wrote the grade's start record, ran the whole sign-off of the three
revisions, checked both ECO configurations' exceptions, and then the own checks::

  SIGNOFF PASS asrc_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS asrc_slice-eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS asrc_slice-grade: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

``lock`` had nothing to compare in the clone, which has no locked copy beside it; the
project's copy of the limits is the one the configurations include. ``record`` renewed
the figures of the three revisions in ``runs/signoff.csv``.

================================== ==================== ==================== ====================
                                   Base, 980 ps         ECO, 940 ps          Grade, 909 ps
================================== ==================== ==================== ====================
Setup at SS / TT / FF, func        +22.3 / +158.9 /     +6.5 / +138.9 /      +4.0 / +126.4 /
                                   +225.2               +205.2               +190.8
Hold at SS / FF, func              +12.8 / +11.5        +12.8 / +11.5        +12.8 / +7.6
Shift (10 ns): setup SS, hold FF   +1,209.7 / +11.5 ps  +1,209.7 / +11.5 ps  +1,212.2 / +7.6 ps
Cycles per instant (bench)         512                  512                  512
Placed cells                       56,264               56,269               56,269
Cells touched by the rounds                             148                  1,094
Power at TT, workload              119.46 mW            122.67 mW            125.37 mW
SRAMs' share of it (estimate)      93.93 mW             96.04 mW             97.75 mW
Standard cells                     25.53 mW             26.63 mW             27.62 mW
Static IR drop, VDD / VSS          1.28 / 1.28%         1.31 / 1.33%         1.34 / 1.37%
Clock skew, mean arrival at SS     25.2, 277.5 ps       25.2, 277.5 ps       25.2, 277.5 ps
Port register skew (at most 49 ps) 8.0 ps               8.0 ps               8.0 ps
Mutants, all / control             30 of 30 / 19 of 20  28 of 30 / 19 of 20  28 of 30 / 19 of 20
Lines, branches covered            100%, 100%           99.3%, 99.6%         99.3%, 99.6%
DRC, LVS, router violations        0, pass, 0           0, pass, 0           0, pass, 0
================================== ==================== ==================== ====================

The base's mutant table counts the collar bench with ``scan_mode`` at 1, an extra bench
of its configuration, which catches the two collar mutants (7 and 11) that the locked
bench leaves; the ECO configurations run the locked bench alone.

Own checks
----------

``make signoff`` ends with ``OWN CHECKS FAIL: hold-buffers/releases test-checks``. What
passed and what failed, in the run:

* On the base's final stage and each ECO revision's last round: floorplan checks 27 of
  27 (utilization 53.1% against 53.32%, 98 scan crossings against at most 109), target
  checks 8 of 8, scan shift through all eight chains, the collar simulation of the
  stitched netlist (``COLLAR PASS``, 11 s), four-state reset, and the equivalence of the
  netlist with the RTL. Each round was proven equal to the base with registers paired,
  its supply wiring matched the base's (67,983 shapes), and none of the grade's 709
  clock-network cells changed.
* Hold buffers: 2,134, 2,139 and 2,139 (184, 189 and 189 on scan links, 118 at SRAM pins),
  within the base's targets; FF hold +11.5 ps in sign-off. ``HOLD BUFFERS FAIL: 7
  passed, 1 failed``: the base's standard cells draw 25.53 mW at TT on the workload,
  against at most 25.0 mW. This is the release's listed miss (runs route-1, place-4).
* Release 1.4's base, rebuilt from 36fcfe6, equal to the new base with registers paired
  and the shadows cut to inputs (exit 0 after 12 s); the four RTL proofs with the scan
  controls at 0 equivalent (about 20 s each).
* Stuck-at test (``make test-checks``): ``make atpg`` on the routed base (722 s, 8
  threads): the class table and figures of run test-5, 98.744% test coverage, 158 not
  resolved (0.034%), 1,600 patterns, 21.65 ms at 10 ns, 827 loop credits with a sample
  of 64 borne out. The pattern file (sha256 bff0b19ad636051e) differs from run test-5's
  in its bytes, not its figures, since test-5 read a copy of the netlist written
  earlier. Simulated on the three routed netlists: ``PATTERNS PASS: 1600 patterns,
  17953183 bits compared`` on each (263, 268 and 248 s). Planted faults, each failing
  first at the pattern that the generator names: the lane accumulator at pattern 3,
  the lane gate enable at 2, the scan-enable buffer and the clock buffer at 0, and the
  collar's fold gate at 4; the three refusals failed as they should. The self-tests of
  the generator (the small block and the collar case, with its credits from 1,024
  power-up states, and their bad inputs), the solver and the STIL reader passed.
* The test-mode timing failed to run on the clone: the base's parasitics were looked
  for in a folder that only older sign-off runs wrote, and on the two ECO revisions the
  script's search for the reset bypass found no single cell, because the layout's
  repair had rebuilt the bypass from three cells (an AND2, an AO21 and an OAI21). Both
  were mended (commits e2ed40d and d331d9c) and the timing ran again in the same
  clone.

After the run, in the same clone
--------------------------------

The clone was brought to the fixes of the test-mode timing, the test record's class list
(``memory_test``) and the make list of the stuck-at checks; none of them is a build input
of the layouts, and the databases were not rebuilt.

* ``make test-timing``: ``TEST TIMING PASS``. Base at SS: SE pins setup +5,247.2 ps, hold
  +2,877.4 ps; capture (``scan_mode`` 1, ``scan_en`` 0, 10 ns) setup +8,771.4 ps, hold
  +33.5 ps at SS and +17.9 ps at FF; through the collars, from a shadow through its mux
  setup +9,148.1 ps, hold +26.2 ps at FF, and into the shadows setup +8,921.6 ps, hold
  +42.3 ps at FF. The ECO revisions read the same to within 25 ps of setup and 0.7 ps
  of hold. ``make test-timing-broken`` failed as it should: the inputs at the clock edge
  (SE pins hold -122.6 ps at SS, -92.9 ps at FF), the broken capture (setup -453.3 ps
  at SS, hold -74.1 ps at FF, the collar groups -65.8 and -49.7 ps at FF), and a report
  cut short.
* ``make atpg-credits``: 64 more of the base's credits from 256 random power-up states
  each held; ``make atpg-credits-broken`` failed as it must on its planted credit.
* ``make views``: 46 of 49, 47 of 50 and 47 of 50 items. Each revision fails the
  Liberty views' arcs at SS, TT and FF: ``849 of 851 pins timed against clk, none on
  scan_out[5], scan_out[6]``. Chains 5 and 6 end on collar shadow flops, whose gate
  does not pass the clock with ``scan_mode`` at 0, so the functional view has no arc to
  those scan outputs. A fix is a stitch that ends no chain on a collar flop; it is an
  open item. ``make check-views-broken`` was not run.

Continuous integration (``.ci/run``) passed on a clean clone of commit 4aeee8a with an
empty HOME in 14 minutes 55 seconds, beside this run on the same machine.
