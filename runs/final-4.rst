final-4: the base closed at its own 980 ps
==========================================

Until this run the base flow repaired setup against 940 ps (a setup margin of 40 ps
after the tree and on the global routes) while the constraints said 980 ps. The base
therefore met the ECO revision's period before any ECO, and the ECO round had nothing
to do. The flow now closes the base for its own period, and the 940 ps revision has
to come from the ECO rounds. The RTL, the synthesized netlist, the floorplan and the
placement are those of place-3; only the clock tree stage onwards changed
(commit ba83370).

What changed
------------

* Setup repair aims at 980 ps with a margin of 5 ps, derived in the specification
  (timing budget) from the flow's drift between the tree stage and extraction. The
  repair on the global routes runs only where an end falls short of the margin.
* Sizing and buffering go first (``repair_timing -skip_vt_swap``); a second repair
  with threshold swaps runs only if the first leaves an end short. In this run it
  did not: the first repair reached the margin with 2,577 cells sized up, 2,194 sized
  down and no swap.
* The slack left above the margin at the tree stage is given back to power
  (``repair_timing -recover_power 100`` with the same margin), which swapped 4,309
  cells to slower thresholds and sized 1,039 down.
* Hold repair is unchanged (15 ps at both corners, with room at the input ports).

Two other settings were tried on the same placement before this one was kept. With
the margin of 5 ps but an unconditional repair on the global routes and no power
recovery, the flow's extracted setup came out at +39.2 ps and SLVT at 7.1%: the route
stage repair found no failing end and still resized 1,024 cells for slack. Making the
route stage repair conditional gave +35.3 ps. Only the power recovery brought the
base near its own period.

Before and after
----------------

The before column is the layout of signoff-7 (final-3's flow inputs), the after column
this run. Flow figures are the final stage's own extracted timing; sign-off figures
are the whole sign-off of this layout (``signoff run signoff/asrc_slice.toml -j 8``
on commit 24676d6), whose only failing check was ``record``, because the layout
no longer matches the recorded figures of signoff-7.

==================================== =================== ===================
                                     before (signoff-7)  after (final-4)
==================================== =================== ===================
Standard cells                       51,974              52,395
Cell area (flow), utilization        16,680 um2, 58%     16,706 um2, 58%
Standard-cell area (sign-off)        8,019.3 um2         8,045.8 um2
Hold buffers in the final database   2,521               2,430
LVT / RVT / SLVT                     13.6 / 76.2 / 10.2% 13.1 / 82.3 / 4.6%
Setup after the tree (flow)          +57.4 ps            +15.9 ps
Setup at SS, 980 ps (flow)           +58.3 ps            +24.5 ps
Setup at SS, 980 ps (sign-off)       +65.1 ps            +29.5 ps
Hold at SS / FF (flow)               +31.9 / +12.3 ps    +32.8 / +9.3 ps
Hold at SS / FF (sign-off)           +32.4 / +12.3 ps    +28.7 / +8.7 ps
Least period (flow)                  922 ps              956 ps
Power at TT, workload (sign-off)     125.70 mW           125.37 mW
Standard cells' share of it          31.86 mW            31.53 mW
Leakage at TT                        2.398 mW            2.367 mW
Static IR drop, worst rail           1.61%               1.62%
Global route overflow, repaired      8 edges             20 edges, one track each
Router violations, DRC               0, 0                0, 0
==================================== =================== ===================

The SRAMs' 93.8 mW dominates the power and does not move, so the recovery shows as
1% of the standard cells' power. The SLVT share fell by more than half, which leaves
the ECO room under the 35% limit. From the tree stage to extraction the flow's setup
figure rose by 8.6 ps (+15.9, +16.5 on the global routes, +24.5 extracted), inside
the margin's reasoning: the drift stays positive. The worst FF hold end is now the
register-to-register path ``u_sequencer.tap_index[2]`` to
``u_tracker.pending_fill[62]`` at +8.7 ps in sign-off, no longer the first
pass-through stage (which is at +13.0 ps in the flow); hold repair had left it at
15 ps on the global routes, and extraction took 5.7 ps. It is met, and it is the
thinnest hold in the block. The number of endpoints under the reset pin's exceptions
changed from 6 to 4 in sign-off's count; this was not traced further.

The worst setup paths at 980 ps are the lane multipliers' two product stages
(``lower_product``, ``upper_product``, ``product``), from ``coef_operand`` and
``sample_operand``, with wires under 2% of their delay.

Where the ECO starts
--------------------

The same layout at 940 ps, with the ECO revision's constraints (29.4 ps setup
uncertainty, 5% OCV, SS extracted):

================================ =================== ===================
                                 flow (round 1's     sign-off
                                 start report)       (``make eco-start``)
================================ =================== ===================
Setup WNS                        -15.5 ps            -10.5 ps
Setup TNS                        -152.8 ps           -31.6 ps
Failing ends                     29                  7 of 21,030
Hold at FF                       +9.3 ps             +8.7 ps
================================ =================== ===================

Sign-off's figures come from ``signoff run signoff/asrc_slice_eco.toml -D
round=round0 --only timing``, where round0 is the base's final layout copied by
``make eco-start``; its only failure is ``setup/func/SS``. The flow's grouping of the
29 failing ends (``failing_ends_before.rpt`` of round 1), with the worst FF hold at
those ends:

============================== ====== ======== ========= ===========
Unit and cause                 Ends   WNS      TNS       Hold at FF
============================== ====== ======== ========= ===========
Lane product and accumulator   23     -15.5 ps -132.1 ps +32.8 ps
Tracker adder                  4      -7.2 ps  -15.2 ps  +48.5 ps
Horner stage                   2      -3.7 ps  -5.4 ps   +48.0 ps
SRAM read, coefficient         0
broadcast, ports
============================== ====== ======== ========= ===========

Every failing path is logic-bound, with wires under 2% of its delay, and none starts
or ends at an SRAM, so none of these figures rests on the SRAMs' typical-only view.
The 29 paths pass through 483 cells: 455 can still be sped up by a threshold swap or
a larger drive, and 28 are SLVT at their largest allowed drive already (OA21x2 and
similar in the multipliers' carry logic). Every failing path has cells of the first kind,
and round 1 of the ECO closed all of them by swapping those (run eco-4), so no end
had to be fixed at its cause in the base. The frozen base has 52,395
standard cells, and 4% of them is 2,095.
