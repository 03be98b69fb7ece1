route-3: the base laid out again for the mended RTL
=====================================================

The RTL mends of release 1.7 (framer, lane, tracker) change the netlist, so the base was
laid out again from synthesis on release 1.6's outline, macros, pins, grid and clock
structure. Synthesis gives 48,380 cells against 47,717, and 10,820 registers against
10,804: the framer's handled flags and slots, and one 40-bit compare in each lane. Each
attempt ran from synthesis to the final stage in about three minutes on eight threads.
Figures are the flow's unless named: SS setup and FF hold on the final extraction, hold
buffers by ``scripts/hold_buffers.tcl``, global-route overflow after the route stage's
repair. Sign-off figures come from ``signoff run signoff/asrc_slice.toml --only power``
and ``--only slack`` (and the grade's configuration, round 3) on the attempt's layout.

====== ========================================= ======= ======= ================ ========== ========
Run    Change                                    Setup   FF hold Hold buffers     Overflow   Power
                                                 ps      ps      all, other       after      mW
                                                                 functional       repair
====== ========================================= ======= ======= ================ ========== ========
A      first framer mend: the port closes while  +36.1   +13.0   1,572, 614       11 edges   26.47
       either queue could fill
B      A, with the Horner pipeline held between  \-      \-      \-               1,131      \-
       the kernel channel and the lanes                                           (stopped)
C      the framer as released: a sample is      +17.8   +9.3    1,332, 521       12 edges   \-
       handled in its first cycle in the framer
D      C, with the route stage's hold room at    +18.1   +10.1   1,036, 230       18 edges   26.43
       the input stream's ends at -10 ps
E      D, with each SRAM's clock aimed from the  +27.6   +13.2   1,057            24 edges   \-
       lower of its registers' mean and the
       mean of all registers
====== ========================================= ======= ======= ================ ========== ========

* A's framer was replaced before any other work on its layout: its port refused beats
  that release 1.6 took, so no case could show the snapshot fault on release 1.6 and
  pass on it (run bench-4). Its figures are kept for the placement it gave.
* In A the Horner pipeline settled west and north-west of kernel A (x 21 to 65 um,
  median 37 um), where release 1.6 had it east and south (median 78 um), and 7 of the
  11 overflowing edges lay on kernel A's west edge. B held those 580 cells between the
  channel and the lanes, which packed them into a 22 um strip and the band south of the
  stores: the incremental global route was left with an overflow of 1,131 and the run
  was stopped. The region was not kept.
* In C the framer's input stream needed 457 hold buffers, 309 of them on 139 skid
  register bits. ``in_data[38]`` to ``skid_data[38]`` read +31.3 ps after the tree
  stage's repair with one hold cell, then got two more at the route stage and ended at
  +50.9 ps on the extracted layout: on the global routes these ends read about 20 ps
  below extraction. D repairs them at the route stage against 10 ps less than their
  input delay gives (commit 5d62281), and the other inputs keep their room.
* D: a timing probe of the final stage (one SPEF read for both corners) gives the input
  stream's worst FF hold as +15.7 ps (``skid_data[80]``), against +27.3 ps in C, and
  the instant inputs' as +7.2 ps (C: +6.5 ps). Sign-off on D's layout read setup +24.6 ps and FF hold +9.3 ps at 980 ps, and
  +5.4 ps and +9.0 ps for the grade's round 3 at 909 ps. Its rounds touched 42 cells at
  940 ps (0.07%) and 751 for the grade (1.34%).

* The own target checks on D's final stage failed twice. Lane 3's two banks stood
  3.1 and 5.6 ps behind their registers' mean, against an offset of at least 0: the
  tree stage aimed them from their registers, which stood 10 to 14 ps late (mean
  352.6 ps on placed wires), and kept 22 ps of the 35 ps offset, and the tuning stage
  then brought those registers to the mean of all registers while the banks' own
  buffers had no threshold step left (338.6 to 323.0 ps against an aim of 284.8 ps).
  The register skew read 30.4 ps against 30, from ``u_tracker.phase[78]`` to
  ``u_tracker.status_phase[38]``.
* E aims each SRAM from the lower of its registers' mean and the mean of all registers
  (commit d606436): all 18 SRAMs stand 28.8 to 42.1 ps ahead of their registers. The
  new tree read the register skew at 33.3 ps, on the same pair: the status register's
  free-running leaf stands at 336 ps against the mean of 321.5 ps, behind seven levels
  and already at the fastest threshold, and the tracker's loop gate drives 3,103
  registers. A tuning step on the buffers above such a leaf, where every leaf below
  stands off on the same side, found no buffer to swap and was not kept. E's rounds
  touched 25 cells at 940 ps (flow +1.0 ps) and 524 for the grade (flow -0.8 ps). E is
  the base of the release run: it passes every own target but the register skew, and
  keeps 9.5 ps more setup than D in the flow.

Every attempt's overflowing edges are horizontal, one track over a capacity of 6, in
the gcells that straddle the kernel stores' edges (x 41.6, 58.1 and 68.4 to 69.5 um),
where the stores block the lower layers; the detailed router finished each with no
violation. No attempt met the aim of at most one edge. D's standard cells draw
26.43 mW against at most 25.0 mW (release 1.6: 25.82 mW), with 663 more cells at
synthesis; E's power is measured by its release run. Power was not worked on further
in this run.
