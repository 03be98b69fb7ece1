place-1: first placement at 980 ps
==================================

The first complete pass from synthesis to placement, on the RTL in which the reset
synchronizer's scan bypass was still written as a multiplexer. Placement was timed in
the flow mode at the slow corner on placed wires, with ideal clocks and no timing
repair beyond ``repair_design``.

Result
------

================================ ==========================
Setup WNS / TNS at 980 ps        -24.0 ps / -54.3 ps
Hold                             met (ideal clocks)
Standard cells                   50,271
Cell area, utilisation           16,401 um2, 57%
Flavours (L / R / SL)            14.2% / 78.4% / 7.4%
Die                              256.6 x 118.8 um
Trial global route               5 gcell edges over capacity by one track
================================ ==========================

The worst paths ran through the coefficient generator's Horner multiply-add stage,
from ``u_coef_gen.x_delayed[62]`` into ``u_coef_gen.linear_lower[25]``, a chain of
FAx1 cells, mostly RVT, behind a fan-out of 31 on an OR2x4::

  31   20.0   51.7   51.8  174.6 v _077054_/Y (OR2x4_ASAP7_75t_SL)
   1    1.6  108.5   52.3  876.3 ^ _077376_/CON (FAx1_ASAP7_75t_R)
                             -24.0   slack (VIOLATED)

Synthesis estimated the clock to be missed by 94 ps. A miss of this size
was left to timing repair after the clock tree.

What followed
-------------

In functional mode the raw ``rst_n`` pin reached every synchronous reset through a
consensus term of the bypass multiplexer. The bypass was rebuilt as one kit AO22 cell
in the synchronizer, and the flow was run again from synthesis (place-2).
