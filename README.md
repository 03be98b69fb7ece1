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

## Release 1.2

Release 1.2 is commit f677780, which adds the records of run signoff-12 to commit
3118767. It adds the 1.1 GHz grade, a third revision at 909 ps made by two scripted
ECO rounds on the frozen release 1.1 base that continue from the 940 ps revision's
round 1: threshold swaps on the cells that most failing paths share, and hold cells
resized on a port path, 422 of the 2,216 cells that the specification's 4% allows. Its
figures come from one `make signoff SIGNOFF_FLAGS=--record` on a clean checkout of
commit 3118767 (run signoff-12, `runs/signoff-12.rst`), which rebuilt the three
revisions from the sources, ran the whole sign-off of each and the own checks, and
renewed the recorded figures. The base and the 940 ps revision came out with release
1.1's content stamps and final DEFs. The release commit adds to 3118767 only records,
documents and the checks of the round script on faulty inputs. Release 1.1 (commit
29cd5eb) and 1.0 (96b2536) are described in their records, `runs/release-1.1.rst` and
run signoff-8. Paths through the SRAMs and the SRAM power rest on the macros' typical-
only views, so those figures are estimates.

## Targets and results

All figures are from run signoff-12, the three revisions side by side.

| Target | Specification | Base, 980 ps | ECO revision, 940 ps | 1.1 GHz grade, 909 ps |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS |
| Setup at SS with 5% OCV | met | +46.2 ps | +12.6 ps | +8.0 ps |
| Hold at SS and FF | met | +24.7 ps SS, +7.3 ps FF | +24.7 ps SS, +7.3 ps FF | +24.8 ps SS, +7.3 ps FF |
| Shift mode (10 ns) setup, hold at FF | met | +1,251 ps, +7.3 ps | +1,251 ps, +7.3 ps | +1,251 ps, +7.3 ps |
| Input stream and strobe inputs | 40% of the period | met, 392 ps | met, 376 ps | met, 363.6 ps |
| Output stream | 50% | met, 490 ps | met, 470 ps | met, 454.5 ps |
| Pass-through in and out | 45% each | met, 441 ps | met, 423 ps | met, 409.05 ps |
| Cycles per output instant (bench) | at most 512 | 512 at 0.98 ns | 512 at 0.94 ns | 512 at 0.909 ns |
| Period goal | at most the revision's | | 0.94 ns | 0.909 ns |
| Standard cells placed | planned 48,000 logic cells | 55,409 (44,367 logic) | 55,409 | 55,413 |
| SLVT share of cells | at most 35% (base aim 30%) | 5.0% | 5.0% | 5.7% |
| ECO cells touched, from the base | at most 4% (2,216) | | 0 (no end failed at 940 ps) | 422 (round 2: 419, round 3: 3) |
| Static IR drop, worst rail | at most 3% | VDD 1.53%, VSS 1.39% | VDD 1.58%, VSS 1.45% | VDD 1.63%, VSS 1.49% |
| Power at TT, workload | recorded | 118.8 mW (SRAMs 93.8 mW, estimate) | 122.0 mW (SRAMs 95.9 mW) | 124.6 mW (SRAMs 97.7 mW) |
| Standard-cell power at TT, workload | at most 28.3 mW (10% below release 1.0) | 25.0 mW | 26.1 mW | 27.0 mW |
| Utilization at the floorplan | 52% | 51.7% | same outline | same outline |
| Outline | 2.2 : 1, east-west | die 257.256 x 118.800 um | same | same |
| Clock skew (timing budget) | 30 ps | 22.6 ps without derates | same tree | same tree |
| Clock insertion delay | recorded | 221.4 to 250.5 ps without derates | same tree | same tree |
| Pass-through stages | exactly two | two, all 257 bits | same | two, all 257 bits |
| Supply wiring against the base | unchanged | | 67,983 shapes the same | 67,983 shapes the same |
| DRC, LVS, router violations | clean | 0, pass, 0 | 0, pass, 0 | 0, pass, 0 |
| Equivalence | proved | final netlist and RTL, `scan_en` at 0 | round 1 and the base's netlist, registers paired | rounds 2 and 3 and the base's netlist, registers paired; round 3 and RTL |
| Coverage, lines and branches | 90% | 100%, 100% | 100%, 100% | 100%, 100% |
| Mutants, all and control | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 | 30 of 30, 19 of 20 | 30 of 30, 19 of 20 |

The own checks ran on the same layouts in the same run: on the base, floorplan, scan
shift of all eight chains, four-state reset, SLVT share, cell count, pass-through
stages, outline, clock skew and insertion delay, and the equivalence of the final
netlist with the RTL and of the 940 ps revision's round with the base; on the grade's
last round, the same checks with the four-state reset simulated on its routed
netlist, and each round's equivalence with the base; and for every round of both ECO
revisions, the supply wiring against the base. Sign-off's DRC deck ran on 63 of the
die's 312 windows, as it draws them. The 940 ps revision against the grade, with
power, thresholds, port paths and touched cells round by round, is in
`runs/release-1.2.rst`.

## Status

Closed: the three revisions give SIGNOFF PASS in signoff-12, and every own check
passes. The grade's start was recorded before any edit (run grade-1): 124 failing ends
and -29.1 ps in the flow's extracted timing, 71 ends and -18.4 ps in sign-off's, all
logic in the lanes' carry chains, the Horner stages and the tracker's adders, with no
end that a swap could not reach and no FF hold end that the planned swaps would push
under the margin. Round 2 swapped 415 cells (396 to SLVT), first the ones that most
failing paths share, and the repair padded four scan links whose launch flops it left
SLVT (run eco-7). Round 3 resized three hold cells on the `in_valid` path to the skid register,
the worst sign-off end after round 2, from +2.4 to +110.0 ps (run eco-8). The grade
touched 422 of the base's 55,409 cells and moved none. Every clock-network cell is
locked and marked do-not-touch in each round, a round that changes one stops, and so
does a round past the 4% limit, before it writes its database (`make
grade-round-broken`); the exception generator refuses a clock-network cell (`make
grade-frozen-broken`). Each round is proven
equivalent to the base's netlist with registers paired, and its supply wiring
compared with the base's on every layer (`make supply-check`, which fails on a moved
rail and a deleted via in `make supply-check-broken`). `make views` writes and checks
the hand-off views of the three revisions (41 of 41, 42 of 42 and 42 of 42 items of
the views check).

RTL freeze was declared at commit 6fe0425. The clock gates of release 1.1 are an RTL
change after the freeze, with the power record (run power-1) as its reason; function,
ports, outline, macro placement and power grid are as released. The outline is die
257.256 x 118.800 um (30,562 um2), core 252.936 x 114.480 um (28,956 um2).

Open items and known weaknesses, the first also listed in `signoff/pending`:

- Both ECO revisions are timed with the base's 29.4 ps of setup uncertainty, which
  the specification's limits hold for `clk` in every revision, where 3% of the
  period would be 28.2 ps at 940 ps and 27.3 ps at 909 ps. It is the stricter
  figure, and it is met.
- The grade's setup holds +8.0 ps in sign-off, and its worst end in the flow's
  extracted timing, which the rounds judged by, +0.3 ps. On the unedited base the flow
  read 11 ps less than sign-off; on the swapped lane paths the two come within a few
  ps of each other, so the grade has less in hand than its sign-off figure suggests.
- FF hold is thin in every revision: +7.3 ps on the write data of kernel SRAM A,
  whose model asks for 50 ps. No swap can help there, and the clock tuning of the
  base does not weigh hold.
- The base carries 4,984 hold buffers, twice release 1.0's. 2,870 of them pad scan
  links, and 2,735 of those links join flops behind different clock gates, because
  the chains are stitched by location across the gated banks (run grade-1). The
  grade adds 4. This count is the input to the next area job.
- The repair's swap step in round 2 padded four scan links that did not miss hold in
  the flow (BUFx2 cells, now 24.7 to 29.7 ps at FF); they count among the touched
  cells.
- No ECO round has moved a start cell, so sign-off's reading of the exceptions for
  moved cells, which the generator would write, has not run on this base.
- The four-state reset check of a routed netlist judges `scan_out` at the RTL's
  constant in functional mode: there each pin follows the last flop of a chain, a
  register without reset, and is unknown until data reaches it.
- The gates lead their registers by 48 to 136 ps, not by tens of ps as the plan has
  it, because a bank's bits spread over up to 100 um and each gate drives a small
  tree of its own (run cts-3).
- The equivalence of release 1.1 with release 1.0 holds only with the clock gates
  read as enables; as plain cells the proof ends undecided.
- The maximum delay from `rst_n` is tighter than its written reason reads, and the
  flow's own mode keeps that path out of its view; only sign-off times it.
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
| `make grade` | the 1.1 GHz grade's rounds at 909 ps, continuing from the 940 ps revision's last round, in `build/grade` |
| `make grade-start` | the start record: the 940 ps revision's last round timed at 909 ps, failing ends, swap plans, hold buffers |
| `make grade-round0` | the base's final layout as round0, for sign-off's timing at 909 ps |
| `make grade-equivalence`, `make grade-checks` | each grade round's netlist against the base's, registers paired, and the own checks on its last round |
| `make supply-check` | the supply wiring of every ECO round against the base's, layer by layer |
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
