start-16: release 1.5's base against release 1.3's, before release 1.6
======================================================================

Release 1.5's collared base (run signoff-15) carries 844 more hold buffers, draws
0.90 mW more in its standard cells and has 10.1 ps less setup at 980 ps than release
1.3's base, which release 1.4 rebuilt unchanged. This record reads both layouts
before anything is changed. Hold buffers were traced with ``scripts/hold_buffers.tcl``
(``HOLD_ENDS`` set, so that each chain's end, launch and capture registers, their gates
and their FF clock arrivals are written), clock arrivals behind each gate with
``scripts/gate_arrivals.tcl``, power with ``make power-classes`` on each sign-off's
per-instance power, and setup with OpenROAD's timer on each sign-off's own inputs
(database, SS parasitics, effective constraints and Liberty list), which gave
sign-off's +22.3 and +32.4 ps exactly. The flow's timer gave +22.0 and +31.3 ps on the
same inputs, so it was not used for the setup figures.

Hold buffers
------------

The tables are the flow's: flow-mode constraints, FF, final extraction. A chain of
hold buffers counts with the end it pads.

====================================== ============= =============
Kind of end                            Release 1.3   Release 1.5
====================================== ============= =============
Scan links                             164           184
SRAM input pins                        92            118
Into the pass-through's first stage    636           724
Other functional ends                  398           1,108
All                                    1,290         2,134
====================================== ============= =============

The other functional ends by launch and capture, with the mean FF clock arrival at
the launching and capturing registers and the least hold slack left after padding:

========================================== ======= ======= ============ ============
Launch to capture                          1.3     1.5     FF clocks,   Least slack,
                                                           1.5, ps      1.5, ps
========================================== ======= ======= ============ ============
Framer's group-state gates to the tracker  3       450     145.2, 154.2 29.4
Stream inputs to the framer's skid gate    233     430     port, 149.5  44.4
Stream inputs to the framer's free flops   68      111     port, 150.3  49.7
Stream inputs to the sequencer             33      24      port, 148.9  51.7
Sequencer's instant gate to the tracker    0       16      145.5, 154.8 35.1
Coefficient registers to the kernel collar 0       16      150.0, 159.5 46.7
Tracker to free-running flops              0       14      144.4, 149.0 38.8
All other groups                           61      47
========================================== ======= ======= ============ ============

Every group serves the functional and capture timing of a D pin. None of them is a
scan link, and only three buffers pad a shadow flop's D pin, so the collars' write
side is not where the buffers went. Three causes were found.

1. **The tracker's tree.** The tracker's 3,103 registers sit behind one gate. In
   release 1.5 they spread east to x = 162 um (95th percentile; release 1.3: 115 um),
   and at the tree stage the branch from the loop gate to its registers took 104 ps
   at FF against 80 ps. The framer's state registers then launched 41 ps before the
   tracker captured at FF (release 1.3: 15 ps), so hold repair padded 338 of the
   tracker's ends. The tracker also holds 29% of all registers, and the clock tuning
   aims every gate at the mean of all registers. That mean grew from 270.5 to 298.3 ps
   at SS and from 161.6 to 171.1 ps at FF.
2. **Room at the stream inputs.** Hold repair saw every data input 15 ps earlier than
   the constraints give, a room that was made for the pass-through's inputs, whose
   hold fell by up to 12 ps from the global routes to extraction. The stream inputs
   do the opposite: on the extracted layout they ended 44 to 54 ps above hold at FF,
   against the 15 ps margin. For ``in_data[13]`` into ``skid_data[13]`` the tree stage
   left 28.0 ps on two buffers, the route stage added two more, and the final
   extraction read 54.4 ps. Release 1.3 carried the same room, but there one HB4 at
   the input served all the port's loads.
3. **Repair on the global routes.** The route stage found 294 ends below zero and
   inserted 1,077 and 120 buffers (the tree stage: 937). With every buffer in place,
   the global-route estimate reads FF hold 6.1 ps below extraction at functional ends,
   7.8 ps at the pass-through, 2.4 ps on scan links and 0.4 ps above it at SRAM pins,
   so the padding that the repair sizes there stays in the layout as extra slack.

The kernel collar's gate arrived 9.5 ps after the coefficient registers that launch its
shadows' data at FF, which took 16 buffers. The collar gates were aimed at the mean of
all registers like every other gate.

Clock inverters as data buffers
-------------------------------

Release 1.5 has 78 clock inverters on data nets, 66 of them CKINVDCx20 and 12
CKINVDCx16, against 16 in release 1.3. Sixty-eight carry the setup repair's
``rebuffer`` names, so the repair chose them to drive long or heavily loaded nets.
They draw 0.239 mW (release 1.3: 0.049 mW), about 3.1 uW each against 0.7 uW for an
ordinary repair buffer.

Standard-cell power by instance class
-------------------------------------

Sign-off's per-instance power at TT on the workload, classed by ``make power-classes``
(both tables sum to the sign-off totals within 0.001 mW). The clock network is traced
from ``clk``. Collar cells that synthesis leaves unnamed are found by connection: fold
gates drive only shadow D pins, and read muxes read a shadow flop or its inverter.
Synthesis merged the muxes into AO32 and OA332 cells with the history and tap selects,
so their figure is an upper bound.

============================================= ======= ======= ======== ========
Class                                         Cells   Cells   mW       mW
                                              1.3     1.5     1.3      1.5
============================================= ======= ======= ======== ========
Registers                                     10,036  10,036  9.902    9.807
Collar shadow flops and gates                 0       777     0        0.093
Collar read muxes (merged) and fold gates     0       815     0        0.275
Clock gates                                   61      61      0.055    0.052
Clock tree buffers and inverters              607     639     3.684    3.742
Hold buffers that toggle in the workload      1,261   1,972   0.181    0.223
Hold buffers without activity                 29      162     0.000    0.000
Repair buffers                                1,513   1,961   1.039    1.322
Repair inverters                              2,716   3,242   2.154    2.242
Clock inverters on data nets                  16      78      0.049    0.239
Port buffers                                  829     852     0.833    0.897
Synthesis inverters and buffers               9,756   10,437  1.960    1.861
Other logic                                   24,391  25,231  4.771    4.776
All standard cells                            51,215  56,264  24.628   25.530
============================================= ======= ======= ======== ========

Of the 0.90 mW, the layout's buffering of data nets takes 0.56 mW (repair buffers
0.28, repair inverters 0.09, clock inverters 0.19), the collars 0.37 mW, the clock
tree and port buffers 0.12 mW, and the hold buffers only 0.04 mW. A toggling hold
buffer draws 0.11 uW, a repair cell 0.72 uW. The hold buffers without activity are
mostly at tracker registers that stay idle in the workload; 29 are on scan links and
11 behind shadow flops. Release 1.5 without its hold and repair cells draws 21.54 mW,
which leaves 3.46 mW for both under 25.0 mW.

Setup at 980 ps
---------------

SS, ``func`` mode, sign-off's inputs. The two worst paths are different paths:
release 1.3's worst (``out_ready`` into the packer, +32.4 ps) gained 31.1 ps, and a
multiplier carry chain that had +101.3 ps became release 1.5's worst at +22.3 ps.

=================================== ======== ======== =====================================================
Group, worst path                   1.3, ps  1.5, ps  Release 1.5's worst path
=================================== ======== ======== =====================================================
Within a lane                       +36.8    +22.3    ``upper_product[0]`` to ``product[35]`` (lane 1)
Within the coefficient generator    +34.9    +23.0    ``x_delayed[40]`` to ``square_lower[13]``
``out_ready`` to registers          +32.4    +30.0    to ``u_packer.entry_valid[2]``
Within the tracker                  +40.3    +44.5    ``op_phase[11]`` to ``free_run_phase[39]``
``in_valid`` to registers           +46.9    +51.0    to ``u_framer.skid_data[24]``
Port to a gate enable               +63.8    +51.1    ``out_ready`` to a packer gate
Into the kernel SRAM pins           +207.9   +113.7   ``head_timestamp[11]`` to kernel A's address
Kernel read to registers            +574.1   +402.2   kernel B's read data to ``word[112]``
History read to registers           +492.0   +382.0   lane 4's even bank to ``sample_operand[2]``
=================================== ======== ======== =====================================================

Along the lane 1 path, from release 1.3 to 1.5:

========================================= ======= ======= ==================
Item                                      1.3     1.5     Effect on slack
========================================= ======= ======= ==================
Launch clock                              270.7   298.3   -27.6 ps
Cells, 26 stages                          801.7   893.4   -91.7 ps
Wires                                     5.2     3.0     +2.2 ps
Capture clock                             230.2   251.2   +21.0 ps
Setup time and pessimism removal                          +17.4 ps
========================================= ======= ======= ==================

The 10.1 ps are lost in the cells, not in the collars. In release 1.3 the carry chain
was mostly FAx1 in SLVT (20 of 26 stages) behind an SDFHx4; in release 1.5 it is
mostly MAJx2 in LVT behind an SDFHx1, since the tree stage's setup repair stops at
5 ps of margin and its power recovery gives back what lies above, and the recovery
left this chain at the margin where release 1.3's had been left 100 ps clear. The
collar muxes took 110 to 172 ps from the SRAM read paths, which all keep at least
330 ps. The tree's later mean arrival costs this path 4.0 ps net, since launch and
capture move nearly together. Whether synthesis or the repair made the new chain was
not read: the synthesized netlists were not compared.

What follows
------------

* The tracker's tree and the stream inputs' room are fixed where they arise, and the
  route stage's repair is read again on the new base.
* The collar gates are aimed at the mean of the registers that launch their data.
* The clock inverters leave the repair's cell list, since they are 4 times as costly
  as a repair buffer and the tree does not use them.
* The specification states the budgets that fit under 25.0 mW before the layout.
