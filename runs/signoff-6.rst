signoff-6: both revisions rebuilt and signed off on a new machine
=================================================================

The machine of signoff-5 was replaced before the ECO revision's result was read, so
``make signoff SIGNOFF_FLAGS=--record`` ran again in a fresh clone of commit aba8fcb
with an empty build folder. It rebuilt the base from synthesis to the GDS, ran the
ECO round on it, ran the whole sign-off of each revision on 8 cores, and then the own
checks on the final stage. Every stage gave the figures of final-3 again (setup
+58.3 ps and FF hold +12.3 ps in the own final report, 51,974 cells), and the base's
sign-off figures equal those of signoff-5::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  slack        36 of 36 items passed, 394 s
  PASS  routing      6 of 6 items passed, 991 s
  PASS  power        3 of 3 items passed, 1294 s
  PASS  gatesim      22 of 22 items passed, 1468 s
  PASS  ir           2 of 2 items passed, 1537 s
  PASS  drc          3 of 3 items passed, 1688 s
  PASS  mutants      2 of 2 items passed, 1735 s
  SIGNOFF PASS asrc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The ECO revision's run is recorded in eco-3. ``record`` is not applicable in a run
that writes the record (``runs/signoff.csv``).

================================ ==============================
Setup slack, func at SS          +65.1 ps (lane 3, lower product to product)
Hold slack, SS / FF              +32.4 / +12.3 ps
Worst hold path (FF)             framer write count to the tracker's scan input (SI)
Shift mode, output setup at SS   +1,262 ps
Clock skew, latency (sign-off)   16.9 ps, 235.9 ps at SS
Static IR drop                   VDD 1.61%, VSS 1.53% (limit 3%)
Power, workload window at TT     125.7 mW (SRAMs 93.8 mW, estimate; leakage 2.4 mW)
DRC, router violations           0, 0
Mutants, all / control           30 of 30, 19 of 20
Cells placed, die area           51,974, 30,562 um2
================================ ==============================

After the sign-off, every own check passed on the final stage: floorplan, scan shift
(all eight chains), four-state reset, SLVT share (10.2%), cell count, pass-through
stages, outline, clock skew (23.1 ps without derates against 30 ps), insertion delay
(220.5 to 250.6 ps) and equivalence of the final netlist with the RTL (proved, with
``scan_en`` at 0 and the scan outputs left out).

What the sign-off notes as left out or estimated, read in the log of this run, is as
in signoff-5: paths through the SRAMs and the SRAM power rest on typical-only views;
the sign-off's own RTL check settled 582 of 31,483 compare points (lane partial
products) on 20,000 random cycles rather than by proof, where the own equivalence
check proves the whole netlist; activity for power comes from a run without cell
delays; the DRC deck ran on 63 of the die's 312 windows, and 39,553 markers in 14
rules that stock blocks also break are not judged; the reset's crossing is listed with
a reason and not verified. The control mutant left alive is 101, in the tracker's
write-back of the lock and idle state after an enable cleared during an update.
