place-4: placement read of the collared base against release 1.3
=================================================================

``make placement-read`` on the base of attempt 8 of run route-1 (commit 31d7e54's
layout, built again unchanged by the later commits), against release 1.3's layout
rebuilt from commit 36fcfe6 by ``make release-1.4-base``.

Read paths
----------

``scripts/collar_paths.tcl``: setup slack at SS in func mode (``scan_mode`` at 0, so
every read passes the collar mux's macro leg), placement parasitics, ideal clocks (the
SRAM clock offsets of the tree stage are not in these figures), ps:

======= ===================================== =========== =========== ========
Period  Path                                  Release 1.3 Release 1.5 Change
======= ===================================== =========== =========== ========
980 ps  history bank read, worst                    411.5       139.5   -272.0
980 ps  history bank's own read to write, worst     548.5       433.8   -114.7
980 ps  kernel store read, worst                    554.2       353.3   -200.9
909 ps  history bank read, worst                    340.5        68.5   -272.0
909 ps  history bank's own read to write, worst     477.5       362.8   -114.7
909 ps  kernel store read, worst                    483.2       282.3   -200.9
======= ===================================== =========== =========== ========

The worst history read ends at a lane's ``sample_operand`` (lane 6), the worst kernel
read at the read register ``word``. The mux costs far more than its own cell delay:
the read word now leaves the channel from the collar's cells instead of the macro's
pins, and the lane's tap select follows at placement distance. All stay positive at
909 ps, and none of them is among the base's worst paths after the tree (the base
closes at +22.3 ps in sign-off, run signoff-15, on other paths).

Power
-----

``scripts/place_power.tcl`` on the placed base at TT, with the activity of the placed
netlist in the workload (the sign-off's simulation of the placed DEF; its power check
itself stops, since a placed DEF has no wires to extract): standard cells 22.86 mW
(sequential 10.04, combinational 11.98, clock 0.84 mW; ideal clock, no tree and no
hold buffers yet). This is a lower bound. The sign-off of the base gives 25.53 mW
against the aim of at most 25.0 mW (release 1.3: 24.63 mW): the aim is missed, see
run signoff-15.

Macro channels and congestion
-----------------------------

``make congestion-maps``: a global route of each layout's global-routed stage by the
picture tool with the flow's layers and adjustment, and the nets that cross each
channel's cuts (``scripts/channel_usage.py``), against the adjusted tracks there. Lane
channels are 10 um wide, the gaps between tiles 4.7 um.

================================= ================= =================
Channel, vertical layers           Release 1.3       Release 1.5
                                   mouth / middle    mouth / middle
================================= ================= =================
kernel A / kernel B               47.2% / 30.8%     71.3% / 76.1%
lane channels, highest            52.2% / 45.5%     30.6% / 30.1%
gaps between tiles, highest       9.9% / 12.6%      21.6% / 34.7%
highest share of any channel      52.2%             76.1%
================================= ================= =================

The kernel channel carries its collars (256 shadow flops, their muxes and the read
register) and is the busiest; the lane channels are less used than in release 1.3,
since the collar holds the read muxes next to the pins. The flow's own global route
after repair kept one overflowing edge, as release 1.3 (run route-1).

.. image:: ../doc/images/congestion-1.3.png
.. image:: ../doc/images/congestion-1.5.png
