final-3: clock tree, routing and final stage on the place-3 netlist
===================================================================

The flow was run from synthesis to the filled, routed database (``make final``) on
the scripts of commit a75aeff, with the netlist and outline of place-3. Two items of
final-2 were taken up at the clock tree stage: the clock skew between registers and
SRAM clock pins (30.8 ps, over the 30 ps of the timing budget) and the thin FF hold at
the first pass-through stage (+4.6 ps at sign-off).

Trials
------

Each trial ran the clock tree, routing and final stages in a scratch build; the
figures are the own final-stage reports (extracted, SS and FF) and the own clock skew
check. Trials a to c were made before the outline was fixed at its freeze figures,
on a die 1.5 um narrower.

===== ===================================================== ========== ==========
Trial Change                                                Clock skew FF hold
===== ===================================================== ========== ==========
a     SRAM clock buffer BUFx12f (was BUFx8), hold margin 15 27.6 ps    +8.2 ps
b     as a, hold margin 10                                  28.4 ps    +2.8 ps
c     as a, SRAM clock buffer BUFx16f                       29.0 ps    +7.2 ps
d     as a, on the frozen outline                           30.4 ps    +7.8 ps
e     as d, SRAM clocks weighed against their registers     23.9 ps    +2.7 ps
f     as e, with room at the input ports in hold repair     23.1 ps    +12.3 ps
===== ===================================================== ========== ==========

A stronger buffer alone moved the SRAM clocks by a few ps: the SRAM pins stayed
about 30 ps behind the earliest registers that they exchange data with. In trial e
the tree stage weighs each SRAM's clock against the span of those registers' clocks
(the fan-in of its inputs and the fan-out of its read data) and, where the SRAM lies
nearer the latest of them, feeds its buffer one level higher through a BUFx4 and keeps
that if it brings the SRAM nearer the middle. Seven of the 18 SRAMs kept the higher
feed (``sram_clocks.rpt`` of the tree stage).

FF hold at the first pass-through stage moved between +2.7 and +8.2 ps with changes
that do not touch it. Its input delay counts from the register nearest the mean clock
arrival, which the constraints pick again at each stage, and from the global routes
to extraction it fell by up to 12 ps while the hold margin held elsewhere. Trial f,
kept, lets hold repair see every data input 15 ps earlier than the constraints say
and reads the constraints again afterwards.

Result
------

================================ ================== ==================
                                 final-2            final-3
================================ ================== ==================
Placement setup WNS / TNS        -90.5 / -5,155 ps  -26.8 / -76.5 ps
After the tree, setup / FF hold  +57.6 / +10.0 ps   +57.4 / +15.0 ps
Hold buffers, tree / routes      not recorded       1,870 / 651
Global route overflow, repaired  8 to 3 edges       8 edges, one track each
Router violations                0                  0 (4,139 at the first pass)
Wire length, vias                484,190 um, 565k   484,501 um, 551k
Setup WNS at SS, extracted       +61.3 ps           +58.3 ps
Hold WNS at SS / FF, extracted   +21.8 / +8.2 ps    +31.9 / +12.3 ps
Least period, extracted          919 ps             922 ps
Clock skew without derates       30.8 ps            23.1 ps
Insertion delay without derates  not recorded       220.5 to 250.6 ps
Standard cells                   54,660             51,974
Cell area, utilisation           16,829 um2, 58%    16,680 um2, 58%
Flavours (L / R / SL)            13.3 / 77.4 / 9.4  13.6 / 76.2 / 10.2
================================ ================== ==================

The clock skew figure is the own check's on the final stage: the worst pair is now
``u_history_write.bank_address[11]`` to lane 1's odd history bank (hold, 23.1 ps),
and the worst setup pair 22.0 ps. A build of the same commit from a clean checkout
gave the same final DEF.
