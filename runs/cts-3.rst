cts-3: the clock tree with the gated banks
==========================================

Release 1.1 puts 52 new clock gates on the held register banks (commit 28281d9 and
the specification's clock gating section). This record covers what that did to the
clock tree and what the flow does about it, from the first tree over the gated
netlist to the layout that the release was built from (commit d5ce3a1). Each trial
started from the same placement, went through the tree, routing and final stages,
and was measured with the flow's own clock report (``scripts/clock_report.tcl``,
skew between registers that exchange data, without derates, against the timing
budget's 30 ps).

The tree behind the gates
-------------------------

A bank's bits are placed next to the logic that uses them, so one gate's registers
spread over up to 100 um (a framer queue entry reaches from the framer to the last
history banks). The tree builder therefore builds a small tree behind each gate,
and the gate sits two or three levels above its registers.

=============================== ============ ============ ==========================
Tree stage, placed wires        Release 1.0  First gated  Gated, with gate copies
=============================== ============ ============ ==========================
Clock buffers                   519          941          753
Clock wire                      15,359 um    30,263 um    26,788 um
Gates                           9            61           387 (326 copies)
Lead of a new gate on its regs  (none)       57 to 131 ps median 30 ps
Switched clock capacitance      7,251 fF     4,956 fF     6,306 fF
=============================== ============ ============ ==========================

The switched capacitance weighs each clock net by how often it toggles: nets behind
the new gates at 2% (their banks load on 0 to 6% of the workload's edges, run
power-1), the lane gates at 100% and the tracker's at 60%. The trees behind the gates
double the wire, but they stand still while their gates are closed, so the tree
switches about a third less than release 1.0's. With gate copies (the tree builder
may copy clock gates where asked to) each copy sat next to its registers and led them by about
30 ps, but the free-running tree then reaches every leaf again and switches 27% more
than without copies, for 326 more gates of 1 to 8 registers each. The copies are not
used. A second try made no copies at all, because the tree builder copies gates
where an enable path is short of time, and the flow's mode no longer times
``scan_en`` at the test enables (review row P2).

The new gates therefore lead their registers by 48 to 136 ps on the routed layout
(median 83 ps), the lane gates by 87 to 105 ps and the tracker's by 167 ps, measured
as the mean arrival of a gate's registers less that of its clock pin at SS.

Hold at the tree stage
----------------------

The first tree missed FF hold by 6.1 ps on a path from ``scan_in[1]``. Its hold cell
had been sized back to a plain buffer by the slew repair that follows hold repair
(``repair_design``), which bars the kit's hold cells. A second hold repair after the
slew repair restored +15.0 ps (commit 2658abb).

SRAM clocks
-----------

The SRAMs' clock pins are hung on the register tree after it is built, each from a
buffer fed one level above the nearest leaf buffer. Over the gated tree that left
lane 2's SRAMs at 286.6 and 286.9 ps against their registers' 263.8 to 271.8 ps, and
32.4 ps of skew at the tree stage. The feed is now chosen among one to three levels
up, with a BUFx4 beside the SRAM, on the way, or beside the higher driver, and
chosen twice so that SRAMs sharing a higher net are weighed together (commit
423a7d8). Every SRAM then came within 253 to 276 ps against registers at 262 to 275.

Skew after extraction
---------------------

Balanced at the tree stage, the branches shifted differently on the way to the
extracted layout: the configuration banks by -7 to -10 ps, the lanes and the packer
by -15 to -17 ps, the free-running registers by -13.8 ps on average. The worst pair
was a configuration register (late) against a framer queue entry (early). Three
settings of the tree's non-default rule were routed:

================ =============== ============== ================
``-apply_ndr``   Skew for setup  Skew for hold  Router violations
================ =============== ============== ================
half (default)   34.3 ps         26.9 ps        0
none             33.0 ps         27.1 ps        0
full             31.4 ps         25.7 ps        0
================ =============== ============== ================

Full was kept (commit 2ae6315). The rest is closed by a clock tuning stage between
routing and the final stage (``flow/clock_tune.tcl``, commits 90c7cf8, a15c1e5 and
d5ce3a1).
It extracts the routed layout and, for every gate whose registers' mean arrival
stands more than 3 ps from the mean of all registers, swaps the gate and then the
buffers behind it to the next faster or slower threshold, cell by cell, keeping a
swap only where it brings the registers nearer. The SRAMs' clock buffers get the same
against the middle of their registers. A swap keeps the footprint and pins, so the
routing stands, and the final stage applies the swaps before the fill.

================================== ================ ================
Routed base, extracted, SS         Before tuning    Gates and SRAMs
================================== ================ ================
Gate branches' mean arrival        248.2 to 266.1   252.1 to 257.6
All registers' mean                254.9 ps         254.7 ps
Cells swapped                                       66
Skew for setup                     31.4 ps          27.7 ps
Skew for hold                      25.7 ps          25.5 ps
Insertion delay                    211.9 to 255.2   219.5 to 252.3
Setup / hold at SS (flow)          +36.8 / +29.8    +36.8 / +26.7
Hold at FF (flow)                  +12.3 ps         +11.8 ps
================================== ================ ================

The worst pair was then inside the framer, from the head register (free-running) to
a queue entry, whose own branch spans 30 ps from its earliest to its latest register.
The tuning therefore also swaps single leaf buffers, behind a gate or not, whose
registers' mean stands more than 4 ps from the mean of all (commit d5ce3a1): 141 of
759 leaf buffers, 212 swaps in all with the gates and SRAMs, and the skew between
registers came to 20.7 ps for setup and 22.6 ps for hold on the layout that the
release was built from.

Slew of the hold cells
----------------------

The first whole sign-off of the tuned layout (commit a15c1e5) failed one check,
``electrical``: a hold cell (HB1xp67) on the scan link into
``u_pass_through.first_data[213]`` drove a long wire with 355 ps of slew at SS, over
the 320 ps limit, where the flow read 293 ps. The hold cells all drive at the
smallest size. Hold repair is now followed by a slew repair with a fifth of the limit
in hand, twice over (commit d2d9171), and no pin of the flow's final stage is above
260 ps. ``--only slack,electrical`` then passed, with setup +46.2 ps and FF hold
+7.3 ps. The worst FF hold is now the write data of kernel SRAM A, from the framer's
head register, with the SRAM's 50 ps hold.

Sign-off on the first gated layout
----------------------------------

The whole sign-off of the first gated layout (half rule, one-level SRAM feeds, no
tuning; ``signoff run signoff/asrc_slice.toml -j 8`` on the layout of commit 2658abb) passed
every check but ``record``, whose figures had changed. Its power on the workload at
TT was 118.67 mW, of which 24.83 mW in the standard cells (31.53 mW in release 1.0):
clock 3.83 mW (5.57), sequential 9.82 mW (14.17). It failed the flow's own skew
target (32.4 ps), which the changes above answer.

Not checked: the gate copies were judged by switched capacitance at the tree stage
and not routed or signed off.
