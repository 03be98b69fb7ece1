signoff-10: first whole sign-off of the gated base, failed on slew
===================================================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean clone of commit a15c1e5, the
gated RTL with the tree, SRAM feeds and clock tuning of run cts-3, from 21:35 to 22:07.
The base's sign-off failed one check, so make stopped before the ECO revision::

  FAIL  electrical   11 of 13 items passed, 370 s
          fail slew/func/SS: 2 pins over; worst u_pass_through.first_data[213]$_DFF_P_/SI 0.3554 ns (at most 0.32), hold12212/Y 0.354 ns (at most 0.32)
          fail slew/shift/SS: 2 pins over; worst u_pass_through.first_data[213]$_DFF_P_/SI 0.3554 ns (at most 0.32), hold12212/Y 0.354 ns (at most 0.32)
  SIGNOFF FAIL asrc_slice (not signed off): 27 passed; failed: electrical

Every other check passed, among them slack (setup +46.1 ps at SS, hold +11.7 ps at
FF), power (118.78 mW at TT on the workload), IR drop, DRC, LVS, routing, the RTL and
gate-level benches, coverage and mutants. ``hold12212`` is a hold cell (HB1xp67) that
hold repair put on the scan link into the pass-through's first stage, where it drives
a long wire. The flow's own extracted timing read 293 ps there, within the limit, so
nothing in the flow repaired it. The fix (commit d2d9171) repairs slew after every
hold repair with 20% of the limit in hand; the run record cts-3 gives the figures
after it. Because the stop came before the ECO revision, this run's recorded figures
were not kept.
