grade-2: the grade's start taken again on the release 1.3 base
================================================================

``make grade-start`` timed the 940 ps revision's last round on the release 1.3 base
(round 1, run eco-9) at 909 ps in the flow's extracted timing, before any edit of the
grade. The base now has 51,215 standard cells, so the grade's 4% is 2,048 cells,
168 fewer than on release 1.2's base.

=================================== ============= =============
At 909 ps, flow extraction          grade-1       grade-2
=================================== ============= =============
Setup at SS, worst                  -29.1 ps      -31.0 ps
Setup at SS, total                  -1,288.3 ps   -4,084.9 ps
Failing setup ends at SS            124           287
Hold at FF, worst                   +9.6 ps       +12.8 ps
Cells on the failing paths          1,348         2,398
Limit of touched cells (4%)         2,216         2,048
=================================== ============= =============

Failing ends by unit and cause (``build/grade/start/failing_ends.rpt``)::

  287 failing setup ends at ss
  unit                             cause    ends    WNS ps     TNS ps   FF hold
  Horner stage                     logic      42     -30.7     -710.4      47.2
  lane accumulator and product     logic     161     -30.8    -2451.9      32.2
  other (g_lane[0])                logic      16     -22.7     -227.9      50.2
  other (g_lane[4])                logic       6     -13.1      -52.5      52.9
  other (u_sequencer)              logic       1     -22.3      -22.3      37.0
  ports                            logic       7      -9.0      -24.1      41.6
  tracker adder                    logic      54     -31.0     -595.9      36.6

Every cause is logic, as before, and no path spends more than 1% of its delay in
wire. The base holds setup at 980 ps with about 20 ps less than release 1.2's (run
hold-3), so more paths fall short at 909 ps, in the same units. The seven port ends
are register inputs behind ``out_ready`` (the packer's entries, worst -9.0 ps) and
``in_valid`` (the skid register, -2.5 ps), whose budgets are shares of the period. The
gate enables from ``in_valid`` and ``out_ready`` keep +84.0 and +23.1 ps.

Estimate and reserve
--------------------

Plan B, the round's (shared cells first, then the repair's threshold swaps, then
whole paths), swaps 948 cells and leaves no end failing, with no FF hold end taken
below the rounds' 5 ps margin. With round 1's 100 cells that is 1,048 of 2,048, which
leaves about 1,000 cells for hold cells and a further round. Plan A, every swappable
cell of every failing path, would take 1,843. No end lies out of a swap's reach.

The base's 1,290 hold buffers by kind (``build/grade/start/hold_buffers.rpt``) are
those of run hold-3: 164 on scan links, of which 21 join different clock groups.
