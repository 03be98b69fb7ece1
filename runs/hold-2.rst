hold-2: where release 1.2's hold buffers come from, and the planned SRAM offsets
================================================================================

``make release-1.2-start`` rebuilt release 1.2's base from its build inputs
(commit 3118767, ``make release-1.2-base``) and read its final layout three ways:
the hold buffers by the kind of end that each chain of them pads, the scan links
that cross from one clock group to another, and the paths into and out of the
SRAMs at 909 ps with the grade's constraints on the flow's extraction. The rebuilt
database is byte for byte release 1.2's (same stage stamps and final DEF).

Hold buffers
------------

=================== ======= ==================================================
Kind of end         Buffers Cause
=================== ======= ==================================================
Scan link (SI)      2,887   links between flops behind different gates
SRAM input pin      991     50 ps of macro hold, clocks at the registers' mean
Pass-through        661     the limits' 0% minimum input delay at the west edge
Other functional    445     short register-to-register and port paths
All                 4,984
=================== ======= ==================================================

Run grade-1 counted 2,890 on scan links and 442 elsewhere. The new count takes a
chain of buffers that pads several ends with the end of least FF hold, which moves
three buffers from scan links to functional ends.

Scan crossings
--------------

The chains were stitched by location alone, so most neighbours hang behind
different gates. 3,607 of the 10,028 links cross from one clock group to another
(a gate's flops, or the free-running ones), and they carry 2,750 of the 2,885 hold
buffers on scan inputs::

  FAIL scan crossings: 3607 links between clock groups (61 gates and the free-running clock),
    at most 100; by chain [65, 136, 333, 742, 722, 639, 611, 359]
    hold buffers on scan links: 2750 on crossings (by chain [68, 126, 254, 642, 597, 455, 447, 161]),
    135 within a group; 31778 um from flop to flop

The chains in the west (0 to 2) run mostly through the tracker, which is one gate
group, and have few crossings. The chains through the framer, the configuration and
the packer, whose gates each own registers spread over up to 100 um, cross on about
every second link. The scan wiring, counted as the Manhattan distance from each flop
to the next on the final placement, is 31.8 mm.

SRAM paths at 909 ps
--------------------

Slack at SS for setup and at FF for hold, in ps, on release 1.2's flow extraction.
"Without hold cells" is each input pin's FF hold less the delay of the hold buffers
on its worst path.

================================ ======================== ======================
Path                             History (fakeram7_256x32) Kernel (fakeram_256x128)
================================ ======================== ======================
Setup into the address           399.3                    137.2
Setup into the write data        71.7                     371.3
Setup into the enables           454.4                    128.4
Read path out                    341.0                    471.1
FF hold at the inputs            16.4                     9.6
FF hold without hold cells       -24.8 (547 of 672 pins   -22.8 (146 of 276 pins
                                 padded)                  padded)
================================ ======================== ======================

The history banks' write data is the tightest path in, from the bank select
(``u_history_write.bank_write_half``) that fans out to every lane. The kernels'
address and enables start at the framer's head register.

Pins below the flow's 15 ps hold margin without their hold cells, if the SRAM clock
came earlier at FF by a given amount:

====================== ===== ===== ===== ===== =====
Earlier at FF by       0 ps  10 ps 20 ps 30 ps 40 ps
====================== ===== ===== ===== ===== =====
History pins           482   415   257   56    0
Kernel pins            87    54    24    7     0
====================== ===== ===== ===== ===== =====

Planned offsets
---------------

The offset is set at SS, where the tree is timed and built. At FF the same cells
give about 0.6 of it (insertion 145 ps at FF against 237 ps at SS). The offset must
leave 30 ps of setup into the macros at 909 ps.

* History banks, 35 ps. The write data allows at most 41.7 ps. At FF the 35 ps are
  about 21 ps, which leaves about 250 of the 672 pins below the margin, each needing
  fewer buffers than now.
* Kernel stores, 60 ps. The address and enables allow up to 98 ps. At FF the 60 ps
  are about 37 ps, which leaves under 10 pins below the margin.

Both offsets were confirmed on the new base's layout (run hold-3), where the paths
into the SRAMs kept 87.8 ps at 909 ps.
