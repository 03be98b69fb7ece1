eco-10: the grade's rounds 2 and 3 on the release 1.3 base
==========================================================

``make grade`` ran the unchanged round scripts on the release 1.3 base, continuing
from the 940 ps revision's round 1 (run eco-9), with the start of run grade-2: 287
failing ends at 909 ps, -31.0 ps in the flow.

Round 2 swapped the cells that the most failing paths share, in four passes::

  shared swaps: 29 cells on 13 or more failing paths
  shared swaps: 138 cells on 6 or more failing paths
  shared swaps: 272 cells on 3 or more failing paths
  shared swaps: 340 cells on 2 or more failing paths

779 cells in all, then the repair's own threshold swaps on the ends left short (169
more), and no whole path was needed. No end missed hold, so the repair added no
cell (release 1.2's round 2 had padded four scan links). Round 3 took nine hold cells
one or two sizes down where they sit on setup-critical paths with hold to spare, 15
steps, each kept only while the FF hold through it stays at 15 ps or more.

============================= ========= ========= ======= ======= =====
Round                         swapped   resized   added   moved   total
============================= ========= ========= ======= ======= =====
940 ps round 1 (eco-9)        100       0         0       0       100
Grade round 2                 948       0         0       0       1,045
Grade round 3                 0         9         0       0       1,054
============================= ========= ========= ======= ======= =====

The grade touches 1,054 of the 2,048 cells that its 4% allows (2.06% of the base),
against 422 on release 1.2's base. Flow figures after round 3 at 909 ps: setup
-0.0 ps at SS (the rounds close to zero in the flow), hold +28.4 ps at SS and
+10.3 ps at FF. Every clock-network cell stayed as in the base. Each round is
proven equivalent to the base's netlist with registers paired, and its supply
wiring matches the base's. Sign-off's figures are in run signoff-13.
