signoff-17: release 1.7, the mended RTL laid out again and the three revisions signed off from a clean checkout
================================================================================================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean clone of commit 69cffc3 with an
empty build folder, from 21:52 to 23:00 (68 minutes). It rebuilt the base from the RTL
to GDS (its final layout is attempt E of run route-3: the same 56,239 cells, slacks and
hold buffers), ran the 940 ps revision's round and the grade's two rounds on copies of
it, wrote the grade's start record, ran the whole sign-off of the three revisions,
checked both ECO configurations' exceptions, and then the own checks. ``make views``
and ``make check-views-broken`` ran after it in the same clone. No script was mended
during the run::

  SIGNOFF PASS asrc_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS asrc_slice-eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS asrc_slice-grade: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
  OWN CHECKS FAIL: checks eco-checks grade-checks hold-buffers

``record`` renewed the figures of the three revisions in ``runs/signoff.csv``.

================================== ==================== ==================== ====================
                                   Base, 980 ps         ECO, 940 ps          Grade, 909 ps
================================== ==================== ==================== ====================
Setup at SS / TT / FF, func        +35.3 / +169.6 /     +6.0 / +149.6 /      +6.0 / +135.0 /
                                   +238.9               +218.9               +203.4
Hold at SS / FF, func              +32.6 / +12.6        +32.6 / +12.6        +30.4 / +10.4
Shift (10 ns): setup SS, hold FF   +1,312.6 / +12.6 ps  +1,312.6 / +12.6 ps  +1,312.6 / +10.4 ps
Placed cells                       56,239               56,239               56,242
Cells touched by the rounds                             25 (0.04%)           524 (0.93%)
Power at TT, workload              120.50 mW            123.74 mW            126.42 mW
SRAMs' share of it (estimate)      93.94 mW             96.05 mW             97.75 mW
Standard cells                     26.56 mW             27.69 mW             28.66 mW
Static IR drop, worst rail         1.40%                1.45%                1.50%
Clock skew (sign-off), mean        24.4, 300.6 ps       24.4, 300.6 ps       24.4, 300.6 ps
arrival at SS
Port register skew (at most 49 ps) 12.5 ps              12.5 ps              12.5 ps
Mutants, all / control             30 of 30 / 19 of 20  30 of 30 / 19 of 20  30 of 30 / 19 of 20
Lines, branches covered            100%, 100%           100%, 100%           100%, 100%
DRC, LVS, router violations        0, pass, 0           0, pass, 0           0, pass, 0
================================== ==================== ==================== ====================

The 940 ps round swapped the thresholds of 25 cells. The grade's round 2 swapped 496 and
added three hold buffers, and its round 3 found nothing to resize. The IR drop reads
1.40% against release 1.6's 1.93% on the same grid; its cause was not traced in
either release.

Own checks
----------

* On the base's final stage and each ECO revision's last round: floorplan checks 28 of
  28 (98 scan crossings against at most 109), scan shift through all eight chains, the
  collar simulation of the stitched netlist (``COLLAR PASS``), four-state reset
  (``XCHECK PASS``), and the equivalence of each netlist with the RTL. Each round was
  proven equal to the base with registers paired, and its supply wiring matched the
  base's (67,983 shapes).
* Target checks, 7 of 8 on each revision. The register skew is the miss::

    FAIL clock skew: 33.3 ps between registers without derates (hold, u_tracker.phase[78]$_SDFFE_PP0P_/CLK
         to u_tracker.status_phase[38]$_DFF_P_/CLK; limit 30), 51.3 ps with the derates; setup 30.4, hold 33.3
    PASS SRAM clock offsets: 18 SRAMs ahead of their registers' mean by 28.8 to 42.1 ps without derates,
         planned 35 to 60 ps, -23.5 to +5.4 ps from the plan

  The cause is in run route-3: the status register's free-running leaf stands 15 ps
  behind the mean of all registers, seven levels deep and at the fastest threshold,
  and the loop register's leaf ahead of it. SLVT 6.7%, 6.7% and 7.5%.
* Hold buffers: 1,057, 1,057 and 1,060 (172, 172 and 175 on scan links, 44 at SRAM
  pins, 551 at the pass-through's first stage, 290 at other functional ends), within
  the base's targets; FF hold +12.6 ps in sign-off. ``HOLD BUFFERS FAIL: 8 passed, 1
  failed``: the base's standard cells draw 26.56 mW against at most 25.0 mW.
* Stuck-at test (``make test-checks``), made again on the new base:

  ================================== ==================== ====================
                                     signoff-16           signoff-17
  ================================== ==================== ====================
  Test coverage                      98.714%              98.780%
  Faults not resolved                145 (0.032%)         177 (0.038%)
  Memory-test class                  4,100                4,200
  Patterns, test time at 10 ns       1,555, 21.04 ms      1,534, 20.78 ms
  ================================== ==================== ====================

  ``PATTERNS PASS: 1534 patterns, 17237141 bits compared`` on each of the three routed
  netlists. The planted faults failed first at the patterns that the generator names
  (lane accumulator 3, lane gate enable 2, scan-enable buffer 0, clock buffer 0, the
  collar's fold gate 4), and the refusals failed as they should. The loop credits'
  sample, 64 credits from 256 random power-up states each, had no failure.
* Test-mode timing, ``TEST TIMING PASS`` on the three layouts. Capture at 10 ns has FF
  hold +16.0 ps, and through the collars +32.6 ps (shadow through its mux) and
  +31.8 ps (into the shadows) at FF on each revision; ``scan_en`` and ``rst_n`` setup
  +5,572.7 ps and hold +2,781.7 ps at worst.

The proofs of release 1.5's base and RTL against release 1.4's no longer run in ``make
signoff``: the RTL now differs at the ports. They ran in run signoff-16 on commit
662830a.

Views
-----

``make views`` wrote and checked the three folders: 49 of 49, 50 of 50 and 50 of 50
items. ``make check-views-broken`` refused the three broken copies.

Not run
-------

The macro channels' usage was not measured. Power was not worked on in this release.
