asrc_slice design review
========================

Before design work the plan was read against the requirements alone, with
concrete cases worked through it: normal operation, limits and mode changes,
and the budgets. Rows R1 to R10 come from that review. The revised plan was
then reviewed the same way, which gave rows S1 to S3. Every fix below is part
of the specification, and the last column names the testbench run or flow
step that must show it.

.. list-table::
   :header-rows: 1
   :widths: 5 8 33 32 22

   * - Row
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - With a strobe every 512 cycles, the first accumulate came 10 to 40
       cycles after the strobe, so each instant overran into the next strobe
       and instants ran every 1,024 cycles (1.0 MS/s).
     - A one-deep pending strobe. The phases for the next instant are
       computed during the current one, group 0 issues in the cycle after
       group 15, and only a strobe that meets a pending one is an overrun.
     - workload (prints ``FIGURE instant_cycles 512`` with no overrun),
       overrun (strobes every 400 cycles, exact count)
   * - R2
     - high
     - A single in-order input FIFO let a burst of beats for groups 0 to 15
       retire one per 32 cycles. A beat for group 0 waited about 480 cycles,
       and a group whose newest sample was still queued read a stale one.
     - One sample queue per bank, so a free bank window takes up to 16
       writes. The read position is held 18 samples behind the newest, so
       the window ends two samples early.
     - burst (16 beats in reverse group order before a strobe, bit-exact),
       workload (input 0.4% faster than the instants, no beat lost)
   * - R3
     - high
     - With ``out_ready`` low and the output FIFO nearly full, a group
       already in the lanes took the last entry and the next result or a
       status response was lost.
     - A credit for every started group's result, and a separate status
       response register.
     - stall (``out_ready`` low over 10 groups from several phases of a
       group, with a status read meanwhile)
   * - R4
     - high
     - Skipped strobes or a stopped group let the window drift into the write
       position or the previous lap of the ring, and a wrapped 16-bit
       timestamp looked fresh.
     - Skipped strobes still advance the phase. A group without a sample for
       8 updates unlocks, is muted, and re-centres on its next sample.
     - starve (one group stopped for 20 instants), overrun (long run with
       overruns keeps the window)
   * - R5
     - medium
     - After ``rst_n`` fell, ``in_ready`` stayed high for two to three edges,
       and unreset phases and SRAM contents made outputs depend on the start
       state.
     - Reset latencies and the fate of beats around them are specified.
       Phases and loop state are reset, and taps not written since the
       group was enabled read as zero.
     - reset (mid-traffic, with an access in the first cycle after release),
       the four-state simulation and the netlist runs
   * - R6
     - medium
     - In shift mode with ``scan_en`` held at 1, the timer saw no edge
       through the clock gates, so hold behind the gates was left unrepaired.
     - The flow's constraints leave ``scan_en`` and ``scan_mode`` free. The
       sign-off modes hold them.
     - sign-off hold in shift mode at FF, scan shift simulation through all
       eight chains
   * - R7
     - medium
     - The Horner pipeline needed 63 to 78% of the space south of the
       kernels, and kernel B touched the first lane tile, so the broadcast
       crossed macros.
     - A 20 um standard-cell gap between the kernels and the lane field.
     - density map and layout picture of the first placement
   * - R8
     - medium
     - At ``LANES`` = 4 a lane with two macros held only half the history
       that two channels need.
     - A lane has 8 / ``LANES`` channel slices with an even and odd bank each,
       16 history macros at either value.
     - workload at ``LANES`` = 4 against the model, bit-exact with 1,024
       cycles per instant (run bench-3, ``make bench-lanes4``); that run
       also found the tracker's time scaling fixed at 512-cycle instants,
       which is open for the 4-lane option
   * - R9
     - minor
     - An SLVT cap of 20% at the base only made the 940 ps revision harder,
       since the ECO touches at most 4% of cells.
     - Cap at 30% of cells at the base.
     - SLVT share from the project's script at every layout
   * - R10
     - note
     - The kit's behavioural SRAM models OR new data into the word, which
       would corrupt read-modify-writes and kernel reloads in simulation.
     - The project's simulation models write plainly.
     - reload, collision (repeated history writes to one word)
   * - S1
     - high
     - Phases advanced at the strobe, while the running instant and the
       pending one still needed the old values. A stall or an overrun gave
       an instant the phase meant for the next one.
     - Phases are tied to instants. A group's update runs at its issue, after
       the instant has taken its phase, and skips count against the pending
       instant, which has its own phase.
     - phase_stall, overrun
   * - S2
     - high
     - A coefficient load between a ``KERNEL_SELECT`` write and the next group
       0 issue went into the kernel about to become active, so an instant ran
       on a half-loaded kernel.
     - The shadow follows the active select, a pending bit shows a requested
       change, loads are dropped and counted while it is set, and a select
       written while idle applies at once.
     - reload, registers
   * - S3
     - high
     - A two-cycle history write could meet the first read of a group that
       starts without notice, so the read saw a half-written word or the
       write merged stale data.
     - History reads come a fixed number of cycles after the tap issue, and
       the write unit starts a read-modify-write only if neither of its two
       cycles meets a read.
     - collision

One finding was not adopted. A reading of the locked size ceiling of 96,000
cells as a doubled size estimate is not a fault, because that figure is the
sign-off size check's ceiling, set at twice the estimate since synthesis
settings alone move the count by half, and the planned 48,000 cells remain
the figure the count is reported against and that decides the lane count.

The closure change, in which the base is closed at its own 980 ps and the
940 ps revision is reached by ECO rounds on the frozen base, was read against
the budgets and the run records. It gave rows E1 to E5.

.. list-table::
   :header-rows: 1
   :widths: 5 8 33 32 22

   * - Row
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - E1
     - high
     - A base margin taken from the gap between the flow and sign-off comes
       out at zero or less. Sign-off read about 7 ps more setup slack than the
       flow on the same layouts, and the repair overshot its own margin by 16
       to 17 ps.
     - The margin (5 ps) covers the flow's drift from the tree stage to
       extraction alone. The base is recorded at 940 ps in the flow's and in
       sign-off's timing as the ECO's start.
     - run final-4 (base at 980 ps, and its start at 940 ps)
   * - E2
     - high
     - A carry chain that is already SLVT at its largest drive gains nothing
       from swaps or sizing, and the frozen logic rules out rebuilding it, so
       such a path closed near 0 ps at 980 ps cannot reach 940 ps. The SLVT
       share does not show this.
     - The base repair sizes and buffers before it swaps thresholds. The
       ECO's start record splits the cells of the failing paths into those
       that can still be sped up and those that cannot, and ends of the
       second kind are fixed in the base.
     - run final-4 (start record and its cell split)
   * - E3
     - medium
     - Hold takes a share of the 4%. A faster main flavour needed about six
       hold buffers for every hundred cells made faster (run vt-1), and hold
       padding in an earlier ECO round took 113 cells for 153 narrow ends.
     - Part of the 4% is kept for hold, which is repaired in the same round
       and only where an end misses its margin.
     - touched counts of each ECO round (run eco-4; a trial round for 10 ps of
       hold took 680 cells, run eco-5)
   * - E4
     - medium
     - The ECO script read the base's final database in every round, so a
       second round dropped the first one's edits, its count was a total, and
       the sign-off configuration named only the first round's files.
     - Each round reads the previous round's database and reports its own
       and the running count, each cell once. The configuration names the
       last round.
     - ECO round records and the sign-off of the last round (run eco-4)
   * - E5
     - medium
     - Frozen placement without exceptions fails a round in which
       legalization shifts a resized cell, and dropping placement would leave
       the macros and the power grid unchecked.
     - Placement stays frozen with the touched start cells as named
       exceptions, and the power-only layers V7 to M9 are frozen too.
     - sign-off's frozen check of the last round (run eco-4)

The power change of release 1.1, which gates the clocks of the register banks
that hold on most cycles, was read against the whole plan and the requirements,
with the workload, reset, shift and the 940 ps budgets worked through it. It
gave rows P1 to P3.

.. list-table::
   :header-rows: 1
   :widths: 5 8 33 32 22

   * - Row
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - P1
     - high
     - The 10% aim could not be reached under the first rules. With no enable
       allowed to start at a port and every register that reaches a port left
       free-running, the packer (all of its entries reach ``out_*`` through
       the read select), the sequencer's counters and the framer's queues
       (loaded from the input pins) drop out. About 2.4 of the 5.2 mW that
       the five banks hold would remain, which is 29.2 mW or 7.5% less.
     - An enable may start at a port where the flow shows that it meets the
       gate's setup at 940 ps, and a gated register at a port keeps its port
       budget and the skew check at port registers. The gateable flops and
       the tree buffers behind them were counted bank by bank before any gate
       was added, and the aim (at most 28.3 mW, or the estimate where the
       count shows less) stands in the specification.
     - count and estimate (run power-1); sign-off's power on the workload
       before and after (runs signoff-11 and release-1.1)
   * - P2
     - medium
     - The flow's mode leaves ``scan_en`` and ``scan_mode`` free, so each new
       gate brings two paths from ports that sign-off never times that way:
       ``scan_en`` at the test enable and ``rst_n`` through the shift bypass
       into the reset term, both at the functional period. Repair would spend
       cells and SLVT on the scan enable and reset trees for them.
     - In the flow's mode, setup from ``scan_en`` to the gates' and flops'
       test enables is taken out of repair with a written reason, as it
       already was for ``rst_n`` and ``scan_mode``. Hold stays, so the scan
       paths keep their hold repair.
     - flow timing at placement and after the tree (run hold-1); sign-off of
       both modes (run signoff-11)
   * - P3
     - minor
     - The first aim of 28.4 mW is 9.8% below 31.5 mW, not 10%.
     - The aim is at most 28.3 mW.
     - as P1

The plan of release 1.2, a 1.1 GHz speed grade at 909 ps made by timing ECO
rounds on the frozen release 1.1 base, was read against the requirements and
the sign-off's rules for frozen layouts and timing targets. It gave rows S1
to S5.

.. list-table::
   :header-rows: 1
   :widths: 5 8 33 32 22

   * - Row
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S1
     - high
     - A swap estimate made against the whole limit of 2,216 cells leaves no
       room for hold. A threshold swap also speeds the short paths through
       the same cell, and a swapped flop speeds its scan link to the next
       flop, the shortest paths in the block. If the swaps push a few dozen
       ends under FF hold at two hold cells each, a round estimated just
       under the limit ends over it, on a base that already carries 4,984
       hold buffers.
     - Before the first round the ends whose FF hold slack (functional and
       shift paths, both timed in the flow's mode) is smaller than the
       planned swaps' speed-up are counted, and that many cells, with room
       for sizing, are kept out of the swap estimate. Hold buffers count in
       the running total, and a round that would pass the limit stops before
       it writes its database.
     - the grade's start record (run grade-1) and the round's touched report
       (run eco-7)
   * - S2
     - high
     - Sign-off's exceptions to the frozen table are one list of cell names
       for every item. A resized cell next to a leaf clock buffer can shift
       the buffer in legalization, the cell table then lists the buffer as
       moved, it is named as an exception, and it escapes the clock tree
       item as well.
     - Every clock-network cell (tree buffers, clock gates and SRAM clock
       feeds, found from the clock port) is locked and marked do-not-touch in
       each round. A round whose cell table shows one changed stops, and the
       exception generator refuses a list that holds one.
     - ``make grade-frozen-broken`` (a clock buffer moved by one site is
       refused) and ``make grade-round-broken`` (a round whose edit swaps a
       clock buffer stops); the grade's frozen check in sign-off (run
       signoff-12)
   * - S3
     - medium
     - The frozen layers V7 to M9 leave out the grid's M1 and M2 rails, the
       M5 and M6 straps and the macros' joins on M5. Those layers also carry
       signal wires (the pass-through runs on M6), so they cannot be frozen
       whole, and a round that changed a strap would pass.
     - An own check compares every supply wire, via and via definition of
       the base with each round of both ECO revisions, layer by layer.
     - ``make supply-check`` in ``make signoff`` and ``make
       supply-check-broken`` (a moved M2 rail and a deleted M5 to M6 via
       fail it)
   * - S4
     - medium
     - The limits' entry for ``clk`` binds first, and its 980 ps is only an
       upper bound, so a grade timed at 940 ps by mistake would pass every
       timing item.
     - The grade's design description sets 909 ps, its bench runs at 909 ps,
       and its configuration holds ``period_ns`` at 0.909 ns at most with a
       goal. The 940 ps revision gets the same goal at 0.94 ns.
     - the goals of both ECO revisions in sign-off (run signoff-12)
   * - S5
     - minor
     - 45% of 909 ps is 409.05 ps, and a typed 409 ps would fail the port
       budget check.
     - Port delays are set as shares of the period in the constraints.
     - the grade's port budget items in sign-off (run signoff-12)

The plan of release 1.3, which takes the base's hold buffers back to their causes
(scan chains stitched by gate group, SRAM clocks ahead of their registers), was read
against the requirements and against the base's flow from the tree stage to the
final stage. It gave rows H1 to H4.

.. list-table::
   :header-rows: 1
   :widths: 5 8 33 32 22

   * - Row
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - H1
     - medium
     - The clock tuning stage steps each SRAM's feed one threshold at a time
       towards a target after the last hold repair. An SRAM that lands early
       on its aim has its feed swapped to a slower threshold, its clock comes
       later, and an input pin that the repair left unpadded because of the
       early clock loses that margin where no repair follows. Release 1.2's
       FF hold already fell from 15 ps at the repair to +7.3 ps in sign-off.
     - The tuning stage aims each SRAM at its registers' mean less the
       planned offset, the same aim as the tree stage, and the final stage
       times FF hold again on the extracted layout after the tuning swaps and
       stops below 5 ps.
     - The SRAM section of the clock report (planned against measured
       arrival, checked by ``make checks``), the final stage's FF hold
       (run hold-3), and FF hold in sign-off (run signoff-13)
   * - H2
     - medium
     - The rebuilt base is placed and its tree built anew, and its flow holds
       setup only at 980 ps. The gate enables from ``out_ready`` had +23.8 ps
       at 909 ps in release 1.2, so a small shift of the gate's lead passes
       the base and fails the grade, and no round may touch a gate. A path
       into an SRAM with a few ps at 980 ps fails 909 ps once the SRAM's
       clock is early.
     - The base's route and final stages time both port-started enables and
       the SRAM inputs at 909 ps with the grade's constraints on extracted
       parasitics, and stop below 10 ps and 30 ps. The offsets were planned
       from release 1.2's paths and confirmed on the new base's layout.
     - ``grade_floors.rpt`` of the route and final stages, the grade's start
       record (runs hold-3 and grade-2)
   * - H3
     - minor
     - The targets by kind do not add up without the SRAM offset: 500 on scan
       links, 991 at SRAM pins, 661 on the pass-through and 442 elsewhere come
       to 2,594, above the total of 2,430.
     - The total binds, and the scan-link bound falls where the SRAM pins
       keep more than half of their buffers.
     - ``make hold-buffers`` in ``make signoff``, and ``make
       hold-buffers-broken``
   * - H4
     - minor
     - A scan link reversed on the tree stage's arrivals can come out the
       other way after extraction, since branches shift by 7 to 17 ps by kind
       between the two, and is padded again.
     - A link is reversed only where the two groups' arrivals differ by more
       than about 10 ps on the tuned, extracted layout. No link needed it: the
       crossings carry 8 hold buffers in all on the new base, so none was
       reversed.
     - The crossing count of ``make check-floorplan`` and the scan-link
       buffers of ``make hold-buffers`` (run hold-3)

The plan of release 1.4, which adds the block's stuck-at test (patterns, coverage,
protocol and chains for the tester), was read against the requirements, the scan
structure of the released layouts and the fault accounting. It gave rows T1 to T4.

.. list-table::
   :header-rows: 1
   :widths: 5 8 33 32 22

   * - Row
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - T1
     - high
     - Inputs could change right at the edge. ``scan_en`` raised at the
       capture edge reaches a flop's SE pin through a tree that no mode times
       (sign-off holds it constant and the flow spends no repair on it) before
       the flop's clock, which arrives 221 to 276 ps after the pin, so the flop
       takes SI in capture. Dropped after the last shift edge, it reaches a gate
       whose latch is still open with its enable at 0, and the group loses its
       last shift pulse. ``rst_n`` through the bypass has the same race, and the
       functional mode cuts that path, so it is timed nowhere.
     - Every input changes 3 ns after the rising edge, inside the shift mode's
       40%. The test-mode timing times the SE and TE pins, and ``rst_n``
       through the bypass into every reset term and gate enable, at SS and FF
       with ``scan_mode`` at 1 and ``scan_en`` free, from the STIL's times, on
       each revision's layout, and a negative slack fails. With the inputs at
       the edge it fails on hold at the SE pins (-126.4 ps at SS).
     - ``make test-timing`` and ``make test-timing-broken`` (runs test-4 and
       signoff-14)
   * - T2
     - high
     - The chain-test class stood apart from the detected ones. SE stuck-at-0
       on the 10,036 flops has no effect in capture, so it would be classed tied
       as well as found by the chain test, counted above the line and taken out
       below it (in an example of 370,000 faults, 98.6% read where 95.9% is
       true). Kept out of the detected ones, the 20,072 SI faults cap the
       coverage near 96%.
     - Every fault gets exactly one class, in a stated order. The chain-test
       class counts as detected, and the class counts add up to the total.
     - The class table of the test record (runs test-1 to test-4 and signoff-14)
   * - T3
     - medium
     - The 768 SRAM read-data pins feed flops whose D is unknown in every
       capture. D stuck-at on those flops and their SE stuck-at-1, about 2,300
       faults, give no known difference and fit no class, so they would fall in
       "not resolved", which alone breaks the 0.1% aim.
     - A class for faults that only an SRAM's read data can control, counted
       against the test coverage and listed by unit. "Not resolved" keeps only
       solver aborts and faults without a cause.
     - The class table of the test record (runs test-1 to test-4 and signoff-14)
   * - T4
     - medium
     - A trace that every link carries both values would credit TE stuck-at-0
       on a gate, which is masked while ``rst_n`` is low in shift (the reset
       opens every gate), and SE stuck-at-1, which the chain test never finds.
     - The trace credits only faults on the links themselves. The scan-enable
       network, the gates' test enables and the clock network count only from
       fault simulation. ``rst_n`` is high during load and unload.
     - The chain test's fault simulation in the test record (runs test-1 to test-4 and
       signoff-14)

The plan of release 1.5, which adds a test collar to each SRAM wrapper, rebuilds the
three revisions and credits the chain test's loop faults by an argument over every
power-up state, was read across functional mode, the test-mode transitions and the
budgets (cells, chains, area, coverage, crossings, hold buffers, the touch limit and
the read paths at 909 ps). It gave rows C1 to C5.

.. list-table::
   :header-rows: 1
   :widths: 5 8 33 32 22

   * - Row
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - C1
     - high
     - A stuck-at-0 on a scan-enable buffer that drives the SE pins of two
       neighbours on one chain, ``acc[0]`` and ``acc[1]``, breaks both. An
       argument made for ``acc[1]`` computes its D from good values, but its D
       reads ``acc[0]``, which runs as an accumulator bit too; with the real
       ``acc[0]`` at 1 the real D equals the good shift value, so the credited
       cycle shows no difference.
     - The argument is made only for the broken flop nearest scan-out on its
       chain, and only where its D cone reads no cell that another broken flop's
       output reaches; the rest stay not resolved. Each credit is written down
       with its flop, cycle and bit, and checked by two-valued simulation from
       random power-up states.
     - The generator's credit check in every run, ``make atpg-credits`` and
       ``make atpg-credits-broken`` (a planted wrong credit must fail), and the
       not-resolved count of the test record (runs test-5 onwards, signoff-15)
   * - C2
     - medium
     - The kit's 2:1 mux is an AND-OR cell. With ``scan_mode`` at 1 the macro
       leg and the inverted ``scan_mode`` leg are held or blocked, so they would
       be classed tied or blocked and leave the denominator, though in
       functional mode each one corrupts every read of its bit.
     - A fault that a test-mode control holds or blocks but that changes the
       function with ``scan_mode`` at 0 stays in the denominator, classed as left
       to the memory test, which must read through the collars with
       ``scan_mode`` at 0.
     - The class table of the test record (runs test-5 onwards, signoff-15)
   * - C3
     - medium
     - No base of this design reached zero global-route overflow (release 1.3
       kept one edge after repair), and each lane channel gains about 200
       collar nets, so a gate of no overflow in the macro channels could not be
       met even by release 1.3's layout.
     - The gate is an overflow after repair no higher than release 1.3's, each
       macro channel's usage against its track supply, and no router violation
       after detailed routing.
     - Runs route-1 (one edge after repair, as release 1.3) and place-4 (channel
       usage, congestion pictures of both releases); the routing items of
       run signoff-15
   * - C4
     - medium
     - A collar bench among the sign-off's benches cannot check the shadow
       registers: a bench may not look inside the design and must also pass on
       the synthesized netlist, which has no chains, and the locked bench holds
       ``scan_mode`` at 0, so the collars' mutants would survive.
     - The collar is checked by the project's own simulation of the stitched
       netlist (load the shadows, capture, unload); a surviving collar mutant
       gets a top-level extra bench with ``scan_mode`` at 1 where one can catch
       it.
     - ``make collar-sim`` and ``collar-sim-broken`` in ``make checks`` of the
       sign-off run; the extra bench ``asrc_slice_collar_tb``, which catches the
       two collar mutants that the locked bench leaves (run signoff-15)
   * - C5
     - minor
     - The plan counted only the gates' clock pins as the collars' functional
       cost. The muxes sit in every read path, and the history shadows' D pins
       and fold gates hang on the merged write word: an estimated 0.1 to 0.3 mW
       against 0.37 mW of headroom under 25.0 mW.
     - Power is estimated from the workload's activity at placement and held
       to 25.0 mW; the read paths and each bank's own read-to-write path are
       read at 980 and 909 ps against release 1.3's.
     - Run place-4 (read paths, placement power) and the base's sign-off power in
       run signoff-15, which misses the aim (25.53 mW in the base's trial
       sign-off), an open item

The plan of release 1.6, which closes the collared base again (stitch, collar clock
targets, hold buffers and power at their causes, the collar bench in every
configuration), was read against release 1.5's records and its own arithmetic. It gave
rows B1 to B4.

.. list-table::
   :header-rows: 1
   :widths: 5 8 33 32 22

   * - Row
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - B1
     - high
     - Giving the collar gates their macros' early clock (35 ps history, 60 ps
       kernel) would cost every capture path from a shadow through its mux the
       whole offset, since a shadow launches only its own clock-to-output where
       the macro launches its read data 218 ps after its clock: about 21 and
       36 ps at FF against release 1.5's +26.2 ps. The hold buffers would move
       from the shadows' D side to their Q side, and each collar group's outgoing
       scan link would lose the same.
     - The collar gates are aimed at the mean arrival of the registers that
       launch their shadows' data, within the 30 ps skew, and take no early
       offset. The final stage stops when the FF hold through the collars (read
       through the mux, outgoing scan links, write data) falls below 15 ps, and
       the test-mode timing check holds both collar groups to 15 ps at FF.
     - The start record (run start-16: three hold buffers at shadow D pins in
       release 1.5); ``collar_hold.rpt`` of the final stage (run route-2); the
       test-mode timing's collar groups on each revision (run signoff-16)
   * - B2
     - medium
     - A rule on a chain's last flop alone can be met by reversing chain 5, which
       then starts on the lane collar group: ``scan_in[5]`` loads only a flop that
       the functional mode does not clock, the functional Liberty has no setup or
       hold arc on it, and the views check fails again.
     - No chain starts or ends on a collar's shadow flop, and none starts on the
       reset synchronizer's first stage. The scan check reads both ends of every
       chain, and its broken placed copy starts chain 5 on a flop that takes a
       shadow flop's clock.
     - ``make check-floorplan`` and ``check-floorplan-broken`` (item "scan chain
       ends"); ``make views`` and ``check-views-broken`` on each revision (run
       signoff-16)
   * - B3
     - medium
     - The power arithmetic did not close: 24.63 mW plus 0.1 and 0.2 mW left
       0.07 mW, while the hold-buffer aim allowed 410 more buffers and nothing
       for the collar gates' clock feeds or the repair that bought back the read
       paths. The records split release 1.5's 0.90 mW only in part.
     - The start record splits the 0.90 mW by instance class from sign-off's
       per-instance power, hold buffers that toggle apart from those without
       activity. The specification states the hold-buffer and repair budgets
       under 25.0 mW before the layout: 1,700 hold buffers bind (0.19 mW),
       about 4,570 repair cells are left (3.27 mW).
     - Run start-16 (``make power-classes``); the specification's hold section;
       sign-off's power of the base (run signoff-16)
   * - B4
     - minor
     - Counting release 1.5's attempt 9 as the first of three power attempts
       eased the rule: it stopped at the route stage on the ``out_ready`` enable
       floor and never had a power figure, on a stitch and placement that release
       1.6 replaces.
     - Attempts count only on the release 1.6 base, each with a power figure from
       sign-off; a layout that stops on a floor is a floor failure, recorded
       apart and not counted.
     - The attempts of run route-2; ``signoff/pending`` if the aim is missed

Release 1.7 mends three faults of the RTL, each shown at the ports on release 1.6, and
lays the base out again. They are rows C1 to C3, and C4 is the first framer mend, which
was replaced before its layout was kept.

.. list-table::
   :header-rows: 1
   :widths: 5 8 33 32 22

   * - Row
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - C1
     - high
     - A sample at the framer's head was taken only when its bank queue had room,
       and the group's state stepped only then. With every odd group emptied and
       eight odd-group samples at the eight cycles before a strobe, while group 15
       read the odd bank, group 15's sample missed the snapshot: ``LOCK_STATE``
       read 0x2AAA against 0xAAAA. In steady operation a group lost its newest
       sample from a snapshot and its beats left the loop by up to 250 LSB.
     - A sample is handled in its first cycle in the framer, at the head or in the
       skid entry behind a sample held for queue room, and keeps its slot until
       its push. Only a wait behind a status read remains.
     - Case ``snapshot`` (bench and extra sign-off bench), run bench-4
   * - C2
     - high
     - The 32 products of a full-scale input (-32768 against a coefficient of
       -2^19) sum to 2^39, which wraps the 40-bit accumulator to -2^39 and gave
       -32768 where +32767 is due.
     - The one wrapped value, -2^39, which no true sum reaches, saturates to
       +32767 in the result stage, outside the accumulator loop. The model
       rounds the exact sum.
     - Case ``fullscale`` (bench and extra sign-off bench), run bench-4
   * - C3
     - medium
     - At ``LANES`` = 4 the tracker converted elapsed cycles over 512-cycle
       instants, so the write position counted twice the samples since the
       newest one and the loop error stayed near one sample.
     - The conversion takes the instant's length (2^9 or 2^10 cycles) and the
       elapsed clamp two instants, in the RTL, the model and the specification.
     - Case ``loop_lanes4`` and the regenerated ``workload_lanes4`` in ``make
       bench-lanes4``; the model's 4-lane loop self-test
   * - C4
     - medium
     - Closing ``in_ready`` while either queue could be full by the next push
       refuses beats that release 1.6 takes, at most six in a row for a free
       bank, so a case with beats on exact cycles fails on it as on release 1.6,
       and the port's worst-order rate falls to 64 samples an instant.
     - Replaced by C1's fix, which keeps release 1.6's ``in_ready``.
     - Run bench-4 (``snapshot`` on the first mend), run route-3 (its layout,
       attempt A)
