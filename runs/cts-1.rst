cts-1: clock tree with the SRAMs on leaf nets
=============================================

The tree was built from the ``clk`` pin with LVT buffers (BUFx16f at the root,
BUFx4 to BUFx12f below), clock wires priced as M5 and the skew bounded to 20 ps. The
18 SRAM clock pins were taken off the clock before the tree, so that they would not
get a macro tree of their own, and each was then put on the leaf net whose buffer
stood nearest. The constraints were read again over the built tree, setup was
repaired to 940 ps (a margin of 40 ps on the 980 ps constraints) and hold at the slow
and fast corners with a margin of 10 ps.

The tree itself came out well balanced::

  [INFO CTS-0901]  Latency 265.8 - 272.3 ps, skew 6.5 ps, largest slew at a register 31.3 ps, wire 15978 um

The SRAMs did not. Each clock pin adds 25 fF, about forty register clock pins, so a
leaf buffer that also drove a tile's two banks saw 62 fF, its edge slowed to 143 ps
and the SRAMs were clocked about 50 ps after their latest registers::

  62.5  142.8   69.6  315.4 ^ clkbuf_leaf_228_clk/Y (BUFx6f_ASAP7_75t_L)
        119.0   26.1  341.5 ^ g_lane[1].u_lane.g_slice[0].u_even.u_macro/clk (fakeram7_256x32)

A late SRAM clock adds to the 50 ps hold time of every SRAM input. Hold repair put in
1,725 buffers, and three of them, each driving one address bit to the odd banks of
five lanes, broke the slew limit (425 ps against 320 ps).

================================ =========================
Setup WNS at SS, before repair   -119.2 ps
Setup WNS at SS, after repair    +56.1 ps (TNS 0)
Hold WNS SS / FF, after repair   +22.6 ps / +10.0 ps
SRAM clock latency at SS         up to 341.5 ps (registers 279 to 289 ps)
Hold buffers                     1,725
Slew violations                  3
Standard cells, area             54,191, 16,773 um2 (58%)
================================ =========================

The fix (cts-2) gives each SRAM a buffer of its own, fed from one level above the
leaf, and repairs slew after hold.
