eco-8: the 1.1 GHz grade's round 3, hold cells on a port path
===============================================================

Round 3 starts from round 2 (run eco-7). No end failed there, but the worst end in
sign-off was ``in_valid`` to the skid register's bit 30 at +2.4 ps, against +8.0 ps
for the next one. Its path, in the flow at SS::

   363.6  619.0 ^ input external delay
    51.1  673.7 ^ input5776/Y (HB2xp67_ASAP7_75t_R)
    31.3  704.9 ^ _049196_/Y (AND2x4_ASAP7_75t_SL)
    29.2  734.1 v rebuffer4209/Y (INVx4_ASAP7_75t_SL)
    78.6  812.7 v rebuffer5503/Y (BUFx4_ASAP7_75t_R)
    65.2  877.9 v _060943_/Y (AO32x1_ASAP7_75t_R)
    80.4  958.3 v hold10056/Y (HB3xp67_ASAP7_75t_R)
    80.3 1038.6 v hold12046/Y (HB3xp67_ASAP7_75t_R)
    35.9 1074.5 v hold13563/Y (HB1xp67_ASAP7_75t_R)
          2.1   slack (MET)

Three hold cells (196 ps) stand between the select and the flop. The base's hold
repair put them there for the ``in_data[30]`` path through the same select, whose
hold at FF then had 73.6 ps to spare in sign-off, and the port's own input buffer
is a hold cell too. A threshold swap could not buy this back, so the round resizes
the hold cells instead: on every end within 10 ps of setup, each hold cell on the
worst path goes down one size at a time while the worst FF hold through it keeps
15 ps in the flow (sign-off reads FF hold 2.3 ps lower than the flow on this base).
The skid register's bit 30 was the only such end with hold cells on its path::

  ECO round3: input5776 from HB2xp67_ASAP7_75t_R to HB1xp67_ASAP7_75t_R, FF hold 45.2 ps
  ECO round3: hold10056 from HB3xp67_ASAP7_75t_R to HB2xp67_ASAP7_75t_R, FF hold 63.6 ps
  ECO round3: hold10056 from HB2xp67_ASAP7_75t_R to HB1xp67_ASAP7_75t_R, FF hold 54.4 ps
  ECO round3: hold12046 from HB3xp67_ASAP7_75t_R to HB2xp67_ASAP7_75t_R, FF hold 43.8 ps
  ECO round3: hold12046 from HB2xp67_ASAP7_75t_R to HB1xp67_ASAP7_75t_R, FF hold 34.5 ps

The touched report (``make grade`` at commit 3118767)::

                                  round  running
  added                               0        4
  resized                             3        3
  threshold swapped                   0      415
  moved                               0        0
  touched                             3      422  0.76% of the base
  nets routed again                   5
  clock-network cells changed         0

The smaller cells stay where they stood, so legalization moved nothing, and the five
nets of the three cells were routed again with 0 violations.

=========================================== ============== ==============
Sign-off at 909 ps, SS unless noted         round 2        round 3
=========================================== ============== ==============
Worst setup                                 +2.4 ps        +8.0 ps
``in_valid`` to skid bit 30, setup          +2.4 ps        +110.0 ps
Skid bit 30, FF hold                        +73.6 ps       +33.7 ps
``in_valid`` to the skid gate's enable      +64.5 ps       +80.0 ps
Worst FF hold from ``in_valid``             +62.6 ps       +47.7 ps
Worst FF hold, both modes                   +7.3 ps        +7.3 ps
=========================================== ============== ==============

The round 3 column comes from ``signoff run signoff/asrc_slice_grade.toml --only
slack,electrical,frozen,goals`` on the working build, where slack (36 of 36),
electrical (13 of 13) and frozen (11 of 11) passed; goals failed there only because
a partial run measures no bench or outline figure. The worst setup end is now a lane
product (``g_lane[0]``'s ``lower_product[18]``). The whole sign-off of the round is
that of run signoff-12. The round's netlist is equivalent to the base's, registers
paired (``make grade-equivalence``, 3 s), and the flow's slack stays +0.3 ps at SS
and +9.6 ps at FF.
