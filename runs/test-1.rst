test-1: stuck-at test of the base, start
========================================

What ran
--------

The pattern generator (``make atpg``: 8 threads, seed 1, 4,096 random patterns at
most, then the solver) on the base's routed netlist, ``final.v`` of a build whose
stage stamps and final DEFs ``make databases-check`` found equal to release 1.3's
(16 of 16 files). The generator was that of commit 8e095a6 with two corrections to
how it judges the faults that change the shift, made before this run and kept in every
later one:

- The chain test is simulated as the pattern file applies it, with the functional
  inputs at 0 through the load and its unload overlapping the first capture
  pattern's load. Before, the functional inputs were unknown in the shift, and the
  unload overlapped a load of zeros.
- A fault that changes the shift is no longer classed tied by ``scan_en`` at 0 in
  capture. An SE pin stuck-at-0 has no effect in capture, but it breaks the chain in
  the shift, where ``scan_en`` is 1, so it is judged by the chain test alone. Where
  the chain test shows no certain difference it is now "not resolved".

The second correction is the one that review row T2 describes. An earlier trial run
of the generator read 97.08% test coverage because it classed 4,028 such faults tied,
and took them out of the denominator. A simulation of the pattern file on a netlist
with the scan-enable buffer ``rebuffer2862`` stuck-at-0 failed at pattern 0 with 461
definite differences, while that trial classed the fault tied. That mismatch is how
the error was found.

This run's generator was not committed as it ran, so it cannot be rebuilt exactly.
Test-2 adds two refinements to it and can be rebuilt: it is commit 8de8ae4's
generator with ``--sequence 0``.

Results
-------

431,298 faults uncollapsed, 327,013 collapsed. 1,550 patterns (the chain test and
1,549 captures), 1,948,055 vectors, 19.48 ms at 10 ns. Run time 212 s.

=================================================== ===========
Test coverage (ports controlled and observed)       96.239%
Fault coverage                                      91.070%
Test coverage with the ports unknown and unobserved 92.536%
Not resolved                                        3,530 (0.82%)
=================================================== ===========

Class table, uncollapsed faults by unit::

  unit             capture  chain  tied  blocked  redundant  sram_control  sram_observe  not_resolved   total
  clock tree             0   2284     0        0          0             0           144             0    2428
  lane               73797  10670     0      134       5665          2790          6522           930  100508
  ports               5196    291     3        0          2             0             0             0    5492
  u_coef_gen         28274   5173     0       46       1808          1726           636           661   38324
  u_config           23730   6650     0        0       2643             0             0           139   33162
  u_framer           39484  13424     0        0       2825             0             0           671   56404
  u_history_write    13630   2899     0        0         60             0             0           191   16780
  u_packer           18273   5393     0        0        562             0             0             8   24236
  u_pass_through      8468   3958     0        0          0             0             0            30   12456
  u_reset_sync          33     37     8        2          1             0             0             1      82
  u_sequencer         9012   1324     0        0        777             0             0           105   11218
  u_tracker          98466  22318     0        6       8624             0             0           794  130208
  total             318363  74421    11      188      22967          4516          7302          3530  431298

Reading
-------

Against the aim of 98%, at most 8,163 of the 408,132 faults in the denominator
may go undetected. This run leaves 15,348: 4,516 SRAM control, 7,302 SRAM observe
and 3,530 not resolved.

- Not resolved (3,530): 2,842 are SE stuck-at-0 on single flops, and the rest are
  buffers and inverters of the scan-enable tree stuck at the value that drops SE in
  the shift. In the chain test a flop with SE stuck at 0 takes its D in every shift
  cycle. The generator named the power-up value of the flop only where the fault
  reached exactly one flop, so every fault on a tree buffer left all its flops
  unknown. Most of the flops are sync-reset or enable registers of the framer,
  tracker and configuration (``u_framer.group_newest_time``, ``u_tracker.phase``,
  ``u_config.response_value``), and the lane and coefficient datapaths.
- SRAM control (4,516, lane and coefficient generator) and SRAM observe (7,302:
  lanes 6,522, coefficient generator 636, 144 clock-tree pins that clock only an
  SRAM) are exact classes of the solver. No pattern under the protocol, with the
  SRAMs as black boxes, can detect them. Together they are 2.9% of the denominator,
  so the aim cannot be met with the SRAMs as black boxes. A fix needs test points or
  an SRAM bypass in the RTL, and that waits for its own release.

Test-mode timing
----------------

The test-mode timing reads only the pattern file's timing block and the layouts, and
no attempt changed either. It was run once, on the pattern file of test-4 (see
there).
