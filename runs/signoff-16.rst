signoff-16: release 1.6, the collared base closed again and both ECO revisions signed off from a clean checkout
===============================================================================================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean clone of commit 662830a with an
empty build folder, from 02:49 to 04:57 (128 minutes). It rebuilt the base from the RTL
to GDS (its final DEF is byte for byte that of the working build of route-2's base),
ran the 940 ps revision's round and the grade's two rounds on copies of it, wrote the
grade's start record, ran the whole sign-off of the three revisions, checked both ECO
configurations' exceptions, and then the own checks. ``make views`` and ``make
check-views-broken`` ran after it in the same clone. No script was mended during the
run::

  SIGNOFF PASS asrc_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS asrc_slice-eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS asrc_slice-grade: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

``record`` renewed the figures of the three revisions in ``runs/signoff.csv``. An
earlier build of this run on commit 65b44c9 was stopped after the base's and the ECO
revision's sign-off, because sign-off read the base's FF hold at +4.1 ps against the
aim of +7.3 ps (run route-2); its figures are not release figures.

================================== ==================== ==================== ====================
                                   Base, 980 ps         ECO, 940 ps          Grade, 909 ps
================================== ==================== ==================== ====================
Setup at SS / TT / FF, func        +28.6 / +162.8 /     +4.5 / +142.8 /      +6.2 / +134.2 /
                                   +229.6               +209.7               +193.5
Hold at SS / FF, func              +26.0 / +10.0        +26.0 / +10.0        +25.4 / +10.0
Shift (10 ns): setup SS, hold FF   +1,150.9 / +10.0 ps  +1,150.9 / +10.0 ps  +1,199.2 / +10.0 ps
Placed cells                       55,487               55,489               55,489
Cells touched by the rounds                             70 (0.13%)           749 (1.35%)
Power at TT, workload              119.76 mW            122.98 mW            125.66 mW
SRAMs' share of it (estimate)      93.95 mW             96.06 mW             97.77 mW
Standard cells                     25.82 mW             26.92 mW             27.89 mW
Static IR drop, worst rail         1.93%                2.00%                2.06%
Clock skew, mean arrival at SS     18.5, 298.3 ps       18.5, 298.3 ps       18.5, 298.3 ps
Port register skew (at most 49 ps) 9.5 ps               9.5 ps               9.5 ps
Mutants, all / control             30 of 30 / 19 of 20  30 of 30 / 19 of 20  30 of 30 / 19 of 20
Lines, branches covered            100%, 100%           100%, 100%           100%, 100%
DRC, LVS, router violations        0, pass, 0           0, pass, 0           0, pass, 0
================================== ==================== ==================== ====================

Each configuration now runs the collar bench with ``scan_mode`` at 1, so the ECO
revisions' mutant tables and line coverage match the base's. The IR drop reads 1.93%
against release 1.5's 1.28% on the same grid; the cause was not traced.

Own checks
----------

``make signoff`` ends with ``OWN CHECKS FAIL: hold-buffers/releases``, the listed miss:

* On the base's final stage and each ECO revision's last round: floorplan checks 28 of
  28 (utilization 53.1% against 53.32%, 100 scan crossings against at most 109, both
  ends of every chain on a flop that ``func`` times), target checks 8 of 8 (register
  skew 18.5 ps without derates), scan shift through all eight chains, the collar
  simulation of the stitched netlist (``COLLAR PASS``), four-state reset, and the
  equivalence of the netlist with the RTL. Each round was proven equal to the base with
  registers paired, its supply wiring matched the base's (67,983 shapes), and none of
  the grade's 699 clock-network cells changed.
* Hold buffers: 1,319, 1,321 and 1,321 (186, 188 and 188 on scan links, 128 at SRAM
  pins, 506 at the pass-through's first stage, 499 at other functional ends), within
  the base's targets; FF hold +10.0 ps in sign-off. ``HOLD BUFFERS FAIL: 8 passed, 1
  failed``: the base's standard cells draw 25.82 mW against at most 25.0 mW.
* Release 1.4's base, rebuilt from 36fcfe6, equal to the new base with registers paired
  and the shadows cut; the RTL proofs with the scan controls at 0 equivalent.
* Stuck-at test (``make test-checks``), made again on the new base, against run test-5:

  ================================== ==================== ====================
                                     Run test-5           signoff-16
  ================================== ==================== ====================
  Test coverage                      98.744%              98.714%
  Faults not resolved                158 (0.034%)         145 (0.032%)
  Memory-test class                  4,072                4,100
  Patterns, test time at 10 ns       1,600, 21.65 ms      1,555, 21.04 ms
  Loop credits, sample borne out     827, 64 of 64        819, 64 of 64
  ================================== ==================== ====================

  ``PATTERNS PASS: 1555 patterns, 17448238 bits compared`` on each of the three routed
  netlists. The planted faults failed first at the patterns that the generator names
  (lane accumulator 3, lane gate enable 2, scan-enable buffer 0, clock buffer 0, the
  collar's fold gate 4), and the three refusals (a fault named one pattern late, an
  unplanted netlist, two flipped bits) failed as they should. ``make atpg-credits``
  ran its 64 sampled credits from 256 random power-up states each, and its planted
  wrong credit failed. The self-tests of the generator, its solver and the STIL
  reader passed.
* Test-mode timing, from the STIL file's times, ``TEST TIMING PASS`` on the three
  layouts. Capture at 10 ns has FF hold +16.0 ps (grade +15.9 ps), and through the
  collars +21.5 ps (shadow through its mux) and +33.5 ps (into the shadows) at FF on
  each revision, above the 15 ps that the check now asks; ``scan_en`` and ``rst_n``
  setup +5,315.2 ps and hold +2,788.6 ps at worst. The broken inputs failed as they
  should.

Views
-----

``make views`` wrote and checked the three folders: 49 of 49, 50 of 50 and 50 of 50
items, with setup and hold arcs at every ``scan_in`` and an arc from ``clk`` to every
``scan_out`` in the functional Liberty views. ``make check-views-broken`` refused the
three broken copies.

Not run
-------

The continuous-integration run on the release commit is recorded in the README. The
macro channels' usage was not measured again.
