signoff-18: release 1.8, the base laid out again and the three revisions signed off from a clean checkout
==========================================================================================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean clone of commit 21d9a1e with an
empty build folder, from 02:34 to 03:39 (65 minutes). It rebuilt the base from the RTL
to GDS (its final DEF is byte for byte that of attempt T of run route-5), ran the 940 ps
revision's round and the grade's two rounds on copies of it, wrote the grade's start
record, ran the whole sign-off of the three revisions, checked both ECO configurations'
exceptions, and then the own checks. ``make views``, ``make check-views-broken``, ``make
collar-sim-broken`` and the README picture ran after it in the same clone. No script was
mended during the run::

  SIGNOFF PASS asrc_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS asrc_slice-eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS asrc_slice-grade: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
  OWN CHECKS PASS

Two earlier starts of the run were stopped by hand before their verdicts. The first, on
commit 6d0327f, ran before the case ``handling`` was among the bench's runs. The second,
on commit 93bc905, had the cases ``fullscale``, ``snapshot`` and ``handling`` all among
them, and sign-off's design check, in the continuous integration run of the same commit,
refused a bench of 14 runs against at most 12. On 21d9a1e ``handling`` is the twelfth run,
and the other two stay extra benches.

``record`` renewed the figures of the three revisions in ``runs/signoff.csv``.

================================== ==================== ==================== ====================
                                   Base, 980 ps         ECO, 940 ps          Grade, 909 ps
================================== ==================== ==================== ====================
Setup at SS / TT / FF, func        +35.3 / +184.3 /     +5.8 / +164.3 /      +6.0 / +148.8 /
                                   +241.3               +221.3               +205.4
Hold at SS / FF, func              +28.8 / +10.9        +28.8 / +10.9        +28.6 / +10.8
Shift (10 ns): setup SS, hold FF   +1,232.0 / +10.9 ps  +1,232.0 / +10.9 ps  +1,232.0 / +10.8 ps
Placed cells                       55,223               55,227               55,231
Cells touched by the rounds                             70 (0.13%)           799 (1.45%)
Power at TT, workload              118.79 mW            121.96 mW            124.61 mW
SRAMs' share of it (estimate)      93.91 mW             96.02 mW             97.72 mW
Standard cells                     24.88 mW             25.95 mW             26.89 mW
Static IR drop, worst rail         1.54%                1.59%                1.64%
Clock skew (sign-off), mean        22.2, 279.7 ps       22.2, 279.7 ps       22.2, 279.7 ps
arrival at SS
Port register skew (at most 49 ps) 10.9 ps              10.9 ps              10.9 ps
Mutants, all / control             30 of 30 / 19 of 20  30 of 30 / 19 of 20  30 of 30 / 19 of 20
Lines, branches covered            100%, 100%           100%, 100%           100%, 100%
DRC, LVS, router violations        0, pass, 0           0, pass, 0           0, pass, 0
================================== ==================== ==================== ====================

The 940 ps round swapped the thresholds of 66 cells and added four hold buffers. The
grade's round 2 swapped 725 more and added four hold buffers, and its round 3 found
nothing to resize. The bench's twelve runs, ``handling`` among them, passed on the RTL
and, from three random starts and from all ones, on the synthesized and routed netlists
of each revision (gatesim 24 of 24 in each).

Own checks
----------

* On the base's final stage and each ECO revision's last round: floorplan checks 28 of
  28 (103 scan crossings against at most 109), scan shift through all eight chains, the
  collar simulation of the stitched netlist, four-state reset, and the equivalence of
  each netlist with the RTL. Each round was proven equal to the base with registers
  paired, and its supply wiring matched the base's (67,983 shapes). The 940 ps round
  changed none of the 689 clock-network cells.
* Target checks, 8 of 8 on each revision::

    PASS clock skew: 28.0 ps between registers without derates (hold, u_history_write.bank_address[8]$_DFFE_PP_/CLK
         to g_lane[6].u_lane.g_slice[0].u_odd.shadow[0]$_DFF_P_/CLK; limit 30), 46.9 ps with the derates
    PASS SRAM clock offsets: 18 SRAMs ahead of their registers' mean by 28.9 to 56.8 ps without derates,
         planned 35 to 60 ps, -6.1 to +3.9 ps from the plan

  SLVT 2.1%, 2.2% and 3.5%; insertion delay 221.4 to 293.2 ps without derates.
* Hold buffers, ``HOLD BUFFERS PASS: 9 passed, 0 failed``:

  ================ ====== ====== ======
  Kind of end      Base   ECO    Grade
  ================ ====== ====== ======
  Scan link        155    159    163
  SRAM pin         26     26     26
  Pass-through     483    483    483
  Functional       353    353    353
  Total            1,017  1,021  1,025
  ================ ====== ====== ======

  FF hold +10.9 ps in sign-off, and the base's standard cells draw 24.88 mW against at
  most 25.0 mW.
* Stuck-at test (``make test-checks``), made again on the new base:

  ================================== ==================== ====================
                                     signoff-17           signoff-18
  ================================== ==================== ====================
  Test coverage                      98.780%              98.801%
  Faults not resolved                177 (0.038%)         149 (0.032%)
  Memory-test class                  4,200                4,219
  Patterns, test time at 10 ns       1,534, 20.78 ms      1,540, 20.87 ms
  ================================== ==================== ====================

  ``PATTERNS PASS: 1540 patterns, 17304563 bits compared`` on each of the three routed
  netlists. The planted faults failed first at the patterns that the generator names
  (lane accumulator 4, lane gate enable 2, scan-enable buffer 0, clock buffer 0, the
  collar's fold gate 5), and the refusals failed as they should. The loop credits'
  sample, 64 credits from 256 random power-up states each, had no failure.
* Test-mode timing, ``TEST TIMING PASS`` on the three layouts. Capture at 10 ns has FF
  hold +17.9 ps (grade +18.1 ps), and through the collars +35.3 ps (shadow through its
  mux) and +38.2 ps (into the shadows) at FF on each revision; ``scan_en`` and
  ``rst_n`` setup +5,091.2 ps and hold +2,835.6 ps at worst.

Views
-----

``make views`` wrote and checked the three folders: 49 of 49, 50 of 50 and 50 of 50
items. ``make check-views-broken`` refused the three broken copies, and ``make
collar-sim-broken`` failed on its broken collar as it should.

Not run
-------

The macro channels' usage was not measured. The global-route overflow after repair,
2 edges against at most one, is read from the route stage's report (run route-5); no
script checks it.
