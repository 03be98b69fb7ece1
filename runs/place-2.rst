place-2: placement after the reset synchronizer change
======================================================

The flow was rebuilt from synthesis (``make place``) once the synchronizer's bypass
had become a single AO22 cell. In functional mode ``rst_n`` now reaches only the
synchronizer: the only two endpoints of paths from the pin are its first stage and
the bypass cell, whose other arm case analysis on ``scan_mode`` closes::

  u_reset_sync.u_bypass/A2 (AO22x2_ASAP7_75t_SL)          980.00  546.67  433.33 (MET)
  u_reset_sync.stage1_n$_DFF_P_/D (SDFHx1_ASAP7_75t_R)     936.04  428.46  507.58 (MET)

Timing
------

The netlist came out slower than place-1's, although the change touched one cell.
Synthesis now estimated the clock to be missed by 206 ps instead of 94 ps, called the
clock out of reach and aimed the whole netlist at what it judged reachable,
so that other paths were allowed to miss by as much as the worst. The worst placed
paths moved from the coefficient generator to the tracker's 40-bit phase adders and
the lanes' product registers::

  u_tracker.corrected_phase[39]$_DFF_P_/D    911.7 1020.1 -108.3 (VIOLATED)
  g_lane[0].u_lane.product[35]$_DFF_P_/D     911.8 1015.3 -103.5 (VIOLATED)

The tracker path is a carry chain of 20 MAJx2 and FAx1 cells in SLVT, so sizing alone
could not close it at placement.

======================== ============== ==============
                         place-1        place-2
======================== ============== ==============
Synthesis estimate       -94 ps         -206 ps
Setup WNS at 980 ps      -24.0 ps       -108.3 ps
Setup TNS                -54.3 ps       -4,396.6 ps
Failing endpoints        a few          129
Standard cells           50,271         51,244
Cell area, utilisation   16,401 um2     16,467 um2, 57%
Flavours (L / R / SL)    14 / 78 / 7%   12.0 / 77.5 / 10.5%
======================== ============== ==============

Decision
--------

Placement does not repair setup, so we took this placement into the clock tree stage,
whose repair aims at 940 ps, rather than change synthesis. The repair after the tree
closed it with room (cts-1), so synthesis was left as it is. If a later RTL change
tips the synthesis estimate again, its effort setting is the first thing to look at.
