hold-1: hold cells in hold repair
=================================

Every layout stage bars the kit's ``*xp*`` sizes, and with them the hold cells
HB1xp67 to HB4xp67, so hold repair in release 1.0 built its delays from BUFx2 and
BUFx4. The hold cells give more delay for their area, so this run frees them for hold
repair alone. ``repair_hold`` in ``flow/settings.tcl`` lifts the bar on the twelve
cells (four sizes in L, R and SL) for its one ``repair_timing -hold`` call and sets it
again afterwards, also when the repair fails. Setup repair, power recovery,
``repair_design`` and the clock tree still never choose them. The procedure stops if
no library cell matches the hold cell names.

The run started from release 1.0's placement (the placed database of commit 96b2536)
and ran the clock tree, routing and final stages with the flow's settings (eight
threads) on commit 680fa0c with the change above::

  FLOW_BUILD_DIR=build/hold/flow make -o build/hold/flow/place/asrc_slice.odb \
    FLOW_DIR=build/hold/flow cts route final

``-o`` keeps make from rebuilding the copied placement from synthesis. The constraints
were those of the release, so the figures below show the hold cells alone. The whole
run, GDS and picture included, took 3 minutes 10 seconds on a machine shared with
other runs.

Before and after
----------------

The before column is release 1.0's own build of the same stages. Flow figures are the
final stage's extracted timing (``final/slack.rpt``), and release 1.0's sign-off
figures are those of signoff-8. Hold buffers are the cells named
``hold*`` in the database, which is how repair names the buffers that it inserts for
hold.

==================================== ===================== =====================
                                     before (release 1.0)  after (hold-1)
==================================== ===================== =====================
Hold buffers after the tree          1,853, 148.9 um2      1,440, 95.2 um2
Hold buffers in the final database   2,430, 202.2 um2      2,115, 134.6 um2
Their cells                          1,572 BUFx2,          1,644 HB1xp67,
                                     858 BUFx4             277 HB2xp67,
                                                           67 HB3xp67,
                                                           116 HB4xp67, 11 BUFx2
Standard cells                       52,395                52,076
Cell area, utilization               16,706 um2, 57.7%     16,639 um2, 57.5%
LVT / RVT / SLVT                     13.1 / 82.3 / 4.6%    13.2 / 82.2 / 4.6%
Setup at SS after the tree           +15.9 ps              +15.9 ps
Hold at SS / FF after the tree       +28.4 / +15.0 ps      +7.2 / +2.8 ps
Setup at SS, 980 ps                  +24.5 ps              +23.9 ps
Setup at FF                          +230.5 ps             +230.7 ps
Hold at SS / FF                      +32.8 / +9.3 ps       +19.5 / +10.3 ps
Least period                         955.6 ps              956.1 ps
Setup at SS (sign-off)               +29.5 ps              +28.7 ps
Hold at SS / FF (sign-off)           +28.7 / +8.7 ps       +20.4 / +11.3 ps
Router violations, DRC, antennas     0, 0, 0               0, 0, 0
Detailed route, wall / CPU           12 s / 70 s           19 s / 76 s
==================================== ===================== =====================

All hold buffers are R cells, as before. The eleven BUFx2 are those that setup repair
inserts for hold on its own, where the hold cells stay barred. Hold repair also sized
eight of the input ports' buffers into hold cells (six HB1xp67, two HB2xp67), which
the count above leaves out. Repair in both runs does the same work up to the hold
repair after the tree (the same 4,771 and 6,416 cells resized), so every difference
comes from the hold cells. Run times are not comparable. The setup repairs, with equal
work in both runs, took 1.3 to 2.2 times as long in this one, so the machine's load
accounts for most of the difference.

The detailed route took the same seven passes as release 1.0 (4,249 violations in the
first pass, 0 from the sixth on). The route log has no pin access error and no
warning that release 1.0's log does not have, and ``route/drc.rpt`` and
``route/antenna.rpt`` are empty.

The tree stage's hold figures fell because the ``repair_design`` that follows hold
repair there (for the slew of hold buffers on the shared SRAM address nets) runs with
the hold cells barred again. Where hold repair had sized an input port's buffer into a
hold cell, it sized three such cells back into BUFx2, which took the padding off. The
one port end left short at FF after the tree (``instant_time[2]`` to
``u_sequencer.strobe_time[2]``, +2.8 ps) was padded again by the hold repair on the
global routes, which inserted 675 hold buffers against 577 in release 1.0. After
extraction the worst FF hold end is the register path
``g_lane[2].u_lane.sample_operand[5]`` to ``g_lane[0].u_lane.upper_product[26]`` at
+10.3 ps, and the worst SS end is the scan input of that same flop at +19.5 ps.

Checks
------

The project's own checks ran on the final stage, with the release's floorplan, scan
chain listing and synthesized netlist, and with the release RTL for the equivalence
check (``make check-floorplan check-targets scan-shift equivalence`` with
``CHECK_STAGE=final``). The floorplan checks passed 26 of 26, the target checks 7 of
7, the shift simulation passed through all eight chains, and the equivalence check
found the final netlist equivalent to the RTL (exit 0, 30 s).

Sign-off's timing and electrical checks passed on this layout (``signoff run
build/hold/signoff/asrc_slice.toml --only slack,electrical``, 8 minutes 25 seconds,
from a copy of the configuration whose files name this build). It read setup at SS
+28.7 ps (release 1.0 +29.5 ps) and hold at SS / FF +20.4 / +11.3 ps (release 1.0
+28.7 / +8.7 ps), in func and shift alike, all on the same ``upper_product[26]``
scan input for hold. The other sign-off checks were not run, so the layout is not
signed off.

Scan enable paths in the flow's mode
------------------------------------

The flow's mode leaves ``scan_en`` free, so it timed ``scan_en`` at the test enable of
each clock gate and at the SE pin of each of the 10,036 scan flops at 980 ps, with an
input delay of 392 ps. Sign-off holds ``scan_en`` at 0 in func and at 1 in shift and
never times either path. Release 1.0's repair worked on the buffer tree that serves
both. At the tree stage its setup repair named ``u_pass_through.second_data[0]`` SE as its worst end, and the
path from the pin to that flop ran through nine buffers and inverters, all SLVT.

The constraints now give both kinds of end a setup false path from ``scan_en`` in the
flow's mode, with the pins found by the gates' and scan flops' library cells. Hold is
still timed on them. Reading the constraints fails where no clock gate test enable is
found, or where no scan flop enable is found once the plain flops of synthesis are
gone, and both failures were seen on copies of the file with the cell names changed.
The floorplan, whose flops are still DFFHQN, reads them without the flop exception.
Read over release 1.0's placed and tree databases, the new constraints leave no setup
path from ``scan_en`` to any of the 10,045 SE pins (``report_checks -path_delay max``
finds none), while hold on all of them reads as before (worst +128.8 ps placed, +75.5
ps after the tree).

Release 1.0's placement and tree are compared below with two runs of the placement
and tree stages from release 1.0's power grid, the first with the gates' exception
alone and the second with both. The buffers and inverters on the ``scan_en`` net up to
its pins were counted from each database, and no hold buffer was among them.

===================================== ============= ============= =============
                                      release 1.0   gate enables  gate and flop
                                                    only          enables
===================================== ============= ============= =============
Setup ends from ``scan_en`` timed     10,045        10,036        0
Worst setup there after the tree      +72.0 ps      +112.2 ps     none
Worst hold there after the tree       +75.5 ps      +45.9 ps      +44.8 ps
``scan_en`` cells after placement     540           570           694
SLVT among them                       230           278           1
Their area                            56.9 um2      56.6 um2      54.1 um2
``scan_en`` cells after the tree      533           568           694
SLVT among them                       440           278           1
Their area                            58.6 um2      77.6 um2      55.6 um2
Setup at placement (WNS, ideal)       -26.8 ps      -25.3 ps      -64.6 ps
Setup after the tree                  +15.9 ps      +15.9 ps      +11.4 ps
FF hold after the tree                +15.0 ps      -2.1 ps       +14.6 ps
===================================== ============= ============= =============

With the gates' enables alone excepted, the flops' SE paths still drove the tree, and
setup repair after the tree grew its area by a third. With both excepted the tree
holds one SLVT cell and its area stays put through the tree stage. The two new
runs used the hold cells of this record, and a placement moves with any change to its
timing, so their setup and hold rows reflect other differences as well. The second
placement came out with its worst ends in the coefficient generator (``coef[6]`` at
-64.6 ps), which the tree stage's repair closed to +11.4 ps. The FF hold of -2.1 ps
in the first is the same port case as above, on ``pass_in_data[61]``. Neither run was
routed.
