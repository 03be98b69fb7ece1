release-1.3: hold buffers at their cause, release 1.2 against 1.3
==================================================================

Release 1.3 rebuilds the base with its scan chains stitched gate group by gate group
and its SRAM clocks a planned offset ahead of their registers (specification,
sections Scan and Hold), and makes the 940 ps revision and the 1.1 GHz grade again by
their unchanged round scripts. The RTL, constraints, limits, outline, pins, macro
placement, power grid and the flow's 15 ps hold margin are release 1.2's, and the new
base is proven equivalent to release 1.2's, flops and clock gates paired (run
signoff-13).

Release 1.2's figures are those of run signoff-12 and, for hold buffers and scan
links, run hold-2; release 1.3's are those of run signoff-13 and, for the flow's
figures, runs hold-3 and eco-10. Power is sign-off's on the workload at TT, split by
``make power-breakdown``; SRAM figures rest on typical-only views and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 34 11 11 11 11 11 11

   * - Figure
     - Base 1.2
     - Base 1.3
     - 940 ps 1.2
     - 940 ps 1.3
     - Grade 1.2
     - Grade 1.3
   * - Placed standard cells
     - 55,409
     - 51,215
     - 55,409
     - 51,215
     - 55,413
     - 51,215
   * - Standard-cell area, um2
     - 8,229.4
     - 7,916.2
     - 8,229.4
     - 7,916.2
     - 8,229.6
     - 7,915.9
   * - Hold buffers, all
     - 4,984
     - 1,290
     - 4,984
     - 1,290
     - 4,988
     - 1,290
   * - on scan links
     - 2,887
     - 164
     - 2,887
     - 164
     - 2,891
     - 164
   * - at SRAM input pins
     - 991
     - 92
     - 991
     - 92
     - 991
     - 92
   * - into the pass-through's first stage
     - 661
     - 636
     - 661
     - 636
     - 661
     - 636
   * - at other functional ends
     - 445
     - 398
     - 445
     - 398
     - 445
     - 398
   * - Scan crossings between clock groups
     - 3,607
     - 82
     - same
     - same
     - same
     - same
   * - Hold buffers on crossings
     - 2,750
     - 8
     - same
     - same
     - same
     - same
   * - Scan wiring, flop to flop
     - 31.8 mm
     - 45.9 mm
     - same
     - same
     - same
     - same
   * - SRAMs ahead of their registers' mean, SS, flow extraction
     - -5.5 to +6.8 ps
     - +32.3 to +63.2 ps
     - same
     - same
     - same
     - same
   * - Setup, func, SS / FF
     - +46.2 / +232.4
     - +32.4 / +228.0
     - +12.6 / +212.4
     - +6.7 / +209.1
     - +8.0 / +196.9
     - +6.1 / +193.6
   * - Hold, func, SS / FF
     - +24.7 / +7.3
     - +32.0 / +11.9
     - +24.7 / +7.3
     - +32.0 / +11.9
     - +24.8 / +7.3
     - +28.1 / +10.2
   * - Shift (10 ns): setup SS / hold FF
     - +1,250.8 / +7.3
     - +1,156.5 / +11.9
     - +1,250.8 / +7.3
     - +1,156.5 / +11.9
     - +1,251.0 / +7.3
     - +1,156.5 / +10.2
   * - ``in_valid`` / ``out_ready`` to gate enables, sign-off at the revision's period
     - +108.4 / +62.5
     - +131.3 / +63.8
     - +84.4 / +42.5
     - +105.6 / +42.1
     - +80.0 / +25.7
     - +87.1 / +26.9
   * - Into the SRAM inputs, sign-off at the revision's period
     - +166.0
     - +170.1
     - +126.0
     - +130.1
     - +95.0
     - +99.1
   * - Base at 909 ps, flow extraction: enables / SRAM inputs
     - +64.5 / +23.8 / +71.7
     - +85.3 / +24.3 / +87.8
     -
     -
     -
     -
   * - Power at TT, workload, mW
     - 118.84
     - 118.47
     - 122.01
     - 121.63
     - 124.63
     - 124.30
   * - of it standard cells, mW
     - 25.01
     - 24.63
     - 26.07
     - 25.68
     - 26.98
     - 26.64
   * - of it hold buffers, mW
     - 0.376
     - 0.181
     - 0.39
     - 0.188
     - 0.41
     - 0.194
   * - Static IR drop, VDD / VSS
     - 1.53 / 1.39%
     - 1.47 / 1.43%
     - 1.58 / 1.45%
     - 1.53 / 1.49%
     - 1.63 / 1.49%
     - 1.58 / 1.53%
   * - Cells touched, by round
     -
     -
     - round 1: 0
     - round 1: 100
     - rounds 2, 3: 419, 3
     - rounds 2, 3: 948, 9
   * - Touched from the base, of the 4% allowed
     -
     -
     - 0 of 2,216
     - 100 of 2,048
     - 422 of 2,216
     - 1,054 of 2,048
   * - DRC, router violations
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0
   * - Global-route overflow after the route stage's repair
     - 9 edges
     - 1 edge
     - as the base
     - as the base
     - as the base
     - as the base

Release 1.2's grade added 4 hold buffers on scan links in its round 2; release 1.3's
rounds added none. The SRAMs' lead is the ``make release-1.2-start`` report's measure
(``scripts/sram_paths.tcl``, derates included); without derates the clock report gives
+30.8 to +60.2 ps for release 1.3. The base's row at 909 ps gives the ``in_valid`` enables, the ``out_ready`` enables and
the paths into the SRAMs, in the flow's extracted timing: release 1.2's from runs
grade-1 and hold-2, release 1.3's from the final stage's own check, whose floors are
10, 10 and 30 ps.

What changed
------------

The base lost 3,694 hold buffers, 74% of them. The chains by gate group took the scan
links from 2,887 buffers to 164: only 82 links now cross between clock groups, and
they carry 8 buffers. The early SRAM clocks took the SRAM pins from 991 to 92; the
kernel stores need none. The pass-through's first stage keeps its buffers, which
follow from the limits' minimum input delay of 0%. The worst FF hold is no longer an
SRAM pin but a scan link in the framer, at +11.9 ps, against +7.3 ps on kernel SRAM
A's write data in release 1.2. Standard-cell power fell by 0.38 mW in the base, of it
0.20 mW in the hold buffers, and the same in both ECO revisions.

What it cost
------------

The group chains run across each gate's spread, 45.9 mm of flop-to-flop wiring
against 31.8 mm, and the shift mode's setup at 10 ns fell by 94 ps (still over
1.1 ns). The second placement follows the chains, so placement read far worse
(-181 ps with ideal clocks) and the tree stage's repair recovered it. The base came
out with +32.4 ps of setup at 980 ps in sign-off instead of +46.2 ps. That falls
through to both ECO revisions: the 940 ps revision now needs a round of 100 threshold
swaps (it needed none on release 1.2's base), and the grade touches 1,054 cells
instead of 422 and keeps +6.1 ps instead of +8.0 ps. Both stay well inside the 4%,
which is 2,048 cells of the smaller base.
