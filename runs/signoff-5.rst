signoff-5: both revisions rebuilt from a clean checkout of aba8fcb
==================================================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit aba8fcb, beside
the project's folder, with an empty build folder. It rebuilt the base from synthesis
to the GDS on the flow of final-3, ran the ECO round on it, ran the whole sign-off of
each revision on 8 cores, and then the own checks on the final stage. The rebuilt final
DEF is the same, byte for byte, as that of final-3 in the project's build folder.

Base revision at 980 ps::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  slack        36 of 36 items passed, 455 s
  PASS  routing      6 of 6 items passed, 1075 s
  PASS  ir           2 of 2 items passed, 1727 s
  PASS  drc          3 of 3 items passed, 1748 s
  PASS  mutants      2 of 2 items passed, 1776 s
  figures: ... synth_cells=44186 die_area_um2=30562 core_area_um2=28956 cell_area_um2=8019.3
    wire_length_um=4.845e+05 power_mw=125.7 period_ns=0.98 setup_slack_ns=0.065123
    hold_slack_ns=0.012287 timed_endpoints=42892 exceptions=6 excepted_endpoints=6
  SIGNOFF PASS asrc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``record`` is not applicable in a run that writes the record; the others as in
signoff-4.

================================ ==============================  ==============================
                                 signoff-4 (7eb6db0)             signoff-5 (aba8fcb)
================================ ==============================  ==============================
Setup slack, func at SS          +68.5 ps                        +65.1 ps
Hold slack, SS / FF              +17.1 / +4.6 ps                 +32.4 / +12.3 ps
Worst hold path (FF)             ``pass_in_data`` to the first   framer write count to the
                                 pass-through stage              tracker's scan input (SI)
Shift mode, output setup at SS   +1,277 ps                       +1,262 ps
Static IR drop                   VDD 1.59%, VSS 1.39%            VDD 1.61%, VSS 1.53%
Power, workload window at TT     125.2 mW (SRAMs 93.8, estimate) 125.7 mW (SRAMs 93.8, estimate)
DRC, router violations           0, 0                            0, 0
Mutants, all / control           30 of 30, 19 of 20              30 of 30, 19 of 20
Cells placed, die area           54,660, 30,562 um2              51,974, 30,562 um2
Own clock skew check             30.8 ps (fails, limit 30)       23.1 ps (passes)
================================ ==============================  ==============================

The SRAM share of power is the macros' Liberty power (51.8 mW) and the figure that
the configuration gives for their arrays (42 mW); both rest on typical-only views.

What the sign-off notes as left out or estimated, read in the log of this run:
paths through the SRAMs are estimates (typical-only views); equivalence compared only
with ``scan_en`` and ``scan_mode`` at 0 and leaves out the scan outputs; the RTL check
settled 582 of 31,483 compare points (lane partial products) on 20,000 random cycles
rather than by proof; activity for power comes from a run without cell delays, so
glitch power is left out; the DRC deck ran on 63 of the die's 312 windows, and 39,553
markers in 14 rules that stock blocks also break are not judged; the reset's crossing
is listed with a reason and not verified.

The ECO revision's sign-off in the same run had passed its first groups (frozen,
lvs, clocks, sdc, rtl) when the machine was shut down, and its result was not read.
Both revisions were rebuilt and signed off again in signoff-6.
