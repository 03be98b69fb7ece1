power-1: where release 1.0 spends its power, and what gating the held banks would save
======================================================================================

This run reads the power of release 1.0 (commit 96b2536) and counts, bank by bank,
the register groups that release 1.1 is to gate. The power figures are sign-off's
per-instance report on the locked workload at TT, from a rebuild of the release's
sources: the routed layout, its DEF with the clock tree, and the table of internal,
switching and leakage power of each instance (355,688 rows, fill and taps included).
The rebuild's sign-off passed its power check (activity on 100% of 219,107 pins,
counted from 1,527 to 10,559 ns) and failed only ``record``, because its setup slack
(+29.5 ps) and excepted endpoints (4) differ from the recorded figures.

What was run
------------

* ``make power-breakdown`` runs ``scripts/power_breakdown.py`` on that table and DEF.
  It traces the clock tree from the ``clk`` port through buffers, inverters and
  gates, so a clock buffer is found by its connections and not by its name. Hold
  buffers are the buffers named ``holdN``, which is what the flow's ``repair_timing
  -hold`` (``flow/cts.tcl``, ``flow/route.tcl``) leaves. Other cells go to a unit by
  their instance path where they have one. Cells whose names carry no path (33,535
  synthesized cells and the layout's repair buffers) take the unit of the cells they
  drive, then of the cells that drive them, then of the port they reach, by majority. A cell that fits no part, or
  reaches no unit, stops the script.
* ``make load-count`` builds the locked bench with ``scripts/load_count.sv`` bound
  into the release's ``asrc_slice`` (the RTL is read with ``git show 96b2536``). It
  runs the workload once to read the window that the bench prints, as sign-off does,
  and again to count, per group, the clock edges in that window at which the planned
  enable is true. The second run also checks that no group changes at an edge where
  its enable is false, from the start of the run to the window's end. ``scripts/load_count.py``
  then finds each group's flops in the layout by instance name (the count must equal
  the monitor's width from the RTL), the clock buffers whose sinks all lie in the
  group, and the estimate below. Both bench runs pass.
* ``make power-broken`` shows every check failing on a bad input:

  ================================= ==============================================================
  Broken input                      What the check printed
  ================================= ==============================================================
  Power table cut off mid-line      ``FAIL power breakdown: ...truncated.tsv:59168: 2 fields, expected 6``
  Column renamed (``static_w``)     ``FAIL power breakdown: ...renamed.tsv: columns are [...]``
  Release RTL without ``skid_data`` ``%Error: scripts/load_count.sv:34:107: Can't find definition of 'skid_data'``
  Window with no clock edge         ``LOAD_COUNT_ERROR no clock edge between 3000.000 and 3000.000 ns``, exit 1
  Operand enable tied low           ``LOAD_COUNT_ERROR sequencer.operands changed at 291 edges where its enable was false``, exit 1
  ================================= ==============================================================

Where the power goes
--------------------

The standard cells take 31.53 mW of the 125.37 mW. The SRAM figure is an estimate
from the typical-only abstract view (the same 2.88 mW in every macro), and the 42 mW
of array power that sign-off adds from the limits is not in the per-instance table.

======================================== ======= =========
Part                                     Cells   mW at TT
======================================== ======= =========
Flops                                    10,036  14.172
Clock tree buffers                       544     5.545
Clock gates (lanes, tracker)             9       0.024
Hold buffers                             2,430   0.407
Combinational logic and repair buffers   39,376  11.384
Standard cells in all                    52,395  31.532
SRAMs, abstract view (estimate)          18      51.835
======================================== ======= =========

The flops, tree buffers with gates, and the combinational part with hold buffers
agree with sign-off's own sequential (14.172), clock (5.569) and combinational
(11.791 mW) figures. The combinational logic and repair buffers split by unit as
follows: lanes 4.209 mW, pass-through 2.878, coefficient generator 2.343, framer
1.042, tracker 0.541, configuration 0.186, packer 0.072, history write 0.058,
sequencer 0.054, reset 0.001.

Every standard cell by unit, with the tree buffers kept apart:

================== ======= ====== ======== ============ ==================
Unit               Cells   Flops  mW       of it flops  SRAMs, mW (est.)
================== ======= ====== ======== ============ ==================
Lanes              12,275  1,480  7.607    3.346        46.051
Clock tree         544     0      5.545
Pass-through       2,914   514    4.429    1.297
Coefficient gen.   4,720   708    4.253    1.878        5.784
Framer             7,171   1,892  3.430    2.370
Tracker            14,424  3,183  3.007    2.434
Configuration      3,789   896    1.298    1.111
Packer             3,407   748    1.022    0.939
History write      1,965   423    0.588    0.527
Sequencer          1,160   189    0.345    0.265
Reset              26      3      0.007    0.004
================== ======= ====== ======== ============ ==================

Load count and estimate
-----------------------

The window is 1,527 to 10,559 ns, which is 9,216 clock edges (18 instants of 512). The
enables are those planned for release 1.1, each with the synchronous reset. Loads are
the window's edges at which one gate's enable is true, and the closed share is the
fraction at which it is false.

=========================== ===== ===== ======= ====== ================= =================
Group                       Gates Flops Loads   Closed Flop internal, mW Saving, mW (est.)
=========================== ===== ===== ======= ====== ================= =================
Framer skid register        1     150   282     0.969  0.172             0.162
Framer queue entries        8     1,096 35-36   0.996  1.245             1.217
Framer group states         16    480   35-36   0.996  0.555             0.510
Configuration, per group    16    768   0       1      0.952             0.910
Configuration control       1     124   0       1      0.154             0.151
Packer entry 0              1     148   576     0.938  0.189             0.170
Packer entries 1 and 2      2     296   288     0.969  0.367             0.346
Packer entry 3              1     148   0       1      0.183             0.181
Packer status register      1     148   0       1      0.183             0.189
History write banks         2     258   140-142 0.985  0.294             0.282
Result metadata             1     22    288     0.969  0.026             0.022
Sequencer instant registers 1     86    36      0.996  0.105             0.101
Sequencer group operands    1     35    288     0.969  0.041             0.036
All                         52    3,759                4.466             4.279
=========================== ===== ===== ======= ====== ================= =================

By unit the saving is 1.889 mW in the framer (1,726 of its 1,892 flops), 1.061 in
configuration (892 of 896), 0.887 in the packer (740 of 748), 0.304 in history write
(280 of 423) and 0.138 in the sequencer (121 of 189).

For each group the saving is the flops' present internal power times the closed share,
plus the same for the tree buffers that drive only that group's flops, less the gate and
its leaf buffers:

* Each gate costs 2.617 uW, the mean total power of the nine ICGx2 gates of release 1.0.
  Eight of them are open on every edge of the window and the tracker's on 59.6%, so this
  is on the high side for gates that are mostly closed.
* A gate drives one leaf buffer per 21.2 flops (the release's 10,036 flops on 473 leaf
  buffers), rounded up, and each costs the mean leaf buffer power of 9.689 uW while the
  gate is open.
* Only one tree buffer of release 1.0 drives a single group's flops alone (under the
  packer's status register, 8.5 uW). The tree clusters by location, so each group's
  flops sit on 6 to 71 leaf buffers that they share with other registers.

The estimate is **27.25 mW** for the standard cells at TT on the workload, 4.28 mW
(13.6%) below 31.53 mW. The aim is at most 28.3 mW, 10% below release 1.0, so the
count leaves about 1 mW of room for what the estimate leaves out.

What the estimate leaves out
----------------------------

All figures in the last section are estimates from release 1.0's power, and not the
power of a gated layout. Left out are:

* the part of a flop's internal power that comes with its data, which the closed share
  does not remove (it is small for registers that load on fewer than 4% of edges),
* the hold multiplexers of the enable flops, which gating makes redundant,
* the leaf buffers that the ungated tree no longer needs once 3,759 flops move behind
  gates (about 177 at 21.2 flops each, which would save up to about 1.7 mW),
* the enable logic of each gate, and any repair that the new enables need,
* timing: the framer's skid and queue enables start at ``in_valid``, and the packer's
  shift enable at ``out_ready``. Whether they meet the gate's setup at 940 ps was not
  checked here.
