cts-2: a clock buffer for each SRAM
===================================

Each SRAM clock pin is now driven by a BUFx8 placed 3 um out from its pin edge, fed
from the net ahead of the nearest leaf buffer, so that the new buffer takes the place
of a leaf buffer in the SRAM's clock path. ``repair_design`` runs after hold repair
to mend the slew of hold buffers on shared SRAM address nets.

The SRAMs are now clocked within 20 ps of the latest registers at the slow
corner, and hold repair needs a quarter fewer buffers.

================================ ================== ==================
                                 cts-1              cts-2
================================ ================== ==================
SRAM clock latency at SS         up to 341.5 ps     302.1 to 308.2 ps
Register clock latency at SS     279 to 289 ps      279 to 289 ps
Hold buffers                     1,725              1,308
Slew violations                  3                  0
Setup WNS at SS (980 ps)         +56.1 ps           +57.2 ps
Hold WNS SS / FF                 +22.6 / +10.0 ps   +22.5 / +10.0 ps
Standard cells                   54,191             53,719
Cell area, utilisation           16,773 um2, 58%    16,740 um2, 58%
Flavours (L / R / SL)            14.0 / 74.9 / 11.1 13.7 / 75.0 / 11.3
================================ ================== ==================

Latencies are the timer's late arrivals, with the 5% derate, on placed wires. The
tree builder's own figure, without derates, stays at 265.8 to 272.3 ps with 6.5 ps
of skew between registers. The clock gates see the clock about 150 ps before their
registers, as a gate sits high in its branch. Setup of their enables is met.
