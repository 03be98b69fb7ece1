grade-1: the frozen base at 909 ps, before any edit
====================================================

The 1.1 GHz grade starts from the 940 ps revision's last round, which is the release
1.1 base unchanged (run eco-6). We timed it at 909 ps twice before any edit: in the
flow's extracted timing with ``make grade-start`` (``grade/start.tcl`` on the
round's database and SPEF, commit of this record), and in sign-off's timing with
``signoff run signoff/asrc_slice_grade.toml -D round=round0 --only timing`` on the
base's final layout (``make grade-round0``), which took 20 minutes.

Slack
-----

==================================== ================ ================
At 909 ps                            flow, extracted  sign-off
==================================== ================ ================
Setup at SS, worst                   -29.1 ps         -18.4 ps
Setup at SS, total                   -1,288.3 ps      -487.6 ps
Failing setup ends at SS             124              71
Hold at FF, worst                    +9.6 ps          +7.3 ps
Hold at SS, worst                    +25.7 ps         +24.7 ps
Setup in shift mode (10 ns), at SS                    +1,251 ps
==================================== ================ ================

The flow's extraction reads setup about 11 ps worse than sign-off's, as at 940 ps
(+1.9 against +12.6 ps), and FF hold 2.3 ps better. Hold does not change with the
period, so the hold figures are release 1.1's.

Failing ends by unit and cause
------------------------------

From ``build/grade/start/failing_ends.rpt``. The cause is wire where wires take more
than 30% of the data path's delay; no failing path comes near that, and none starts
or ends at an SRAM or a port::

  124 failing setup ends at ss
  unit                             cause    ends    WNS ps     TNS ps   FF hold
  Horner stage                     logic      32     -22.9     -318.6      57.2
  lane accumulator and product     logic      82     -29.1     -865.6      33.1
  tracker adder                    logic      10     -16.0     -104.1      46.5

Sign-off's 71 ends fall the same way: 44 in the lanes' products and accumulators
(worst -18.4 ps), 19 in the Horner stages (-15.6 ps) and 8 in the tracker's adders
(-10.8 ps).

The worst paths are carry chains of full adders, majority gates and AO21 cells in the
lanes' split multipliers, from an operand or partial-product register to the next
stage. 1,348 cells lie on the 124 worst paths; 127 of them are already SLVT at their
largest allowed drive, and 880 can still be swapped (the rest are SLVT cells with a
larger drive left, or cells the rounds may not use). Sharing is modest: the most
shared cells sit on 8 failing paths, a lane's product register and the first adders
of its carry chain::

  paths through a cell   cells   of them swappable (not SLVT, not clock network)
       1 to 1                697      497
       2 to 3                439      272
       4 to 7                180       94
       8 to 15                32       17

Estimate of the first round
---------------------------

Both plans were tried on the loaded database and taken back, and FF hold was read
before and after on every end (the flow's mode times the functional and the shift
paths together, since ``scan_en`` is free in it):

================================================ ============== ==================
Plan                                             bound (A)      shared first (B)
================================================ ============== ==================
Cells swapped to SLVT                            893            415
Cells added                                      0              4
Failing setup ends left                          0              0
Worst setup after, flow                          +0.6 ps        +0.3 ps
FF hold ends taken below 0                       0              0
FF hold ends below the rounds' 5 ps margin       0              0
================================================ ============== ==================

Plan A swaps every swappable cell on every failing path, again on the new worst paths
until none is left. Plan B is the round's: cells on at least 4, then 2 failing paths
first (346 cells, leaving 20 ends), then the repair's own swaps on the ends still
short (56 cells), then every cell on the one path that these left (13 cells). The
ends whose FF hold slack is smaller than the swaps' speed-up number 0 in both plans,
so the hold reserve is 0 cells. We keep 200 cells for hold and sizing all the same,
since sign-off's FF hold sits 2.3 ps below the flow's, and set the estimate of 419
cells against 2,016 of the 2,216 that 4% of the base allows.

Ends that no swap or sizing can reach
-------------------------------------

============================================ =============== ===============
End at 909 ps, setup at SS                   flow            sign-off
============================================ =============== ===============
``in_valid`` to the skid gate's enable       +64.5 ps        +65.8 ps
``out_ready`` to the packer's entry gates    +23.8 ps        +27.0 ps
Pass-through, pins to the first stage        +78.8 ps        +79.3 ps
Pass-through, first to second stage          +221.9 ps       +240.1 ps
Pass-through, second stage to pins           +110.6 ps       +141.9 ps
============================================ =============== ===============

All five meet at 909 ps, so no edit is planned on them. The two gate enables run from
a port through a few cells to a clock gate whose clock arrives 48 to 167 ps before the
registers' mean, which the port budgets count from. The gates belong to the clock
network, which no round may change, so only the few cells between the port and the
enable could be swapped, and the margin above is what they have. The pass-through
holds buffers and its two register stages only; its segments have most of the period
in hand.

The worst FF hold end is kernel SRAM A's write data bit 15 (``wd_in[15]``), +9.6 ps in
the flow and +7.3 ps in sign-off, from ``u_framer.head_data[15]`` through an inverter
and a buffer; SRAM B's twin bit follows at +8.1 ps in sign-off. The macro's model asks
for 50 ps of hold, and the SRAM's clock feed may not move. No swap or sizing can help
here: any faster cell on this path takes hold down. Only a hold cell can add delay,
and the rounds add one only if the end misses.

SRAM read paths carry the macros' typical-only delays, which no round can change
either; none of them fails at 909 ps.

Hold buffers of the base
------------------------

``build/grade/start/hold_buffers.rpt`` counts the base's 4,984 hold buffers, in 3,508
chains, by the end that each chain pads (where a chain ends on logic, by the end of
the worst FF hold path through it)::

  kind of end                          buffers
  scan link (SI)                          2870
  functional data (D)                     1089
  SRAM pin                                 967
  SRAM pin, and others                      24
  scan link (SI), and others                20
  functional data (D), and others           12
  functional data (SE)                       2

  kind of end                          unit                   buffers
  scan link (SI)                       u_framer                  1124
  SRAM pin                             g_lane                     802
  functional data (D)                  u_pass_through             661
  scan link (SI)                       u_tracker                  528
  scan link (SI)                       u_config                   373
  functional data (D)                  u_framer                   290
  scan link (SI)                       g_lane                     275

Scan links are the largest group, 58% of the buffers, and the framer's links the
largest single one. A scan link has no logic between the flops, so it misses hold
wherever the capturing flop's clock comes later than the launching flop's by more
than a clock-to-output delay. Of the 2,870 scan-link buffers, 2,735 sit between flops
that hang behind different clock gates, or behind a gate and the free-running tree.
The chains are stitched by location, and the framer holds 25 gated banks (16 group
states, 8 queue entries and the skid register) side by side, so its chains cross gate
branches all the time. Release 1.0, with 9 gates, had 2,430 hold buffers in all. The
pass-through's 661 buffers pad its first stage against the input pins, whose hold the
flow repairs with 15 ps of room, and the 967 at SRAM pins come from the macros' 50 ps
of hold. The base is not changed in this release; this count is the input to the next
area job; stitching the chains bank by bank is the first thing to try there.
