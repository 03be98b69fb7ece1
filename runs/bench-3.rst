bench-3: the workload at LANES = 4
==================================

The design review's finding R8 names a workload run at ``LANES`` = 4 as its cover,
and until now no 4-lane build had been through the testbench. This run builds one and
runs the workload on it against the reference model. The sample beats and status
responses match bit for bit, and the instants run back to back 1,024 cycles apart, as
the specification gives for 4 lanes. The run also shows that the tracker's write
position is scaled for 8 lanes only (see the last section).

Build and case
--------------

The run is of commit 3b60aad, whose RTL is unchanged since the RTL freeze at 6fe0425.
``make bench-lanes4`` copies the package into ``build/lanes4`` with ``LANES`` = 4 and
compiles it with the other RTL files, the SRAM models and the testbench in Verilator
5.046 (``--binary --timing -j 4``), as ``make bench`` does for 8 lanes. The elaborated
model holds 4 lanes of two channel slices each, with an even and an odd bank per
slice, so there are 16 history macros as at 8 lanes.

The reference model now takes the lane count (8 by default). At 4 lanes a group takes
64 cycles and an instant 1,024, every history slot is read once per slice, and the
window in which a read near a write counts as a hazard doubles to 128 cycles. The
arithmetic does not change. The case ``workload_lanes4`` is the workload with the same
seed, prefill, 16 groups at ratios 0.997 to 1.003 and 20 strobes, but the strobes are
1,023 cycles apart. One cycle short of the instant keeps the slice busy back to back,
so the spacing the testbench measures is the slice's own instant length. We first ran
it with strobes exactly 1,024 apart, and it passed, but the 8-lane build passed that
case too with a spacing of 1,024, because it then measured only the strobe period.

The 12 cases that were there before are unchanged (``tests/gen_cases.py`` into a
scratch folder, ``diff -r`` against ``tests/cases``), and the model's self-test passes
with a new check of the 4-lane issue times.

Result
------

Command, from a clean ``build/lanes4``:

.. code-block:: text

   make bench-lanes4

========================== ================ ================ ================ ================
                           4-lane build,    8-lane build,    4-lane build,    8-lane build,
                           workload_lanes4  workload_lanes4  workload         workload
========================== ================ ================ ================ ================
Bench result               PASS             FAIL             FAIL             PASS
Sample beats compared      320 of 320       320 of 320       20 errors, stop  320 of 320
Status responses           4 of 4           4 of 4           not reached      4 of 4
Instants                   20               20               every 2nd skips  20
Cycles per instant         1,024            1,023            64 per group     512
========================== ================ ================ ================ ================

The first column is the run of record. All 19 spacings between the first beats of
consecutive instants are exactly 1,024 cycles, against the 1,024 expected. The status
reads at the end give ``INSTANT_COUNT`` 20, no overrun, no window error and all 16
groups locked, and 304 of the 320 beats are non-zero (the first instant is unlocked).
Counted from the issue of group 0, the first beat of an instant leaves 32 cycles later
than at 8 lanes (80 cycles against 48), since the beat waits for the second slice's 32
taps. The model's assumed result latency grows by the same 32 cycles (79 against 47).

The 8-lane build runs the same case with the same sample data and fails only on the
spacing (1,023). The 8-lane workload on the 4-lane build skips every second strobe as
an overrun and gives beats 64 cycles apart, so its first wrong beat is number 32. The
8-lane workload on the 8-lane build passes as before. The three other columns were run
by hand on builds in ``build/lanes4``.

From ``build/lanes4/workload_lanes4.log``:

.. code-block:: text

   case workload_lanes4: 1142 input beats, 20 strobes, 320 sample beats, 4 status responses, 0 output holds, 1 resets
   FIGURE instant_cycles 1024
   FIGURE workload_start_ns 2060
   FIGURE workload_end_ns 20123
   21659 cycles, 320 sample beats, 4 status responses, 0 errors
   BENCH PASS

The target fails unless the testbench prints ``BENCH PASS`` and
``FIGURE instant_cycles 1024``, and we saw it fail both ways. In a copy of the
checkout with the last bit of sample beat 98 changed in ``samples.hex``, the testbench
reported ``sample beat 98: got ... 3bcb033c, expected ... 3bcb033d`` and
``BENCH FAIL``, and make stopped with an error. With ``LANES4_INSTANT_CYCLES=512`` on
the command line the testbench passed and the target failed on the spacing.

Write position at 4 lanes
-------------------------

The tracker converts the time since the newest sample into samples by a fixed shift
of 9, that is for an instant of 2^9 cycles (specification, section Ratio tracker).
The RTL (``asrc_tracker``) and the model do the same at either lane count. At 4 lanes
an instant is 2^10 cycles, so the fraction of the write position comes out twice the
true one, and the read position moves by up to one sample with the arrival phase of
the input. The testbench cannot see this, since the model follows the specification.

We measured it on the model with a scratch script (not kept), one group with input
0.4% faster than the instants for 400 instants, as in the model's loop self-test:

=================================================== ============== ================
                                                    8 lanes        4 lanes
=================================================== ============== ================
Largest ``|e|`` after 200 instants (samples)        0.0014         1.008
Newest sample minus read position (samples)         17.999..18.001 16.990..18.030
=================================================== ============== ================

The self-test holds ``|e|`` after 200 instants under 0.05 samples, so a 4-lane slice
would miss the loop's settling, and its read window would end as little as one sample
before the newest sample instead of two. In the workload case the largest ``|e|``
after instant 5 is 0.92 samples, against 0.35 at 8 lanes. The fix would be a shift of
9 + log2(8 / ``LANES``) in the tracker, the specification and the model, with the
elapsed limit of 1,023 cycles looked at again, since it is just under one instant at
4 lanes. The RTL is frozen, so this stands as an open item of the 4-lane option and
nothing was changed.

Not run
-------

The other 11 testbench runs were not run at 4 lanes, because their cases assume
512-cycle instants. There was no synthesis, layout, netlist simulation, coverage,
mutant or four-state run at 4 lanes, and sign-off's bench does not include this case.
``make bench-lanes4`` is not part of ``make ci``.
