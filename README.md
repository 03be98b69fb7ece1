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
kernel stores), and delivered in two revisions: the base at 980 ps and the ECO
revision at 940 ps, made by a timing ECO on the frozen base database.

![Placed and routed block, cells and macros](doc/images/layout.png)

The routed block is 257.3 x 118.8 um. The two kernel stores stand in the west next to
the framer and tracker, the eight lane tiles of two history banks each line the north
and south edges, and the lane datapaths fill the band between the rows.

## Targets and results

Figures come from the sign-off of commit eb1bd62 by `make signoff` (record
`runs/signoff-7.rst`), on a layout rebuilt from a clean checkout with the same flow
inputs (`runs/signoff-6.rst`, and `runs/eco-3.rst` for the ECO round), and from the
own checks on that layout. Later commits change only records and this file. Paths through the SRAMs
and the SRAM power rest on the macros' typical-only views, so those figures are
estimates.

| Target | Specification | Base, 980 ps | ECO revision, 940 ps | Run |
|---|---|---|---|---|
| Setup at SS with 5% OCV | met | +65.1 ps | +25.1 ps | signoff-7 |
| Hold at SS and FF | met | +32.4 ps SS, +12.3 ps FF | same layout | signoff-7 |
| Shift mode (10 ns) setup and hold | met | +1,262 ps, +12.3 ps FF | same | signoff-7 |
| Input stream and strobe inputs | 40% of the period | met (392 ps budget) | met (376 ps) | sign-off `sdc`, `slack` |
| Output stream | 50% | met (490 ps) | met (470 ps) | sign-off `sdc`, `slack` |
| Pass-through in and out | 45% each | met (441 ps) | met (423 ps) | sign-off `sdc`, `slack` |
| SLVT share of cells | at most 35% (base aim 30%) | 10.2% | 10.2% | check-targets on final |
| Static IR drop per rail | at most 3% | VDD 1.61%, VSS 1.53% | VDD 1.67%, VSS 1.59% | signoff-7 |
| Cycles per output instant | at most 512 | 512 | 512 | bench run `workload` |
| ECO cells touched | at most 4% (2,078) | | 0 | eco-3 |
| Cell count | planned 48,000 | 44,077 logic cells | same | synth-2, check-targets |
| Utilization at the floorplan | 52% | 51.7% | same | check-floorplan |
| Outline | 2.2 : 1, east-west | core 2.209, die 2.165 | same | check-floorplan |
| Clock skew (timing budget) | 30 ps | 23.1 ps without derates | same | check-targets |
| Clock insertion delay | recorded | 220.5 to 250.6 ps without derates | same | check-targets |
| Pass-through stages | exactly two | two, all 257 bits | same | check-targets |
| DRC, LVS, routing | clean | 0, pass, 0 violations | same | signoff-7 |
| Coverage | 90% lines and branches | 100%, 100% | | sign-off `coverage` |
| Mutants | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 | | sign-off `mutants` |
| Power at TT, workload | recorded | 125.7 mW (SRAMs 93.8 mW, estimate) | 129.2 mW | signoff-7 |

## Status

Both revisions are signed off. In one run on a clean rebuild (signoff-7), the base
at 980 ps gives SIGNOFF PASS, and so does the ECO revision at 940 ps, made by a
scripted round on the frozen base database that touched 0 cells (eco-3). Every own
check passed on the same layout: floorplan, scan shift of all eight chains,
four-state reset, SLVT share, cell count, pass-through stages, outline, clock skew,
insertion delay and the equivalence of the final netlist with the RTL.

RTL freeze is declared at commit 6fe0425, the last change to `rtl/`. The outline that
52% utilization gives from the synthesized area is fixed with it: die 257.256 x
118.800 um (30,562 um2), core 252.936 x 114.480 um (28,956 um2). The sign-off
configuration holds the die area to it as a goal. After the freeze, an RTL change
needs a reason from a report, a review or a failing test.

Open items and known weaknesses, the first also listed in `signoff/pending`:

- The ECO revision is timed with the base's 29.4 ps of setup uncertainty, which the
  specification's limits hold for `clk` in both revisions, where 3% of 940 ps would
  be 28.2 ps. It is the stricter figure, and it is met.
- RVT is the main threshold flavour (76% of cells), where the plan names LVT. A build
  with RVT barred (run vt-1) gained 5 ps of setup and cost 2,400 more hold buffers,
  8 ps of FF hold and 4% more power, so RVT stays.
- The ECO round touched no cell, because the base's repair aims at 940 ps and the
  base already meets it (+18.3 ps in the flow's own timing). The round's editing
  steps therefore have not run on this layout.
- Mutant 101 of the sign-off's default draw survives. It drops the guard on the
  write-back of an unlocked group's idle count after an enable cleared during the
  loop update, which no output reads (run bench-2, with a new case that reaches it);
  a formal proof of that did not finish. Other draws leave the mutants listed in
  `runs/bench-1.rst`. One control mutant is caught only by the extra run `long`.
- The sign-off's RTL check settles 582 of 31,483 compare points (lane partial
  products) on random cycles; the own equivalence check proves the whole netlist,
  with `scan_en` at 0 and the scan outputs left out.
- The 4-lane build elaborates and synthesizes, and was not run through the testbench.

The design is flat, one level, so flat timing across a hierarchy does not apply.

## Using the repository

The test command, which continuous integration runs, is

    make ci

It runs the reference model's self-test, checks that the committed testbench cases
are what the model gives, runs the sign-off's lock, design, bench, coverage and mutant
checks, takes the flow through placement, holds the placed design to the floorplan
and scan targets, proves the placed netlist equal to the RTL and runs the early
sign-off on the placed layout.

| Target | What it does |
|---|---|
| `make bench` | every testbench run in Verilator (`RUN=name` for one) |
| `make cases` | regenerates `tests/cases` from the reference model |
| `make final` | synthesis to the routed, filled database and its GDS in `build/flow` |
| `make eco` | the 940 ps ECO round on the base's final database, in `build/eco` |
| `make checks` | the project's own checks: floorplan, scan shift, four-state reset, targets, equivalence |
| `make views` | the hand-off views in `build/views`: GDS, LEF, Liberty, netlists, SPEF, SDC |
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
| `eco/` | the ECO round and the revision's design description patch |
| `scripts/` | own checks, content stamps, density map |
| `signoff/` | sign-off configurations, the specification's locked limits, open items |
| `doc/` | specification, interface, design review |
| `runs/` | run table, run records and the sign-off record |
| `tools/` | tool-specific make includes and scripts |
