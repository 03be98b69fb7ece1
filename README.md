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
last two made by timing ECO rounds on the frozen base database. Each SRAM wrapper
has a test collar, so that the stuck-at patterns reach the macros' pins.

![Placed and routed block, cells and macros](doc/images/layout.png)

The routed block is 257.3 x 118.8 um. The two kernel stores stand in the west next to
the framer and tracker, the eight lane tiles of two history banks each line the north
and south edges, and the lane datapaths fill the band between the rows.

## Release 1.8

Release 1.8 is commit e150110, which adds the records of its run to commit 21d9a1e.
It lays the base out again for release 1.7's RTL, on the same outline, macros,
pins, power grid and clock structure, and makes the 940 ps revision and the grade again
with their round scripts. The RTL, the locked bench, limits and constraints are release
1.7's.
Its sign-off ran on commit 21d9a1e (run signoff-18, `runs/signoff-18.rst`), one `make
signoff SIGNOFF_FLAGS=--record` on a clean checkout with an empty build folder, followed
by `make views` and `make check-views-broken` in the same clone. The later commits add
only records and documents. The layout's causes
and 21 attempts are in run route-5.

- Power: the placement, tree and route stages price power on a trace of the ports over
  2,048 cycles of the workload, which the simulator writes from the locked bench
  (`tb/port_dump.sv`, `build/flow/activity/ports.vcd`). The base's standard cells draw
  24.88 mW at TT on the workload (release 1.7: 26.56 mW), within the aim of 25.0 mW.
- Register skew: the tree is evened out once more after the SRAM feeds and before any
  repair, and the tuning stage also steps the buffers above a leaf that stays more than
  4 ps off, through a clock gate where needed. The own check reads 28.0 ps against
  30 ps (release 1.7: 33.3 ps). The SRAMs stand 28.9 to 56.8 ps ahead of their
  registers.
- Pass-through: each stage's flops stand in the band of their own pins' height, so the
  bus runs straight across.
- Gate enables: the tree and route stages' repairs, hold repair included, see
  `in_valid` and `out_ready` later by what the grade's 909 ps and its 10 ps floor ask.
- Hold buffers: 1,017 in the base (release 1.7: 1,057), 353 at other functional ends.
- Sign-off's bench has the case `handling` as its twelfth run, so it runs on the RTL
  and on the synthesized and routed netlists of every revision; `fullscale` and
  `snapshot` stay extra benches, since the design's bench takes at most 12 runs.
- Miss, listed in the open items: the global routes keep 2 overflowing edges after
  repair against at most one (release 1.7: 24). The design is therefore not signed
  off by the requirements' definition, though every revision gives SIGNOFF PASS and
  every own check passes.

Release 1.7 (commit db17d2d) is rebuilt, with its sign-off and stuck-at test, by `make
signoff` on a checkout of commit 69cffc3.

## Release 1.7

Release 1.7 is commit db17d2d, which adds the records of its run to commit 69cffc3.
It mends three faults of release 1.6's RTL, each shown at the ports, and lays the base
out again on the same outline, macros, pins, power grid and clock structure. The 940 ps
revision and the grade were made again by their round scripts on the new base. Its
sign-off ran on commit 69cffc3 (run signoff-17, `runs/signoff-17.rst`), one `make
signoff SIGNOFF_FLAGS=--record` on a clean checkout with an empty build folder, followed
by `make views` and `make check-views-broken` in the same clone. The later commits add
records and documents, and the case `handling`, which `make bench` runs and the three
sign-off configurations take as an extra bench (in continuous integration through
`make function`); it was not part of the release run. The new cases are recorded in run bench-4 and the layout
attempts in run route-3.

- Snapshot: the framer handles a sample beat in its first cycle in the framer, at the
  head or in the skid entry behind a sample held for queue room, so a full bank queue
  no longer keeps a sample out of the next strobe's snapshot. Only a sample behind a
  waiting status read is handled later. `in_ready` is release 1.6's. Case `snapshot`.
- Full-scale sum: the one sum that wraps the 40-bit accumulator, 2^39, saturates to
  +32767 in the result stage, and the model rounds the exact sum. Case `fullscale`.
- 4 lanes: the tracker converts elapsed cycles over the instant's length (2^10 cycles
  at 4 lanes) and clamps them at two instants. Case `loop_lanes4`, the regenerated
  `workload_lanes4`, and the model's self-test of the loop figures at 4 lanes.
- Layout: the route stage repairs hold at the input stream's ends against an input
  10 ps later than the constraints give, and each SRAM's clock is aimed from the
  lower of its registers' mean and the mean of all registers. The base needs 1,057
  hold buffers (release 1.6: 1,319), 290 at other functional ends.
- Misses of that release, which release 1.8 works on: the base's standard cells drew
  26.56 mW against at most 25.0 mW, the own check read the register skew at 33.3 ps
  against 30 ps, and 24 global-route edges overflowed after repair against at most one.
- The proofs of release 1.5's base and RTL against release 1.4's hold for release
  1.6's RTL and left `make signoff`; they run on a checkout of commit 662830a (`make
  release-1.4-equivalence rtl-release-equivalence`).

Release 1.6 (commit ed6e1f5) is rebuilt, with its sign-off, stuck-at test and the
proofs against release 1.4, by `make signoff` on a checkout of commit 662830a.

## Release 1.6

Release 1.6 is commit ed6e1f5, which adds the records of its run to commit 662830a.
It closes the collared base again. Its sign-off ran on commit 662830a (run
signoff-16, `runs/signoff-16.rst`), one `make signoff SIGNOFF_FLAGS=--record` on a clean
checkout with an empty build folder, followed by `make views` and `make
check-views-broken` in the same clone; the release commit adds only records and
documents. The RTL, testbench, limits, constraints, outline, pins, macros, grid and
ECO round scripts are release 1.5's. The start record (run start-16) traced release
1.5's hold buffers, power and setup before anything was changed, and the layout
attempts are in run route-2.

- Stitch: no chain starts or ends on a collar's shadow flop, nor starts on the reset
  synchronizer's first stage, so every scan port has its arc in the functional Liberty
  views. The scan check reads both ends of every chain and refuses a broken copy.
- Hold buffers: 1,319 in the base (release 1.5: 2,134), 499 at other functional ends
  (1,108). The tracker's late tree and the stream inputs' hold room were their causes.
  Hold repair now gives the stream and instant inputs 8 ps of room and the other
  inputs 15 ps.
- The collar gates are aimed at the registers that launch their shadows' data, held
  within 4 ps of the mean of all registers, and the final stage stops when FF hold
  through the collars falls below 15 ps.
- The collar bench with `scan_mode` at 1 is an extra bench of all three configurations.
- The base's standard cells draw 25.82 mW at TT on the workload, which misses the aim
  of at most 25.0 mW. Three layout attempts read 25.79, 25.24 and 25.84 mW; the one
  at 25.24 mW kept 13 overflowing global-route edges. This is an open item below.

Release 1.5 (commit fe1fa82) is rebuilt, with its sign-off and stuck-at test, by `make
signoff` on a checkout of commit 4aeee8a.

## Release 1.5

Release 1.5 is commit fe1fa82. Its sign-off ran on commit 4aeee8a; the commits after
that add records and documents, and fixes to the test-mode timing script, the test
record and the list of stuck-at checks, none of which builds a layout. It adds a test collar to each of the 18 SRAM wrappers, an RTL change after the
freeze whose reason is run test-4: the stuck-at test of release 1.4 missed its aims
(96.83% test coverage, 682 faults not resolved) because 12,242 faults could be
controlled or observed only through the macros. A shadow register as wide as the read
data captures the write data with the address, chip enable and write enable folded in,
and with `scan_mode` at 1 the wrapper reads it instead of the macro; with `scan_mode` at
0 nothing visible changes, and the new RTL and routed base are proved equal to release
1.4's with the shadows unpaired. The three revisions were rebuilt on the same outline,
macros, pins and grid, with each collar placed in the channel that its macro's pins face
(runs collar-1, place-4, route-1, eco-11). The stuck-at test meets both aims: 98.74%
test coverage and 158 faults (0.034%) not resolved (run test-5). The figures come from
one `make signoff SIGNOFF_FLAGS=--record` on a clean checkout of commit 4aeee8a (run
signoff-15, `runs/signoff-15.rst`); the test-mode timing, the loop-credit checks and
`make views` ran in the same clone after the fixes that the record names.

- Collars: 768 shadow flops on the chains (10,804 flops, 1,350 or 1,351 a chain), nine
  clock gates, 3,234 more cells at synthesis than release 1.4 against the plan's
  estimate of about 1,730 (an inverter at each flop's QN, read muxes merged by
  synthesis), 383.1 um2; utilization at the floorplan 53.1% against 52% plus the
  collars, 53.32%.
- The standard cells of the base draw 25.53 mW at TT on the workload, which misses the
  aim of at most 25.0 mW (release 1.3: 24.63 mW): an open item below.
- The base needs 2,134 hold buffers (184 on scan links, 118 at SRAM pins) and keeps one
  overflowing global-route edge after repair, as release 1.3; no router violation.

Release 1.4 (commit a6ef8f4) is rebuilt, with its sign-off and stuck-at test, by `make
signoff` on a checkout of commit 36fcfe6; `make release-1.4-base` rebuilds its base
alone from this checkout into `build/release-1.4`.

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

All figures are from run signoff-18, the three revisions side by side, unless a row
names another run.

| Target | Specification | Base, 980 ps | ECO revision, 940 ps | 1.1 GHz grade, 909 ps |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS |
| Setup at SS with 5% OCV | met | +35.3 ps | +5.8 ps | +6.0 ps |
| Hold at SS and FF | met | +28.8 ps SS, +10.9 ps FF | +28.8 ps SS, +10.9 ps FF | +28.6 ps SS, +10.8 ps FF |
| Worst FF hold of the base | at least +7.3 ps | +10.9 ps | | |
| Shift mode (10 ns) setup, hold at FF | met | +1,232 ps, +10.9 ps | +1,232 ps, +10.9 ps | +1,232 ps, +10.8 ps |
| Input stream and strobe inputs | 40% of the period | met, 392 ps | met, 376 ps | met, 363.6 ps |
| Output stream | 50% | met, 490 ps | met, 470 ps | met, 454.5 ps |
| Pass-through in and out | 45% each | met, 441 ps | met, 423 ps | met, 409.05 ps |
| Cycles per output instant (bench) | at most 512 | 512 at 0.98 ns | 512 at 0.94 ns | 512 at 0.909 ns |
| Standard cells placed | planned 48,000 logic cells | 55,223 (48,249 logic) | 55,227 | 55,231 |
| Views (`make views`), broken copies refused | every item | 49 of 49 | 50 of 50 | 50 of 50 |
| Test collars: cells at synthesis, area | about 1,730 cells (plan), recorded | 3,234 cells, 383.1 um2 (run collar-1) | same | same |
| Utilization at the floorplan | 52% plus the collars' area (53.32%), within 0.5% | 53.4% | same outline | same outline |
| Hold buffers, all; other functional ends | at most 1,700; at most 500 | 1,017; 353 | 1,021; 353 | 1,025; 353 |
| Hold buffers on scan links, at SRAM pins | at most 500, at most 495 | 155, 26 | 159, 26 | 163, 26 |
| Scan links between clock groups | at most 100 plus one per collar gate (109) | 103 | same chains | same chains |
| Chains' first and last flops | timed by `func`, never a shadow flop | all 16 (scan check) | same chains | same chains |
| Global-route overflow after repair | at most 1 edge | 2 edges, missed (open item); router 0 violations | | |
| SLVT share of cells | at most 35% (base aim 30%) | 2.1% | 2.2% | 3.5% |
| ECO cells touched, from the base | at most 4% (2,208) | | 70 (round 1, 0.13%) | 799 (round 1's 70, round 2: 729, round 3: 0; 1.45%) |
| Static IR drop, worst rail | at most 3% | 1.54% | 1.59% | 1.64% |
| Power at TT, workload | recorded | 118.8 mW (SRAMs 93.9 mW, estimate) | 122.0 mW (SRAMs 96.0 mW) | 124.6 mW (SRAMs 97.7 mW) |
| Standard-cell power at TT, workload | at most 25.0 mW in the base | 24.88 mW | 25.95 mW | 26.89 mW |
| Outline | 2.2 : 1, east-west | die 257.256 x 118.800 um | same | same |
| Clock skew between registers (own check), port registers | 30 ps, 49 ps | 28.0 ps (sign-off's skew 22.2 ps), 10.9 ps | same tree | same tree |
| SRAM clocks ahead of their registers | planned 35 ps (history), 60 ps (kernel), at least 0 | 28.9 to 56.8 ps | same tree | same tree |
| Clock insertion delay | recorded | 279.7 ps mean at SS | same tree | same tree |
| Pass-through stages | exactly two | two, all 257 bits | same | same |
| Supply wiring against the base | unchanged | | 67,983 shapes the same | 67,983 shapes the same |
| DRC, LVS, router violations | clean | 0, pass, 0 | 0, pass, 0 | 0, pass, 0 |
| Equivalence | proved | final netlist and RTL, `scan_en` and `scan_mode` at 0 | round 1 and the base, registers paired | rounds 2 and 3 and the base, registers paired |
| Coverage, lines and branches | 90% | 100%, 100% | 100%, 100% | 100%, 100% |
| Mutants, all and control | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 | 30 of 30, 19 of 20 | 30 of 30, 19 of 20 |
| Stuck-at test coverage, ports controlled and observed | at least 98% | 98.80% | the base's patterns | the base's patterns |
| Stuck-at fault coverage; with the ports unknown | recorded | 93.70%; 95.59% | | |
| Faults not resolved | at most 0.1% | 149 (0.032%) | | |
| Faults left to the memory test (collar muxes' macro leg and select) | in the denominator, by cause | 4,219; SRAM control 382, SRAM observe 472 | | |
| Patterns and test time at 10 ns | recorded | 1,540, 20.87 ms | same file | same file |
| Patterns in simulation of the routed netlist | every compared bit matches | 17,304,563 bits, all match | 17,304,563, all match | 17,304,563, all match |
| Planted faults, one in a collar | each fails at the named pattern | 5 of 5 (patterns 4, 2, 0, 0, collar fold gate 5) | | |
| Collar simulation of the stitched netlist | pass, and fails on a broken collar | pass; the broken collar fails (`make collar-sim-broken`, in the same clone after the run) | | |
| Capture through the collars at 10 ns, SS setup, SS and FF hold | met, collars at least 15 ps at FF | setup +8,784.4 ps; hold +51.5 ps SS, +17.9 ps FF (collars: +35.3, +38.2 ps FF) | +8,794.7 ps; +51.5, +17.9 ps (same collars) | +8,826.4 ps; +43.5, +18.1 ps (same collars) |
| `scan_en` at SE and TE pins, `rst_n` through the bypass, SS and FF | met | worst of the three: setup +5,091.2 ps, hold +2,835.6 ps | | |

The own checks ran on the same layouts in the same run: on the base and on the last
round of each ECO revision, floorplan and scan targets with the crossings, scan shift
of all eight chains, the collar simulation of the stitched netlist, four-state reset,
SLVT share, cell count, pass-through stages, outline, clock skew, insertion delay and
the SRAMs' offsets, and the equivalence with the RTL; each round's equivalence with the
base, registers paired, and its supply wiring against the base; the hold buffers of
every revision by kind, with the base held to the targets above (`make hold-buffers`);
and the stuck-at checks.

## Status

Release 1.8 is not signed off. The three revisions give SIGNOFF PASS in signoff-18, one
whole run on a clean checkout of commit 21d9a1e, and every own check passed in the run
itself (`OWN CHECKS PASS`): the register skew (28.0 ps against 30 ps) and the base's
standard cells (24.88 mW against at most 25.0 mW) are met again, and so are the hold
buffer targets, the SRAM offsets, the stuck-at aims (98.80% test coverage, 149 faults or
0.032% not resolved), the test-mode timing and the loop-credit checks. One target of the
specification is missed: the base's global routes keep 2 overflowing edges after repair
against at most one, which no script checks, after the attempts of run route-5. By the
requirements' definition the design is therefore not signed off. `make views` then
passed every item (49 of 49, 50 of 50 and 50 of 50) and refused its broken copies, and
`make collar-sim-broken` failed as it should, in the same clone. Continuous integration
passed on a clean clone of commit 21d9a1e with an empty HOME in 9 minutes 28 seconds,
and on a clean clone of commit b202132, which names the release, in 8 minutes 18 seconds.

Release 1.7: the three revisions give SIGNOFF PASS in signoff-17, one whole run on a
clean checkout of commit 69cffc3. The design is signed off by the command; the own
checks pass but for three listed misses: the register skew of the own target check
(33.3 ps against 30 ps, in `make checks`, `eco-checks` and `grade-checks`), the base's
standard cells (26.56 mW against at most 25.0 mW, in `make hold-buffers`), and the
global-route overflow after repair (24 edges against at most one), which no script
checks. Every other own check passed in the run itself, the stuck-at test, the
test-mode timing and the loop-credit checks included. The stuck-at test was made again
on the new base and meets both aims (98.78% test coverage, 177 faults or 0.038% not
resolved). `make views` then passed every item (49 of 49, 50 of 50 and 50 of 50) and
refused its broken copies in the same clone. Continuous integration passed on a clean
clone of commit 69cffc3 with an empty HOME in 9 minutes 40 seconds, and on a clean
clone of commit 2b7ca57, which names the release, in 8 minutes 15 seconds, and on a
clean clone of commit aceb574, with the case `handling`, in 7 minutes 59 seconds.

Release 1.6: the three revisions give SIGNOFF PASS in signoff-16, one whole run on a
clean checkout of commit 662830a. The own checks pass but for the listed miss: the
base's standard cells draw 25.82 mW against at most 25.0 mW, which fails `make
hold-buffers`. Every other own check passed in the run itself, the test-mode timing
and the loop-credit checks included, and `make views` then passed every item (49 of
49, 50 of 50 and 50 of 50) and refused its broken copies in the same clone. The
stuck-at test was made again on the new chains and meets both aims (98.71% test
coverage, 145 faults or 0.032% not resolved). The first build of the run, on commit
65b44c9, was stopped because sign-off read the base's FF hold at +4.1 ps against
+7.3 ps; the hold room of the stream inputs was mended and the whole run made again.
Continuous integration passed on a clean clone of commit 65b44c9 with an empty HOME in
12 minutes 46 seconds, and on a clean clone of the release commit ed6e1f5 in 15 minutes
19 seconds.

Release 1.5: the three revisions give SIGNOFF PASS in signoff-15, rebuilt from a clean
checkout. The own checks pass but for two listed misses: the base's standard-cell power
(25.53 mW against at most 25.0 mW), which fails `make hold-buffers`, and the Liberty
views' arcs to `scan_out[5]` and `scan_out[6]`, which end on collar flops (`make views`:
46 of 49, 47 of 50 and 47 of 50 items). The test-mode timing, capture through the
collars included, could not run in the release run itself (a parasitics folder of older
runs, and a reset bypass that the layout rebuilt from three cells); after the two fixes
it passed in the same clone on the same databases, and so did the loop-credit checks,
which joined `make signoff` after the build-input commit. The stuck-at test meets both
aims. Continuous integration passed on a clean clone of commit 4aeee8a with an empty
HOME in 14 minutes 55 seconds.

Release 1.4: the three revisions gave SIGNOFF PASS in signoff-14 on databases equal
to release 1.3's, and every own check passes, the stuck-at checks included: the
pattern simulation on the three netlists, the planted faults and their refusals
(a fault named one pattern late, an unplanted netlist, two expected bits flipped),
the test-mode timing and its refusal with the inputs at the clock edge, and the
self-tests of the pattern generator, its solver and the STIL reader. Two aims of the
stuck-at test were missed: the test coverage and the share of faults not resolved,
which release 1.5 meets. `make views` in the same clone wrote and checked the three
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

Open items and known weaknesses. The global-route overflow and the ECO revisions'
setup uncertainty are also listed in `signoff/pending`:

- The base's global routes keep 2 overflowing edges after repair, one track each,
  against the specification's condition of at most one edge before detailed routing:
  one over kernel A's west edge at y 46.2 um, in a gcell row where an M6 strap pair
  leaves a capacity of 3, crossed by the input stream and the framer's nets, and one in
  the configuration's ratio-seed logic at (83.2, 17.7) um, capacity 18. The detailed
  router finished with no violation. Release 1.7 kept 24 edges. The pass-through bands
  and the tree evened out before repair brought them to 2; more global-route rounds,
  Horner pipeline fences south of the kernel stores, a lower placement density,
  routability-driven placement and room beside the configuration's registers did not
  bring them lower, and moved the placement so that most rose (run route-5).
- The layout stages price power on the layout tool's own simulation of the port
  trace, which starts from random register states, with the configuration written
  before the trace begins; on release 1.6's layout it read 11.9 mW where sign-off read
  25.8 mW. The pricing steers placement and repair; sign-off's power check is the
  figure, and the base's standard cells read 24.88 mW there, 0.12 mW under the aim.
- The case `handling`, which fails without the framer's handling in the skid entry
  and with a sample behind a waiting read handled early, shows its outcome only
  through `LOCK_STATE` (run bench-4). It is the twelfth run of sign-off's bench and ran
  on the RTL and both netlists of every revision in run signoff-18. `fullscale` and
  `snapshot` run on the RTL alone, as extra benches, since the bench takes at most 12
  runs.
- 149 faults (0.032%) stay not resolved, nearly all on scan enables, for the causes
  of run test-5 (scan-enable tree buffers whose nearest broken flop reads another,
  clock gates' test enables, and single SE pins whose D equals the good shift value
  in the chain test's 0011 word); a second chain-test word would settle the last.
- Sign-off reads FF hold at the input ports a few ps under the flow. The instant
  inputs read +6.5 to +7.2 ps in a timing probe of release 1.7's layouts (run route-3),
  where the sign-off aim is +7.3 ps at the base's worst end; release 1.8's layout was
  not probed so, and its base read +10.9 ps in sign-off (run signoff-18).
- A collar gate's aim is held within 4 ps of the mean of all registers, so where the
  launching registers stand further off (the history writers up to 11 ps late) the
  shadows do not follow them all the way.
- The static IR drop reads 1.54% in the base, against 1.40% in release 1.7, 1.93% in
  release 1.6 and 1.28% in release 1.5, on the same grid; the cause of the changes was
  not traced.
- The kernel channel is the busiest routing channel, 76% of its tracks at mid-length
  in release 1.5 (release 1.3: 31%), with the kernel stores' collars and read register
  in it (run place-4); it was not measured again on release 1.6's placement.
- The read paths lost 115 to 272 ps at placement against release 1.3's (run place-4);
  they are not the base's worst paths after the tree.
- The block has no memory test for its 18 SRAMs. The patterns read the collars'
  shadow registers in place of the macros, so the macros' own cells, the collar muxes'
  macro leg and select (4,219 faults classed memory test, in the denominator) and the
  cells that drive only macro pins are left to a memory test that the block does not
  contain; it must read through the collars with `scan_mode` at 0.
- No transition-fault (at-speed) patterns were made. The stuck-at patterns capture
  at the 10 ns shift period.
- The pattern generator's weaknesses. Its solver classes (redundant, SRAM control)
  were cross-checked outside the project's checks only once, on an earlier run: an
  independent two-valued solver confirmed 1,000 sampled redundant faults, and 300
  sampled SRAM-control faults with the SRAM data free. No make target repeats it.
  The solver's give-up path has never been taken in a full run, so it is untested.
  The input order of two-output cells is not checked by a test of its own.
  Compaction is modest (1,600 patterns in run test-5, 1,552 in release 1.4). The
  self-test's expected class counts on the small case were taken from the
  generator's output, not derived apart. The planted-fault rules sit in the
  simulator's make include. The test-mode timing finds 93 drivers without
  parasitics, none with a load.
- The chain test and the reset patterns are judged by a three-valued simulation,
  and the loop faults that it cannot settle are credited only by the argument over
  every power-up state, checked on samples from random power-up states, not proved
  for all of them.

- Both ECO revisions are timed with the base's 29.4 ps of setup uncertainty, which
  the specification's limits hold for `clk` in every revision, where 3% of the
  period would be 28.2 ps at 940 ps and 27.3 ps at 909 ps. It is the stricter
  figure, and it is met.
- The base holds setup at 980 ps with +35.3 ps in sign-off, against +46.2 ps in
  release 1.2, so both ECO revisions have little in hand: +5.8 ps at 940 ps and +6.0 ps
  at 909 ps, where the rounds close every end to about 0 ps in the flow's extracted
  timing (the 940 ps round at -0.1 ps and the grade's round 3 at +0.1 ps in the flow,
  run signoff-18). The group chains pull each
  gate's flops together in the second placement, which read -181 ps at placement with
  ideal clocks; the tree stage's repair recovered it. Stitching after that placement
  was tried and kept less setup (run hold-3).
- The group chains are longer: 45.9 mm from flop to flop against 31.8 mm, and the
  shift mode keeps +1,232 ps of setup at 10 ns (run signoff-18).
- 483 hold buffers remain on the pass-through's first stage, which follow from the
  limits' minimum input delay of 0%. The worst FF hold is +10.9 ps in the base and the
  940 ps revision and +10.8 ps in the grade (run signoff-18).
- The SRAMs land 6.1 ps short of to 3.9 ps beyond their planned offsets, all ahead of
  their registers (28.9 to 56.8 ps). The tree stage aims each from the lower of its
  registers' mean and the mean of all registers, and reaches it by choosing among tree
  nets up to five levels above the leaves.
- The final stage stops on FF hold below 5 ps in the flow's own timing, which reads
  FF hold about 2 ps above sign-off; the sign-off target of +7.3 ps is checked after
  sign-off by `make hold-buffers`.
- The grade's new start was taken in the flow only (run grade-2); release 1.2's also
  had sign-off's timing of the unedited base at 909 ps (run grade-1).
- The 940 ps revision's round script does not lock the clock network, as the grade's
  does. Its round changed none of the 689 clock-network cells (`make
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
are what the model gives, runs the workload and the loop case on a 4-lane build, runs
the sign-off's lock, design, bench, coverage and mutant checks, takes the flow through placement,
holds the placed design to the floorplan and scan targets, proves the placed netlist
equal to the RTL and runs the early sign-off on the placed layout. Its stuck-at short
form (`make test-ci`) runs the self-tests of the pattern generator, its solver and the
STIL reader, each with the bad inputs that must fail, makes a short pattern set on
the placed netlist (the chain test and random patterns, no solver), simulates it from
its STIL file and fails a planted lane fault and a planted collar fault at the
patterns that the generator names.

| Target | What it does |
|---|---|
| `make bench` | every testbench run in Verilator (`RUN=name` for one) |
| `make bench-lanes4` | the workload and the loop case on a 4-lane build, against the model |
| `make cases` | regenerates `tests/cases` from the reference model |
| `make final` | synthesis to the routed, filled base and its GDS in `build/flow`, with the workload's port activity (`build/flow/activity`) that the placement, tree and route stages price power on |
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
| `make release-1.4-base`, `make release-1.4-equivalence`, `make rtl-release-equivalence` | release 1.4's base rebuilt from commit 36fcfe6, the collared base proven equal to it with the shadow registers cut, and both releases' RTL against each other's netlists, scan controls at 0; they hold for release 1.6's RTL and run on a checkout of commit 662830a, outside `make signoff` |
| `make release-1.2-base`, `make release-1.2-equivalence`, `make release-1.2-start` | release 1.2's base rebuilt from its commit, release 1.4's base proven equivalent to it, and the start record on it |
| `make collar-sim`, `make collar-sim-broken` | the collar simulation of the stitched netlist (read data from the macros with `scan_mode` at 0, from the shadows and every macro pin captured with `scan_mode` at 1), and its broken collar, which must fail |
| `make placement-read` | the placed base's SRAM read paths at 980 and 909 ps, its power on the workload's activity and the macro channels' usage, against release 1.3's, with the congestion pictures in `doc/images` |
| `make atpg-credits`, `make atpg-credits-broken` | a sample of the base's loop credits run from random power-up states, and a planted wrong credit, which must fail |
| `make views` | the hand-off views of the three revisions in `build/views/base`, `eco` and `grade` |
| `make release-equivalence` | this release's final netlist against release 1.0's, registers paired (`RELEASE_10_DIR` names a rebuild of release 1.0) |
| `make power-classes` | two layouts' standard-cell power by instance class from their sign-off runs (`POWER_CLASS_REFERENCE` names the other), held to each run's total |
| `make power-breakdown`, `make load-count` | power by part and unit from a sign-off run's per-instance table, and the count of the gated banks' loads (`POWER_INPUTS` names the run) |
| `make atpg` | the base's stuck-at patterns, class table and figures in `build/dft/gen/base` (about 15 minutes on 8 threads) |
| `make test-checks` | the patterns made, simulated on the three revisions' routed netlists, the planted faults, the flipped file, the test-mode timing and the self-tests, each refusal included |
| `make test-ci` | the short form of the stuck-at checks, in `make ci` |
| `make patterns`, `make patterns-planted` | the base's STIL file simulated on the three routed netlists, and the planted faults |
| `make test-timing` | `scan_en` at the SE and TE pins and `rst_n` through the bypass, from the STIL's times, at SS and FF on the three layouts (after a sign-off run) |
| `make atpg-selftest`, `make sat-selftest` | the generator on a small block with known classes, and its solver on small cases |
| `make databases-check` | the stage stamps and final DEFs of the three databases against release 1.3's (release 1.4's check; the collared release has new databases) |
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
| `tb/` | top-level testbench, the collar bench with `scan_mode` at 1 (an extra sign-off bench), scan shift, collar and four-state benches of the netlist, simulation models of the macros and kit cells |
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
