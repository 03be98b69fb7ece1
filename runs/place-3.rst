place-3: synthesis with the reset synchronizer taken in, and placement on the frozen outline
==========================================================================================

Reason
------

Placement of final-2 missed 980 ps by 90.5 ps at SS (9.2% of the period), where the
trial netlist aimed at 5% (no worse than -49 ps). Synthesis's own estimate of the
layout, written out for the first time in this run (``estimate.rpt`` beside the
synthesis reports), showed where that came from. The reset synchronizer was built as
a module apart, and synthesis budgeted its border as if ``rst_n`` passed the
scan-mode bypass in functional mode: the synchronizer's reset output counted as
starting 829 ps into the cycle, so every synchronous reset behind it missed by about
160 ps before any logic was built. Together with the lanes' first multiply stage that
made the clock look out of reach (206 ps short), and synthesis then built the whole
netlist only as fast as that worst path, which left the coefficient generator and the
tracker's 40-bit adders 60 to 90 ps short at placement.

In the layout the bypass arm is closed by case analysis on ``scan_mode``; only the
budget at the module border was wrong. The RTL is unchanged.

Change
------

- Synthesis takes the synchronizer in with the rest of the logic. Its bypass stays
  the one instantiated kit cell, and a check after synthesis fails unless ``rst_n``
  reaches only the first stage and, through one inverter, the bypass cell's
  scan-mode arm.
- The floorplan keeps the outline of RTL freeze (core 252.936 x 114.480 um) instead
  of sizing the core from today's netlist, which is 85 um2 smaller.

Results
-------

Synthesis at SS with the functional constraints, and placement timed in the flow mode
at SS on placed wires with ideal clocks, scan flops and clock gates in, 5% OCV and
29.4 ps of uncertainty:

================================ ================== ==================
                                 final-2            place-3
================================ ================== ==================
Synthesis estimate               206 ps short,      83 ps short,
                                 clock out of reach clock in reach
Synthesized cells (logic)        45,672 (45,535)    44,204 (44,077)
Synthesized area                 14,885.7 um2       14,800.7 um2
Utilization at the floorplan     52.0%              51.7%
Placement setup WNS / TNS        -90.5 / -5,155 ps  -26.8 / -76.5 ps
Failing endpoints                not recorded       7
Standard cells after placement   not recorded       49,239
Cell area, utilisation           not recorded       16,346 um2, 56%
Flavours (L / R / SL)            not recorded       13.5 / 79.0 / 7.5
================================ ================== ==================

The placed WNS is 2.7% of the period, inside the 5% aimed at. The worst placed paths::

  u_sequencer.tap_sample_valid$_SDFFE_PP0P_/D         921.1  947.8  -26.8 (VIOLATED)
  out_valid (output)                                  460.6  481.8  -21.2 (VIOLATED)
  g_lane[5].u_lane.lower_product[27]$_DFF_P_/D        918.0  931.5  -13.5 (VIOLATED)
  g_lane[2].u_lane.accumulator[39]$_DFF_P_/D          910.5  915.3   -4.8 (VIOLATED)
  u_coef_gen.linear_lower[30]$_DFF_P_/D               909.9  911.8   -1.8 (VIOLATED)

The first is the sequencer's tap-valid decode, behind a fan-out of 22 on a group
count bit; the second runs from the synchronizer's second stage through the bypass
cell to the output valid, which the reset clears. Both are left to repair after the
tree, which closes them (final-3).

The picture of the placed block and the density map were read: cells fill the west
zone, the band between the lane rows and the east zone evenly, with no bin near
full; the channels between the lane macros hold few cells. The trial global route of
the placement stage reported 4 gcell edges over capacity, each by one track.

Synthesis's estimate now has the output stream from the packer's status flag as its
latest path (83 ps short by its figures, whose clock tree depth is larger than the
layout's) and the lanes' multiply stages 50 ps short; at placement the first is 21 ps
short and the second within 14 ps.
