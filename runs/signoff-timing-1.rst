signoff-timing-1: timing groups on the routed block
===================================================

The sign-off command's timing groups (slack, electrical, clocks, sdc, constrained and
exceptions) were run on final-1, with parasitics extracted afresh, in the func and
shift modes at SS, TT and FF. All six passed::

  PASS  electrical   13 of 13 items passed, 304 s
  PASS  slack        36 of 36 items passed, 305 s
  PASS  exceptions   3 of 3 items passed, 1017 s
  PASS  constrained  19 of 19 items passed, 1017 s
  PASS  clocks       10 of 10 items passed, 1017 s
  PASS  sdc          20 of 20 items passed, 1019 s

======================== ========== ========== ==========
func mode                SS         TT         FF
======================== ========== ========== ==========
Setup slack              +62.7 ps   +191.7 ps  +248.2 ps
Hold slack               +25.4 ps   +15.0 ps   +10.0 ps
Mean clock arrival       249 ps     187 ps     152 ps
======================== ========== ========== ==========

Shift mode meets setup by over 1.1 ns at every corner and hold by the same figures
as the functional mode. The clock skew between registers is 16.8 ps, the skew at port
registers 9.8 ps and the largest clock-pin slew at TT 22 ps. The sign-off's setup
slack is 6.7 ps better than the flow's own at SS, and its hold slack at FF equals the
flow's.

Nothing failed, so the flow was left as it was. Note that paths through the SRAMs
rest on their typical-only views and are estimates.
