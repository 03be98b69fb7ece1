signoff-13: release 1.3, three revisions signed off from a clean checkout
=========================================================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean clone of commit 18d108e with an
empty build folder, from 03:39 to 05:11 (92 minutes). It rebuilt the new base from
the RTL to GDS, ran the 940 ps revision's round and the grade's two rounds on copies
of it, wrote the grade's start record, ran the whole sign-off of the three revisions,
checked both ECO configurations' exceptions, and then the own checks on the base and
on each ECO revision's last round, the hold buffers of all three revisions against
the base's targets, and the new base's netlist against release 1.2's::

  SIGNOFF PASS asrc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS asrc_slice-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS asrc_slice-grade: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``record`` wrote the figures of each revision to ``runs/signoff.csv``. The layouts
are those of runs hold-3, eco-9 and eco-10: every flow stage's content stamp and the
final DEFs of the base and the grade's round 3 are byte for byte those of the working
build.

================================== ==================== ==================== ====================
                                   Base, 980 ps         ECO, 940 ps          Grade, 909 ps
================================== ==================== ==================== ====================
Setup at SS / TT / FF, func        +32.4 / +162.7 /     +6.7 / +141.7 /      +6.1 / +132.0 /
                                   +228.0               +209.1               +193.6
Hold at SS / TT / FF, func         +32.0 / +21.9 /      +32.0 / +21.9 /      +28.1 / +16.9 /
                                   +11.9                +11.9                +10.2
Shift (10 ns): setup SS, hold FF   +1,156.5 / +11.9 ps  +1,156.5 / +11.9 ps  +1,156.5 / +10.2 ps
Period goal                                             0.94 ns              0.909 ns
Cycles per instant (bench)         512                  512                  512
Workload window                    1,527 to 10,559 ns   1,465 to 10,128 ns   1,416 to 9,794 ns
Placed cells                       51,215               51,215               51,215
Cells added, resized, moved                             0, 100, 0            0, 1,054, 0
Power at TT, workload              118.47 mW            121.63 mW            124.30 mW
SRAMs' share of it (estimate)      93.84 mW             95.95 mW             97.65 mW
Standard cells                     24.63 mW             25.68 mW             26.64 mW
Leakage at TT                      2.355 mW             2.356 mW             2.363 mW
Static IR drop, VDD / VSS          1.47 / 1.43%         1.53 / 1.49%         1.58 / 1.53%
Clock skew, mean arrival at SS     15.4, 251.5 ps       15.4, 251.5 ps       15.3, 251.5 ps
Port register skew (at most 49 ps) 8.3 ps               8.3 ps               8.3 ps
DRC, router violations, LVS        0, 0, pass           0, 0, pass           0, 0, pass
Frozen items against the base                           11 of 11 passed      11 of 11 passed    
Coverage, lines / branches         100 / 100%           100 / 100%           100 / 100%
Mutants, all / control             30 of 30, 19 of 20   30 of 30, 19 of 20   30 of 30, 19 of 20
================================== ==================== ==================== ====================

Sign-off counts the threshold swaps and the grade's hold cell sizes as resized cells.
The worst FF hold end is now a scan link in the framer (``u_framer.head_data[2]``'s
SI from the sequencer, +11.9 ps); the SRAM input pins keep at least +24.6 ps at FF,
where kernel SRAM A's write data held +7.3 ps in release 1.2. The worst setup end of
the grade is +6.1 ps at SS. From sign-off's endpoint tables at 909 ps in the grade:
``in_valid`` to the skid gate's enable +87.1 ps, ``out_ready`` to the packer's entry
gates +26.9 ps, the paths into the SRAMs +99.1 ps (a history bank's write data).
Mutant 101 survives, as in the earlier releases. The RTL check rests 582 of 31,483
compare points on random cycles, and the DRC deck ran on 63 of the die's 312 windows,
as it draws them.

Own checks
----------

All passed in the same run.

* On the base's final stage: floorplan and scan targets (82 crossings against at
  most 100), scan shift of all eight chains, the four-state reset run on the RTL,
  SLVT share (3.8%), synthesized cell count, pass-through stages, outline, clock
  skew between registers (23.1 ps without derates, against 30 ps), insertion delay,
  the SRAMs' offsets (30.8 to 60.2 ps ahead of their registers' mean, planned 35 and
  60 ps), and the equivalence of the final netlist with the RTL (19 s).
* On the 940 ps revision's round 1 and on the grade's round 3: the same checks, with
  the four-state reset run on each round's routed netlist, and the equivalence of
  each round with the base, registers paired (2 to 3 s).
* The supply wiring of round 1 and of the grade's rounds 2 and 3 matched the base's
  in all 67,983 shapes, vias and definitions.
* Hold buffers (``make hold-buffers``)::

    PASS base total: 1290 hold buffers, at most 2430
    PASS base scan_link: 164 hold buffers, at most 500
    PASS base sram_pin: 92 hold buffers, at most 495
    PASS base FF hold: 11.9 ps in sign-off, at least 7.3 ps
    PASS base standard-cell power: 24.63 mW at TT on the workload, at most 25.0 mW
    PASS base unconstrained: 0 hold buffers pad no timed end
    PASS eco unconstrained: 0 hold buffers pad no timed end
    PASS grade unconstrained: 0 hold buffers pad no timed end
    HOLD BUFFERS PASS: 8 passed, 0 failed

  The 940 ps revision and the grade have the base's 1,290 buffers: their rounds
  added none.
* Release 1.2's base, rebuilt from commit 3118767 in the same clone, against the new
  base, flops and clock gates paired, ``scan_en`` at 0 and ``scan_out`` left out
  (``make release-1.2-equivalence``): equivalent, 6 s.

Beside it
---------

In the same clone after the run, ``make views`` wrote and checked the three folders
(41 of 41, 42 of 42 and 42 of 42 items). In the working clone, on layouts built from the same inputs, the
broken-input checks each failed as they should: ``make checks-broken`` (with the
interleaved chain list, which gives 6,848 crossings), ``make hold-buffers-broken``
(a table over the scan-link bound without its SRAM rows, and a sign-off report with
1 mW more power and 5.1 ps of FF hold), ``make release-1.2-equivalence-broken``,
``make grade-round-broken`` (a clock buffer swapped; a round over the 2,048-cell
limit), ``make grade-checks-broken`` and ``make eco-equivalence-broken``.
``make power-breakdown`` split this run's per-instance power by part (run
release-1.3).
Continuous integration (``.ci/run``, which runs ``make ci``) passed on a clean clone
of commit abc6d77, whose README names the release, with an empty HOME in 10 minutes
25 seconds, including the crossing check on the placed layout (82 of at most 100). It
passed again on commit 425ae95, after the rule of ``make eco-clock-check`` was added,
in 8 minutes 27 seconds.
