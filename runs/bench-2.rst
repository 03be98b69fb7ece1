bench-2: enable pulses inside a loop update
===========================================

The sign-off's default mutant draw left one control mutant alive in signoff-6:
mutant 101, which drops the guard ``if (!enable_cleared)`` on the tracker's
write-back of a group's idle count. The run ``enables`` now adds seven instants in
which five locked groups (2, 12, 15, 5 and 9) receive no sample, so that their
update counts an idle instant, and each has its ``GROUP_ENABLE`` bit cleared and set
again inside that update, at 1 to 16 cycles after its issue. The run checks, from the
reference model, that each pulsed group reads unlocked in ``LOCK_STATE`` at once, gives
an all-zero beat in the next instant, re-centres on its next sample, and that
``LOCK_STATE`` reads 0xFFFF at the end.

The case passes on the RTL, and the mutant still lives. A copy of the RTL with the
mutation, run beside the RTL on the new case, reached the mutated write-back with all
five pulses: the idle count differed (1 against 0) for 2,784 cycles, the lock
registers never differed, and no output differed in any cycle. The lock keeps its own
guard, and an unlocked group's idle count is read only on the locked path and by the
tracker's clock-gate enable, so the mutant changes power and no output. A formal proof
of that on the tracker alone did not finish, so it stands as an argument from the
simulation and the code, not a proof.

Sign-off's function groups on the new case (``--only bench,coverage,mutants``): bench
14 of 14 items, coverage 100% of 574 lines and 245 branches, mutants 30 of 30 and 19
of 20 (survivor 101). The bench runs in about 2.1 s on the RTL.
