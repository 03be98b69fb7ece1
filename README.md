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

## Release 1.4

Release 1.4 is commit a6ef8f4, which adds the records of run signoff-14 to commit 36fcfe6.
It adds the block's manufacturing test: a stuck-at
pattern set made by the project's own pattern generator (`dft/`) on the base's
routed netlist, written in STIL (IEEE 1450) with the eight chains, the protocol's
timing and the load, unload and capture procedures, and simulated from that file on
the routed netlists of all three revisions. Nothing that builds a layout changed: the
RTL, testbench, constraints, limits, layout and round scripts are release 1.3's, and
`make databases-check` finds the stage stamps and final DEFs of all three databases
equal to release 1.3's (16 of 16 files). The figures come from one `make signoff
SIGNOFF_FLAGS=--record` on a clean checkout of commit 36fcfe6 (run signoff-14,
`runs/signoff-14.rst`), followed by `make views` in the same clone. The stuck-at
test's start and three attempts are runs test-1 to test-4.

- 1,552 patterns (the chain test, two reset captures, 1,549 generated captures),
  19.5 ms at 10 ns. 431,298 faults on every pin of every standard cell, with the
  clock tree, clock gates and hold buffers included (327,013 collapsed).
- Test coverage 96.83% with the ports controlled and observed, which misses the aim
  of 98%, and 93.19% with the functional ports unknown and unobserved. Fault
  coverage 91.63%. 682 faults (0.158%) are not resolved, against at most 0.1%. Both
  misses are open items below, with their causes.
- The patterns match every compared bit (15,959,343 each) in simulation of the base,
  the 940 ps revision and the grade. Four planted faults each fail first at the
  pattern that the generator names.
- The SE and TE pins, and `rst_n` through the scan-mode bypass, are timed from the
  STIL's times at SS and FF on each revision's layout: worst setup +5,521.0 ps and
  hold +2,873.6 ps (SE pins, base, SS).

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

All figures are from run signoff-14, the three revisions side by side. The layout
figures equal those of run signoff-13, since the databases are release 1.3's.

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
| Stuck-at test coverage, ports controlled and observed | at least 98% | 96.83%, missed (open item) | the base's patterns | the base's patterns |
| Stuck-at fault coverage | recorded | 91.63% | | |
| Test coverage, functional ports unknown and unobserved | recorded | 93.19% | | |
| Faults not resolved | at most 0.1% | 682 (0.158%), missed: lanes 381, coefficient generator 187, tracker 74, others 40 | | |
| Patterns and test time at 10 ns | recorded | 1,552, 19.5 ms | same file | same file |
| Patterns in simulation of the routed netlist | every compared bit matches | 15,959,343 bits, all match | 15,959,343, all match | 15,959,343, all match |
| Planted faults in a copy of the base | each fails at the named pattern | 4 of 4 (patterns 4, 2, 0, 0) | | |
| `scan_en` at SE and TE pins, `rst_n` through the bypass, SS and FF | met | setup +5,521.0 ps, hold +2,873.6 ps | +5,521.0 ps, +2,873.6 ps | +5,521.0 ps, +2,873.6 ps |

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

Release 1.4: the three revisions give SIGNOFF PASS in signoff-14 on databases equal
to release 1.3's, and every own check passes, the stuck-at checks included: the
pattern simulation on the three netlists, the planted faults and their refusals
(a fault named one pattern late, an unplanted netlist, two expected bits flipped),
the test-mode timing and its refusal with the inputs at the clock edge, and the
self-tests of the pattern generator, its solver and the STIL reader. Two aims of the
stuck-at test are missed and stay open (below): the test coverage and the share of
faults not resolved. `make views` in the same clone wrote and checked the three
folders, each now with the STIL file and its revision's test record (49 of 49, 50
of 50 and 50 of 50 items), and refused the broken copies. Continuous integration
passed on a clean clone of commit 36fcfe6 with an empty HOME in 11 minutes 21
seconds.

Release 1.3, closed: the three revisions gave SIGNOFF PASS in signoff-13, every own check passed,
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

Open items and known weaknesses. The stuck-at test coverage, the faults not resolved
and the ECO revisions' setup uncertainty are also listed in `signoff/pending`:

- Stuck-at test coverage is 96.83%, against the aim of at least 98% (run test-4,
  after three attempts in runs test-2 to test-4). 4,940 faults can be controlled only
  by an SRAM's read data, and 7,302 can be observed only at an SRAM's input pins
  (6,522 of them in the lanes). That is 12,242 of the 408,132 faults in the
  denominator, so with the SRAMs as black boxes the ceiling is near 97.0%. A fix
  needs test points at the SRAM inputs, or control of the SRAM read data in test
  mode, and that is an RTL change for its own release.
- 682 faults (0.158%) are not resolved, against at most 0.1%: lanes 381, coefficient
  generator 187, tracker 74, history write 21, framer 13, packer 5, reset
  synchronizer 1. All are faults that break the shift, mostly SE stuck-at-0 on
  non-reset datapath flops whose D reads cells behind them on their own chain. Those
  cells hold the flop's own outputs, unknown since power-up, so no three-valued
  simulation of a shift makes them known. The plan allows no credit by implication.
- The block has no memory test for its 18 SRAMs. The patterns treat them as black
  boxes, and the macros' own cells are left to a memory test that the block does not
  contain.
- No transition-fault (at-speed) patterns were made. The stuck-at patterns capture
  at the 10 ns shift period.
- The pattern generator's weaknesses. Its solver classes (redundant, SRAM control)
  were cross-checked outside the project's checks only once, on an earlier run: an
  independent two-valued solver confirmed 1,000 sampled redundant faults, and 300
  sampled SRAM-control faults with the SRAM data free. No make target repeats it.
  The solver's give-up path has never been taken in a full run, so it is untested.
  The input order of two-output cells is not checked by a test of its own.
  Compaction is modest: 1,404 random and 1,154 solver patterns compacted to 1,549. The
  self-test's expected class counts on the small case were taken from the
  generator's output, not derived apart. The planted-fault rules sit in the
  simulator's make include. The test-mode timing finds 93 drivers without
  parasitics, none with a load.
- The chain test and the reset patterns are judged by a three-valued simulation.
  The scan-enable faults that it cannot settle are neither credited nor classed
  redundant. A faulty chip would almost surely fail the chain test, but that is not
  proved.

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
equal to the RTL and runs the early sign-off on the placed layout. Its stuck-at short
form (`make test-ci`) runs the self-tests of the pattern generator, its solver and the
STIL reader, each with the bad inputs that must fail, makes a short pattern set on
the placed netlist (the chain test and random patterns, no solver), simulates it from
its STIL file and fails a planted lane fault at the pattern that the generator names.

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
| `make atpg` | the base's stuck-at patterns, class table and figures in `build/dft/gen/base` (about 11 minutes on 8 threads) |
| `make test-checks` | the patterns made, simulated on the three revisions' routed netlists, the planted faults, the flipped file, the test-mode timing and the self-tests, each refusal included |
| `make test-ci` | the short form of the stuck-at checks, in `make ci` |
| `make patterns`, `make patterns-planted` | the base's STIL file simulated on the three routed netlists, and the planted faults |
| `make test-timing` | `scan_en` at the SE and TE pins and `rst_n` through the bypass, from the STIL's times, at SS and FF on the three layouts (after a sign-off run) |
| `make atpg-selftest`, `make sat-selftest` | the generator on a small block with known classes, and its solver on small cases |
| `make databases-check` | the stage stamps and final DEFs of the three databases against release 1.3's |
| `make signoff` | rebuilds the three revisions and runs the whole sign-off of each and the own checks, the stuck-at checks last |

Tools needed: the `signoff` command (the project's sign-off), the synthesis, layout,
simulation and equivalence tools listed in [tools/README.rst](tools/README.rst),
OpenROAD and KLayout for pictures and the GDS merge, Verilator, ImageMagick for the
README picture, Python 3 with NumPy and the pinned python-sat of `requirements.txt`
(the pattern generator's solver), and g++ for its compiled fault simulator. The ASAP7 platform is read from
`$FLOW_HOME/platforms/asap7`. Every generated file goes to `build/`, which is not
committed.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `asrc_pkg.sv` holds the sizes |
| `tb/` | top-level testbench, scan shift and four-state benches, simulation models of the macros and kit cells |
| `model/` | bit-exact reference model and the offline kernel fit |
| `tests/` | case generator and the generated cases; `tests/cases/dft` and `tests/cases/stil` hold the generator's small cases, the STIL reader's cases and the planted faults |
| `constraints/` | SDC for the functional, shift and layout modes, base and ECO revision |
| `grade/` | the 1.1 GHz grade: start analysis, round script and each round's edits, and the patches of its constraints and design description |
| `flow/` | layout stages: floorplan, scan, power grid, placement, clock tree, routing, final, views |
| `eco/` | the ECO round script, each round's edits, the failing-ends report and the revision's design description patch |
| `dft/` | the stuck-at pattern generator: netlist and Liberty readers, fault list, fault simulator (C++), solver, STIL writer |
| `scripts/` | own checks, content stamps, density map, the ECO configuration's exceptions |
| `signoff/` | sign-off configurations, the specification's locked limits, open items |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table, run records and the sign-off record |
| `tools/` | tool-specific make includes and scripts |
