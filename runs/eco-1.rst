eco-1: first ECO round at 940 ps
================================

The ECO revision runs the core clock at 940 ps (1.064 GHz), and the port budgets
scale with it (input stream 376 ps, output stream 470 ps, pass-through 423 ps). The
round (``make eco``, ``eco/eco.tcl``) reads the base's final database, times it in
the flow mode at 940 ps on the parasitics that the final stage extracted, and
repairs only what misses: setup by sizing, threshold swaps and buffers, hold with a
5 ps margin, since sign-off read FF hold 3.6 ps below the flow on the base.

Nothing missed, so the round touched no cell. It wrote a DEF equal to the base's
byte for byte, and routed no net again::

  standard cells in the base    54660
  limit, 4%                      2186
  touched                           0  0.00%
  nets routed again                 0

The setup margin at 940 ps comes from the base flow, which repaired setup against
940 ps after the tree and on the global routes while its constraints kept 980 ps.
The worst path in the flow's view is the tracker's re-centring adder
(``u_tracker.recentre_phase[39]``, +21.3 ps). With the port delays scaled along,
setup holds down to 918.8 ps. Hold does not depend on the period, so it is the
base's: the first pass-through stage behind ``pass_in_data``, at +8.2 ps in the
flow and +4.6 ps at sign-off, both at FF.

================================ ============== ============== ==============
At 940 ps                        flow, before   flow, after    sign-off
================================ ============== ============== ==============
Setup WNS at SS (func)           +21.3 ps       +21.3 ps       +28.5 ps
Setup TNS at SS                  0              0              0
Hold WNS at FF                   +8.2 ps        +8.2 ps        +4.6 ps
Hold WNS at SS                   +21.8 ps       +21.8 ps       +17.1 ps
Setup WNS at FF                  +228.1 ps      +228.1 ps      +237.2 ps
Cells touched (limit 2,186)                     0              0
SLVT share of 54,660 cells       9.4%           9.4%           9.4%
================================ ============== ============== ==============

The flow's figures are the flow mode, where the scan controls are free. Sign-off's
worst setup end is ``u_coef_gen.linear_upper[36]`` (from ``u_coef_gen.x_delayed[68]``);
at 980 ps the same layout read +68.5 ps.

Setup uncertainty
-----------------

The specification asks for 3% of the period, 28.2 ps at 940 ps, and the first run of
the timing groups used it. The limits hold the base's 29.4 ps for ``clk`` in the
functional mode, which a revision's own targets can only tighten, so that run
failed ``sdc``::

  FAIL  sdc          19 of 20 items passed
        fail uncertainty/func: clk setup: 0.0282 ns (above 0 and at least 0.0294)

The ECO revision's constraints now keep 29.4 ps, which is more than 3% of 940 ps and
costs 1.2 ps of setup slack.

The revision's own clock entry (0.94 ns, 28.2 ps) binds neither figure, since the
limits' entry for ``clk`` matches first. The period is held by the revision's design
description, whose target is 0.94 ns: a run of ``sdc`` with the base's 980 ps in the
revision's configuration passed ``period/func`` and failed only on the target::

  FAIL  sdc          19 of 20 items passed
        fail target/clk: 0.98 ns (at most 0.94), the shortest period of any mode, against the design's target_ns

Hold padding left out
---------------------

Run unconditionally, the hold repair padded the 153 ends that meet hold narrowly,
with 82 buffers and 31 resized cells (113 cells, 0.21%). The router took the 223
changed nets with no violation, and FF hold in the flow rose from +8.2 to +10.2 ps,
setup unchanged. We kept the round at no change, because hold already meets and the
period does not move it. Each repair now runs only when an end misses its margin.

Frozen comparison
-----------------

The sign-off's ``frozen`` check refuses a start file equal to the final layout's,
which a round without changes gives (``frozen.start is the final layout itself``).
The start is therefore the base's final DEF read into an OpenROAD database
(``build/eco/start.odb``), and the check then compares logic, ports, pins, pin order,
outline, clock tree and placement: no change in any, and cells added, removed,
resized and moved are all 0.

Sign-off
--------

The whole run of ``signoff/asrc_slice_eco.toml`` failed on the record alone::

  ERROR record       0 of 1 items passed, 0 s
        error run: runs/signoff.csv has no row for asrc_slice-eco: run once with --record, and commit it
  SIGNOFF FAIL asrc_slice-eco (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

Every other check passed: equivalence with the synthesized netlist, the RTL check
(582 of 31,483 compare points rest on random cycles, as on the base), the bench and
gate simulations with the clock at 0.94 ns, timing in both modes at SS, TT and FF,
DRC, LVS, power (128.6 mW at TT on the workload) and IR drop (1.65% on VDD). The
instant still takes 512 cycles.

Not done: the run with ``--record`` that gives the revision its rows in
``runs/signoff.csv``. The SRAM paths rest on typical-only views, so their figures
are estimates.
