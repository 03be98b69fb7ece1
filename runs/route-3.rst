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

Every attempt's overflowing edges are horizontal, one track over a capacity of 6, in
the gcells that straddle the kernel stores' edges (x 41.6, 58.1 and 68.4 to 69.5 um),
where the stores block the lower layers; the detailed router finished each with no
violation. No attempt met the aim of at most one edge, and the base is D, which meets
every hold target. Its standard cells draw 26.43 mW against at most 25.0 mW (release
1.6: 25.82 mW), with 663 more cells at synthesis. Power was not worked on further in
this run.
