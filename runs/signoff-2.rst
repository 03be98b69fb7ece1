signoff-2: the layout checks on final-2
=======================================

After the rebuild (final-2), every check that reads the layout or the netlist was run
again: structure, placement, grid, routing, DRC, LVS, equivalence, the register
check, parasitics, corners and the timing groups. All 16 passed. The checks that
need only the sources or the activity (bench, gate simulation, coverage, mutants,
power and IR drop, crossings) were not repeated and stand from signoff-1.

================================ ================== ==================
                                 signoff-1          signoff-2
================================ ================== ==================
Setup slack, func at SS          +62.7 ps           +68.5 ps
Hold slack at FF / TT / SS       +10.0 / 15.0 /     +4.6 / 10.7 /
                                 25.4 ps            17.1 ps
Clock skew, port skew            16.8 ps, 9.8 ps    16.3 ps, 8.0 ps
Mean clock arrival SS / FF       249 / 152 ps       237 / 144 ps
Clock-pin slew at TT             22 ps              29 ps
Router violations, DRC           0, 0               0, 0
Structure                        fail (out_kind[0]) pass (listed)
================================ ================== ==================

The hold margin at FF is now thin. The worst ends are the first pass-through stage's
registers, whose inputs come straight from ``pass_in_data`` through a port buffer
with a hold budget of 0 against the mean clock arrival, while their own clock comes
18 ps after that mean::

  0.1337 ^ u_framer.group_newest_time[186]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_R)   (reference pin)
  0.1654   data arrival time, pass_in_data[84] to u_pass_through.first_data[84]
  0.1515 ^ u_pass_through.first_data[84]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
  0.0046   slack (MET)

The flow's own figure for these ends was +8.2 ps. A hold margin of 15 ps in the
routing stage would give them more room. Since they meet, the flow was left as it is.
