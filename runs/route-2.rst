route-2: the collared base closed again, layout attempts
========================================================

The collared base was rebuilt from release 1.5's netlist, outline, macros, pins and
grid with the changes that the start record (run start-16) traced. Each attempt ran
from the floorplan to the final stage (about four minutes on eight threads), and each
that reached the final stage had its standard-cell power measured by sign-off alone
(``signoff run signoff/asrc_slice.toml --only power -j 4`` on that layout, TT, the
workload's activity). Figures are the flow's unless named: SS setup and FF hold on
the final extraction, hold buffers by ``scripts/hold_buffers.tcl``, global-route
overflow after the route stage's repair.

Changes common to every attempt
-------------------------------

* The stitch ends and starts no chain on a collar's shadow flop, nor starts one on the
  reset synchronizer's first stage: chains 5 and 6 now end on tracker and history-write
  registers, with 100 crossings between clock groups against 109.
* Hold repair keeps its 15 ps room at the pass-through inputs only. The stream inputs
  into the framer had been left 44 to 54 ps above hold at FF with it.
* The collar gates are aimed at the mean arrival of the registers that launch their
  shadows' data, and the final stage stops when the FF hold through the collars falls
  below 15 ps.

Attempts and floor failures
---------------------------

A layout that stopped at a floor of the flow has no power figure and is recorded as a
floor failure, not as an attempt. Release 1.5's attempt 9 (run route-1), which stopped
on the ``out_ready`` enable floor at -6.5 ps, is such a floor failure too.

====== ============================================ ======= ======= ============ ========== ========
Run    Change                                       Setup   FF hold Hold buffers Overflow   Power
                                                    ps      ps      all, other   after      mW
                                                                    functional   repair
====== ============================================ ======= ======= ============ ========== ========
1      the common changes, and the clock inverters  +19.6   +10.0   1,257, 405   1 edge     25.79
       (CKINVDC) barred from repair
F1     1, with setup repair limited to the cells of  \-      \-      \-           \-         \-
       failing paths (``-few_cells``)
F2     2, with the tree stage's slack beyond the     \-      \-      \-           \-         \-
       margin given to power (``-spend_slack``)
2      1, with the clock inverters allowed again    +14.2   +11.9   950, 284     13 edges   25.24
F3     2, with ``-spend_slack`` and the grade's      \-      \-      \-           \-         \-
       floors as path bounds during the repair
3      F3, with the hold room back on the scan and   +7.3    +12.2   1,597, 756   4 edges    25.84
       control inputs
F4     3 without ``-spend_slack``, the largest       \-      \-      \-           \-         \-
       drivers (CKINVDC, INVx11, INVx13, BUFx10
       and up) barred from repair
====== ============================================ ======= ======= ============ ========== ========

Readings
--------

1. Hold buffers fell from 2,134 to 1,257, with 405 at other functional ends (release
   1.5: 1,108). The tracker's registers came back together (95th percentile of x at
   104 um, release 1.3: 115 um, release 1.5: 162 um), and its ends carry 99 buffers
   against 482. Power rose, though: per instance class against release 1.5, the 78
   clock inverters (0.235 mW) were gone, but the repair drove the same nets with 142
   INVx13 (0.386 mW), BUFx12f and BUFx10, and its buffers drew 0.25 mW more. The tree
   stage's setup repair had sized 4,075 cells up, most on paths that already met, and
   its power recovery, which prices area and leakage, gave back little of the
   switching power.
2. With ``-few_cells`` the tree stage left setup at -44.3 ps, and the route stage's
   repair took the SRAM inputs at 909 ps to 19.7 ps against the floor of 30 ps (F1).
3. With ``-spend_slack`` at the tree stage the repair gave back the slack of the port
   paths too, and ``out_ready`` to the packer's gate enables fell to 9.7 ps at 909 ps
   against 10 ps (F2).
4. Attempt 2 drew the least, 25.24 mW: fewer repair buffers (1,572, 1.01 mW against
   1.57 mW in attempt 1) and 17 CKINVDCx20. Its placement differs from attempt 1's,
   and its global routes kept 13 overflowing edges after repair (release 1.3: 1),
   although the router finished with no violation.
5. Holding the floors as path bounds (``set_max_delay`` at 909 ps less each floor,
   with the port delays' shares) kept them (F3 reached the final stage), but the
   final stage stopped on FF hold: -1.7 ps from ``scan_in[5]`` to chain 5's new first
   flop, since the scan inputs had lost their hold room. With the room back on every
   input but the stream and instant inputs (attempt 3), the layout closed, and drew
   25.84 mW: the repair used 92 CKINVDCx20 and 17 CKINVDCx16 (0.33 mW), and the
   spared slack did not show as less switching power.
6. Barring every driver above BUFx8 and INVx8 from repair took the SRAM inputs at
   909 ps to 4.3 ps at the route stage (F4): the shared SRAM address and write-data
   nets need them.
7. A global route with 100 rounds of congestion removal (``-congestion_iterations``)
   on attempt 3's placement ended at the same 4 edges; it was not kept.

The power varies by about 0.3 mW between placements, mostly in the repair's buffers
and large inverters, and none of the three attempts reached 25.0 mW. The base is
attempt 1, the only one that meets the overflow aim, with two more changes that its
release builds asked for.

* The own checks of the layout found the register skew at 32.1 ps against 30, between
  a tracker register and lane 4's shadow flops, whose gate had been aimed 11 ps late at
  the history writers. A collar gate's aim is now held within 4 ps of the mean of all
  registers (commit 65b44c9): skew 22.6 ps, with the same setup, hold and collar
  figures.
* The first build of the release run (commit 65b44c9) gave SIGNOFF PASS for the base
  (setup +26.2 ps, 25.80 mW) and the 940 ps revision, but sign-off read FF hold
  +4.1 ps from ``instant_time[6]`` into the sequencer, against the aim of +7.3 ps
  (+8.1 ps in the flow), and +9.2 ps at ``in_data[35]`` into the skid register. The
  stream and instant inputs, which had lost their hold room, now keep 8 ps of it, and
  every other input 15 ps (commit 662830a). A sign-off timing run on that layout read
  FF hold +10.0 ps and setup +28.6 ps, with 1,319 hold buffers, one overflowing edge
  after repair and no router violation. That run was stopped and made again whole as
  run signoff-16.
