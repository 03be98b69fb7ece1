final-2: rebuild on the framer change
=====================================

The framer's bank queues now keep only the upper group bits, so the flow was run
again from synthesis with the scripts of final-1 unchanged (``make final``). A build
from a clean copy of the tree gave a final DEF identical to this one.

The new netlist placed with a smaller worst miss but a larger total (-90.5 ps and
-5,155 ps against -108.3 ps and -4,397 ps at 980 ps), and from the tree on the
figures stayed within a few ps of final-1's.

================================ ================== ==================
                                 final-1            final-2
================================ ================== ==================
Placement setup WNS / TNS        -108.3 / -4,397 ps -90.5 / -5,155 ps
After the tree, setup at SS      +57.2 ps           +57.6 ps
Global route overflow, repaired  33 to 3 edges      8 to 3 edges
Router violations                0                  0
Wire length, vias                521,102 um, 582k   484,190 um, 565k
Setup WNS at SS, extracted       +56.0 ps           +61.3 ps
Hold WNS at SS / FF, extracted   +25.7 / +10.0 ps   +21.8 / +8.2 ps
Registers' clock latency, SS     258 to 278 ps      245 to 262 ps
SRAMs' clock latency, SS         279 to 290 ps      262 to 276 ps
Registers' clock latency, FF     131 to 146 ps      127 to 138 ps
Standard cells                   55,166             54,660
Cell area, utilisation           16,861 um2, 58%    16,829 um2, 58%
Flavours (L / R / SL)            12.2 / 77.0 / 10.8 13.3 / 77.4 / 9.4
================================ ================== ==================

Latencies are late arrivals at SS and early ones at FF, derates included. The latest
path now runs through the tracker's re-centring adder (``u_tracker.step[0]`` to
``u_tracker.recentre_phase[39]``, +61.3 ps). With the port paths at fixed delays the
least period is 919 ps. Hold at FF lost 2 ps of its 10 ps margin between the global
routes and extraction, and still meets.
