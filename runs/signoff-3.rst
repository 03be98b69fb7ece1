signoff-3: whole sign-off run with the record
=============================================

The whole sign-off ran with ``--record`` on final-2 (the layout rebuilt from synthesis
after the framer stopped storing the bank bit of each queued group), at commit
f0ceca0, in 29 minutes on 8 cores. It passed 27 checks and failed one::

  FAIL  exceptions   1 of 3 items passed, 1555 s
          fail reasons: 6 of 6 exceptions have no reason (a comment of three words or more
          right above or after it, or -comment): set_case_analysis at constraints/asrc_slice.sdc:36, ...
          fail paths: 2 of 8 exceptions match no path in any mode: set_false_path at
          constraints/asrc_slice.sdc:102, set_max_delay at constraints/asrc_slice.sdc:103
  SIGNOFF FAIL asrc_slice (not signed off): 27 passed; failed: exceptions

The failure does not come from the constraints that were timed. The SDC was edited in
the working tree while the run went on (a revision switch for the 940 ps ECO and a
switch that leaves the input drive out of the timing views), and the check read its
comments and line numbers from the edited file after the timing sessions had read the
committed one. Lines 36, 37, 102 and 103 of the edited file are not exceptions. The
same exceptions passed in signoff-timing-1, signoff-1 and signoff-2 on the committed
SDC. The next whole run is made on a clean checkout, with nothing edited during it.

Figures
-------

================================ ==============================
Setup slack, func at SS          +68.5 ps
Hold slack, worst (FF)           +4.6 ps (SS +17.1 ps)
Shift mode setup at SS           +1,277 ps
Clock skew, port skew            16.3 ps, 8.0 ps
Mean clock arrival at SS         237 ps
Clock-pin slew at TT             29 ps
Static IR drop                   VDD 1.59% (11.1 mV), VSS 1.39% (9.8 mV), limit 3%
Power, workload window at TT     125.2 mW, of it 93.8 mW in the SRAMs (estimate)
DRC, router violations           0, 0 (41,094 markers of rules that stock blocks break)
Coverage                         100% of 574 lines, 100% of 245 branches
Mutants                          30 of 30, control 19 of 20
Cells placed, utilisation        54,660, 58%
================================ ==============================

The hold slack at FF is thin. Its worst ends are the first pass-through registers fed
straight from ``pass_in_data`` with a minimum input delay of 0, whose clock arrives
about 18 ps after the mean arrival that the budget counts from. The SRAM power and
every path through an SRAM rest on the macros' typical-only views, so those figures
are estimates. The figures of this run are in ``runs/signoff.csv``.
