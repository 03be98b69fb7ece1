test-2: stuck-at test of the base, attempt 1: a named flop for every scan-enable fault, and the class of SRAM-bound shift faults
================================================================================================================================

Reason
------

In test-1, 3,530 faults were not resolved, all of them faults that change the shift.
688 of them were faults on scan-enable buffers and inverters that reach many flops.
For those the chain test carried every reached flop as unknown, where a single-flop
fault had its flop's power-up value named and simulated both ways. Some of the
single-flop faults read SRAM data, so their cause is an SRAM and not a missing
pattern.

Change
------

- A scan-enable fault that reaches several flops names the power-up value of one
  reached flop: the one nearest its scan_out, so that the cells behind it shift
  normally. The other reached flops stay unknown, which can only hide a difference.
- A shift fault that is still open is simulated again with every SRAM's read data
  held at 0, and then at 1. If the chain test then shows it, it is classed SRAM
  control ("a test exists only with an SRAM's read data set").
- The not-resolved faults whose broken flop reads cells behind it on its own chain
  are given that cause (added after the run. The classes do not change).

Rebuilt by ``make atpg DFT_NAME=test2 DFT_FLAGS="--sequence 0"`` at commit 8de8ae4,
8 threads, seed 1. It gave the same classes as the run first made at this step.

Results
-------

1,550 patterns, 1,948,055 vectors, 19.48 ms at 10 ns. Run time 255 s.

=================================================== =========== ===========
                                                    test-1      test-2
=================================================== =========== ===========
Test coverage (ports controlled and observed)       96.239%     96.298%
Fault coverage                                      91.070%     91.126%
Test coverage with the ports unknown and unobserved 92.536%     92.591%
Not resolved                                        3,530       3,082 (0.71%)
SRAM control                                        4,516       4,724
=================================================== =========== ===========

Class table, uncollapsed faults by unit::

  unit             capture  chain  tied  blocked  redundant  sram_control  sram_observe  not_resolved   total
  clock tree             0   2284     0        0          0             0           144             0    2428
  lane               73797  10674     0      134       5665          2812          6522           904  100508
  ports               5196    291     3        0          2             0             0             0    5492
  u_coef_gen         28274   5177     0       46       1808          1878           636           505   38324
  u_config           23730   6722     0        0       2643             2             0            65   33162
  u_framer           39484  13476     0        0       2825            10             0           609   56404
  u_history_write    13630   2903     0        0         60             4             0           183   16780
  u_packer           18273   5393     0        0        562             0             0             8   24236
  u_pass_through      8468   3958     0        0          0             0             0            30   12456
  u_reset_sync          33     37     8        2          1             0             0             1      82
  u_sequencer         9012   1324     0        0        777             2             0           103   11218
  u_tracker          98466  22422     0        6       8624            16             0           674  130208
  total             318363  74661    11      188      22967          4724          7302          3082  431298

Not resolved by unit and cause::

    lane                         900  no certain difference: the broken flop's D reads cells behind it on its chain
    lane                           4  no certain difference in the chain test
    u_coef_gen                   503  no certain difference: the broken flop's D reads cells behind it on its chain
    u_coef_gen                     2  no certain difference in the chain test
    u_config                      49  no certain difference: the broken flop's D reads cells behind it on its chain
    u_config                      16  no certain difference in the chain test
    u_framer                     574  no certain difference: the broken flop's D reads cells behind it on its chain
    u_framer                      35  no certain difference in the chain test
    u_history_write              181  no certain difference: the broken flop's D reads cells behind it on its chain
    u_history_write                2  no certain difference in the chain test
    u_packer                       5  no certain difference: the broken flop's D reads cells behind it on its chain
    u_packer                       3  no certain difference in the chain test
    u_pass_through                30  no certain difference in the chain test
    u_reset_sync                   1  no certain difference in the chain test
    u_sequencer                  101  no certain difference: the broken flop's D reads cells behind it on its chain
    u_sequencer                    2  no certain difference in the chain test
    u_tracker                    673  no certain difference: the broken flop's D reads cells behind it on its chain
    u_tracker                      1  no certain difference in the chain test

Reading
-------

The named flop turned 240 faults into chain-test detections, and the SRAM-held runs
moved 208 to SRAM control. Of the 3,082 left, 3,037 are faults whose broken flop's D
reads cells behind it on its own chain. Test-3 follows from that reading.
