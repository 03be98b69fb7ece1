test-5: stuck-at test of the collared base, start
=================================================

What ran
--------

The pattern generator (``make atpg``: 8 threads, seed 1, 4,096 random patterns at
most, then the solver) on the base's routed netlist of commit 51a8dff, the first base
with a test collar in each SRAM wrapper. The netlist has 56,264 standard cells, 18
macros and 10,804 scan flops in eight chains of 1,350 or 1,351, and its chains agree
with the flow's listing. The generator was that of commit 4ec0990, which keeps release
1.4's fault list, collapsing rule, class order, STIL, reset captures, sequence and
solver, and adds two rules that the collars need:

- A fault that a test-mode constant holds or blocks is judged again with ``scan_mode``
  and ``scan_en`` at 0. There a flop counts as observed only where its own output is,
  so the shadow registers, which the collar mux blocks in functional mode, observe
  nothing. A fault that the solver then finds to change the function is classed memory
  test and stays in the denominator. It was tied or blocked in release 1.4's rules.
- A loop fault that the chain test and the sequence leave open is credited to the chain
  test where the argument over every power-up state holds for the broken flop nearest
  ``scan_out``, and only where no other broken flop's output reaches that flop's D cone
  (review row C1). Each credit goes to ``loop_credits.tsv`` with its flop, cycle and
  differing bit. The run itself simulates 64 of them two-valued from 128 random
  power-up states each and fails on any that does not hold.

The same generator ran twice more on a copy of the netlist and wrote the same pattern
file, fault list and credits byte for byte.

Results
-------

463,320 faults uncollapsed, 347,254 collapsed. 1,600 patterns (the chain test, the two
resets and 1,597 generated captures), 2,164,551 vectors, 21.65 ms at 10 ns. The solver
targeted 25,939 faults and found 1,623 tests, none unconfirmed, and no proof was
contradicted by the final or by 256 fresh random patterns. Run time 914 s: 141 s in the
solver, 225 s in the chain test, 365 s in the sequence, 27 s for the loop argument with
its sample check, 78 s in the SRAM-held runs and 31 s for the pattern file.

=================================================== =========== =========== ===========
Figure                                              test-4      test-5      Aim
=================================================== =========== =========== ===========
Test coverage (ports controlled and observed)       96.833%     98.744%     at least 98%
Fault coverage                                      91.632%     93.434%
Test coverage with the ports unknown and unobserved 93.187%     95.330%
Not resolved                                        682         158         at most 0.1%
                                                    (0.158%)    (0.034%)    (463)
Patterns                                            1,552       1,600
Test time at 10 ns                                  19.51 ms    21.65 ms
=================================================== =========== =========== ===========

Both aims are met on the routed netlist, so no attempt follows this run.

Class table against test-4, uncollapsed faults::

  class            test-4    test-5
  capture         320340    351139
  chain            74868     81758
  memory_test          -      4072
  tied                11        13
  blocked            188      1160
  redundant        22967     23742
  sram_control      4940       486
  sram_observe      7302       792
  not_resolved       682       158
  total           431298    463320

Class table of test-5 by unit::

  unit             capture  chain  memory_test  tied  blocked  redundant  sram_control  sram_observe  not_resolved   total
  clock tree             0   2412            0     0        0          0             0           144             0    2556
  lane               92940  15110         2494     8     1066       5835           216           548            89  118306
  ports               5339    267            2     4        0          8             0             0             0    5620
  u_coef_gen         33787   7308         1576     1       72       1516           270           100            28   44658
  u_config           24217   6718            0     0        0       2539             0             0             0   33474
  u_framer           41833  13637            0     0        0       3465             0             0            11   58946
  u_history_write    14200   2992            0     0        0         81             0             0             7   17280
  u_packer           18758   5225            0     0        0        489             0             0            18   24490
  u_pass_through      8881   3907            0     0        0          0             0             0             0   12788
  u_reset_sync          17     17            0     0        0          1             0             0             1      36
  u_sequencer         9696   1429            0     0        0        759             0             0             0   11884
  u_tracker         101471  22736            0     0       22       9049             0             0             4  133282
  total             351139  81758         4072    13     1160      23742           486           792           158  463320

The collars took SRAM control from 4,940 to 486 and SRAM observe from 7,302 to 792,
and the loop argument credited 827 collapsed faults (844 uncollapsed) to the chain
test, most of them on the lanes' accumulators and products, the packer's entry data
and the coefficient generator's square, linear and cubic stages.

Faults left to the SRAMs
------------------------

=============== ====== ================================================================
Class           Faults Cause
=============== ====== ================================================================
Memory test     2,048  the collar mux's macro leg (AO32 data input), blocked by
                       ``scan_mode`` at 1, 1,024 in the lanes and 1,024 in the kernels
Memory test     1,735  the mux's inverted ``scan_mode`` legs, the ``scan_mode`` leg
                       stuck at 1 and the buffers of those nets, held by ``scan_mode``
Memory test     273    the kernel select, which synthesis merged into the kernels'
                       collar muxes (OA332), blocked there by ``scan_mode`` at 1
Memory test     16     ``scan_mode`` buffers whose stuck value also reaches logic
                       without an SRAM (the solver's tests show them at ``out_valid``,
                       through the reset)
SRAM control    486    the inverted ``scan_mode`` legs stuck at their functional value,
                       which only an SRAM's read data shows with ``scan_mode`` at 1
SRAM observe    648    cells that drive only macro input pins, beyond the fold's tap:
                       105 SRAM-pin hold buffers, most on ``wd_in``, and the address,
                       chip enable and write enable drivers of the macro branch
SRAM observe    144    clock-tree buffers that clock only an SRAM
=============== ====== ================================================================

The 1,160 blocked faults are mostly the second of two AO32 inputs tied to one net in
the collar muxes (stuck at 1 it changes nothing in either mode), which the functional
judgement confirms.

Not resolved
------------

The 158 faults are all scan-enable faults:

- 80 on scan-enable tree buffers, whose nearest broken flop's D reads another broken
  flop (review row C1), so no credit is made;
- 15 on clock gates' test enables, which leave the gate's flops to their functional
  enable in the shift and break no SE pin, so the argument does not apply;
- 63 on single SE pins of lane products and accumulators and coefficient stages, whose
  D equals the good shift value at every cycle of the window. The chain test's word
  0011 gives d(t) = not d(t - 2), so a flop whose D follows a cell two places away
  through an inversion never differs. A second chain-test word would settle them.

Redundant cells
---------------

One cell has every fault redundant: ``remap8806`` (OR2x2) in the tracker, a cell of the
router's timing repair whose output reaches only a reconvergent AND-OR term. No unit has
a group. Of the 23,742 redundant faults, 23,086 sit on a cell input that shares its net
with another input of the same cell: synthesis builds 2:1 selects from AO32, OA332 and
AO332 cells with two inputs on one net, and a stuck-at on one of the pair is covered by
the other.

Checks
------

``make atpg-credits`` ran 64 more credits from 256 random power-up states each: all
held. ``make atpg-credits-broken`` plants a wrong credit (the first credit's flop with SE
stuck at 1) and failed as it must::

  FAIL line 2: g_lane[0].u_lane.accumulator[15]$_DFF_P_/SE stuck-at-1 on g_lane[0].u_lane.accumulator[15]$_DFF_P_: a power-up state shows no difference in the chain test
  CREDIT CHECK FAIL: 3 credits of build/dft/selftest/credits_planted.tsv, 256 random power-up states each, 1 failed

``atpg-selftest``, ``atpg-selftest-broken``, ``sat-selftest`` and ``sat-selftest-broken``
pass, the broken ones by failing on every bad input, including two wrong credits on the
collar case. The short form on the placed netlist (``atpg-ci``'s command) ran in 302 s.

Earlier netlists of the same release, same rules:

======================================== ========= ============ ======== ========
Netlist                                  Faults    Test cov.    Not res. Seconds
======================================== ========= ============ ======== ========
placed (before commit c12870c)           449,938   98.779%      152      710
routed, commit c12870c                   467,032   98.750%      158      934
routed, commit 51a8dff (this run)        463,320   98.744%      158      914
======================================== ========= ============ ======== ========

A later copy of the placed netlist came with the routed stitch's chain listing, and the
generator refused it at the chain check, as it should.

Not run here: the simulation of this pattern file on the three revisions' routed
netlists, the planted faults and the test-mode timing, which follow with the release.
The shadow flop ``g_lane[3].u_lane.g_slice[0].u_even.shadow[5]`` with D stuck at 0 is
detected by pattern 3, a generated capture.
