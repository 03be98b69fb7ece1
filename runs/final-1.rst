final-1: routed database and GDS
================================

The block was routed from cts-2: global routing on M2 to M7 with a quarter of each
layer's tracks held back, repair on the global routes to 940 ps with the same hold
margin as after the tree, detailed routing on M2 to M7, then fill and extraction with
the platform's RCX rules. M8 and M9 carry only the power grid. The GDS is the final
DEF streamed by KLayout with the platform's layer map and merged with the kit's cell
layouts. The kit has no layout of the fakeram macros, so they are empty cells in it,
as in the platform's own flow.

Routing
-------

Global routing began with overflow on 33 gcell edges after its extra passes, each
with free tracks, and the repaired design left 3. Detailed routing cleared its 4,344
first violations in five passes::

  [INFO DRT-0199]   Number of violations = 0.
  Total wire length = 521102 um.
  Total number of vias = 582437.

``check_antennas`` found no violation, as the kit's LEF has no antenna rules.

Timing
------

On extracted parasitics, at 980 ps:

================================ ============== ==============
                                 SS             FF
================================ ============== ==============
Setup WNS / TNS                  +56.0 / 0 ps   +246.1 / 0 ps
Hold WNS / TNS                   +25.7 / 0 ps   +10.0 / 0 ps
Register clock latency           258 to 278 ps  131 to 146 ps
SRAM clock latency               279 to 290 ps  145 to 153 ps
================================ ============== ==============

The latencies are late arrivals at SS and early ones at FF, derates included. The
latest paths are the first stage of a lane's 16x20 multiply
(``g_lane[6].u_lane.sample_operand[11]`` to ``upper_product[25]``, +56.0 ps) and the
coefficient generator's cubic term (``u_coef_gen.x_delayed[19]`` to
``cubic_upper[24]``, +56.6 ps), both carry chains of FAx1 and MAJx2 cells. With the port
paths counted at fixed delays, the least period is 924 ps, below the 940 ps of the ECO
revision.

================================ ==========================
Standard cells                   55,166 and 290,845 fillers
Cell area, utilisation           16,861 um2, 58%
Flavours (L / R / SL)            12.2% / 77.0% / 10.8%
Slew, capacitance, fanout        no violation
================================ ==========================

Note that RVT stays the main flavour, as synthesis chose it, where the plan names LVT.
The SLVT share is a third of its 30% cap at the base, which leaves the ECO room.

The whole sign-off ran on this database (signoff-1). It was then rebuilt on a change
of the framer's RTL (final-2).
