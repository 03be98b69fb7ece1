eco-7: the 1.1 GHz grade's round 2, threshold swaps
=====================================================

Round 2 is the grade's first round. It starts from the 940 ps revision's last round
(round 1, the base unchanged) and times it at 909 ps with the grade's constraints,
the base's SDC with its clock set by ``grade/asrc_slice.sdc.patch``. The edits are
``grade/round2.tcl`` inside ``grade/round.tcl``, made by ``make grade`` at commit
beedac5; the build inputs of the later commits leave the round unchanged.

Failing ends before the round, in the flow's extracted timing at SS::

  124 failing setup ends at ss
  unit                             cause    ends    WNS ps     TNS ps   FF hold
  Horner stage                     logic      32     -22.9     -318.6      57.2
  lane accumulator and product     logic      82     -29.1     -865.6      33.1
  tracker adder                    logic      10     -16.0     -104.1      46.5

What the round did, in order:

1. Threshold swaps to SLVT on the cells that the most failing paths share: 111 cells
   on 4 or more of them, then 235 on 2 or more, which left 20 failing ends.
2. The repair's own threshold swaps on those 20 ends (``repair_timing -setup
   -sequence vt_swap -few_cells -skip_last_gasp``, which moves no cell and leaves
   the clock tree alone). It swapped 56 more cells (58 threshold changes in its
   report) and left one end at -0.02 ps. It
   also padded four scan links whose launch flops it had left SLVT with a BUFx2
   each (three in the tracker, one in lane 2); these ends now hold 24.7 to 29.7 ps
   at FF, and none of them missed hold before.
3. Every swappable cell on that last end's worst path (13 cells, mostly LVT full
   adders that the repair's swaps had not taken).
4. No end missed hold in the flow's timing (worst +9.6 ps at FF, under the round's
   5 ps margin nowhere), so no hold cell was added.

The touched report::

  standard cells in the base    55409
  limit, 4%                      2216
                                  round  running
  added                               4        4
  removed                             0        0
  resized                             0        0
  threshold swapped                 415      415
  moved                               0        0
  touched                           419      419  0.76% of the base
  of them hold buffers (added)        4
  clock-network cells changed         0

Of the 415 swaps, 396 went to SLVT and 17 to LVT; the repair took two LVT cells (a
full adder and an OA222) to RVT. 208 of them are full adders and 29 are scan flops.
The estimate of the start record (run grade-1) was exactly this round.

The repair's step takes the detailed wires off the nets of the cells that it
swapped, so besides the 8 nets of the added buffers, 1,596 nets without wires were
routed again. The router ended with 0 violations and the antenna check with none.

=========================================== ============== ==============
At 909 ps                                   before         after
=========================================== ============== ==============
Setup at SS, flow                           -29.1 ps       +0.3 ps
Failing setup ends, flow                    124            0
Hold at FF, flow                            +9.6 ps        +9.6 ps
Setup at SS, sign-off                       -18.4 ps       +2.4 ps
Hold at FF, sign-off (both modes)           +7.3 ps        +7.3 ps
SLVT share                                  5.0%           5.7%
Standard cells                              55,409         55,413
=========================================== ============== ==============

The sign-off figures after the round come from a whole sign-off of round 2 in the
working build. Every timing, layout, power and frozen item passed there (setup +2.4
ps, FF hold +7.3 ps, IR drop 1.63%, 124.6 mW at TT, frozen 11 of 11 with 0
changes, period goal 0.909 ns met). The run failed on two items that do not judge
the layout: lock, because the four-state bench had been edited in the working copy
at that time (it was restored to the locked copy since), and record, because
``runs/signoff.csv`` had no row for the grade yet. The round's netlist is equivalent
to the base's, registers paired (``make grade-equivalence``, 3 s).

The worst end in sign-off after the round was not a swap's: ``in_valid`` to the skid
register's bit 30, at +2.4 ps (+2.1 ps in the flow). Round 3 takes that on (run
eco-8).
