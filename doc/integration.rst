asrc_slice integration notes
============================

The slice is handed over as a hard block in three revisions: the base at 980 ps,
the ECO revision at 940 ps and the 1.1 GHz grade at 909 ps. All three have the same
outline, pins, power grid and clock tree, so the chip's floorplan does not depend on
which one is used. ``make views``
writes the views that integration reads into ``build/views``.

Views
-----

``make views`` writes one folder of views for each revision, with the same file
names in each, so a chip flow changes revision by changing the folder. The base's
views are made from the final stage's database and GDS, and those of the ECO
revision and the grade from their last kept rounds.

.. list-table::
   :header-rows: 1
   :widths: 18 22 40 20

   * - Revision
     - Folder
     - Made from
     - Clock period
   * - base
     - ``build/views/base``
     - the final stage (``asrc_slice.odb`` and ``.gds``)
     - 980 ps
   * - ECO revision
     - ``build/views/eco``
     - the last kept ECO round (``asrc_slice.odb`` and ``.gds``)
     - 940 ps
   * - 1.1 GHz grade
     - ``build/views/grade``
     - the grade's last kept round, round 3
     - 909 ps

Every folder holds the files below.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - View
     - Contents
     - Between the revisions
   * - ``asrc_slice.gds``
     - the routed block, with the kit's cells merged in. The fakeram macros are
       empty cells, as the kit ships no layout of them.
     - differs in the cells that the ECO rounds changed
   * - ``asrc_slice.lef``
     - abstract: 855 signal pins on M4 to M6, VDD and VSS on M8 and M9, every layer
       from M1 to M9 obstructed over the die
     - the same
   * - ``asrc_slice_{ss,tt,ff}.lib``
     - timing models, one corner per file, written without the input drive so
       that the chip's own drivers count once
     - timed at the revision's period
   * - ``asrc_slice.v``, ``asrc_slice_physical.v``
     - final netlist, without and with taps, fill and supply connections
     - differs in the cells that the ECO rounds changed
   * - ``asrc_slice_{ss,tt,ff}.spef``
     - extracted parasitics (one set of RC rules serves every corner in ASAP7)
     - differs on the nets that the ECO rounds changed or routed again
   * - ``asrc_slice_func.sdc``, ``asrc_slice_shift.sdc``
     - the constraints of the functional and scan shift modes as the timer read
       them, input drive included
     - the functional clock and its port budgets follow the revision's period

Each Liberty model is written in a session that has only its corner loaded,
because with several corners loaded the fast model would take the slow corner's
clock-to-output and hide hold misses at the top. The ECO revision's models and
constraints are written with the revision set to ``eco``, so that the functional
clock is 940 ps and every port budget is a share of 940 ps (the input stream's 40%
is 376 ps, against 392 ps in the base). The grade's are written with the revision
set to ``grade`` and its own constraints, the base's with the clock at 909 ps
(363.6 ps for the input stream, 454.5 ps for the output stream and 409.05 ps for
the pass-through). A Liberty model carries no clock period
itself. Its arcs follow the cells and wires on the port paths, so the revisions'
models differ only where a round changed a cell on such a path. The
period and slacks at which each model was timed are written next to it, in
``asrc_slice_{ss,tt,ff}.rpt``. The shift mode runs at the scan clock's 10 ns in
every revision.

The ECO rounds resize cells, swap their threshold flavour and add buffers, within
the specification's limit of 4% of the standard cells. Those cells appear in the ECO
revisions' netlists, GDS and parasitics, and they change their leakage and switching
power, so each revision's power and static drop come from its own sign-off run and
not from the base's. The outline, the pins, the power grid and the clock tree are
the same in every revision, and so is the abstract. The chip's floorplan and its
supply connections on M8 and M9 therefore serve any of them. The 940 ps revision's
round touched 70 of the base's 55,223 cells (0.13%), and the grade's rounds 799 in
all (1.45%: round 1's 70 and round 2's 729); the ECO revision places 55,227 cells and
the grade 55,231 (run signoff-18). Against the base their netlists, GDS and parasitics differ in those
cells and their nets, and their models only where one of them sits on a port path.

The grade continues from the ECO revision's last round. Its setup at 909 ps holds
+6.0 ps at SS and its FF hold +10.8 ps (run signoff-18). Its power and static drop
are its own: the SLVT cells leak more, and every cell switches 3% more often than at
940 ps.

``make views`` checks each folder once it is written, and fails unless:

- every view is present and reads as its format,
- the netlist, the abstract and every Liberty model have the same ports, and every
  pin that the functional mode does not hold constant has an arc to ``clk``,
- each mode's constraints set the clock to the revision's period and hold
  ``scan_mode`` and ``scan_en`` at 0 in the functional mode and at 1 in the shift mode,
- every Liberty model was timed at the revision's period,
- the abstracts of the ECO revision and the grade have the base's outline and every
  pin shape of it.

``make check-views-broken`` runs the check on broken copies of the three folders and
passes only when each breakage is reported.

The Liberty models and every figure that involves the SRAMs rest on the macros'
typical-only views with a 10% derate, so they are estimates.

Pins and floorplan
------------------

The die is 257.256 x 118.800 um. The input stream enters on M4 at the middle of the
west edge and the output stream leaves at the middle of the east edge. The 257
pass-through pins of each side are on M6 in the north and south thirds, and every bit
sits at the same height on the west and east edges, so that the neighbour's bus runs
straight through. Clock, reset, strobe and scan pins are on the north edge above the
lane field.

Clock and timing
----------------

The clock pin feeds one tree with a mean register arrival of 279.7 ps at SS and
166.6 ps at FF (sign-off, run signoff-18), the same in every revision. Port budgets count from that mean arrival, so the chip-level
tree must deliver ``clk`` to the block pin early by the same amount relative to the
sinks that talk to the slice.
The budgets are those of the specification: 40% of the period for the input stream
and the strobe, 50% for the output stream in both directions and 45% for the
pass-through in each direction, with no minimum delay allowed below 0.

The tree feeds 70 clock gates: 61 on the register banks that hold on most cycles
(the specification's clock gating section) and nine on the SRAM test collars, which
pass the clock only in test mode. A gate sits above a small tree of its own, because
a bank's bits are placed next to the logic that reads them, and it leads its
registers by 48 to 136 ps as measured in run cts-3, a figure not measured on later
trees. The gated and free-running registers are balanced to the same arrival, and
the skew between registers is 28.0 ps without derates against the budget's 30 ps
(own clock check, run signoff-18); sign-off's own skew figure is 22.2 ps. The SRAMs are clocked
ahead of the registers that they exchange data with, by a planned 35 ps (history) and
60 ps (kernel), which gives their inputs hold in place of hold buffers; they stand
28.9 to 56.8 ps ahead, and the insertion delay runs from 221.4 to 293.2 ps at the
register and macro clock pins without derates (own checks, run signoff-18). Registers that capture from or launch to the ports are gated too: the
framer's skid entry loads from the input stream, and the packer's FIFO entries drive
the output stream. They keep the same budgets, and sign-off's check of the clock
skew at port registers passes (at most 10.9 ps from the mean, against 49 ps, in run
signoff-18). Two gate enables start at input ports, ``in_valid`` at the framer's
skid gate and ``out_ready`` at the packer's shift, and are timed by sign-off at the
revision's period like any other path. For the chip this changes nothing at the
pins.

Hold at the inputs counts from a minimum input delay of 0 ps. The layout's hold
repair keeps room at the inputs as the specification's Hold section gives: 15 ps at
the pass-through, scan and control inputs, 8 ps at the instant inputs, and 8 ps at the
input stream after the tree stage, which the route stage reads 10 ps later. The
pass-through's first stage, whose registers sit next to their pins, carries 483 hold
buffers for that room and the minimum input delay of 0 (run signoff-18). Sign-off's
worst FF hold over every end is +10.9 ps in the base and the ECO revision and
+10.8 ps in the grade (run signoff-18), and the records give no slack per input. A driver outside the block may therefore let its data change up to about
10 ps before the mean register clock edge, that is with a minimum input delay down
to about -10 ps.

Reset and scan
--------------

``rst_n`` is asynchronous at the pin and is synchronized inside in two stages. The
specification gives the exact entry and exit latencies, during which ``in_ready`` and
``out_valid`` are held low. In scan mode (``scan_mode`` high) the pin drives the
internal reset directly. Eight scan chains run from ``scan_in[i]`` to
``scan_out[i]``, 1,352 or 1,353 flops each. The scan flops have only an inverted
output, so the chains invert.

The block's stuck-at patterns come as a STIL file (IEEE 1450) in each revision's
folder, with the chains (ports, length, inversion and cells in order), the timing,
the load, unload and capture procedures and the patterns. The tester takes the
chains from that file. The patterns are generated on the base and simulated on the
routed netlists of all three revisions, so one file serves every revision. The test
runs with ``scan_mode`` at 1 and a 10 ns period: every input changes 3 ns after the
rising edge of ``clk``, outputs are strobed 8 ns after it, and ``rst_n`` stays high
during load and unload. ``scan_en`` and ``rst_n`` must keep those times at the block's
pins, since the test-mode timing of the SE and TE pins and of the reset bypass was
checked with them. The specification's section Scan gives the procedures.
Pattern 0 is the chain test, and patterns 1 and 2 are captures with ``rst_n`` at 0.
A pattern takes 1,353 shifts and one capture, 13.54 us at 10 ns. The set has 1,540
patterns, 20.87 ms of test time, and reaches 98.80% test coverage with the block's
ports controlled and observed (run signoff-18). The block has no wrapper cells, so a
chip test that cannot control and observe its functional ports reaches less: 95.59%
with them unknown and unobserved.

Each SRAM wrapper has a test collar, which changes nothing at the pins while
``scan_mode`` is 0. With ``scan_mode`` at 1 the
wrapper's read data comes from a shadow register on the chains, and the shadow
register captures the macro's input pins, so the patterns test the logic around the
SRAMs while the macros stay black boxes. The macros themselves, the collars' path
from each macro to its read data and the buffers before the SRAM clock pins are left
to a memory test, which the block does not contain. The chip's memory test must read
the SRAMs through the collars with ``scan_mode`` at 0, since with ``scan_mode`` at 1
no macro's read data reaches a flop. No transition-fault (at-speed) patterns are
made.

Power
-----

The block's static drop on its worst rail at the workload's power is 1.54% in the
base (118.79 mW at TT, 93.91 mW of it in the SRAMs, an estimate from their
typical-only views), 1.59% in the ECO revision (121.96 mW at its faster clock) and
1.64% in the 1.1 GHz grade (124.61 mW), measured with ideal supplies on the block's
M9 pins (run signoff-18). The limit of 3% is shared with the chip's grid above the
block, so the chip has 1.46%, 1.41% and 1.36% of the supply left for its own grid
at the slice's pins, in the same order. A chip grid that is to carry any revision
must therefore hold its own drop to 1.36%. The standard cells take 24.88 mW of the
base's power, 25.95 mW of the ECO revision's and 26.89 mW of the grade's (run
signoff-18), within the specification's aim of at most 25.0 mW in the base.
