test-3: stuck-at test of the base, attempt 2: a reset capture and the shift faults run through it
=================================================================================================

Reason
------

Test-2 left 3,082 faults not resolved (0.71%), nearly all SE stuck-at-0 on single
flops of the framer, tracker, configuration, sequencer and the lane and coefficient
datapaths. A reading of the good machine's shift (the D inputs of
``u_framer.group_newest_time[0]`` and ``u_tracker.phase[3]``) found them unknown for
the first 898 and 1,027 cycles of the chain test's load, while the state was still
power-up, and known through the whole unload. The chain test's broken flop takes
that unknown D, and the cells behind it pass it on. A capture with ``rst_n`` at 0
sets every reset flop, and so sets those loops to known values before the next
unload. A scratch trial, outside the generator, ran the 2,887 open faults through the
chain test, a reset capture and one unload: 2,000 showed a certain difference, and a
second reset added 120.

Change
------

- Capture pattern 1 is a reset: every load 0, the functional inputs 0, ``rst_n`` at 0.
- A fault that changes the shift and that the chain test leaves open is simulated
  through the chain test and the first two capture patterns (the reset and the first
  generated one) as one sequence of clock cycles, with every gate evaluated. The
  expected unloads are the pattern file's. A difference in the unload of pattern 1 or
  2 classes it found by that capture pattern.
- The SRAM-held check runs on that sequence too.

This run's generator was not committed as it ran: it had one reset, and its sequence
went through the first generated pattern. It cannot be rebuilt exactly.

Results
-------

1,551 patterns (the chain test, the reset and 1,549 captures), 1,949,311 vectors,
19.49 ms at 10 ns. Run time 650 s, 408 s of it in the chain test and the sequences.
The sequence showed 1,695 of the 2,893 collapsed faults left open, and 1,887 with the
functional inputs unknown.

=================================================== =========== ===========
                                                    test-2      test-3
=================================================== =========== ===========
Test coverage (ports controlled and observed)       96.298%     96.799%
Fault coverage                                      91.126%     91.599%
Test coverage with the ports unknown and unobserved 92.591%     93.149%
Not resolved                                        3,082       1,088 (0.25%)
=================================================== =========== ===========

Class table, uncollapsed faults by unit::

  unit             capture  chain  tied  blocked  redundant  sram_control  sram_observe  not_resolved   total
  clock tree             0   2284     0        0          0             0           144             0    2428
  lane               73906  10709     0      134       5665          2792          6522           780  100508
  ports               5196    291     3        0          2             0             0             0    5492
  u_coef_gen         28581   5182     0       46       1808          1884           636           187   38324
  u_config           23795   6724     0        0       2643             0             0             0   33162
  u_framer           40061  13506     0        0       2825             0             0            12   56404
  u_history_write    13717   2978     0        0         60             0             0            25   16780
  u_packer           18285   5384     0        0        562             0             0             5   24236
  u_pass_through      8498   3958     0        0          0             0             0             0   12456
  u_reset_sync          33     37     8        2          1             0             0             1      82
  u_sequencer         9116   1325     0        0        777             0             0             0   11218
  u_tracker          99010  22490     0        6       8624             0             0            78  130208
  total             320198  74868    11      188      22967          4676          7302          1088  431298

Not resolved by unit: lane 780, coefficient generator 187, tracker 78, history write
25, framer 12, packer 5, reset synchronizer 1.

Reading
-------

The remaining not-resolved faults are SE stuck-at-0 on non-reset datapath flops:
the lanes' ``accumulator``, ``product``, ``lower_product`` and ``upper_product``
(711 of the lanes' 780), and the coefficient generator's ``square``, ``cubic``, ``y1``
and ``y2`` stages. A structural reading of the 990 such faults found 989 whose flop's
D reads at least one cell behind it on its own chain. The chains are stitched gate
group by gate group, so a register's bits and the registers that feed it lie close
together on one chain. Those cells hold the broken flop's own earlier outputs, which
are unknown since power-up. No reset reaches them, so the loop stays unknown in a
three-valued simulation whatever the shift carries. What remains open to patterns are
the adders' carries. A load of 1s gives known generate terms, and in the
accumulators it sets the clear term, which cuts the feedback.
