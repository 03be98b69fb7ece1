# asrc_slice

asrc_slice is one slice of the recorder chip's wideband asynchronous sample-rate
converter. It resamples 16 converter groups of eight channels, each group on its own
sample clock, onto the recorder's common output instants: all 128 channels once every
512 cycles, which is 2.0 MS/s per channel at the 1.02 GHz core clock and 2.08 MS/s at
1.064 GHz. Each output sample is a 32-tap interpolation with a Blackman-Harris
windowed sinc whose coefficients are evaluated from cubic segments, and a second-order
loop per group tracks the input rate from the arrival timestamps. The block also
carries the neighbouring capture block's 256-bit bus across in two register stages.
It is built in ASAP7 as one flat level with 18 SRAM macros (16 history banks and two
kernel stores), and delivered in two revisions: the base, closed at 980 ps, and the
ECO revision at 940 ps, made by a timing ECO on the frozen base database.

![Placed and routed block, cells and macros](doc/images/layout.png)

The routed block is 257.3 x 118.8 um. The two kernel stores stand in the west next to
the framer and tracker, the eight lane tiles of two history banks each line the north
and south edges, and the lane datapaths fill the band between the rows.

## Release 1.0

Release 1.0 is commit 96b2536, tagged `v1.0`. Its figures come from one `make
signoff` on a clean checkout of commit 480168f (run signoff-8, `runs/signoff-8.rst`),
which rebuilt both revisions from the sources, ran the whole sign-off of each and
the own checks, and renewed the recorded figures. The release commit adds to 480168f
only that run's records, this file, the documents, and the 4-lane workload in the
test command. A second `make signoff` on a clean checkout of the tag gave SIGNOFF
PASS for both revisions with every recorded figure matched and the same layouts
(run signoff-9). Later commits change only records and documents. Paths through the
SRAMs and the SRAM power rest on the macros' typical-only views, so those figures
are estimates.

## Targets and results

All figures are from run signoff-8, both revisions side by side.

| Target | Specification | Base, 980 ps | ECO revision, 940 ps |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS |
| Setup at SS with 5% OCV | met | +29.5 ps | +4.9 ps |
| Hold at SS and FF | met | +28.7 ps SS, +8.7 ps FF | +30.1 ps SS, +8.7 ps FF |
| Shift mode (10 ns) setup, hold at FF | met | +1,276 ps, +8.7 ps | +1,276 ps, +8.7 ps |
| Input stream and strobe inputs | 40% of the period | met, 392 ps | met, 376 ps |
| Output stream | 50% | met, 490 ps | met, 470 ps |
| Pass-through in and out | 45% each | met, 441 ps | met, 423 ps |
| Cycles per output instant (bench) | at most 512 | 512 at 0.98 ns | 512 at 0.94 ns |
| Standard cells placed | planned 48,000 logic cells | 52,395 (44,077 logic) | 52,398 |
| SLVT share of cells | at most 35% (base aim 30%) | 4.6% | 4.7% |
| ECO cells touched | at most 4% (2,095) | | 71 (0.14%) |
| Static IR drop, worst rail | at most 3% | VDD 1.62%, VSS 1.39% | VDD 1.68%, VSS 1.44% |
| Power at TT, workload | recorded | 125.4 mW (SRAMs 93.8 mW, estimate) | 128.8 mW (SRAMs 95.9 mW) |
| Utilization at the floorplan | 52% | 51.7% | same outline |
| Outline | 2.2 : 1, east-west | die 257.256 x 118.800 um | same |
| Clock skew (timing budget) | 30 ps | 24.1 ps without derates | same tree |
| Clock insertion delay | recorded | 219.2 to 250.2 ps without derates | same tree |
| Pass-through stages | exactly two | two, all 257 bits | same |
| DRC, LVS, router violations | clean | 0, pass, 0 | 0, pass, 0 |
| Equivalence | proved | final netlist and RTL, `scan_en` at 0 | round 1 and the base's netlist, registers paired |
| Coverage, lines and branches | 90% | 100%, 100% | 100%, 100% |
| Mutants, all and control | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 | 30 of 30, 19 of 20 |

The own checks (floorplan, scan shift of all eight chains, four-state reset, SLVT
share, cell count, pass-through stages, outline, clock skew and insertion delay, and
the equivalence of the final netlist with the RTL and of the ECO round with the base)
ran on the same layout in the same run. Sign-off's DRC deck ran on 63 of the die's
312 windows, as it draws them.

## Status

Closed: both revisions give SIGNOFF PASS in signoff-8 and signoff-9. The base is
closed for its own 980 ps: its flow repairs setup to 980 ps with 5 ps in hand,
sizing before threshold swaps, and gives the spare slack back to power (run
final-4). At 940 ps the base misses by 10.5 ps on 7 ends in sign-off. One scripted
ECO round on a copy of the routed base database swapped 68 cells' thresholds and
added 3 hold buffers, 71 of 52,395 standard cells (0.14%, against 2,095), and closed
the revision (run eco-4). `make views` writes and checks the hand-off views of both
revisions (41 of 41 and 42 of 42 items of the views check in signoff-8).

RTL freeze is declared at commit 6fe0425, the last change to `rtl/`. The outline that
52% utilization gives from the synthesized area is fixed with it: die 257.256 x
118.800 um (30,562 um2), core 252.936 x 114.480 um (28,956 um2). The specification's
limits hold the die area to it as a goal. After the freeze, an RTL change needs a
reason from a report, a review or a failing test.

Open items and known weaknesses, the first also listed in `signoff/pending`:

- The ECO revision is timed with the base's 29.4 ps of setup uncertainty, which the
  specification's limits hold for `clk` in both revisions, where 3% of 940 ps would
  be 28.2 ps. It is the stricter figure, and it is met.
- The margins are thin: the ECO revision's setup at SS is +4.9 ps and FF hold is
  +8.7 ps in both revisions, on a register-to-register path of the tracker.
- Only one ECO round was needed. A trial second round for hold (run eco-5, not kept)
  started from round 1's database and counted across both, but no round has moved a
  start cell, so sign-off's reading of the exceptions that the rounds would write for
  moved cells has not run.
- At `LANES` = 4 the workload is bit-exact against the model with 1,024 cycles per
  instant (run bench-3, in `make ci`), but the tracker scales the write position for
  512-cycle instants, so the 4-lane option's loop error grows to about one sample;
  the specification, RTL and model would need a second scale for it.
- RVT is the main threshold flavour (82% of cells), where the plan names LVT. A build
  with RVT barred (run vt-1) gained 5 ps of setup and cost 2,400 more hold buffers,
  8 ps of FF hold and 4% more power, so RVT stays.
- Mutant 101 of the sign-off's default draw survives. It drops the guard on the
  write-back of an unlocked group's idle count after an enable cleared during the
  loop update, which no output reads (run bench-2); a formal proof of that did not
  finish. Other draws leave the mutants listed in `runs/bench-1.rst`. One control
  mutant is caught only by the extra run `long`.
- Sign-off counts 4 endpoints under the reset pin's two exceptions, where it counted
  6 before the base was closed at 980 ps (final-4); the change was not traced.
- The sign-off's RTL check settles 582 of 31,483 compare points (lane partial products)
  on random cycles; the own equivalence check proves the whole netlist, with `scan_en`
  at 0 and the scan outputs left out.

The design is flat, one level, so flat timing across a hierarchy does not apply.

## Using the repository

The test command, which continuous integration runs, is

    make ci

It runs the reference model's self-test, checks that the committed testbench cases
are what the model gives, runs the workload on a 4-lane build, runs the sign-off's
lock, design, bench, coverage and mutant checks, takes the flow through placement,
holds the placed design to the floorplan and scan targets, proves the placed netlist
equal to the RTL and runs the early sign-off on the placed layout.

| Target | What it does |
|---|---|
| `make bench` | every testbench run in Verilator (`RUN=name` for one) |
| `make bench-lanes4` | the workload on a 4-lane build, against the model |
| `make cases` | regenerates `tests/cases` from the reference model |
| `make final` | synthesis to the routed, filled base and its GDS in `build/flow` |
| `make eco` | the ECO rounds at 940 ps on copies of the base's final database, in `build/eco` |
| `make eco-start` | the base's final layout as round0, for sign-off's timing at 940 ps |
| `make checks` | the own checks: floorplan, scan shift, four-state reset, targets, equivalence |
| `make eco-equivalence` | the last ECO round's netlist against the base's, registers paired |
| `make views` | the hand-off views of both revisions in `build/views/base` and `build/views/eco` |
| `make signoff` | rebuilds both revisions and runs the whole sign-off of each and the own checks |

Tools needed: the `signoff` command (the project's sign-off), the synthesis, layout,
simulation and equivalence tools listed in [tools/README.rst](tools/README.rst),
OpenROAD and KLayout for pictures and the GDS merge, Verilator, ImageMagick for the
README picture, and Python 3 with NumPy. The ASAP7 platform is read from
`$FLOW_HOME/platforms/asap7`. Every generated file goes to `build/`, which is not
committed.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `asrc_pkg.sv` holds the sizes |
| `tb/` | top-level testbench, scan shift and four-state benches, simulation models of the macros and kit cells |
| `model/` | bit-exact reference model and the offline kernel fit |
| `tests/` | case generator and the generated cases |
| `constraints/` | SDC for the functional, shift and layout modes, base and ECO revision |
| `flow/` | layout stages: floorplan, scan, power grid, placement, clock tree, routing, final, views |
| `eco/` | the ECO round script, each round's edits, the failing-ends report and the revision's design description patch |
| `scripts/` | own checks, content stamps, density map, the ECO configuration's exceptions |
| `signoff/` | sign-off configurations, the specification's locked limits, open items |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table, run records and the sign-off record |
| `tools/` | tool-specific make includes and scripts |
