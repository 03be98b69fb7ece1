asrc_slice specification
========================

Design
------

The slice resamples 16 converter groups of eight channels, each group on its
own sample clock, onto the recorder's common output instants. An instant is
announced by a one-cycle strobe on ``instant_strobe`` with its time on
``instant_time``. For every instant the slice computes all 128 output channels
as 32-tap interpolations and sends one 128-bit output beat per enabled group.

The work is laid out in time rather than in parallel. A sequencer walks the 16
groups in order and gives each group 32 consecutive cycles, one per tap. In
each cycle the coefficient generator evaluates one 20-bit coefficient for the
current group and tap, and it is broadcast to eight MAC lanes, one per channel
of the group, which multiply it with their own history sample. One group takes
32 cycles and one instant 16 x 32 = 512, so at 1.02 GHz the slice delivers
2.0 MS/s per channel (2.08 MS/s at 1.064 GHz). Instants follow each other
with no gap, and the pipeline latency is paid once, not per instant.

The design is flat, runs on one clock, and is built as one level. The size
parameter is ``LANES`` in the RTL package, planned at 8. At 4 lanes each lane
serves two channels and an instant takes 1,024 cycles. The figures that follow
from the instant's length are given below for both values.

Data flow
---------

.. list-table::
   :header-rows: 1
   :widths: 20 22 58

   * - Unit
     - Module
     - Job
   * - Input framer
     - ``asrc_framer``
     - decodes the beat kind, keeps the per-group sample state, queues sample
       beats per history bank, passes configuration requests on
   * - Configuration
     - ``asrc_config``
     - registers, kernel select, coefficient loads, a response register that
       holds each status response until the packer takes it
   * - Ratio tracker
     - ``asrc_tracker``
     - snapshots, per-group second-order loop on one shared datapath
   * - Sequencer
     - ``asrc_sequencer``
     - strobes, pending and running instants, credits, the tap issue bundle
   * - Coefficient generator
     - ``asrc_coef_gen``
     - kernel SRAMs A and B, Horner pipeline, coefficient broadcast
   * - History write
     - ``asrc_history_write``
     - read-modify-write of queued samples around the lanes' reads, lane
       control
   * - MAC lane (x ``LANES``)
     - ``asrc_lane``
     - history SRAMs, 16x20 multiply, 40-bit accumulate, round and saturate
   * - Packer
     - ``asrc_packer``
     - output FIFO of four beats, a status register that takes one response
       from the configuration, output mux, credit return
   * - Pass-through
     - ``asrc_pass_through``
     - two register stages for the neighbouring capture block's bus

A sample beat enters at the west edge, is counted by the framer and waits in
the queue of its history bank until the history write unit finds two free
cycles on that bank. A strobe freezes the sample state of every group into a
snapshot. When the instant runs, the sequencer asks the tracker for each
group's phase, turns the phase into 32 history addresses and a kernel address
per tap, and the coefficient generator and the lanes do the rest. The packer
collects the eight lane results into one beat and sends it east.

Clocking and reset
------------------

There is one clock, ``clk``, with a period of 980 ps (940 ps in the ECO
revision, 909 ps in the 1.1 GHz grade) and 10 ns in scan shift. Configuration arrives in band, so there is
no second clock.

``rst_n`` is asynchronous at the pin. It passes a two-flop synchronizer
(``asrc_reset_sync``) whose inverted output is the internal active-high
synchronous ``reset``. ASAP7 has no scan flop with an asynchronous clear, so
the reset takes effect a fixed number of edges after the pin. In scan mode
``reset`` is ``~rst_n`` directly. We also keep ``reset_delayed``, the reset
one cycle later, and close the ports while ``port_quiet = reset |
reset_delayed`` is high: ``in_ready``, ``out_valid`` and both pass-through
valid stages are held at 0.

Take E0, E1, E2 and so on as consecutive rising edges, with ``rst_n``
changing between E0 and E1.

* Entry. The synchronizer samples 0 at E1 and E2, ``reset`` is high after E2
  and acts on the registers at E3 and at every edge while the pin is low.
  From the cycle after E2, ``in_ready`` and ``out_valid`` are 0.
* Exit. ``reset`` is low after E2 and ``port_quiet`` after E3. ``in_ready``
  may be 1 in the cycle after E3, so the earliest input transfer completes at
  E4.

The reset clears every control register: configuration registers (to their
reset values), counters, queues, the pending and running instants, credits
(back to 4), phases, integrators, lock and idle state, and fill counts.
Datapath pipeline registers, the shadow registers of the SRAM test collars and
SRAM contents are not reset. The kernel SRAMs
keep their words across a reset, and because the kernel select returns to A,
kernel B is then the shadow. History contents are ignored after a reset
because every fill count is zero. What happens to beats around a reset is
given in the interface description, section Reset.

Clock gating
~~~~~~~~~~~~

Register banks that hold on most cycles run from a gated clock. Every gate is an
``asrc_clock_gate`` (the kit's ICGx2, latch open while the clock is low). Its enable
is the bank's load condition or the synchronous ``reset``, so gated registers take
their reset values like the others, and its test enable is ``scan_en``, so shift runs
every register. An enable is always a superset of the register's own load condition,
which keeps the registers' contents cycle for cycle the same as with a free-running
clock. The pass-through and the SRAM clocks are never gated. The pass-through loads
on every cycle, and the SRAM model's power does not follow its enable.

================================ ===== ===== ===================================================
Bank                             Gates Flops Enable besides ``reset``
================================ ===== ===== ===================================================
Lane MAC registers               8     1,480 a tap between its operand stage and its result
Tracker loop state               1     3,103 a group update or snapshot in progress
Framer skid entry                1     150   ``in_valid`` and ``in_ready`` (starts at the port)
Framer queue entries             8     1,096 a push into that entry
Framer group state               16    480   a handled sample of the group, a snapshot, or the
                                             clear of a disabled group's fill
Configuration, per group         16    768   a seed or bandwidth write to the group
Configuration control            1     124   any accepted write or read, its response stage, or
                                             a reserved beat
Packer FIFO entries              4     592   a write into the entry or, for entries 0 to 2, a
                                             shift (``out_ready``, starts at the port)
Packer status register           1     148   a status response taken
History write data               2     258   a write start in the bank
Result metadata                  1     22    the last tap of a group
Sequencer instant registers      1     88    a strobe, an instant start or the last issue
Sequencer group operands         1     35    a group begin
SRAM test collars                9     768   ``scan_mode``, with no reset term
================================ ===== ===== ===================================================

The collar gates of release 1.5 are the exception to the rule above. Their enable
is ``scan_mode`` alone, so the shadow registers behind them stop in functional mode
and take no reset value (section SRAM test collars).

The new gates (release 1.1) were chosen from a count on release 1.0 before any was
added (run power-1). A monitor bound into the RTL counted, for each bank, the edges
of the workload's sustained window (9,216 edges) at which its enable is true, and
the saving was estimated from sign-off's per-instance power of release 1.0 at TT: a
bank saves its flops' clock power for the share of edges at which its gate is closed,
less the gate and one leaf buffer per 21 flops while it is open. The banks left
free-running load on nearly every cycle (the framer's head register, the delay lines,
the issue bundle and its counters).

============================ ===== ============== ============ =================
Bank                         Flops Loads per gate Closed share Saving, mW (est.)
============================ ===== ============== ============ =================
Framer skid entry            150   282            0.969        0.162
Framer queue entries         1,096 35 to 36       0.996        1.217
Framer group state           480   35 to 36       0.996        0.510
Configuration, per group     768   0              1            0.910
Configuration control        124   0              1            0.151
Packer FIFO entries          592   0 to 576       0.94 to 1    0.697
Packer status register       148   0              1            0.189
History write data           258   140 to 142     0.985        0.282
Result metadata              22    288            0.969        0.022
Sequencer, both banks        121   36 to 288      0.97 to 1    0.137
All                          3,759                             4.279
============================ ===== ============== ============ =================

Release 1.0 spends 31.53 mW in its standard cells at TT on the workload. The estimate
for the gated design is 27.25 mW, and the aim is at most 28.3 mW, which is 10% below
release 1.0. The estimate leaves out the tree that the gates bring with them. Because
a bank's bits sit next to their consumers, one gate's registers spread over up to
100 um, and the tree builds a small tree behind each gate, so a gate leads its
registers by 60 to 130 ps rather than by its own delay. Those trees stop with their
gates, but the free-running tree above them grows. The measured figure is in the
release record.

Two enables start at input ports: the framer's skid enable at ``in_valid`` and the
packer's shift at ``out_ready``. The gates' own clocks arrive earlier than the
registers' mean, which the port budgets count from, so these paths have less time
than a port-to-register path. In the flow's extracted timing of the release layout at
940 ps they meet with +83 ps (``in_valid``) and +39 ps (``out_ready``), and sign-off
times them like every other path (run release-1.1). At 909 ps the flow reads +64.5
and +23.8 ps, sign-off +65.8 and +27.0 ps (run grade-1).

Input beats and sample state
----------------------------

A beat taken at the port enters the framer's head register, or the skid entry behind
it while the head is occupied, and beats leave the head in order. ``in_ready`` is 1
while the skid entry is empty and ``port_quiet`` is low, so it comes from registers
and has no combinational path from ``in_*``. A write or reserved beat leaves the head
in the cycle it gets there, a read when the configuration unit takes it (interface
description, section Where requests meet), and a sample beat when the four-beat queue
of bank ``group[0]`` has room. A queue drains only while its bank is not being read,
so a sample can wait at the head for up to a read run, and the beat taken behind it
then waits in the skid entry.

A sample beat is handled in its first cycle in the framer, the cycle after its
transfer. That is at the head, or in the skid entry when the head holds a sample that
waits for queue room. Only a sample taken behind a read that waits is handled later,
in the cycle it reaches the head. A write or read is handled when it leaves the head,
so it can wait behind a sample. A handled sample keeps its outcome and slot and enters
its queue in order, so a sample for bank 0 in the skid entry still waits behind a
bank-1 sample at the head before its push, but its handling never waits for the other
bank.

For example, while group 15 reads the odd bank, four samples of odd groups fill that
bank's queue, a fifth waits at the head and a sixth, for group 2, lands in the skid
entry. Each is handled in the cycle after its transfer, so a strobe that follows them
finds all six in its snapshot. The port stays closed until the odd bank's first write
after the run lets the head sample into its queue and the group 2 sample moves up.

For each group the framer keeps a 6-bit ``write_count``, a 7-bit ``fill``, the 16-bit
``newest_time`` and a ``seen`` flag. A sample beat whose group's enable bit is 1 in the
cycle it is handled takes ring slot ``write_count``, and in that cycle ``write_count``
steps by one (mod 64), ``fill`` becomes min(fill + 1, 64), ``newest_time`` takes its
timestamp and ``seen`` is set. A sample beat whose group's bit is 0 then is dropped.
While a group's enable bit is 0 its ``fill`` is held at 0, and ``write_count`` and
``newest_time`` hold. Clearing the bit does not clear ``seen``.

Instants, strobes, overruns and credits
---------------------------------------

The sequencer has one pending and one running instant. A strobe that finds no
pending instant becomes the pending one, with its time and a skip count of 0,
and the tracker copies every group's sample state into the pending snapshot
(``seen`` flags then clear). A sample handled in the strobe's own cycle is not
in the snapshot and leaves ``seen`` set. A strobe that finds an instant
pending is an overrun: ``OVERRUN_COUNT`` counts it, the pending instant's skip
count steps by one (saturating at 7), and nothing else happens.

The pending instant starts in the cycle after the last tap of group 15 of the
running instant is issued, or in the cycle after its strobe when the sequencer
is idle. In the start cycle the pending instant and its snapshot become the
running ones, ``INSTANT_COUNT`` steps, the group enables are latched, the
kernel select is applied, and group 0 issues. A strobe in that same cycle finds
the pending register being emptied and becomes the new pending instant. The
strobe is registered at its port and handled one cycle after it appears there,
and the cycles in this section count from that handling. For example, a strobe at
the port in cycle 999 is handled in cycle 1000, tap 0 of group 0 issues in cycle
1001 on an idle slice, and back-to-back instants start exactly 512 cycles apart
(1,024 at ``LANES`` = 4).

Group g issues taps 0 to 31 in 32 consecutive cycles (at ``LANES`` = 4 twice,
once per channel slice, in 64 cycles) and group g + 1 follows at once. A group
whose latched enable is 0 issues no taps, gets no tracker update and gives no
beat, but still takes its cycles, so the instant length does not depend on the
enables.

Credits keep the output FIFO from overflowing. The sequencer holds 4 credits
after reset, and an enabled group starts only if it holds one, which it takes.
A sample beat leaving the output port returns one. Without a credit at a group
boundary the issue waits, and every later group with it. A group that waits for
a credit issues at the earliest in the second cycle after the cycle in which a
sample beat is taken at the output port. The instant start itself (snapshot,
count, enables, kernel select) is not delayed, only the taps.
Status responses have their own register and take no credit.

Phases are tied to instants. Group g issued in instant k uses the phase the
tracker holds for g, and the tracker then computes g's phase for instant k + 1
from instant k's snapshot and skip count. A skip count is final once its
instant starts, because later overruns count against the next pending instant.
A stall therefore changes when an instant runs but never which phase it uses.

Ratio tracker
-------------

Each group has a 40-bit ``phase`` (6.34 unsigned, bits 39..34 the ring index),
a signed 40-bit integrator ``integ``, a ``locked`` flag and a 4-bit ``idle``
count. The configuration gives the group's ``seed`` (``RATIO_SEED``, 6.34
samples per instant) and ``LOOP_BANDWIDTH`` with the shifts ``kp`` (bits 3..0)
and ``ki`` (bits 7..4). The update for group g runs at the group's issue, after
the phase for this instant has been taken. With the running snapshot's
``n = write_count``, ``ts = newest_time`` and ``seen``, the instant's time
``T`` and its skip count ``s``, and all arithmetic modulo 2^40 unless stated:

.. code-block:: text

   inc     = seed + integ
   step    = (1 + s) * inc
   elapsed = min((T - ts) mod 2^16, 2^(b+1) - 1)
   frac    = (elapsed * inc) >> b
   W       = ((n - 1) mod 64) << 34  +  frac
   e       = W - (18 << 34) - phase                 (signed 40-bit)

``W`` is the write position at the instant: the newest sample plus the time
since it arrived, converted to samples with the current increment. An instant
is 2^b cycles, with b = 9 at ``LANES`` = 8 and b = 10 at ``LANES`` = 4, and the
elapsed time is clamped at two instants less a cycle (1,023 cycles, 2,047 at
``LANES`` = 4). The loop holds the read position 18 samples behind it, so the
32-tap window ends about two samples before the newest sample and, within the
input rates of section Highest input rate, never reads one that may still wait in a
queue. Then, with ``>>>`` an arithmetic shift:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - State
     - Update
   * - locked, seen
     - ``integ += e >>> ki``, then ``phase += (1 + s) * (seed + integ) + (e >>> kp)``,
       ``idle = 0``. ``WINDOW_ERROR_COUNT`` counts the update if
       ``|e| >= 8 << 34``.
   * - locked, not seen
     - ``phase += step`` (free run, integrator holds), ``idle += 1``, and the
       group unlocks when ``idle`` reaches 8
   * - unlocked, seen
     - ``phase = W - (18 << 34) + step`` (re-centre), integrator holds,
       ``locked = 1``, ``idle = 0``
   * - unlocked, not seen
     - ``phase += step``, ``idle`` holds

A group whose latched enable bit is 0 gets no update. While a group's enable bit
is 0, its ``locked`` and ``idle`` are held at 0. A ``RATIO_SEED`` write clears the
group's integrator. An unlocked group still issues its taps, but its beat
carries all-zero data.

With rate error ``u`` and ``a = 2^-kp``, ``b = 2^-ki``, the locked loop per
instant is

.. code-block:: text

   e[k+1] = (1 - a - b) e[k] + u[k-1]
   u[k]   = u[k-1] - b e[k]

whose poles solve ``z^2 - (2 - a - b) z + (1 - a) = 0``. The loop is stable
for every pair of shifts and has real poles when ``(a + b)^2 >= 4b``. The reset
value 0x83 (``kp`` = 3, ``ki`` = 8) puts the poles at 0.951 and 0.920, just
over critical damping, with a time constant of about 20 instants. In the
reference model's self-test, input 0.4% faster than the instants locks at the
first update, the largest ``|e|`` is 0.025 samples, it is under 0.0015 samples
after 200 instants, and the increment settles at 1.004007. At ``LANES`` = 4, with
group 0 alone, the same case gives 0.024 samples, 0.0006 samples and 1.004002.

Read window
-----------

At the issue of group g the phase is split into ``p = phase[39:34]`` and
``f = phase[33:0]``. The segment is ``f[33:31]`` and the local abscissa
``x = f[30:19]`` (12 bits, unsigned), so the lower 19 fraction bits are not
used by the datapath. Tap k (0..31) reads ring index ``i = (p - 15 + k) mod 64``
from bank ``g[0]`` at SRAM address ``{g[3:1], i[5:1]}``, half ``i[0]`` (half 0
is bits 15..0, half 1 bits 31..16), and the kernel word at address
``{k[4:0], segment[2:0]}``.

A tap's sample counts only if it was written since the group was enabled,
judged by the running snapshot: with ``d = (n - 1 - i) mod 64`` the sample is
valid if ``d < fill``. Otherwise it reads as 0, so outputs never depend on the
SRAMs' power-up contents.

For example, group 5 with ``phase = 40 + 0.3`` samples has ``p`` = 40,
segment 2 and ``x`` = 1638. Tap 0 reads ring index 25, which is word 76 of
the odd bank, half 1, with kernel word 2. Tap 31 reads index 56.

Coefficient generation
----------------------

The kernel is a sinc under the four-term Blackman-Harris window, a sum of
cosines as in "Window functions on FPGAs", section Implementation:

.. code-block:: text

   h(t) = sinc(t) w(t),   sinc(t) = sin(pi t) / (pi t),   |t| <= 16
   w(t) = 0.35875 - 0.48829 cos(2 pi u) + 0.14128 cos(4 pi u) - 0.01168 cos(6 pi u)
   u    = (t + 16) / 32
   t    = k - 15 - (segment + x / 4096) / 8

Every tap is cut into 8 segments of 1/8 sample, and each segment is a cubic in
``x / 4096``. The coefficient width follows the kernel's resolution, as the
same article argues in its paragraph on the data width of the window
function: 32 taps x 8 segments x 2^12 steps are 2^20 points, which 20 bits
resolve.

A kernel word is 128 bits and holds four signed 32-bit coefficients scaled so
that 1.0 is 2^30: c3 in bits 127..96, c2 in 95..64, c1 in 63..32 and c0 in
31..0. The generator evaluates, with x unsigned and every sum wrapped to 32
bits,

.. code-block:: text

   y3 = c3
   y2 = ((y3 * x) >>> 12) + c2          (32 x 12-bit signed product, 44 bits)
   y1 = ((y2 * x) >>> 12) + c1
   y0 = ((y1 * x) >>> 12) + c0
   coef = saturate_20((y0 + 2^11) >>> 12)

The rounding add is exact (33 bits). ``coef`` is signed 20-bit with 1.0 at
2^18.

The reference model fits the words offline. Each segment is a least-squares
cubic over 256 points (x = 8, 24, .. 4088), computed in plain double-precision
arithmetic without a vector library so that the words are repeatable, and
rounded to the nearest 2^-30. Because x < 4096, every Horner intermediate is
bounded by the sum of the coefficient magnitudes, which is at most 1.0516 for
these words, so nothing wraps. Measured over every word and every x, the
coefficient is within 1.214 LSB of h(t) (within 1 LSB of h(t) rounded to 20 bits),
and the 32 coefficients of any phase sum to 1.0 within 2.67e-5.

The two kernel SRAMs are A (select 0) and B (select 1). One is active and the
other is the shadow, which takes the coefficient loads. Taps issued from group
0 of an instant onwards read the kernel that was active at that group 0 issue.
The select and load rules are in the interface description, section Kernel
select.

History and bank conflicts
--------------------------

Each lane holds, per channel slice, an even bank (groups 0, 2, .. 14) and an
odd bank (groups 1, 3, .. 15), each a 256x32 SRAM of 8 groups x 32 words of two
samples. During group g the lanes read bank ``g[0]`` once per cycle. Because
groups alternate banks, each bank is read for 32 cycles and left free for 32
(64 and 64 at ``LANES`` = 4).

The SRAM has no write mask, so a sample write is a read-modify-write: the word
is read in cycle c and the merged word written in c + 1, in all eight lanes'
same bank at the same address, each lane merging its own channel. The framer
keeps one queue of four beats per bank, and a free window can take up to 16
writes (32 at ``LANES`` = 4).

Reads always win. The lanes read the history a fixed number of cycles after
the tap issue, to line up with the coefficient pipeline, so the history write
unit sees every read coming. It starts a read-modify-write on bank b in cycle
c only if bank b has no read in cycles c and c + 1. A write therefore never
corrupts a read, a read never sees a half-written word, and the first read of
a group needs no warning. The kit's behavioural SRAM models OR new data into
the word. The project's simulation models write plainly.

A queued sample is written at most 66 cycles after it is handled (130 at ``LANES`` =
4). A tap read of its word before then returns the old or the new word, and the
writes of one bank land in the order their samples were handled. The worst case is a
sample handled in the skid entry in the cycle before the other bank's read run
begins, behind a sample for that other bank that waits at the head with its queue
full. The head sample enters its queue only after that run, and the sample behind it
reaches its own queue as its own bank's run begins, so it waits through both runs.
Its word is read in the cycle after the second run and the merged word written in
the next, 1 + 2 x 32 + 1 = 66 cycles after it was handled (1 + 2 x 64 + 1 = 130 at
``LANES`` = 4). A sample cannot land in the skid entry earlier behind a head that
stays through the run, because the full queue of a bank that is not being read
starts a write in every second cycle and so takes its head in. Behind a sample of
its own bank a sample waits through one run and for the five writes ahead of it, 44
cycles (76).

Highest input rate
------------------

One group may deliver at most 15 samples per instant, and all 16 groups together at
most 80, at either value of ``LANES``, with strobes at least an instant apart and an
output port that does not hold issue. A higher rate is outside the specification,
even where ``RATIO_SEED`` can express it.

The group's limit is the window's reach. The oldest tap lies 33 to 34 samples behind
the write position at the instant's time, so the sample that next takes its slot
arrives at least 30 sample periods after that time. A write to the bank cannot land
while the group's taps are read, so that sample does harm only if it is written
before the group's read run begins. For group 15 the run begins up to 992 cycles
after the snapshot (512 pending and 480 to its issue), or 1,984 at ``LANES`` = 4,
and its first read comes 9 cycles after the issue. A sample is written at the
earliest 4 cycles after its transfer. At 15 samples per instant 30 sample periods
are 1,024 cycles (2,048 at ``LANES`` = 4), so the sample arrives 27 cycles (59) too
late to be written before that read. The margin covers the locked loop's phase
error, which for input 0.4% off its seed is about 15 x 0.025 = 0.4 samples, or 13
cycles (26).

The total is the input port's. A bank takes one write per two cycles in which it is
not read, 16 in each free run (32 at ``LANES`` = 4), which is not the limit. The
port closes while the skid entry is full, which for sample beats happens only behind
a sample that waits at the head for queue room, and a bank that is being read drains
none. In the worst order of arrival each read run begins with one sample for its
bank that enters the queue from the skid entry, and the port then takes three more
for that bank, a fourth that waits at the head and one for the other bank, which
waits in the skid entry until the run ends. That is five sample beats in each of the
16 read runs of an instant. Above that total, beats held at the port fall behind
their timestamps, and the window's newest taps can then reach samples that are not
yet handled.

MAC and output
--------------

Each lane multiplies its 16-bit sample (0 for an invalid tap) by the 20-bit
coefficient into a 36-bit product in two pipeline stages, and accumulates 32
products in 40 bits. The first tap loads the product instead of adding, with
the clear as a select of zero on the feedback operand, so the only one-cycle
loop is one 40-bit add and one mux. After tap 31:

.. code-block:: text

   result = saturate_16((acc + 2^17) >>> 18)      (round half up, exact add)

Every sum of 32 products lies above -2^39 and at most at 2^39. Only the sum 2^39
(every product 2^34, a sample of -32768 against a coefficient of -2^19) does not fit
in 40 bits. It wraps to -2^39, which no other sum gives, and that value saturates to
+32767, as the true sum does.

The packer forms one beat per enabled group and instant: ``out_kind`` 0,
``out_group`` g, ``out_timestamp`` the instant's time, channel c in bits
16c+15..16c, all zero if the group was unlocked at its issue. Beats keep group
order. A status response leaves ahead of every sample beat that is not yet on the
port (interface description, section Where requests meet). ``out_*`` come from
registers, with at most a 2:1 select after them, and ``out_valid`` stays high until
the beat is taken.

Pass-through
------------

``pass_out_data`` and ``pass_out_valid`` are ``pass_in_data`` and
``pass_in_valid`` delayed by exactly two cycles through two scanned register
stages. The valid stages reset to 0 and are held at 0 while ``port_quiet`` is
high. The data stages are not reset. The neighbouring capture block owns the
bus's meaning.

Reference model
---------------

The bit-exact reference is the Python model in ``model/``. It fits and
returns the kernel words (``kernel_words()``), evaluates one coefficient
(``coefficient(word, x)``), and ``SliceModel`` takes cycle-stamped events
(``reset``, ``sample``, ``write``, ``read``, ``strobe``, ``reserved``,
``finish``) and lists the expected sample beats and status responses in
order. A sample counts in a strobe's snapshot if its cycle is earlier than the
strobe's. Within one cycle the sequencer's work comes before the input events,
which is how the registers behave: a write in cycle c is seen by the sequencer
from cycle c + 1, and a coefficient load in the cycle of a group 0 issue sees
the select state from before that issue. Without an output stall the model's
timing is exact (start one cycle after the strobe when idle, otherwise 512
cycles after the previous start, group g at start + 32g, and 1,024 and 64g at
``LANES`` = 4). Stall runs describe ``out_ready`` to the model with
``hold_output``, which models the credits with an assumed result latency, so such
runs keep a guard band of a few cycles. The model writes a sample into its ring in
the cycle it is handled. It lists every tap issued less than 64 cycles (128 at
``LANES`` = 4) after its slot's sample was handled, which covers the 66 cycles (130)
of section History and bank conflicts because a tap reads the history 9 cycles after
its issue, and every sample handled at most 16 cycles after the issue of a tap that
reads its slot. There the RTL may return either word,
and a test must avoid both.

``python3 model/asrc_model.py --selftest`` checks the words against a stored
digest, Horner against floating point, the DC gain, register behaviour,
instant timing, overruns, credits, and the loop's lock, error, starvation and
output, and exits non-zero on any failure.

Floorplan
---------

The outline is a 2.2 : 1 rectangle, long side east-west, at 52% starting
utilization of cells and macros over the core, fixed from the synthesized area
at RTL freeze. With about 7,000 um2 of cells and 8,430 um2 of macros, the
core is about 29,700 um2, near 256 x 116 um. The synthesized netlist at RTL
freeze had 6,630 um2 of cells, which with the macros' 8,427 um2 gave a core of
252.936 x 114.480 um (28,956 um2, aspect 2.209) inside a die of 257.256 x
118.800 um (30,562 um2). The outline keeps these figures. Once synthesis took
the reset synchronizer in with the rest of the logic, the same RTL gave
6,545 um2 of cells, which fill the core to 51.7% at the floorplan. After taps,
the clock tree and repair, the routed block uses about 58% of the core.
Release 1.5 keeps the outline and adds the SRAM test collars' cells, so the
floorplan's utilization target becomes 52% plus the collars' share (section SRAM
test collars).

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Macro
     - Count
     - Placement
   * - fakeram7_256x32 (8.36 x 42 um)
     - 16
     - history, one lane tile per lane: even bank mirrored (MY) and odd bank
       (R0), pin edges facing a 10 um channel that opens towards the centre
       line. Four tiles along the north edge, four along the south edge.
   * - fakeram_256x128 (16.72 x 84 um)
     - 2
     - kernels A and B against the north edge, east of the west zone,
       mirrored so that their pin edges face a 10 um channel between them

Data flows west to east. The west zone (about 40 um) holds the framer,
configuration, tracker and sequencer. East of the kernels, a standard-cell gap
of about 20 um separates them from the lane field, so the Horner pipeline has
the space south of the kernels and in the gap, and the broadcast reaches the
centre band without crossing a macro. The centre band between the two tile
rows (about 32 um) carries the coefficient broadcast, the history write data
and the lane results, with each lane's multiplier and accumulator at its
tile's channel. The packer, output FIFO and second pass-through stage are in
the east zone.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Edge
     - Pins
   * - West
     - input stream on M4 at the middle of the edge, ``pass_in_*`` on M6 in the
       north and south thirds
   * - East
     - output stream on M4 at the middle of the edge, ``pass_out_*`` on M6 in
       the north and south thirds at the same heights as the west side
   * - North
     - ``clk``, ``rst_n``, ``instant_strobe``, ``instant_time``, scan pins,
       near the middle of the lane field

The pass-through bits run straight over the macro rows on M6 and leave the
centre band to the lanes: each stage's flops stand at their edge in the band of their
own pins' height, the north or the south third. Routing uses M1 to M7. Power uses M1 and M2 rails,
M5 and M6 straps, and wide M8 and M9 straps with the block pins on M9. Macros
join through M5 over their M4 supply pins. The static drop limit is 3% per rail
at TT with 42 mW of SRAM power (2 mW per history macro, 5 mW per kernel macro).

There is one clock tree from the north pin. The SRAM clock pins join the
register tree, each through a buffer of its own fed one to five levels above the
leaves, so that its clock lands a planned offset ahead of the mean arrival of the
registers that it exchanges data with (section Hold). The tree feeds the
70 clock gates (``asrc_clock_gate``) of section Clock gating, each with its test
enable on ``scan_en``. The SRAMs stay on the free-running clock.

Timing budget
-------------

Setup is closed at 980 ps at SS (0.63 V, 100 C) with 5% OCV, the ECO
revision at 940 ps and the 1.1 GHz grade at 909 ps. Hold is closed at SS and FF
with 8 ps of uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Flop to flop
     - 980 ps
     - 940 ps
     - 909 ps
   * - Setup uncertainty, 3% of the period
     - 29.4 ps
     - 28.2 ps
     - 27.3 ps
   * - OCV, 5% of a path that fills the cycle
     - about 45 ps
     - about 43 ps
     - about 42 ps
   * - Clock-to-output and setup of a flop at SS
     - about 100 ps
     - about 100 ps
     - about 100 ps
   * - Clock skew
     - 30 ps
     - 30 ps
     - 30 ps
   * - Left for logic and wire
     - about 775 ps
     - about 739 ps
     - about 710 ps

The locked limits give ``clk`` 29.4 ps of setup uncertainty in every revision, so
the two faster ones are timed with it, more than their 3%.

An SRAM read launches from the macro clock instead of a flop. Its 218 ps
clock-to-output with the 10% derate is 240 ps, so 980 - 29.4 - 240 - 45 (OCV)
minus 45 (capture setup) leaves about 620 ps, or 590 ps after 30 ps of skew. That
is why SRAM outputs are registered next to the macro. A 40-bit add fits in one
cycle. A 16x20 multiply does not at SS and takes two stages.

The base flow repairs setup to 980 ps with 5 ps in hand, after the clock tree and
again on the global routes where an end falls short. The margin covers the flow's
own drift from the tree stage to extraction, which moved the worst slack by -1.2
to +3.7 ps in runs final-1 to final-3. We take nothing for the gap to sign-off,
whose timer read about 7 ps more slack than the flow on the same layouts. The
repair sizes and buffers before it swaps thresholds, so that low-threshold cells
stay on the paths that sizing cannot close, and the slack left above the margin
is then given back to power. The ECO revision takes about 40 ps from every path
(38.8 ps of period less uncertainty) by timing-ECO rounds on the frozen base,
which may touch at most 4% of the standard cells. With the gated banks of release
1.1 the power recovery left 29 ps at the tree stage and the worst slack rose by
another 12.8 ps up to extraction, so that base came out about 40 ps inside 980 ps
and met 940 ps without an edit (run eco-6). The release 1.3 base, with its chains by
gate group, came out 22 ps inside in the flow and 32 ps in sign-off, and its 940 ps
round swaps 100 cells (run eco-9).

The 1.1 GHz grade, 909 ps, is a later stepping of the ECO revision. Its rounds
continue from the ECO revision's last one on the same frozen base, count every
touched cell against the base, hold cells included, and stay within the same 4%
(2,048 of the release 1.3 base's 51,215 cells). At 909 ps every path loses 31 ps
against 940 ps, which leaves the release 1.3 base 31 ps short in the flow's extracted
timing on 287 ends, on carry chains in the lanes, the Horner stages and the tracker
(run grade-2; release 1.2's base was 29 ps short on 124 ends, run grade-1). Threshold swaps come first, on the cells that the most failing paths
share, and sizing or buffers only where a swap leaves an end short. Hold is
repaired only at ends that miss, with the kit's hold cells. The clock network
(tree buffers, clock gates and SRAM clock feeds) is never changed by a round.

Synthesis reads LVT first and
takes the less leaky RVT wherever a path has time, which makes RVT the main
flavour (about four fifths of the cells), where the plan named LVT. A build with
RVT barred (run vt-1) gained 5 ps of setup and cost 2,400 more hold buffers, 8 ps
of FF hold and 4% more power, so RVT stays the main flavour and LVT and SLVT serve
the late paths. SLVT is kept under 30% of cells at the base because the limit is
35% and the ECO touches at most 4%. Figures that rest on the SRAM's
typical-only view are estimates.

The port budgets are fractions of the period, measured against the mean clock
arrival:

.. list-table::
   :header-rows: 1
   :widths: 36 12 13 13 13 13

   * - Port
     - Budget
     - 980 ps
     - 940 ps
     - 909 ps
     - Left inside
   * - Input stream, ``instant_*``: input delay
     - 40%
     - 392 ps
     - 376 ps
     - 363.6 ps
     - 559 ps
   * - Output stream: output delay, and ``out_ready``'s input delay
     - 50%
     - 490 ps
     - 470 ps
     - 454.5 ps
     - 461 ps
   * - Pass-through: input and output delay
     - 45%
     - 441 ps
     - 423 ps
     - 409.05 ps
     - 510 ps
   * - Every port in shift mode
     - 40%
     - 4 ns of 10 ns
     -
     -
     -

The last column is what the base period leaves inside the block after the
budget and the setup uncertainty. The constraints set each delay as a share of the
period, never as a rounded figure, so that 45% of 909 ps stays 409.05 ps. The output stream gets 461 ps, so every
``out_*`` leaves from a register with at most a 2:1 select after it. Ports are
driven by BUFx4_ASAP7_75t_R and loaded with 10 fF.

Hold
~~~~

Hold is repaired in the base's flow with 15 ps in hand at both corners, and the
limits' minimum input delay of 0% makes the pass-through's first stage take hold
buffers at the west edge. The repair sees the inputs earlier than the constraints
give, 15 ps for the pass-through, scan and control inputs and 8 ps for the stream and
instant inputs, whose ends came out far above hold with the full room (run start-16)
and 3 ps under the sign-off aim without it (run route-2). The route stage repairs the
input stream's ends (``in_valid``, ``in_kind``, ``in_group``, ``in_timestamp``,
``in_data``) against an input 10 ps later than the constraints give, because on the
global routes they read FF hold about 20 ps below the extracted layout (run route-3).
The base holds these targets, in ``make signoff``.

======================================================== =========== =================
Figure of the base                                       Release 1.2 Target
======================================================== =========== =================
Hold buffers, all                                        4,984       at most 2,430
Hold buffers on scan links                               2,890       at most 500
Hold buffers at SRAM input pins                          991         at most 495
Worst FF hold in sign-off, both modes                    +7.3 ps     at least +7.3 ps
Standard-cell power at TT, workload                      25.0 mW     at most 25.0 mW
======================================================== =========== =================

From release 1.6 the base holds tighter figures, which follow from its power. Without
its hold and repair cells, release 1.5's base drew 21.54 mW at TT on the workload, so
the hold buffers and the repair's buffers and inverters share 3.46 mW under the aim of
25.0 mW. A hold buffer that toggles draws about 0.11 uW and a repair cell about
0.72 uW (run start-16). Power would allow far more hold buffers than the count below,
so the count binds. The repair cells get what is left, an estimate that moves by
about 0.1 mW with each layout, so sign-off's power is the bar.

======================================================== ===========================
Figure of the base from release 1.6                      Budget
======================================================== ===========================
Hold buffers, all                                        at most 1,700 (0.19 mW)
Hold buffers at other functional ends                    at most 500, or each above
                                                         it traced to a cause
Hold buffers on scan links, at SRAM input pins           at most 500, at most 495
Repair buffers and inverters on data nets                about 4,570 (3.27 mW)
Clock inverters (CKINVDC) on data nets                   none added by the repair
======================================================== ===========================

Two causes took most of release 1.2's buffers. Its scan chains were stitched by
location, so most links joined flops behind different gates. Such a link shares only
the tree above the two gates, and the 5% derates on the rest come off its hold on top
of the skew. The chains are now stitched by gate group (section Scan). The SRAMs need
50 ps of hold at every input pin, and their clock pins stood at the registers' mean
arrival. Each SRAM's clock now comes earlier than the mean arrival of the registers
that it exchanges data with, by a planned offset of its kind, which gives its inputs
that much more hold. It takes the same from the setup of the paths into the macro,
and the read paths out gain it.

============================ ======= ======================================================
Macro                        Offset  From the paths at 909 ps in release 1.2 (run hold-2)
============================ ======= ======================================================
fakeram7_256x32 (history)    35 ps   write data had 71.7 ps of setup, and 30 ps must stay
fakeram_256x128 (kernel)     60 ps   address and enables had 128 to 137 ps of setup
============================ ======= ======================================================

A collar's shadow flops capture the same write data, address and enables as their
macro, but they launch only their own clock-to-output into the read registers, where
the macro launches its read data some 218 ps after its clock. The collar gates
therefore take no early offset. Each is aimed at the mean arrival of the registers that
launch its shadows' data, within the 30 ps register skew, and the final stage stops
when the FF hold through the collars (read through the mux, the outgoing scan links
and the write data into the shadows) falls below the repair's 15 ps.

The offsets are at SS, where a tree level is about 20 ps. At FF the same cells give
about 0.6 of it. The tree stage feeds each SRAM's buffer from the tree net that brings
it nearest its aim, and the clock tuning stage after routing steps its feed buffers
one threshold at a time towards the same aim. The skew budget of 30 ps is between
registers; the SRAMs' planned against measured arrivals are reported apart from it.

Because the tuning swaps move clocks after the last hold repair, the final stage
times FF hold again on the extracted layout and stops below 5 ps. The flow reads FF
hold about 2 ps above sign-off. Two kinds of end can only be changed in the base, since
no ECO round may touch the clock network: the gate enables that start at ``in_valid``
and ``out_ready``, and the paths into the SRAMs, whose clock is early. The base's
route and final stages therefore also time them at 909 ps with the grade's
constraints and stop below 10 ps for the enables and 30 ps for the SRAM inputs. The
tree and route stages' setup repairs, and every hold repair, see ``in_valid`` and
``out_ready`` later than their budgets by what 909 ps and that floor ask of a path from
the port (47.6 and 40.5 ps above the repair's own 5 ps margin), so that the base keeps
the floor and no hold cell lands on a gate enable's path.

The tree is evened out once more after the SRAM feeds are in place and before any
repair, and the tuning stage, after a branch's or a leaf's own threshold step, steps
the buffers above a leaf that stays more than 4 ps from its aim, through a clock gate
where the leaf stands behind one, where that brings the worst leaf below nearer.

The placement, tree and route stages price power on the workload's port activity: a
trace of the ports over 2,048 cycles from the workload's second instant, where
sign-off's power window starts, written by the simulator from the locked bench.

Scan
----

The slice is full scan with SDFH flops in eight chains (``scan_in[7:0]``,
``scan_out[7:0]``), stitched after the first global placement, balanced to within
one flop, and with no chain ending on a synchronizer's first stage. No chain starts
or ends on a collar's shadow flop, whose gate passes no clock with ``scan_mode`` at 0,
nor starts on the synchronizer's first stage, so that every ``scan_in`` loads and every
``scan_out`` is driven by a flop that the functional mode times, and the functional
Liberty view has arcs at every scan port. Where the serpentine would put a collar group
at a chain's end, the nearest unit that the functional mode times moves there. The 10,820 flops,
the collars' 768 shadow flops included, make chains of 1,352 or 1,353 flops. The chains are
stitched gate group by gate group. All flops behind one clock gate follow each other
in one chain, and a group is split only at a chain's end. The chains are cut across
x, and each runs as a serpentine through its strip in bands of 5.4 um, with every
group at the place of its centre and its own flops in a serpentine of their own. The
free-running flops are ordered by location, and the reset synchronizer's pair stays
together. A link between two flops of one group shares their clock path down to the
gate, so its hold rests on the small tree behind the gate. A link from one clock group
to another (a gate's flops, or the free-running ones) is a crossing, and there may be
at most 100 crossings plus one per collar gate, 109 in all, against 70 gates. Release
1.2 stitched by location alone and had 3,607, which took 2,750 hold buffers. ``scan_out`` is tied low in the RTL until stitching. In shift mode
(``scan_mode`` = 1, ``scan_en`` = 1) the reset comes straight from ``rst_n`` and
every clock gate is forced on by ``scan_en``. The flow's constraints leave
``scan_en`` and ``scan_mode`` free, so the timer sees the gated clocks and hold
behind the gates is repaired for shift. The sign-off modes hold them by case
analysis.

Test protocol
~~~~~~~~~~~~~

The block's stuck-at test runs with ``scan_mode`` at 1 throughout, at a 10 ns period
in every vector. Within a vector every input changes at 0 ns, the outputs are
strobed at 5 ns, and ``clk``, when pulsed, rises at 7 ns and falls at 9 ns. Seen from
the rising edge, the inputs change 3 ns after it, inside the shift mode's input
delay of 40%, and the outputs are strobed 8 ns after it and 2 ns before the next
edge. The latest clock reaches a flop or a gate about 0.3 ns after the pin, so
neither ``scan_en`` nor ``rst_n`` can move while an SE pin, a gate's test enable or
a reset term is still sampling the previous edge (review row T1).

================= ========================================================================
Procedure         Vectors
================= ========================================================================
Load and unload   ``scan_en`` = 1, ``rst_n`` = 1, other inputs 0. One vector a shift, 1,353
                  in all: ``scan_in`` applied, ``scan_out`` strobed, one pulse. The unload of
                  a pattern overlaps the load of the next.
Capture           One vector: ``scan_en`` = 0, the pattern's values on every other input,
                  ``rst_n`` included, the outputs strobed, one pulse. The gates follow their
                  functional enables, the collar gates pass the clock, and ``rst_n`` at 0 sets the
                  internal reset through the scan-mode bypass.
================= ========================================================================

Pattern 0 is the chain test, a load of 0011 repeated that is unloaded without a
capture. Patterns 1 and 2 are reset captures, with the functional inputs 0 and
``rst_n`` at 0, and every load 0 in pattern 1 and 1 in pattern 2. The chains, the
timing, the procedures and the patterns are written in STIL (IEEE 1450), and that
file, not the flow's chain listing, describes the chains to the tester. Scan data
strings are in shift order, as pin values. A chain of 1,350 flops is loaded with one
leading pad bit and unloaded with one trailing don't-care.

The SRAM macros are black boxes to the patterns, and since release 1.5 no capture
reads them. With ``scan_mode`` at 1 each wrapper's read data is its shadow register,
which the load sets like any other scan cell, and the shadow register captures the
macro's input pins (section SRAM test collars). The macros themselves, and the
collar's path from macro to read data, are left to a memory test, which must read
through the collars with ``scan_mode`` at 0.

The test-mode timing of the SE and TE pins, and of ``rst_n`` through the bypass into
every reset term and gate enable, is checked on each revision's layout at SS and FF
from the STIL's times, because sign-off holds ``scan_en`` constant and the functional
mode cuts the bypass. The capture itself is timed on the same layouts at 10 ns with
``scan_mode`` at 1 and ``scan_en`` at 0, setup at SS and hold at SS and FF, for the
paths through the collars (section SRAM test collars). A negative slack in either
check fails the release. The other capture paths are functional paths as well, timed
for setup at the revision's period and for hold in the functional mode with a minimum
input delay of 0.

Fault model and coverage
~~~~~~~~~~~~~~~~~~~~~~~~

The patterns target single stuck-at-0 and stuck-at-1 faults on every pin of every
standard cell of the routed netlist. The clock tree, the clock gates and the hold
buffers are included, and fill, tap and decap cells are left out. Faults are
collapsed for generation only. A net with one load makes its driver pin and that
load pin equivalent, and an input stuck at a value that sets a single-output cell's
output is equivalent to that output stuck at the value it sets (a buffer or an
inverter passes both). Flops, gates and two-output cells are never collapsed through.
Every figure counts the uncollapsed faults, each taking the result of its class.

A fault is detected only where a three-valued fault simulation of a pattern, with the
SRAMs' read data unknown, gives a known difference at a scan cell or at an observed
output. The chain test is fault simulated over its load and unload like any other
pattern, with the functional inputs at 0 as the pattern file holds them and its unload
overlapping the first capture pattern's load. A fault that changes the shift (a link,
the clock network, or an SE or TE pin held at its capture value) corrupts every load
and unload, so it is judged by the chain test alone, and ``scan_en`` at 0 in capture
does not make it tied. Such a fault that the chain test does not show for certain is
simulated again through the chain test and the first two capture patterns as one
sequence of clock cycles, since the reset capture sets the flops that the broken shift
left unknown. A difference in the unload of pattern 1 or 2 classes it as found by that
capture pattern. One still open that the chain test shows with every SRAM's read data
held at 0 or at 1 is classed SRAM control. A flop whose clock is stuck keeps an unknown but constant value, and the
cells behind it on the chain fill with that value, so a chain whose good unload
strobes both 0 and 1 shows the fault whatever the value is. A trace that every link
carries both values would credit only the links themselves (the SI pins, the wire from
each flop to the next SI and the buffers on it). The scan-enable network, the gates'
test enables and the clock network are credited only by fault simulation, apart from
the loop faults below.

An SE pin stuck at 0 turns its flop into a functional capture during shift. Where the
flop is not reset and its D reads cells behind it on its own chain (between it and
``scan_out``), those cells hold values that the flop passed on itself, unknown since
power-up, and no three-valued simulation makes them known. We settle such a loop fault
by an argument that holds for every power-up state. Suppose the chain test's unload
matches the good machine up to some cycle. Each value that the broken flop has passed
on by then was good, so the cells behind it hold known good values and its next D is
known in two values. Where that D differs from the good machine's shift value at a
cycle whose effect reaches ``scan_out`` before the unload ends, the supposition fails,
and the chain test shows a difference whatever the power-up state was.

The argument is sound only for the broken flop nearest ``scan_out`` on its chain, and
only where its D cone reads no cell that the output of another broken flop reaches. A
fault on a scan-enable net often breaks several neighbouring flops, and it is credited
only where one of its broken flops meets that condition. The rest stay not resolved.
For example, a buffer stuck at 0 that drives the SE pins of ``acc[0]`` and ``acc[1]``
of one lane breaks both. ``acc[1]`` is nearer ``scan_out``, but its D reads
``acc[0]``, which now runs as an accumulator bit instead of holding shifted values, so
the fault gets no credit. Each credit is written down with its flop, cycle and
differing bit, and the generator's self-test checks a sample of them by two-valued
simulation from random power-up states and must fail on a planted wrong credit. The
history collars add loops of the same kind, since through the merge each history
shadow bit reads itself.

Each fault gets exactly one class, the first that applies in this order:

================== ==================================================================
Class              Meaning
================== ==================================================================
Capture            Detected by a capture pattern
Chain              Detected by the chain test
Memory test        Held or blocked by a test-mode control, but changes the function
                   with ``scan_mode`` at 0
Tied               Held at its stuck value by a tie cell or a test-mode control
                   (``scan_mode`` at 1, ``scan_en`` at 0 in capture)
Blocked            No path to a scan cell or an output past the test-mode constants
Redundant          No test exists. The solver proves it with the SRAMs' read data free
                   and their input pins observed
SRAM control       A test exists only with an SRAM's read data set
SRAM observe       A test exists only where an SRAM's input pins are observed
Not resolved       The solver gave up, or no cause was found
================== ==================================================================

Test coverage is the two detected classes over all faults less the tied, blocked and
redundant ones, and must be at least 98% for the base with the ports controlled and
observed. Fault coverage is the detected classes over all faults. The coverage with
the ports unknown and unobserved is the same pattern set simulated with every
functional input at X and no functional output strobed, the chain test's shift
included, as at chip level without wrapper cells. ``clk``, ``rst_n``, ``scan_mode``, ``scan_en`` and the scan ports stay
controlled and observed there. Faults not resolved must stay at or below 0.1% of all
faults. The patterns are generated on the base's routed netlist and applied unchanged
to both ECO revisions, whose logic is the base's with other thresholds and sizes and
more hold buffers.

Synthesis builds each collar mux as an AND-OR cell (AO22 or the like) whose shadow
leg takes ``scan_mode`` and whose macro leg takes its inverse. With ``scan_mode`` at 1
the macro leg's data input and the inverted ``scan_mode`` net are held or blocked, so
no pattern reaches their faults, but in functional mode each of them corrupts every
read of its bit. A stuck
macro leg on bit 0 of lane 0's even bank, for example, spoils every even group of
channel 0. Such faults are classed Memory test and stay in the denominator. Together
with the SRAM control and SRAM observe faults (the buffers before the SRAM clock pins,
for example), they are the faults left to the memory test, and the test record lists
them by cause.

SRAM test collars
-----------------

Each SRAM wrapper contains a test collar, so that the stuck-at patterns can set the
wrapper's read data and see the macro's input pins while the macro stays a black box.
There are 18 collars, in the 16 history banks (``asrc_sram_256x32``) and the two
kernel stores (``asrc_sram_256x128``).

A collar is a shadow register as wide as the read data (32 bits in a history bank, 128
in a kernel store), one 2:1 mux per read data bit and ten XOR gates. The shadow
register takes the macro's write data with the address, chip enable and write enable
folded into its low bits:

.. code-block:: text

   shadow[i] <= write_data[i] ^ address[i]       i = 0 .. 7
   shadow[8] <= write_data[8] ^ chip_enable
   shadow[9] <= write_data[9] ^ write_enable
   shadow[i] <= write_data[i]                    i = 10 .. 31 (127 in a kernel store)

   read_data = scan_mode ? shadow : macro read data

Each input pin of the macro is folded into a separate bit, so a stuck-at on the net
of any input pin changes one captured bit whenever the capture drives that pin to the
other value. For example, a history bank with both enables at 1, address 0x56 and
write data 0x0000_1234 captures 0x0000_1162. With address bit 1 stuck at 0 it
captures 0x0000_1160.

============= =========== ========== ================= ===============================
``scan_mode`` ``scan_en`` Mode       Wrapper read data Shadow register
============= =========== ========== ================= ===============================
0             0           functional macro             clock stopped, holds its value
1             1           shift      shadow register   shifts on its chain
1             0           capture    shadow register   takes the folded write data
0             1           shift      macro             shifts on its chain
============= =========== ========== ================= ===============================

With ``scan_mode`` at 0 the function sees the macro as before, one cell delay later.
With ``scan_mode`` at 1 the macro's read data reaches no flop.

The shadow register is also what keeps the history's read-modify-write loop open in
test mode. A bank's read word feeds the merged write word of the same bank (section
History and bank conflicts), so a combinational bypass from write data to read data
would close a loop through the lane's merge. No wrapper may have a combinational path from its
inputs to its read data, in any mode.

The shadow registers of a lane's two banks share one clock gate in ``asrc_lane``, and
the two kernel stores share one in ``asrc_coef_gen``, nine gates in all. A collar
gate's enable is ``scan_mode`` and its test enable ``scan_en``, so the shadow
registers shift with the chains, capture in each capture cycle and stop in
functional mode. The macro clocks stay ungated.

Timing and power
~~~~~~~~~~~~~~~~

The shadow flops are timed in ``func`` like any other register. The timer takes the
clock through a gate whatever its enable, so their inputs are timed at the functional
period although they do not clock there. Nothing in the collars gets a false path.

In capture the paths from a shadow register through its mux into the lane and
coefficient registers, and from the write data into a shadow register, exist in
neither sign-off mode, because ``func`` holds ``scan_mode`` at 0 and ``shift`` holds
``scan_en`` at 1. The test-mode timing therefore times the capture as well (section
Test protocol).

In functional mode the mux adds one cell delay to each read path. The SRAM clocks
stand 35 ps (history) and 60 ps (kernel) ahead of their registers (section Hold), so
the read paths have had that much in hand. The one path that carries a mux into an
SRAM input is the history bank's read-modify-write, from the read data through the
mux and the merge to the write data of the same macro. The merge select's path, whose
71.7 ps at 909 ps in release 1.2 set the history offset, does not pass through a mux.
The read paths and the read-modify-write path are timed at placement at 980 and
909 ps and compared with release 1.3's figures before the layout goes further.

The muxes load the read paths, and the history shadows' D pins and fold gates hang
on the merged write word, which follows the read data. We estimate 0.1 to 0.3 mW for
that, against 0.37 mW left under the base's aim of 25.0 mW, so the power is estimated
from the workload's activity at placement, before the layout goes further, and must
stay within the aim.

Placement and size
~~~~~~~~~~~~~~~~~~

Each collar is placed at its macro's pin edge, between the macro and the logic that
reads it. The collars of a lane's two banks share the tile channel between the banks,
and those of the kernel stores the channel between the two stores. The lane channels
already carry the history reads, and the pass-through crosses the macro field through
the same channels. No base of this design has reached zero global-route overflow
(release 1.3 kept one edge after repair), and each lane channel gains about 200
collar nets. The condition for going on to detailed routing is therefore an overflow
after repair no higher than release 1.3's, with each macro channel's usage reported
against its track supply, and detailed routing must end with no violations.

======================================= ===== ===========================================
Collar cells                            Count Origin
======================================= ===== ===========================================
Shadow flops                            768   16 x 32 history bits, 2 x 128 kernel bits
Read data muxes                         768   one per shadow flop
Inverters                               768   one per shadow flop, since the kit's scan
                                              flop has only a QN output
Fold gates (XOR)                        180   ten per wrapper
Clock gates                             9     one per lane, one for both kernel stores
======================================= ===== ===========================================

Synthesis of the release 1.5 RTL counts 10,804 registers and 70 clock gates and
reports 15,210.9 um2 against release 1.4's 14,827.8 um2, with the same macros in
both. The collars therefore take 383 um2, 1.32% of the core's 28,956 um2. The outline
stays as frozen, and the floorplan's utilization target becomes 52% plus that share,
53.3%, held within half a point as before. The shadow flops join the chains (section
Scan), so each load and unload, the chain test included, takes 7.7% longer.

Verification
~~~~~~~~~~~~

The locked testbench holds ``scan_mode`` at 0, and a sign-off bench may not look
inside the design and must also pass on the synthesized netlist, which has no chains.
The collars are therefore checked by our own simulation of the stitched netlist, like
the scan shift simulation:

* with ``scan_mode`` at 0 the read data is the macro's, the history's
  read-modify-write included, and the shadow registers hold,
* with ``scan_mode`` at 1 the shadow registers are loaded through the chains, one
  capture is given, and the unload shows the read data taken from them and every
  macro input pin in the captured bits.

A sign-off mutant in a collar that survives gets a top-level extra bench with
``scan_mode`` at 1 where one can catch it, and is otherwise listed with the check that
catches it. With ``scan_mode`` and ``scan_en`` at 0 the RTL and the base's routed
netlist must be proved equivalent to release 1.4's, with the shadow registers left
unpaired.

Reason for the change
~~~~~~~~~~~~~~~~~~~~~

Release 1.4's patterns reached 96.83% test coverage against the aim of 98% (run
test-4). Of the 408,132 faults in its denominator, 4,940 could be controlled only by
an SRAM's read data and 7,302 observed only at an SRAM's input pins, so with the
macros as black boxes no pattern set could go much beyond 97.0%. That run is the
reason for an RTL change after the freeze. Function, ports, outline, macro placement
and power grid stay as released.

Size
----

The first estimates add to about 42,000 cells before repair and tree buffers,
which should land near the planned 48,000 with 8 lanes.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Unit
     - Cells
   * - Framer
     - 3,500
   * - Configuration
     - 1,500
   * - Tracker
     - 7,000
   * - Sequencer
     - 800
   * - Coefficient generator
     - 6,000
   * - History write
     - 1,500
   * - MAC lanes, 8 x 2,300
     - 18,400
   * - Packer
     - 2,200
   * - Pass-through
     - 1,000
   * - Total
     - 41,900

The first synthesis counts them and the count is reported against 48,000. If
8 lanes give more than about 62,000 cells, we drop to 4 lanes and the instant
takes 1,024 cycles. The choice is made at that first count and not later. At 4
lanes a lane has two channel slices, each with its own even and odd bank, so
there are 16 history macros at either value.
