eco-5: a second round for hold, tried and not kept
==================================================

Release 1.0's ECO revision stands on round 1 (eco-4), with FF hold at +8.7 ps in
sign-off on the tracker's ``u_sequencer.tap_index[2]`` to
``u_tracker.pending_fill[62]`` path. This trial asked what more hold margin would
cost, and it also ran the chaining of rounds that release 1.0 did not need: round 2
started from round 1's database, in a scratch folder, with this edit script in place
of a committed ``eco/round2.tcl``::

  # Trial round 2: hold at both corners raised to 10 ps
  set hold_margin 10
  if {[worst_slack -min] < $hold_margin} {
    repair_timing -hold -hold_margin $hold_margin
  }

Command: ``make build/eco-trial/round2/asrc_slice.gds ECO_DIR=build/eco-trial
ECO_ROUNDS="round1 round2"`` on commit 96b2536, with round 1 copied in from the
build of eco-4 (2 minutes 39 seconds). Its touched report::

                                  round  running
  added                             548      551
  removed                             0        0
  resized                           132      132
  threshold swapped                   0       68
  moved                               0        0
  touched                           680      751  1.43% of the base
  nets routed again                1321

The running column carries round 1's 68 swaps and 3 buffers, so the count against
the base works across rounds. The 1,321 nets were routed again with 0 violations
after three passes, and no start cell moved. In the flow's extracted timing FF hold
rose from +9.3 to +14.9 ps and SS hold from +32.7 to +34.2 ps, while setup stayed at
+0.4 ps at 940 ps.

The hold repair pads every end that meets its margin narrowly, not only the ones
under it, so 5.6 ps at the worst end took 680 cells, a third of the ECO's 4%. Hold is
met in both revisions without it, so the round is not kept. The trial had no
sign-off run.
