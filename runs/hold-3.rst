hold-3: the base rebuilt with chains by gate group and early SRAM clocks
=========================================================================

The base was built from synthesis to the final stage three times with the new
stitch (flow/scan_stitch.tcl) and the SRAM offsets of run hold-2 (35 ps for the
history banks, 60 ps for the kernel stores), reading each attempt at placement and
after the tree before routing. The second attempt is the release's base.

Attempts
--------

1. Chains by gate group, stitched between the two global placements as before, and
   each SRAM fed from one to three levels above its nearest leaf. The tree stage
   left 724 hold buffers after its repair (release 1.2: 2,830) and the final stage
   1,453. The history banks of lanes 0 to 2 could not be brought earlier than
   about 15 ps ahead of their registers: three levels up still left two buffers and
   a long wire on their feed.
2. The same, with the search up to five levels. Every SRAM came within 7 ps of its
   aim, and the base needs 1,290 hold buffers. This is the base.
3. The chains stitched after the timing-driven placement instead, so that their
   wires would not pull the functional cells. Placement read better (-59.3 ps
   against -181.2 ps with ideal clocks), but the routed base came out with +14.3 ps
   of setup at 980 ps instead of +22.0, and the ``out_ready`` enables at 909 ps with
   12.5 ps, close to their floor of 10 ps. It was not kept.

The first build of attempt 2's route stage stopped on the new floor check:
``out_ready`` to the packer's gates read 8.0 ps at 909 ps. The check had timed the
global-route estimate, because the extraction had not been handed to the timer; on
the extracted wires the same path has 23.2 ps. The stage now extracts for timing
before the check.

The base, against release 1.2
-----------------------------

Flow figures, final stage, extracted, SS for setup and FF for hold.

============================================== ============= =============
Figure                                         Release 1.2   Attempt 2
============================================== ============= =============
Standard cells                                 55,409        51,215
SLVT share                                     5.0%          3.8%
Hold buffers, all                              4,984         1,290
On scan links                                  2,887         164
At SRAM input pins                             991           92
Into the pass-through's first stage            661           636
Other functional ends                          445           398
Scan crossings between clock groups            3,607         82
Hold buffers on crossings                      2,750         8
Scan wiring, flop to flop                      31.8 mm       45.9 mm
Placement WNS at 980 ps, ideal clocks          -25.2 ps      -181.2 ps
Setup at 980 ps                                +41.9 ps      +22.0 ps
FF hold                                        +9.6 ps       +12.8 ps
Global-route overflow before and after repair  15, 9 edges   7, 1 edges
Router violations                              0             0
============================================== ============= =============

Setup at 909 ps on the same extraction, against the floors of the route and final
stages (``grade_floors.rpt``):

================================== ========== ========== =====
Ends                               Route      Final      Floor
================================== ========== ========== =====
``in_valid`` to the gate enables   +69.8 ps   +85.3 ps   10 ps
``out_ready`` to the gate enables  +23.2 ps   +24.3 ps   10 ps
Paths into the SRAMs               +92.4 ps   +87.8 ps   30 ps
================================== ========== ========== =====

The SRAMs stand 30.8 to 60.2 ps ahead of their registers' mean at SS without
derates, 7.1 ps short of to 2.9 ps beyond their plan (clock report, ``make
checks``). The kernels' inputs need no hold buffer at all, and 86 of the history
banks' 672 pins keep one. Skew between registers is 23.1 ps against 30.

Notes
-----

* The chains by group are longer, since a gate's flops spread over up to 100 um:
  45.9 mm of flop-to-flop wiring against 31.8 mm. Placement reads far worse with
  them, because the second global placement pulls each group's flops along its
  chain, and the tree stage's repair recovers it (+13.2 ps there). Congestion fell,
  with 3,694 fewer hold buffers.
* The 82 crossings carry 8 hold buffers, so no link was reversed after the tree
  (review row H4).
* Of the 164 hold buffers on scan links, 55 are in the coefficient generator, 40
  in the lanes and 34 in the tracker (``make hold-buffers``); 143 pad links within
  one group.
* The base's setup at 980 ps fell from +41.9 to +22.0 ps in the flow. The base
  repairs to 5 ps in hand and gives the rest to power, so the figure moves with the
  placement. The ECO revisions then need more cells (runs eco-9 and grade-2).
