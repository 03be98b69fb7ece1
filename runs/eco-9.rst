eco-9: the 940 ps revision's round 1 on the release 1.3 base
============================================================

``make eco`` ran the unchanged round script (``eco/round.tcl`` with
``eco/round1.tcl``) on a copy of the release 1.3 base. Unlike release 1.1's base,
which met 940 ps unedited (run eco-6), this base falls short at 940 ps in the flow's
extracted timing::

  59 failing setup ends at ss
  unit                             cause    ends    WNS ps     TNS ps   FF hold
  Horner stage                     logic      15     -18.0     -111.6      51.9
  lane accumulator and product     logic      38     -12.0     -164.3      32.8
  tracker adder                    logic       6      -5.3      -14.2      45.2

The round's threshold swaps (``repair_timing -setup -sequence vt_swap``) took 100
cells to faster thresholds and closed every end (worst -0.0 ps in the flow). No end
missed hold, so no hold cell was added, and no cell moved or was added::

  standard cells in the base    51215
  limit, 4%                      2048
  threshold swapped                 100      100
  touched                           100      100  0.20% of the base

The round script is release 1.0's and does not lock the clock network, as the grade's
round script does. Its 668 clock-network cells (the grade start's list) were compared
with the base's after the round, master and place, with ``make eco-clock-check``, added
after run signoff-13 and run in the working clone on layouts built from the same
inputs: 668 compared, 0 changed. ``make eco-clock-check-broken`` (one clock buffer
swapped to SLVT in a copy of the cell table) fails it.

The round's netlist is proven equivalent to the base's with registers paired
(``make eco-equivalence``), its supply wiring matches the base's (``make
supply-check``), and the own checks pass on it (``make eco-checks``: floorplan and
scan, scan shift of all eight chains, four-state reset on its netlist, targets,
equivalence with the RTL). Sign-off's figures are in run signoff-13.
