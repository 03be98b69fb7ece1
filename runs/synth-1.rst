synth-1: first synthesis and the lane count
===========================================

The first synthesis of the whole RTL (commit 8d6cc36), at the slow corner with the
functional constraints and registers kept by name, gave the count that decides the
lane count. The plan keeps 8 lanes unless they give more than about 62,000 cells.

================================ ==========================
Cells, macros aside              45,213
Logic cells (no buffers or ties) 45,087, 94% of the planned 48,000
Registers                        10,036
Clock gates                      9 (one per lane, one for the tracker)
Macros                           18 (16 history banks, 2 kernel stores)
================================ ==========================

At 8 lanes the count lies below the plan, so ``LANES`` stays 8 and the throughput goal
stays 512 cycles per instant. The tracker is about twice its first estimate (14,600
cells in a separate synthesis), mostly its 16 x 85 bits of loop state, the two
snapshots of the groups' sample state and the 16-way lookups. The lanes and the packer
are below their estimates.

The 4-lane build was elaborated and synthesized once to check that it is still legal
(35,281 cells with the same 18 macros). It was not run through the testbench.
