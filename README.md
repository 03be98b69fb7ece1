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

## Release 1.1

Release 1.1 is commit 29cd5eb. It gates the clocks of the register banks that hold on
most cycles, which takes the standard cells' power on the workload from 31.5 mW to
25.0 mW, and both revisions are signed off again. Its figures come from one `make
signoff SIGNOFF_FLAGS=--record` on a clean checkout of commit d5ce3a1 (run
signoff-11, `runs/signoff-11.rst`), which rebuilt both revisions from the sources,
ran the whole sign-off of each and the own checks, and renewed the recorded figures.
The release commit adds to d5ce3a1 only records, documents and a fix to the power
breakdown script's reading of its input. Release 1.0 is commit 96b2536; its figures
stay in its run records (signoff-8, power-1). Later commits change only records and documents.
Paths through the SRAMs and the SRAM power rest on the macros' typical-only views, so
those figures are estimates.

## Targets and results

All figures are from run signoff-11, both revisions side by side.

| Target | Specification | Base, 980 ps | ECO revision, 940 ps |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS |
| Setup at SS with 5% OCV | met | +46.2 ps | +12.6 ps |
| Hold at SS and FF | met | +24.7 ps SS, +7.3 ps FF | +24.7 ps SS, +7.3 ps FF |
| Shift mode (10 ns) setup, hold at FF | met | +1,251 ps, +7.3 ps | +1,251 ps, +7.3 ps |
| Input stream and strobe inputs | 40% of the period | met, 392 ps | met, 376 ps |
| Output stream | 50% | met, 490 ps | met, 470 ps |
| Pass-through in and out | 45% each | met, 441 ps | met, 423 ps |
| Cycles per output instant (bench) | at most 512 | 512 at 0.98 ns | 512 at 0.94 ns |
| Standard cells placed | planned 48,000 logic cells | 55,409 (44,367 logic) | 55,409 |
| SLVT share of cells | at most 35% (base aim 30%) | 5.0% | 5.0% |
| ECO cells touched | at most 4% (2,216) | | 0 (no end failed at 940 ps) |
| Static IR drop, worst rail | at most 3% | VDD 1.53%, VSS 1.39% | VDD 1.58%, VSS 1.45% |
| Power at TT, workload | recorded | 118.8 mW (SRAMs 93.8 mW, estimate) | 122.0 mW (SRAMs 95.9 mW) |
| Standard-cell power at TT, workload | at most 28.3 mW (10% below release 1.0) | 25.0 mW | 26.1 mW |
| Utilization at the floorplan | 52% | 51.7% | same outline |
| Outline | 2.2 : 1, east-west | die 257.256 x 118.800 um | same |
| Clock skew (timing budget) | 30 ps | 22.6 ps without derates | same tree |
| Clock insertion delay | recorded | 221.4 to 250.5 ps without derates | same tree |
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

Release 1.0 against 1.1, from runs signoff-8, power-1 and signoff-11 (the whole table,
by part and unit, is in `runs/release-1.1.rst`):

| Figure | Release 1.0 | Release 1.1 |
|---|---|---|
| Standard-cell power at TT, base | 31.53 mW | 25.01 mW |
| of it flops, clock tree | 14.17 mW, 5.55 mW | 9.88 mW, 3.85 mW |
| Clock gates, tree buffers, hold buffers | 9, 544, 2,430 | 61, 968, 4,984 |
| Standard-cell area (sign-off) | 8,045.8 um2 | 8,229.4 um2 |

## Status

Closed: both revisions give SIGNOFF PASS in signoff-11, and every own check passes.
The clock gates are in the RTL (52 new gates, each enable holding the bank's load
condition and the synchronous reset, test enable `scan_en`), and the locked testbench
passes on the RTL and on sign-off's gate-level netlists with lines and branches at
100%. The count of the gateable flops before any gate was added (run power-1) set the
aim, and the gated base meets it by a wide margin. `make release-equivalence` proves
the release's netlist equal to release 1.0's, registers paired, with the gates read
as their registers' enables. The tree balances the gated and free-running registers
within the 30 ps budget after a clock tuning stage on the routed layout (run cts-3),
and hold repair uses the kit's hold cells (run hold-1). At 940 ps the gated base
already meets setup in the flow's extracted timing, so the scripted ECO round on a
copy of the routed base found no failing end and touched no cell (run eco-6);
sign-off then passed the revision at 940 ps with +12.6 ps, its frozen check finding 0
changes in all 11 items. `make views` writes and checks the hand-off views of both
revisions (41 of 41 and 42 of 42 items of the views check on the same layouts).

RTL freeze was declared at commit 6fe0425. The clock gates are an RTL change after
the freeze, with the power record (run power-1) as its reason; function, ports,
outline, macro placement and power grid are as released. The outline is die 257.256
x 118.800 um (30,562 um2), core 252.936 x 114.480 um (28,956 um2).

Open items and known weaknesses, the first also listed in `signoff/pending`:

- The ECO revision is timed with the base's 29.4 ps of setup uncertainty, which the
  specification's limits hold for `clk` in both revisions, where 3% of 940 ps would
  be 28.2 ps. It is the stricter figure, and it is met.
- The ECO machinery ran but changed nothing in this release: the gated base meets
  940 ps before any round (+1.9 ps in the flow, +12.6 ps in sign-off), so no round
  has resized, swapped or added a cell on it. Release 1.0's round 1 (71 cells, run
  eco-4) is the last that exercised the edits.
- FF hold is thin: +7.3 ps in the base, on the write data of kernel SRAM A, whose
  model asks for 50 ps. The clock tuning runs after hold repair and does not weigh
  hold.
- The new gates lead their registers by 48 to 136 ps, not by tens of ps as the plan
  has it, because a bank's bits spread over up to 100 um and each gate drives a
  small tree of its own. Gate copies beside the registers led by about 30 ps but the
  tree switched 27% more, so they were not used (run cts-3).
- Hold buffers doubled (4,984 against 2,430), in 314 um2 against 202 um2, since the
  gated branches arrive differently at FF than at SS.
- The equivalence with release 1.0 holds only with the clock gates read as enables;
  as plain cells the proof ends undecided.
- The reset pin's exceptions cover what their reasons say (run release-1.1), but the
  maximum delay from `rst_n` is tighter than its written reason reads, and the
  flow's own mode keeps that path out of its view; only sign-off times it (+75 ps).
- No ECO round has moved a start cell, so sign-off's reading of the exceptions that
  the rounds would write for moved cells has not run.
- At `LANES` = 4 the workload is bit-exact against the model with 1,024 cycles per
  instant (run bench-3, in `make ci`), but the tracker scales the write position for
  512-cycle instants, so the 4-lane option's loop error grows to about one sample.
- RVT is the main threshold flavour (82% of cells), where the plan names LVT (run
  vt-1).
- Mutant 101 of the sign-off's default draw survives (run bench-2); a formal proof
  that no output reads it did not finish. One control mutant is caught only by the
  extra run `long`.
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
| `make release-equivalence` | this release's final netlist against release 1.0's, registers paired (`RELEASE_10_DIR` names a rebuild of release 1.0) |
| `make power-breakdown`, `make load-count` | power by part and unit from a sign-off run's per-instance table, and the count of the gated banks' loads (`POWER_INPUTS` names the run) |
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
