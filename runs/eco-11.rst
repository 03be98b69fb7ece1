eco-11: the 940 ps revision and the 1.1 GHz grade on the collared base
======================================================================

``make eco grade grade-start`` ran the unchanged round scripts on the collared base
(run route-1, attempt 8): the 940 ps revision's round 1 on a copy of the base's final
database, and the grade's rounds 2 and 3 continuing from it. The grade's start record
script (``grade/start.tcl``) stopped twice on the new base before any round: its list of
the cells that most failing paths share reached the empty name that ports count under,
and an end whose hold stood above 80 ps before the plans' swaps had no entry to print.
Both were mended (c81aa95); the rounds do not read that record.

The base at 940 ps: -26.8 ps in the flow's extracted timing before round 1 (release
1.3's base: about -10 ps, run eco-9). At 909 ps: 300 failing setup ends, -31.0 ps, and
the start's plan A (every swappable cell of every failing path to SLVT, 1,962 cells)
left no end failing.

============================= ========= ========= ======= ======= =====
Round                         swapped   resized   added   moved   total
============================= ========= ========= ======= ======= =====
940 ps round 1                143       0         5       0       148
Grade round 2                 929       0         0       0       1,072
Grade round 3                 0         22        0       0       1,094
============================= ========= ========= ======= ======= =====

Round 1 swapped 143 cells to faster thresholds and added five hold buffers (the repair
found five ends under its hold margin), 0.26% of the base's 56,264 cells. Round 2
swapped the cells shared by the most failing paths in three passes (38 cells on 9 or
more paths, 351 on 4 or more, 447 on 2 or more) and then the repair's own swaps, and
round 3 resized 22 hold cells. The grade touches 1,094 cells, 1.94% of the base, within
the 4% (2,250) that its rounds may touch; no clock-network cell changed and no cell
moved. Flow figures after the last round: +0.0 ps setup at 940 ps and +0.2 ps at 909
ps at SS, FF hold +11.6 and +7.9 ps.

The sign-off of both revisions, their equivalence with the base (registers paired),
their supply wiring and clock-network cells against the base's are in run signoff-15.
