release-1.2: the 1.1 GHz grade against the 940 ps revision
===========================================================

Release 1.2 adds a third revision, a speed grade at 909 ps, made by timing ECO rounds
on the frozen release 1.1 base that continue from the 940 ps revision's round 1. Both
revisions' figures come from run signoff-12, one ``make signoff
SIGNOFF_FLAGS=--record`` on a clean checkout of commit 3118767, unless a row names
another run. Power is sign-off's, on the locked workload at TT, and the standard cells'
part is split by ``make power-breakdown`` from that run's per-instance tables. The SRAM
figures rest on the macros' typical-only views and are estimates.

=============================================== ======================== ========================
Figure                                          ECO revision, 940 ps     1.1 GHz grade, 909 ps
=============================================== ======================== ========================
Setup, func, SS / FF                            +12.6 / +212.4 ps        +8.0 / +196.9 ps
Hold, func, SS / FF                             +24.7 / +7.3 ps          +24.8 / +7.3 ps
Setup, shift (10 ns), SS / FF                   +1,250.8 / +1,450.5 ps   +1,251.0 / +1,450.6 ps
Hold, shift, SS / FF                            +24.7 / +7.3 ps          +24.8 / +7.3 ps
Setup uncertainty timed with                    29.4 ps (3%: 28.2 ps)    29.4 ps (3%: 27.3 ps)
Rounds                                          round 1                  round 1, then 2 and 3
Cells touched in each round                     round 1: 0               round 2: 419, round 3: 3
Cells touched from the base, of 2,216 allowed   0                        422 (0.76%)
Threshold swapped, resized, added, moved        0, 0, 0, 0               415, 3, 4, 0
Standard cells                                  55,409                   55,413
LVT / RVT / SLVT share                          13.3 / 81.7 / 5.0%       12.7 / 81.6 / 5.7%
Hold buffers                                    4,984                    4,988
Power at TT, workload                           122.01 mW                124.63 mW
of it standard cells                            26.07 mW                 26.98 mW
flops, clock tree, hold buffers                 10.30, 4.02, 0.39 mW     10.65, 4.15, 0.41 mW
Leakage at TT                                   2.368 mW                 2.371 mW
Static IR drop, VDD / VSS (limit 3%)            1.58 / 1.45%             1.63 / 1.49%
``in_valid`` to the skid gate's enable          +84.4 ps                 +80.0 ps
``out_ready`` to the packer's entry gates       +42.5 ps                 +25.7 ps
Pass-through, worst segment (pins to stage 1)   +96.4 ps                 +78.1 ps
Pass-through, stage 1 to 2, stage 2 to pins     +271.1, +159.0 ps        +240.0, +143.2 ps
Equivalence with the base, registers paired     round 1, 3 s             rounds 2 and 3, 2 s and 3 s
Frozen check against the base                   11 of 11, 0 changes      11 of 11, 0 changes
Supply wiring against the base                  67,983 shapes the same   67,983 shapes the same
Views check                                     42 of 42                 42 of 42
=============================================== ======================== ========================

The port-started enable and pass-through rows are sign-off's setup slack at SS. The
940 ps figures of those rows come from run signoff-11's tables, since the revision's
layout and constraints are the same in both runs.

The grade costs 0.9 mW of standard-cell power against the 940 ps revision, 3.5%: it
switches 3.4% more often, and its leakage at TT rises by 3 uW. The SRAM
estimate rises with the clock as well, from 95.95 to 97.65 mW, so the static drop
rises by 0.05 points on VDD and stays under 1.7%.

The grade's slack comes from threshold swaps on 415 cells in the lanes' carry chains,
the Horner stages and the tracker's adders (run eco-7), and from three hold cells on
the ``in_valid`` path to the skid register taken down to HB1 (run eco-8), which moved
that end from +2.4 to +110.0 ps. Its worst FF hold is the base's, +7.3 ps on kernel
SRAM A's write data; no round changed that path. ``out_ready`` to the packer's entry
gates loses 16.8 ps against 940 ps, and the pass-through's first segment 18.3 ps. A
path from a port keeps only the share of the period that its input delay leaves, so
it loses that share of the 31 ps cut: 15.5 ps at 50% and 17.1 ps at 45%. No round
touched either path. ``in_valid`` to the skid gate loses only 4.4 ps, against 18.6 ps
at its 40%, because round 3 took the port's input hold cell down to HB1.

Not covered: the grade's rounds moved no start cell, so sign-off's frozen exceptions
for moved cells still have not been read on this base, and the views of the grade were
checked in the same clone as the run, after it, not inside ``make signoff``.

Release notes
-------------

The README's section on the release and its status, as they stood at release 1.2:

Release 1.2 is commit f677780, which adds the records of run signoff-12 to commit
3118767. It adds the 1.1 GHz grade, a third revision at 909 ps made by two scripted
ECO rounds on the frozen release 1.1 base that continue from the 940 ps revision's
round 1: threshold swaps on the cells that most failing paths share, and hold cells
resized on a port path, 422 of the 2,216 cells that the specification's 4% allows. Its
figures come from one ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of
commit 3118767 (run signoff-12, ``runs/signoff-12.rst``), which rebuilt the three
revisions from the sources, ran the whole sign-off of each and the own checks, and
renewed the recorded figures. The base and the 940 ps revision came out with release
1.1's content stamps and final DEFs. The release commit adds to 3118767 only records,
documents and the checks of the round script on faulty inputs. Release 1.1 (commit
29cd5eb) and 1.0 (96b2536) are described in their records, ``runs/release-1.1.rst`` and
run signoff-8. Paths through the SRAMs and the SRAM power rest on the macros' typical-
only views, so those figures are estimates.

Closed: the three revisions give SIGNOFF PASS in signoff-12, and every own check
passes. The grade's start was recorded before any edit (run grade-1): 124 failing ends
and -29.1 ps in the flow's extracted timing, 71 ends and -18.4 ps in sign-off's, all
logic in the lanes' carry chains, the Horner stages and the tracker's adders, with no
end that a swap could not reach and no FF hold end that the planned swaps would push
under the margin. Round 2 swapped 415 cells (396 to SLVT), first the ones that most
failing paths share, and the repair padded four scan links whose launch flops it left
SLVT (run eco-7). Round 3 resized three hold cells on the ``in_valid`` path to the skid register,
the worst sign-off end after round 2, from +2.4 to +110.0 ps (run eco-8). The grade
touched 422 of the base's 55,409 cells and moved none. Every clock-network cell is
locked and marked do-not-touch in each round, a round that changes one stops, and so
does a round past the 4% limit, before it writes its database (``make
grade-round-broken``); the exception generator refuses a clock-network cell (``make
grade-frozen-broken``). Each round is proven
equivalent to the base's netlist with registers paired, and its supply wiring
compared with the base's on every layer (``make supply-check``, which fails on a moved
rail and a deleted via in ``make supply-check-broken``). ``make views`` writes and checks
the hand-off views of the three revisions (41 of 41, 42 of 42 and 42 of 42 items of
the views check).

RTL freeze was declared at commit 6fe0425. The clock gates of release 1.1 are an RTL
change after the freeze, with the power record (run power-1) as its reason; function,
ports, outline, macro placement and power grid are as released. The outline is die
257.256 x 118.800 um (30,562 um2), core 252.936 x 114.480 um (28,956 um2).

Open items and known weaknesses, the first also listed in ``signoff/pending``:

- Both ECO revisions are timed with the base's 29.4 ps of setup uncertainty, which
  the specification's limits hold for ``clk`` in every revision, where 3% of the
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
- The four-state reset check of a routed netlist judges ``scan_out`` at the RTL's
  constant in functional mode: there each pin follows the last flop of a chain, a
  register without reset, and is unknown until data reaches it.
- The gates lead their registers by 48 to 136 ps, not by tens of ps as the plan has
  it, because a bank's bits spread over up to 100 um and each gate drives a small
  tree of its own (run cts-3).
- The equivalence of release 1.1 with release 1.0 holds only with the clock gates
  read as enables; as plain cells the proof ends undecided.
- The maximum delay from ``rst_n`` is tighter than its written reason reads, and the
  flow's own mode keeps that path out of its view; only sign-off times it.
- At ``LANES`` = 4 the workload is bit-exact against the model with 1,024 cycles per
  instant (run bench-3, in ``make ci``), but the tracker scales the write position for
  512-cycle instants, so the 4-lane option's loop error grows to about one sample.
- RVT is the main threshold flavour (82% of cells), where the plan names LVT (run
  vt-1).
- Mutant 101 of the sign-off's default draw survives (run bench-2); a formal proof
  that no output reads it did not finish. One control mutant is caught only by the
  extra run ``long``.
- The sign-off's RTL check settles 582 of 31,483 compare points (lane partial products)
  on random cycles; the own equivalence check proves the whole netlist, with ``scan_en``
  at 0 and the scan outputs left out.

The design is flat, one level, so flat timing across a hierarchy does not apply.
