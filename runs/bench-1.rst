bench-1: mutants and coverage
=============================

The sign-off's mutant check on the first complete testbench (ten runs) caught 29 of
30 mutants over all modules and 14 of 20 in control logic, just at the 70% bar. Seven
survivors were answered with tests. The run ``enables`` changes group enables at the
issue cycle and one and three cycles before it, reads the global registers an odd
number of cycles apart, holds the output over an instant start and stalls group 0 at
a start with an odd fill. The run ``long`` (366,000 cycles, an extra bench run so that
the netlist simulations stay short) drives every status counter past its upper bits
and through the 16-bit wrap.

With them, every draw tried passes both bars:

============ ========= ========= ===================================
Draw         All       Control   Left alive
============ ========= ========= ===================================
default      30 / 30   19 / 20   101
seed 1       27 / 30   19 / 20   9, 24, 27, 108
seed 2       30 / 30   19 / 20   107
seed 3       30 / 30   18 / 20   99, 104
seed 4       29 / 30   18 / 20   29, 97, 100
seed 5       28 / 30   20 / 20   5, 19
============ ========= ========= ===================================

Why the remaining ones live:

- No output can show them: the tracker's idle count is rewritten to 0 whenever a
  group locks (default 101); ``tap_group`` is read only with ``tap_valid`` (seed 2
  107, seed 3 104); ``update_group`` does not change during an update (seed 3 99); an
  inverted bit is rewritten 18 cycles later at the write-back (seed 5 19); the FIFO's
  entry 3 cannot meet a new last tap while all four credits are in use (seed 1 108);
  the reset value of ``newest_time`` is never read, since it is always written
  together with ``seen`` (seed 1 24); two open a clock gate more often, which costs
  power and changes no output (seed 1 9, seed 4 29).
- The specification leaves the order free: a ``RATIO_SEED`` or ``LOOP_BANDWIDTH``
  write in the cycles of the group's own update (seed 1 27, seed 4 97 and 100). A
  rule that fixed the outcome would let a short test catch them.
- Latency only: seed 5 5 delays a beat by one cycle, and the specification gives no
  result latency.

Coverage is 100% of 574 lines and 245 branches, with no exclusion. The bench takes
about 2.4 s on the RTL for all runs.
