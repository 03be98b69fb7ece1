release-1.1: power recovery by clock gating, release 1.0 against 1.1
=====================================================================

Release 1.1 gates the clocks of the register banks that hold on most cycles (52 new
gates on 3,759 flops, the specification's clock gating section). Release 1.0's
figures are those of runs signoff-8 and power-1 (commit 96b2536); release 1.1's come
from run signoff-11, one ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout
of commit d5ce3a1. Power is sign-off's, on the locked workload at TT, split by part
and unit by ``make power-breakdown`` from each run's per-instance table. The SRAM
figures rest on the macros' typical-only abstract view (the same power in every
macro, whatever its accesses) and are estimates.

Standard-cell power, base
-------------------------

The aim was at most 28.3 mW, 10% below release 1.0, and the count before any gate
was added estimated 27.25 mW (run power-1). The gated base takes 25.01 mW, 20.7%
below release 1.0, so the aim is met.

=========================================== =========== =========== ==========
Part, mW at TT                              Release 1.0 Release 1.1 Change
=========================================== =========== =========== ==========
Flops (10,036 in both)                      14.172      9.879       -4.293
Clock tree buffers                          5.545       3.853       -1.692
Clock gates                                 0.024       0.057       +0.033
Hold buffers                                0.407       0.376       -0.031
Combinational logic and repair buffers      11.384      10.840      -0.544
Standard cells in all                       31.532      25.005      -6.527
=========================================== =========== =========== ==========

=================== =========== =========== ==========
Unit, all its cells Release 1.0 Release 1.1 Change
=================== =========== =========== ==========
Lanes               7.607       7.706       +0.099
Coefficient gen.    4.253       4.228       -0.025
Pass-through        4.429       3.964       -0.465
Clock tree          5.545       3.853       -1.692
Tracker             3.007       2.988       -0.019
Framer              3.430       1.418       -2.012
History write       0.588       0.276       -0.312
Configuration       1.298       0.231       -1.067
Sequencer           0.345       0.198       -0.147
Packer              1.022       0.138       -0.884
=================== =========== =========== ==========

The five gated units save 4.42 mW against the estimate's 4.28 mW, close to the count.
The tree saves 1.69 mW more, which the estimate left out: its 968 buffers include
the trees behind the gates, which stand still while their gates are closed (run
cts-3). The pass-through's 0.47 mW comes from its buffering on the new layout, not
from gating, since its registers are free-running as before.

Both revisions
--------------

========================================== ====================== ======================
Figure                                     Release 1.0            Release 1.1
========================================== ====================== ======================
Total power at TT, base / ECO revision     125.37 / 128.82 mW     118.84 / 122.01 mW
SRAMs' share of it (estimate)              93.83 / 95.94 mW       93.84 / 95.95 mW
Standard-cell power, base / ECO revision   31.53 / 32.88 mW       25.01 / 26.07 mW
Standard cells placed, base / ECO          52,395 / 52,398        55,409 / 55,409
Clock gates                                9                      61
Clock tree buffers                         544                    968
Hold buffers, count and area               2,430, 202.2 um2       4,984, 314.0 um2
Standard-cell area (sign-off), base        8,045.8 um2            8,229.4 um2
Utilization after repair (flow, final)     57.7%                  58.3%
Base, setup at SS / FF                     +29.5 / +238.1 ps      +46.2 / +232.4 ps
Base, hold at SS / FF                      +28.7 / +8.7 ps        +24.7 / +7.3 ps
ECO revision, setup at SS / FF             +4.9 / +218.5 ps       +12.6 / +212.4 ps
ECO revision, hold at SS / FF              +30.1 / +8.7 ps        +24.7 / +7.3 ps
Clock skew between registers (own check)   24.1 ps                22.6 ps
Insertion delay at SS, no derates          219.2 to 250.2 ps      221.4 to 250.5 ps
Mean register arrival, SS / FF (sign-off)  234.0 / 140.2 ps       236.8 / 143.3 ps
Static IR drop, base VDD / VSS             1.62 / 1.39%           1.53 / 1.39%
Static IR drop, ECO VDD / VSS              1.68 / 1.44%           1.58 / 1.45%
ECO cells touched (limit 4%)               71 of 2,095            0 of 2,216
========================================== ====================== ======================

The ECO revision's power is at 940 ps, so it is higher than the base's at the same
activity. Setup and hold at FF for release 1.0's ECO revision come from the timing of
its round in the same sign-off version (``setup_slack_func_FF_ns`` and
``hold_slack_func_FF_ns`` of that run); the other release 1.0 figures are signoff-8's
and power-1's. The utilization is the flow's final cell area over the core.

Notes on the table
------------------

* Hold buffers doubled. Hold repair now uses the kit's hold cells (run hold-1), which
  take less area each, but the gated branches arrive differently at FF than at SS,
  so more paths needed padding: 4,984 hold buffers (3,937 HB1xp67, 504 HB2xp67, 490
  HB3xp67, 14 HB4xp67, 39 plain buffers) in 314.0 um2, against 2,430 BUFx2 and BUFx4
  in 202.2 um2. The first gated layout without the slew repair after hold repair
  (run cts-3) already had 4,883.
* FF hold is +7.3 ps in the base, on the write data of kernel SRAM A from the
  framer's head register (the SRAM asks for 50 ps of hold), against +8.7 ps in
  release 1.0. The clock tuning runs after hold repair and moves clock arrivals by a
  few ps, and it does not weigh hold.
* The gates lead their registers by 48 to 136 ps (median 83 ps), not by tens of ps,
  because a bank's bits spread over up to 100 um and each gate drives a small tree
  (run cts-3).

Enables that start at ports
---------------------------

Two gate enables start at input ports. In the flow's extracted timing of the release
layout, read with the ECO revision's constraints at 940 ps (functional mode, SS),
``in_valid`` reaches the framer's skid gate with +83.1 ps and ``out_ready`` the
packer's entry gates with +39.3 ps. The gates' clocks arrive 48 to 167 ps before the
registers' mean that the port budgets count from (the skid gate's at 47.8 ps after
the edge, against the reference register's 255.4 ps), and the gate's own setup is
54.5 ps, which these figures include. Sign-off timed the same paths and passed at
940 ps (run signoff-11).

Equivalence with release 1.0
----------------------------

``make release-equivalence`` proves release 1.1's final netlist equal to release
1.0's, registers paired one to one by name, with ``scan_en`` at 0 and the scan outputs
left out (the chains are stitched by location and differ between the layouts). The
equivalence checker reported the two netlists equivalent, register by register, with
each library clock gate taken as the enable of its flip-flops and the 18 SRAMs
compared at their pins (exit 0, 9 s on four threads).

It pairs 10,045 registers (10,036 flops and the 9 gates of release 1.0), and the 52
new gates are read as their registers' enables. The equivalence checker cannot see
through the gates as plain cells: without that reading the proof ends undecided
(exit 2, registers without partner) and the target fails. The proof therefore says
that every register holds the same value on every cycle with the gates taken as load
enables, and does not judge the gates' latches or glitches. The locked testbench on
the RTL and on sign-off's gate-level netlists, the four-state reset check and the scan
shift check of all eight chains stand beside it, and all pass. The release 1.0
netlist was written from a rebuild of commit 96b2536 on this machine (not committed);
the target takes its folder as ``RELEASE_10_DIR``.

The reset pin's exceptions
--------------------------

Sign-off counts 6 exceptions and 4 excepted endpoints in both revisions, as since run
final-4 (6 before it). The two exceptions of the functional mode, both from
``rst_n``, cover the same two endpoints: ``u_reset_sync.stage1_n/D``, the
synchronizer's first stage, and ``u_reset_sync.u_bypass/A2``, the ``rst_n`` input of
the shift bypass, which ``scan_mode`` at 0 blocks. Before final-4 there was a third:
the setup repair of the tree stage, then run with 40 ps of margin, had built a copy of
the bypass gate (``remap7263``) that took 1,533 of the 3,758 reset loads, and its
``rst_n`` input counted under both exceptions. The flow change of final-4 (commit
ba83370) makes no such copy; a rebuild of the older commit (3cacac5) counted 6 again
and one of ba83370 on the same placement 2. The shift mode has no exception.

* ``set_false_path -hold -from rst_n`` covers what its reason says: the
  synchronizer's sampling of the asynchronous pin, and a blocked pin of the bypass.
* ``set_max_delay -ignore_clock_latency`` (one period from ``rst_n``) covers the same
  two endpoints. Its bound is tighter than its reason reads, since the timer also
  counts the 40% input delay that the constraints give every control input, which
  leaves about 310 ps from the pin to the first stage at 980 ps. It is met (+75 ps at
  SS in the base).
* In the flow's own mode ``rst_n`` has ``set_false_path -setup`` for the shift
  bypass, which also takes its path to the first stage out of the flow's view. Hold
  repair still pads that path (three hold cells, 186 ps at SS), and nothing in the
  flow watches its bound; sign-off does.

What was not checked
--------------------

The ECO revision's exceptions were not traced separately; it counts the same. The
hold figures of the base come from sign-off's own timing; the flow's own final-stage
timing read +9.6 ps at FF.

Release notes
-------------

Release 1.1 is commit 29cd5eb. It gates the clocks of the register banks that hold on
most cycles, which takes the standard cells' power on the workload from 31.5 mW to
25.0 mW, and both revisions are signed off again. Its figures come from one ``make
signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit d5ce3a1 (run
signoff-11), which rebuilt both revisions from the sources, ran the whole sign-off of
each and the own checks, and renewed the recorded figures. The release commit adds to
d5ce3a1 only records, documents and a fix to the power breakdown script's reading of
its input. Release 1.0 is commit 96b2536; its figures stay in its run records
(signoff-8, power-1). Paths through the SRAMs and the SRAM power rest on the macros'
typical-only views, so those figures are estimates.

Release 1.2 (run signoff-12) keeps the base's and the 940 ps revision's build inputs
as they were in this release: their content stamps and final DEFs came out the same.
