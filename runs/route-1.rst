route-1: the collared base, placement to the final stage
=========================================================

The collared netlist (commit f2ecbfa) was built from synthesis to the final stage on
release 1.3's outline, macros, pins and grid, one change at a time, each judged at the
global route after repair (overflow, against release 1.3's 7 edges before and 1 after
repair), on hold buffers (release 1.3's targets: at most 2,430, 500 on scan links and
495 at SRAM pins) and on the final stage's checks. A whole build takes about four
minutes on eight threads, so each attempt ran through to the final stage. Figures are
the flow's (SS setup, FF hold, extracted at the route and final stages).

========== ============================================== ========== ============ ============ ==================
Attempt    Change                                         Place WNS  Overflow     Hold         Outcome
                                                                     before/after buffers
========== ============================================== ========== ============ ============ ==================
1          collars fenced in the whole channel that their  -37.9     13 / 13      2,116        overflow
           macro's pins face (3a36b8d)
2          and the kernel stores' read register in their   -8.2      3 / 16       not counted  overflow
           channel
3          and every macro's write-data drivers in its     -35.8     25 / 19      not counted  overflow
           collar
4          the history banks' write-data drivers only      -25.2     1 / 1        3,011        hold buffers; final
           (c12870c)                                                                            below the grade's
                                                                                                floors
5          lane collars fenced in the half of the channel -190.1     19 / 17      1,771        overflow
           at the lane band
6          tracker's registers fenced in the west zone    -341.6     17,820       not routed   global route failed
7          kernel read register alone in the upper third   -76.2     95 / 56      2,669        overflow
           of the kernel channel
8          attempt 4 with the clock tuning and the         -42.6     15 / 1       2,134        the base
           layout mode's rst_n bound (31d7e54)
========== ============================================== ========== ============ ============ ==================

Readings
--------

1. The Horner pipeline lies west of kernel A, whose pins face east into the kernel
   channel. With the collar filling the channel, the read register (``word``, 128
   flops) was pushed west, and both stores' read data passed under kernel A: the
   overflow sat at kernel A's lower right corner and west edge.
2. The read register in the channel halves those wires, and kernel A's corner cleared
   (one edge). The overflow moved to lane 4: the merge of the low bits of each history
   word (the AO32 cells that drive the macro's write data, whose fold gates take the
   shadows' D) was placed across the even bank from its channel, at x = 105 um, and
   its wires crossed the macro on M6.
3. With the kernel stores' write-data drivers also fenced, kernel A's west edge
   overflowed again (19 edges). The cause was not established; the change was taken
   back for the kernels.
4. The history banks' write-data drivers in their collars: one edge before and after
   repair, as release 1.3. But the tracker's registers split in two, 2,081 of them in
   the west zone and 1,018 east of the framer (release 1.3: one span, x = 16 to 105
   um). They share one clock gate; its tree came 45 ps after the framer's registers
   that feed it at FF (framer 168 ps, tracker 213 ps), and hold repair put 1,170
   buffers on the tracker's ends (``pending_newest_time`` alone 254). The final stage
   also stopped below the grade's floors at 909 ps: 3.4 ps from out_ready to a packer
   gate's enable and 20.6 ps into kernel B's address, against 22.7 and 30.5 ps at the
   route stage. The clock tuning had swapped the packer's gate to a slower threshold,
   whose enable setup is 19 ps longer, and moved the kernel stores' clocks 18.5 ps
   earlier towards their aim.
5. A fence takes its area from the global placer's room for the other cells. Fencing
   only the half of each lane channel at the band kept the tracker together (1,771
   hold buffers) but placed the rest of the lane logic at the macros' far ends, and
   the global routes overflowed round lane 4's even bank.
6. Fencing the tracker's registers into the west zone took 40% of the core from the
   other cells: placement closed at -341.6 ps and the global route failed.
7. The kernel read register in the upper third of its channel, so that its outputs
   cross kernel A on M6 to the Horner pipeline: 56 edges after repair.
8. Attempt 4 with two changes that follow from its readings. The clock tuning never
   moves a gate to a slower threshold and undoes an SRAM's swaps, last first, where
   its inputs fall below the grade's 30 ps floor (1214da1). The first sign-off timing
   of that layout then missed func's one-period bound from rst_n to the reset
   synchronizer by 7 ps: the layout mode had no setup bound on rst_n, and hold repair
   had put four hold cells on the pin's own path (147 ps of hold at SS where none was
   needed, release 1.3: two). The layout mode now keeps func's bound to the first
   stage alone (31d7e54). The placement changed with the constraints, and the tracker
   came together again.

The base (attempt 8)
--------------------

========================================== ================ ================
Figure                                     Release 1.3      Release 1.5
========================================== ================ ================
Standard cells (final)                     51,215           56,264
Global-route overflow, before/after repair 7 / 1 edges      15 / 1 edges
Router violations                          0                0
Hold buffers, all                          1,290            2,134
On scan links                              164              184
At SRAM input pins                         92               118
Into the pass-through's first stage        636              724
Other functional ends                      398              1,108
Scan crossings between clock groups        82 (limit 100)   98 (limit 109)
Setup at 980 ps, final stage               +22.0 ps         +13.2 ps
FF hold, final stage                       +12.8 ps         +11.6 ps
Grade floors at 909 ps: enables, SRAMs     10 / 30 ps       10.9 / 30.3 ps
========================================== ================ ================

The macro channels' usage and the congestion pictures of both releases are in run
place-4, and the sign-off of the base in run signoff-15.

Power attempt
-------------

The trial sign-off of attempt 8 read 25.53 mW for the standard cells against the aim of
at most 25.0 mW. Its per-instance power against release 1.3's: the collars' flops and
gates 0.09 mW, the logic 0.81 mW more, of which 0.39 mW in 535 more buffers of the
layout's repair and 0.19 mW in 62 more clock inverters of drive 16 and 20 that the
repair used as data buffers. Attempt 9 barred those inverters from placement, the tree
stage and the route stage's repair, and gave back power after the route stage's repair
(``repair_timing -recover_power``, as the tree stage does). The placement changed with
it, and the route stage stopped below the grade's floor: out_ready to the gate enables
-6.5 ps against 10 ps. The change was taken back; the base is attempt 8, and the power
miss is an open item.
