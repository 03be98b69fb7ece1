signoff-1: first whole sign-off run
===================================

The whole sign-off ran on final-1 (routed database, GDS and synthesized netlist), in
20 minutes. It passed 27 checks and failed two::

  FAIL  structure    5 of 6 items passed, 73 s
          fail constant_output: 1 constant outputs not listed under [[allow]] what = "constant_output": out_kind[0]
  ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for asrc_slice: run once with --record, and commit it
  SIGNOFF FAIL asrc_slice (not signed off): 27 passed; failed: structure, record; not applicable: frozen, antenna, rebuilt, levels, faults

Neither failure comes from the layout. The packer sends only sample beats (kind 0)
and status responses (kind 2), so bit 0 of ``out_kind`` is tied low by design. It is
now listed under ``[[allow]]`` with that reason, and a run of the structure check
alone passed with it (7 of 7 items, one listed constant output). The record check
needs ``runs/signoff.csv``, which only a run with ``--record`` writes. Before the
run, the power window was set to the sustained part of the workload, from the bench's
``workload_start_ns`` to its ``workload_end_ns`` (1,527 to 10,559 ns).

Figures
-------

================================ ==============================
Setup slack, func at SS          +62.7 ps (TT +191.7, FF +248.2)
Hold slack, worst (FF)           +10.0 ps (SS +25.4, TT +15.0)
Shift mode setup at SS           +1,156 ps
Clock skew, port skew            16.8 ps, 9.8 ps
Mean clock arrival at SS         249 ps
Clock-pin slew at TT             22 ps
Router violations, DRC           0, 0 (41,094 markers in 15 stock rules)
LVS, grid, placement, routing    pass
Power in the workload window     126.3 mW, 93.9 mW of it SRAMs
Static IR drop                   1.86% (13.0 mV), limit 3%
Die, core, utilisation           257.3 x 118.8 um, 28,956 um2, 58.2%
Instant cycles                   512
================================ ==============================

The SRAM figures rest on typical-only views and the stated SRAM power, so timing
through the SRAMs, power and IR drop are estimates. The IR drop was computed with the
supplies fed over the 12 M9 pin shapes of each net, not from bumps. The fakeram
macros have no layout in the kit and were judged as black boxes by DRC and LVS.

Note that the framer's RTL changed after final-1 was synthesized (the bank queues
keep only the upper group bits). Equivalence against the new RTL passed, but the
database was then rebuilt from it (final-2).
