test-4: stuck-at test of the base, attempt 3: a second reset capture with every load 1
======================================================================================

Reason
------

The faults that test-3 left not resolved (1,088) are SE stuck-at-0 on non-reset
datapath flops. The broken flop's D reads cells behind it on its own chain, and those
cells hold the flop's own earlier outputs, unknown since power-up. The flops are the
lanes' accumulators, products and partial products, and the coefficient generator's
square, cubic and polynomial stages. Patterns cannot make those cells known, but they
can mask them. An adder bit whose two operands are known 1 generates a known carry
whatever comes from the unknown lower bits. An accumulator whose clear term is set
drops its own feedback. A load of all 1s carries such operands through the shift. A
scratch trial, outside the generator, ran the 1,045 collapsed faults left open
through the chain test and two reset captures. With a second reset whose loads are
all 1, 151 showed a certain difference. With a load whose scan_in stream was all 1
(cells alternating where the links invert), only 4 did.

Change
------

Capture patterns 1 and 2 are both resets (functional inputs 0, ``rst_n`` at 0),
with every load 0 in pattern 1 and every load 1 in pattern 2. The sequence of the
chain test and the first two capture patterns now runs through both resets, and the
SRAM-held runs run on that sequence. The not-resolved faults get their cause from
a structural check of the broken flop's D.

Run: ``make atpg`` at commit 8de8ae4 (written to ``DFT_NAME=test4``), 8 threads, seed
1. Its pattern file is byte for byte the one in ``build/dft/gen/base`` made by the
same generator before the cause text was added.

Results
-------

431,298 faults uncollapsed, 327,013 collapsed. 1,552 patterns (the chain test, the two
resets and 1,549 generated captures), 1,950,567 vectors, 19.51 ms at 10 ns. The
solver targeted 34,210 faults and found 1,575 tests, with none unconfirmed and no
proof contradicted by the final or by 256 fresh random patterns. Run time 653 s, of
which 494 s went to the chain test and the sequences and 104 s to the solver.

=================================================== =========== =========== ===========
                                                    test-2      test-3      test-4
=================================================== =========== =========== ===========
Test coverage (ports controlled and observed)       96.298%     96.799%     96.833%
Fault coverage                                      91.126%     91.599%     91.632%
Test coverage with the ports unknown and unobserved 92.591%     93.149%     93.187%
Not resolved                                        3,082       1,088       682 (0.158%)
SRAM control                                        4,724       4,676       4,940
=================================================== =========== =========== ===========

Class table, uncollapsed faults by unit::

  unit             capture  chain  tied  blocked  redundant  sram_control  sram_observe  not_resolved   total
  clock tree             0   2284     0        0          0             0           144             0    2428
  lane               74043  10709     0      134       5665          3054          6522           381  100508
  ports               5196    291     3        0          2             0             0             0    5492
  u_coef_gen         28579   5182     0       46       1808          1886           636           187   38324
  u_config           23795   6724     0        0       2643             0             0             0   33162
  u_framer           40060  13506     0        0       2825             0             0            13   56404
  u_history_write    13721   2978     0        0         60             0             0            21   16780
  u_packer           18285   5384     0        0        562             0             0             5   24236
  u_pass_through      8498   3958     0        0          0             0             0             0   12456
  u_reset_sync          33     37     8        2          1             0             0             1      82
  u_sequencer         9116   1325     0        0        777             0             0             0   11218
  u_tracker          99014  22490     0        6       8624             0             0            74  130208
  total             320340  74868    11      188      22967          4940          7302           682  431298

Undetected classes in the denominator, by unit and cause::

  sram_control (4940)
    lane                        2790  a test needs an SRAM's read data
    lane                         264  the chain test or the sequence after it shows it only with an SRAM's read data held
    u_coef_gen                  1726  a test needs an SRAM's read data
    u_coef_gen                   160  the chain test or the sequence after it shows it only with an SRAM's read data held
  
  sram_observe (7302)
    clock tree                   144  clock of an SRAM only
    lane                        6522  seen only at an SRAM's input pins
    u_coef_gen                   636  seen only at an SRAM's input pins
  
  not_resolved (682)
    lane                         380  no certain difference: the broken flop's D reads cells behind it on its chain
    lane                           1  no certain difference in the chain test
    u_coef_gen                   187  no certain difference: the broken flop's D reads cells behind it on its chain
    u_framer                      11  no certain difference in the chain test
    u_framer                       2  no certain difference: the broken flop's D reads cells behind it on its chain
    u_history_write               21  no certain difference: the broken flop's D reads cells behind it on its chain
    u_packer                       3  no certain difference in the chain test
    u_packer                       2  no certain difference: the broken flop's D reads cells behind it on its chain
    u_reset_sync                   1  no certain difference in the chain test
    u_tracker                     74  no certain difference: the broken flop's D reads cells behind it on its chain

The pattern file simulated on the routed netlists, by the simulator from the STIL
file (``make patterns``): base, 940 ps revision (round 1) and grade (round 3), 1,552
patterns and 15,959,343 compared bits each, every one matching (335, 328 and 274 s).
The four planted faults of ``tests/cases/stil/planted_faults.txt`` each failed first
at the pattern that the generator names: the lane 3 accumulator's D stuck-at-1 at
pattern 4, lane 5's gate enable stuck-at-0 at pattern 2 (the reset with loads 1),
and the scan-enable buffer ``rebuffer2862`` and the clock leaf buffer
``clkbuf_leaf_3__010811_`` stuck-at-0 at pattern 0 (2,049 and 1,254 mismatches). The
copy with two expected bits flipped failed at pattern 2, naming both bits.

Test-mode timing
----------------

``make test-timing`` on the three revisions' layouts with this pattern file's times
(inputs change at 3 ns after the rising edge, outputs strobed at 8 ns after it).
The base's parasitics came from a sign-off run of the same layout. TEST TIMING PASS.
Worst paths of the base (ps):

============ ====== ====== ============================================= ======== ========================================
Group        Ends   Corner Worst setup end                               Hold     Worst hold end
============ ====== ====== ============================================= ======== ========================================
SE pins      10,036 SS     +5,521.0 at ``u_tracker.product[35]/SE``      +2,873.6 ``g_lane[0].u_lane.coef_operand[14]/SE``
SE pins      10,036 FF     +6,162.8 at ``u_tracker.error[23]/SE``        +2,908.1 the same
TE pins      61     SS     +5,692.3 at the sequencer's group gate        +3,064.4 framer queue 1, entry 1 gate
TE pins      61     FF     +6,241.9, the same                            +3,016.8 the same
Reset terms  3,754  SS     +6,005.4 at ``u_config.response_value[19]/D`` +3,037.8 ``u_config.dropped_load_count[1]/D``
Reset terms  3,754  FF     +6,367.4 at ``u_framer.skid_data[108]/D``     +2,995.9 ``u_config.dropped_load_count[3]/D``
Gate enables 53     SS     +6,028.5 at packer entry store 3 gate         +3,161.4 configuration group 11 gate
Gate enables 53     FF     +6,368.2 at packer entry store 1 gate         +3,068.9 the same
Sync stage   1      SS     +6,678.7                                      +2,920.8 ``u_reset_sync.stage1_n/D``
Sync stage   1      FF     +6,727.0                                      +2,916.9 the same
============ ====== ====== ============================================= ======== ========================================

The 940 ps revision and the grade read the same to within 4.1 ps. The SE tree
reaches its farthest pin 1,347 ps after ``scan_en`` changes at SS, through 17 cells.
With the inputs moved to the clock edge, the check fails on hold at the SE pins
(-126.4 ps at SS, -91.9 ps at FF), as it should (``make test-timing-broken``).

Reading
-------

The third attempt moved 406 faults out of "not resolved": 142 detected, and 264 that
a shift shows only with the SRAMs' read data held, now SRAM control. The aim of 98% is
missed. SRAM control (4,940) and SRAM observe (7,302) hold 12,242 of the 408,132
faults in the denominator, so 97.0% is the ceiling while the SRAMs stay black boxes
and the RTL has no test points. The 682 not resolved (0.158% against at most 0.1%)
are the loops of test-3 that no known operand masks. Both misses are listed as open
items, and their fix is an RTL change (observation points at the SRAM inputs, a
bypass or control of the SRAM read data in test mode, and resets or a different
chain order for the datapath registers) for a later release.
