# asrc_slice

asrc_slice is one slice of the recorder chip's wideband asynchronous sample-rate
converter. It resamples 16 converter groups of eight channels, each group on its own
sample clock, onto the recorder's common output instants: all 128 channels once every
512 cycles, which is 2.0 MS/s per channel at the 1.02 GHz core clock, 2.08 MS/s at
1.064 GHz and 2.15 MS/s at 1.1 GHz. Each output sample is a 32-tap interpolation with
a Blackman-Harris windowed sinc whose coefficients are evaluated from cubic segments,
and a second-order loop per group tracks the input rate from the arrival timestamps.
The block also carries the neighbouring capture block's 256-bit bus across in two
register stages. It is built in ASAP7 as one flat level with 18 SRAM macros (16
history banks and two kernel stores), and delivered in three revisions: the base,
closed at 980 ps, the ECO revision at 940 ps, and a 1.1 GHz speed grade at 909 ps, the
last two made by timing ECO rounds on the frozen base database.

![Placed and routed block, cells and macros](doc/images/layout.png)

The routed block is 257.3 x 118.8 um. The two kernel stores stand in the west next to
the framer and tracker, the eight lane tiles of two history banks each line the north
and south edges, and the lane datapaths fill the band between the rows.

## Release 1.3

Release 1.3 is commit 0077dc8, which adds the records of run signoff-13 to commit
18d108e. It rebuilds the base with its hold buffers taken back to their causes: the
scan chains are stitched gate group by gate group, so that few links cross from one
clock gate's flops to another's, and each SRAM's clock comes a planned offset ahead
of the registers that it exchanges data with, 35 ps for the history banks and 60 ps
for the kernel stores, which gives their input pins the hold that buffers gave
before. The base needs 1,290 hold buffers instead of 4,984. The RTL, constraints,
limits, outline, pins, macro placement and power grid are release 1.2's, and the new
base is proven equivalent to release 1.2's with flops and clock gates paired. The
940 ps revision and the 1.1 GHz grade are made again by their unchanged round
scripts on the new base. The figures come from one `make signoff
SIGNOFF_FLAGS=--record` on a clean checkout of commit 18d108e (run signoff-13,
`runs/signoff-13.rst`), which rebuilt the three revisions from the sources, ran the
whole sign-off of each and the own checks, and renewed the recorded figures. The
release commit adds to 18d108e only records and documents, and later commits add
records, documents and the comparison of the 940 ps round's clock-network cells with
the base's (`make eco-clock-check`). Release 1.2 against 1.3, revision by revision,
is in `runs/release-1.3.rst`.

Release 1.2 (commit f677780) is rebuilt, with its sign-off, by `make signoff` on a
checkout of commit 3118767, whose build inputs it has; `make release-1.2-base`
rebuilds its base alone from this checkout into `build/release-1.2`. Releases 1.2,
1.1 (29cd5eb) and 1.0 (96b2536) are described in their records,
`runs/release-1.2.rst`, `runs/release-1.1.rst` and run signoff-8. Paths through the
SRAMs and the SRAM power rest on the macros' typical-only views, so those figures
are estimates.

## Targets and results

All figures are from run signoff-13, the three revisions side by side.

| Target | Specification | Base, 980 ps | ECO revision, 940 ps | 1.1 GHz grade, 909 ps |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS |
| Setup at SS with 5% OCV | met | +32.4 ps | +6.7 ps | +6.1 ps |
| Hold at SS and FF | met | +32.0 ps SS, +11.9 ps FF | +32.0 ps SS, +11.9 ps FF | +28.1 ps SS, +10.2 ps FF |
| Worst FF hold of the base | at least +7.3 ps | +11.9 ps | | |
| Shift mode (10 ns) setup, hold at FF | met | +1,156 ps, +11.9 ps | +1,156 ps, +11.9 ps | +1,156 ps, +10.2 ps |
| Input stream and strobe inputs | 40% of the period | met, 392 ps | met, 376 ps | met, 363.6 ps |
| Output stream | 50% | met, 490 ps | met, 470 ps | met, 454.5 ps |
| Pass-through in and out | 45% each | met, 441 ps | met, 423 ps | met, 409.05 ps |
| Cycles per output instant (bench) | at most 512 | 512 at 0.98 ns | 512 at 0.94 ns | 512 at 0.909 ns |
| Period goal | at most the revision's | | 0.94 ns | 0.909 ns |
| Standard cells placed | planned 48,000 logic cells | 51,215 (44,367 logic) | 51,215 | 51,215 |
| Hold buffers, all | at most 2,430 in the base | 1,290 | 1,290 | 1,290 |
| Hold buffers on scan links, at SRAM pins | at most 500, at most 495 | 164, 92 | 164, 92 | 164, 92 |
| Scan links between clock groups | at most 100 | 82 (release 1.2: 3,607) | same chains | same chains |
| SLVT share of cells | at most 35% (base aim 30%) | 3.8% | 3.9% | 5.6% |
| ECO cells touched, from the base | at most 4% (2,048) | | 100 (round 1) | 1,054 (round 1: 100, round 2: 948, round 3: 9) |
| Static IR drop, worst rail | at most 3% | VDD 1.47%, VSS 1.43% | VDD 1.53%, VSS 1.49% | VDD 1.58%, VSS 1.53% |
| Power at TT, workload | recorded | 118.5 mW (SRAMs 93.8 mW, estimate) | 121.6 mW (SRAMs 95.9 mW) | 124.3 mW (SRAMs 97.7 mW) |
| Standard-cell power at TT, workload | at most 25.0 mW in the base | 24.6 mW | 25.7 mW | 26.6 mW |
| Utilization at the floorplan | 52% | 51.8% | same outline | same outline |
| Outline | 2.2 : 1, east-west | die 257.256 x 118.800 um | same | same |
| Clock skew between registers (timing budget) | 30 ps | 23.1 ps without derates | same tree | same tree |
| SRAM clocks ahead of their registers' mean | 35 ps history, 60 ps kernel, planned | 30.8 to 60.2 ps without derates | same tree | same tree |
| Clock insertion delay | recorded | 192.9 to 266.3 ps without derates, SRAMs included | same tree | same tree |
| Pass-through stages | exactly two | two, all 257 bits | same | two, all 257 bits |
| Supply wiring against the base | unchanged | | 67,983 shapes the same | 67,983 shapes the same |
| DRC, LVS, router violations | clean | 0, pass, 0 | 0, pass, 0 | 0, pass, 0 |
| Equivalence | proved | final netlist and RTL, `scan_en` at 0; and release 1.2's base, flops and gates paired | round 1 and the base's netlist, registers paired; round 1 and RTL | rounds 2 and 3 and the base's netlist, registers paired; round 3 and RTL |
| Coverage, lines and branches | 90% | 100%, 100% | 100%, 100% | 100%, 100% |
| Mutants, all and control | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 | 30 of 30, 19 of 20 | 30 of 30, 19 of 20 |

The own checks ran on the same layouts in the same run: on the base and on the last
round of each ECO revision, floorplan and scan targets with the crossings, scan shift
of all eight chains, four-state reset (on the RTL for the base, on the routed netlist
for each round), SLVT share, cell count, pass-through stages, outline, clock skew,
insertion delay and the SRAMs' offsets, and the equivalence with the RTL; each round's
equivalence with the base, registers paired, and its supply wiring against the base;
the hold buffers of every revision by kind, with the base held to the targets above
(`make hold-buffers`); and the base against release 1.2's. Sign-off's DRC deck ran on
63 of the die's 312 windows, as it draws them.

## Status

Closed: the three revisions give SIGNOFF PASS in signoff-13, every own check passes,
and the base meets every hold target. The start record on release 1.2 (run hold-2)
traced its 4,984 hold buffers: 2,887 on scan links, 2,750 of them on the 3,607 links
that crossed from one clock group to another, and 991 at SRAM pins whose clocks stood
at their registers' mean. It gave the SRAM offsets from the paths at 909 ps: the
history banks' write data had 71.7 ps of setup and must keep 30 ps. On the new base
(run hold-3) the chains cross 82 times and those links carry 8 buffers; the kernel
stores need no hold buffer and the history banks 92. The base's route and final
stages time the `in_valid` and `out_ready` gate enables and the SRAM inputs at 909 ps
and stop below 10 and 30 ps (+85.3, +24.3 and +87.8 ps at the final stage), and the
final stage times FF hold again after the clock tuning swaps. The 940 ps revision now
needs a round (100 threshold swaps, run eco-9) and the grade touches 1,054 of the
2,048 cells that its 4% allows (run eco-10, start in run grade-2). No link needed to be
reversed after the tree. `make views` writes and checks the hand-off views of the
three revisions (41 of 41, 42 of 42 and 42 of 42 items, in the clone of run
signoff-13).

RTL freeze was declared at commit 6fe0425. The clock gates of release 1.1 are an RTL
change after the freeze, with the power record (run power-1) as its reason; function,
ports, outline, macro placement and power grid are as released. The outline is die
257.256 x 118.800 um (30,562 um2), core 252.936 x 114.480 um (28,956 um2).

Open items and known weaknesses, the first also listed in `signoff/pending`:

- Both ECO revisions are timed with the base's 29.4 ps of setup uncertainty, which
  the specification's limits hold for `clk` in every revision, where 3% of the
  period would be 28.2 ps at 940 ps and 27.3 ps at 909 ps. It is the stricter
  figure, and it is met.
- The new base holds setup at 980 ps with +32.4 ps in sign-off, against +46.2 ps in
  release 1.2, so both ECO revisions have less in hand: +6.7 ps at 940 ps and +6.1 ps
  at 909 ps, where the rounds close every end to about 0 ps in the flow's extracted
  timing. The group chains pull each gate's flops together in the second placement,
  which read -181 ps at placement with ideal clocks; the tree stage's repair
  recovered it. Stitching after that placement was tried and kept less setup (run
  hold-3).
- The group chains are longer: 45.9 mm from flop to flop against 31.8 mm, and the
  shift mode keeps 94 ps less at 10 ns (still +1,156 ps).
- 636 hold buffers remain on the pass-through's first stage, which follow from the
  limits' minimum input delay of 0%, and 398 at other functional ends. The worst FF
  hold is a scan link in the framer, +11.9 ps in the base and +10.2 ps in the grade.
- The SRAMs land 7.1 ps short of to 2.9 ps beyond their planned offsets; the tree
  stage reaches them by choosing among tree nets up to five levels above the leaves.
- The final stage stops on FF hold below 5 ps in the flow's own timing, which reads
  FF hold about 2 ps above sign-off; the sign-off target of +7.3 ps is checked after
  sign-off by `make hold-buffers`.
- The grade's new start was taken in the flow only (run grade-2); release 1.2's also
  had sign-off's timing of the unedited base at 909 ps (run grade-1).
- The 940 ps revision's round script does not lock the clock network, as the grade's
  does. Its round changed none of the 668 clock-network cells (`make
  eco-clock-check`, added to `make eco-checks` after run signoff-13 and run beside
  it on the same layouts), and the exception check in `make signoff` refuses a moved
  or removed one.
- No ECO round has moved a start cell, so sign-off's reading of the exceptions for
  moved cells, which the generator would write, has not run on this base.
- The four-state reset check of a routed netlist judges `scan_out` at the RTL's
  constant in functional mode: there each pin follows the last flop of a chain, a
  register without reset, and is unknown until data reaches it.
- The gates lead their registers by 48 to 136 ps in release 1.1's measure (run
  cts-3), not by tens of ps as the plan has it, because a bank's bits spread over up
  to 100 um and each gate drives a small tree of its own. The new tree was not
  measured again for it.
- The equivalence of release 1.1 with release 1.0 holds only with the clock gates
  read as enables; as plain cells the proof ends undecided.
- The maximum delay from `rst_n` is tighter than its written reason reads, and the
  flow's own mode keeps that path out of its view; only sign-off times it.
- At `LANES` = 4 the workload is bit-exact against the model with 1,024 cycles per
  instant (run bench-3, in `make ci`), but the tracker scales the write position for
  512-cycle instants, so the 4-lane option's loop error grows to about one sample.
- RVT is the main threshold flavour (85% of cells), where the plan names LVT (run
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
| `make grade` | the 1.1 GHz grade's rounds at 909 ps, continuing from the 940 ps revision's last round, in `build/grade` |
| `make grade-start` | the start record: the 940 ps revision's last round timed at 909 ps, failing ends, swap plans, hold buffers |
| `make grade-round0` | the base's final layout as round0, for sign-off's timing at 909 ps |
| `make grade-equivalence`, `make grade-checks` | each grade round's netlist against the base's, registers paired, and the own checks on its last round |
| `make supply-check` | the supply wiring of every ECO round against the base's, layer by layer |
| `make hold-buffers` | hold buffers by kind and unit in every revision, the base held to its targets (after a sign-off run) |
| `make eco-checks` | the own checks on the 940 ps revision's last round, and its clock-network cells against the base's |
| `make release-1.2-base`, `make release-1.2-equivalence`, `make release-1.2-start` | release 1.2's base rebuilt from its commit, the new base proven equivalent to it, and the start record on it |
| `make views` | the hand-off views of the three revisions in `build/views/base`, `eco` and `grade` |
| `make release-equivalence` | this release's final netlist against release 1.0's, registers paired (`RELEASE_10_DIR` names a rebuild of release 1.0) |
| `make power-breakdown`, `make load-count` | power by part and unit from a sign-off run's per-instance table, and the count of the gated banks' loads (`POWER_INPUTS` names the run) |
| `make signoff` | rebuilds the three revisions and runs the whole sign-off of each and the own checks |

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
| `grade/` | the 1.1 GHz grade: start analysis, round script and each round's edits, and the patches of its constraints and design description |
| `flow/` | layout stages: floorplan, scan, power grid, placement, clock tree, routing, final, views |
| `eco/` | the ECO round script, each round's edits, the failing-ends report and the revision's design description patch |
| `scripts/` | own checks, content stamps, density map, the ECO configuration's exceptions |
| `signoff/` | sign-off configurations, the specification's locked limits, open items |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table, run records and the sign-off record |
| `tools/` | tool-specific make includes and scripts |
