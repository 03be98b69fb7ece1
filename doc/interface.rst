asrc_slice interface
====================

The slice has one clock, a 128-bit input stream that carries samples,
configuration writes and status reads, a 128-bit output stream that carries
resampled beats and status responses, the output-instant strobe, and a
256-bit pass-through bus that it only delays. Both streams use valid/ready
handshakes, and a transfer completes at a rising edge of ``clk`` at which
valid and ready are both 1. Every figure below is in cycles of ``clk``.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 8 54

   * - Port
     - Dir
     - Width
     - Edge
     - Meaning
   * - ``clk``
     - in
     - 1
     - north
     - core clock, 980 ps (940 ps in the ECO revision), 10 ns in scan shift
   * - ``rst_n``
     - in
     - 1
     - north
     - reset, active low, asynchronous at the pin, synchronized inside
   * - ``in_valid``
     - in
     - 1
     - west
     - input beat valid
   * - ``in_ready``
     - out
     - 1
     - west
     - input beat taken, driven from registers
   * - ``in_kind``
     - in
     - 2
     - west
     - 0 sample, 1 configuration write, 2 status read, 3 reserved
   * - ``in_group``
     - in
     - 4
     - west
     - group of a sample beat or of a per-group register
   * - ``in_timestamp``
     - in
     - 16
     - west
     - arrival time of a sample beat, register address of a write or read
   * - ``in_data``
     - in
     - 128
     - west
     - eight samples, or write data
   * - ``out_valid``
     - out
     - 1
     - east
     - output beat valid, held until taken
   * - ``out_ready``
     - in
     - 1
     - east
     - output beat taken
   * - ``out_kind``
     - out
     - 2
     - east
     - 0 sample beat, 2 status response
   * - ``out_group``
     - out
     - 4
     - east
     - group of the beat, or ``in_group`` of the read
   * - ``out_timestamp``
     - out
     - 16
     - east
     - the instant's time, or the register address of the read
   * - ``out_data``
     - out
     - 128
     - east
     - eight results, or the register value
   * - ``instant_strobe``
     - in
     - 1
     - north
     - one-cycle pulse per output instant
   * - ``instant_time``
     - in
     - 16
     - north
     - time of the instant, valid with the strobe
   * - ``pass_in_valid``
     - in
     - 1
     - west
     - pass-through valid
   * - ``pass_in_data``
     - in
     - 256
     - west
     - pass-through data
   * - ``pass_out_valid``
     - out
     - 1
     - east
     - ``pass_in_valid`` two cycles later
   * - ``pass_out_data``
     - out
     - 256
     - east
     - ``pass_in_data`` two cycles later
   * - ``scan_mode``
     - in
     - 1
     - north
     - 1 in test mode, where the reset follows ``rst_n`` directly and the SRAMs'
       read data comes from their test collars (section Test mode)
   * - ``scan_en``
     - in
     - 1
     - north
     - scan shift enable, also forces every clock gate on. 0 in functional mode
   * - ``scan_in``
     - in
     - 8
     - north
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - north
     - scan chain outputs, tied low until the chains are stitched

Times (``in_timestamp`` of a sample beat and ``instant_time``) count core clock
cycles on the recorder's common timebase and wrap at 2^16.

Beats
-----

.. list-table::
   :header-rows: 1
   :widths: 18 20 20 42

   * - Input kind
     - ``in_group``
     - ``in_timestamp``
     - ``in_data``
   * - 0 sample
     - group
     - arrival time
     - channel c in bits 16c+15..16c, signed 16-bit
   * - 1 write
     - group (per-group registers)
     - register address
     - write data, right-aligned
   * - 2 read
     - group (per-group registers)
     - register address
     - ignored
   * - 3 reserved
     - ignored
     - ignored
     - ignored. The beat is accepted, dropped and counted in
       ``RESERVED_COUNT``.

.. list-table::
   :header-rows: 1
   :widths: 18 20 20 42

   * - Output kind
     - ``out_group``
     - ``out_timestamp``
     - ``out_data``
   * - 0 sample
     - group
     - ``instant_time`` of the instant
     - channel c in bits 16c+15..16c, all zero if the group was unlocked at
       its issue
   * - 2 status
     - ``in_group`` of the read
     - address of the read
     - register value, zero-extended

Beats are handled in order. Outside reset ``in_ready`` is 1 while the framer's
skid entry is empty. A sample beat is handled in the cycle after its transfer
unless it waits behind a status read, and a write or read when it leaves the
framer's head register, which can be later while a sample ahead of it waits for
room in its bank queue. The specification describes the framer in section Input
beats and sample state and gives the highest input rates in section Highest input
rate. A sample beat for a group whose ``GROUP_ENABLE`` bit is 0 when it is handled
is taken and dropped. Every status read gives exactly one status response. Each
instant gives one sample beat per group enabled at the instant's start, in group
order, and no beat for any other group. A strobe on an idle slice issues group 0
in the next cycle, and instants run back to back every 512 cycles (1,024 at
``LANES`` = 4) while strobes keep up. The conversion itself is defined in the
specification, sections Ratio tracker to MAC and output.

Registers
---------

Registers are addressed by ``in_timestamp`` in write and read beats. A
per-group register is selected by ``in_group``, which is ignored for the
others. Unused bits read as 0 and are ignored on write. Counters are 16 bits
and wrap.

.. list-table::
   :header-rows: 1
   :widths: 12 22 8 8 10 14 26

   * - Address
     - Name
     - Access
     - Group
     - Bits
     - Reset
     - Meaning
   * - 0x0000
     - ``ID``
     - RO
     - no
     - 31:0
     - 0x41535243
     - identifies the slice
   * - 0x0001
     - ``GROUP_ENABLE``
     - RW
     - no
     - 15:0
     - 0
     - bit g enables group g
   * - 0x0002
     - ``KERNEL_SELECT``
     - RW
     - no
     - 2:0
     - 0
     - write bit 0: requested kernel (0 A, 1 B). Read bit 0 requested, bit 1
       active, bit 2 pending
   * - 0x0003
     - ``OVERRUN_COUNT``
     - RO
     - no
     - 15:0
     - 0
     - strobes ignored as overruns
   * - 0x0004
     - ``RESERVED_COUNT``
     - RO
     - no
     - 15:0
     - 0
     - kind-3 beats
   * - 0x0005
     - ``ADDRESS_ERROR_COUNT``
     - RO
     - no
     - 15:0
     - 0
     - writes to a read-only or unmapped address, reads of an unmapped or
       write-only address
   * - 0x0006
     - ``DROPPED_LOAD_COUNT``
     - RO
     - no
     - 15:0
     - 0
     - coefficient loads dropped while a select is pending
   * - 0x0007
     - ``LOCK_STATE``
     - RO
     - no
     - 15:0
     - 0
     - bit g: group g locked (0 while disabled)
   * - 0x0008
     - ``INSTANT_COUNT``
     - RO
     - no
     - 15:0
     - 0
     - instants started
   * - 0x0009
     - ``WINDOW_ERROR_COUNT``
     - RO
     - no
     - 15:0
     - 0
     - loop updates with a phase error of 8 samples or more
   * - 0x0010
     - ``RATIO_SEED``
     - RW
     - yes
     - 39:0
     - 0x04_0000_0000
     - nominal increment, unsigned 6.34 samples per instant (reset 1.0). A
       write also clears the group's integrator
   * - 0x0011
     - ``LOOP_BANDWIDTH``
     - RW
     - yes
     - 7:0
     - 0x83
     - bits 3:0 proportional shift ``kp``, bits 7:4 integral shift ``ki``
   * - 0x0012
     - ``PHASE_INCREMENT``
     - RO
     - yes
     - 39:0
     - 0x04_0000_0000
     - seed plus integrator, mod 2^40
   * - 0x0013
     - ``PHASE``
     - RO
     - yes
     - 39:0
     - 0
     - phase for the group's next instant
   * - 0x0100 to 0x01FF
     - ``COEFFICIENT``
     - WO
     - no
     - 127:0
     - none
     - one segment word into the shadow kernel at word address[7:0]

A read of an unmapped or write-only address returns 0 and counts an address
error. A write to a read-only or unmapped address counts an address error and
changes nothing. Every other address in 0x0000 to 0xFFFF is unmapped.

A status response carries the value at the cycle the read is handled in the
slice. While an instant runs, a read of ``PHASE``, ``PHASE_INCREMENT`` or
``LOCK_STATE`` in the 19 cycles (20 at ``LANES`` = 4) that follow the group's issue
returns the value before or after its update, and any other read returns the
current value.

Kernel select
-------------

The configuration keeps a requested and an active kernel. The shadow kernel
is always the one that is not active, and a select is pending while requested
and active differ. The active kernel takes the requested value at the start of
an instant (the group 0 issue), or in the cycle of the ``KERNEL_SELECT`` write
itself when the sequencer is idle, with no instant running and none pending.
The sequencer is idle from the cycle after the last issue cycle of group 15, while
no instant is pending. Taps of an instant read the kernel that was active at its
start, so a kernel in use is never written.

A ``COEFFICIENT`` write while a select is pending is dropped and counted in
``DROPPED_LOAD_COUNT``. Otherwise it writes the shadow kernel. A select written
during an instant therefore stays pending until the next instant starts, even
if no strobe follows. Writing it again while the sequencer is idle applies it
at once, and writing the active value back cancels it.

The kernel SRAMs power up with unknown contents and keep their words across a
reset. A typical start after power-up, with the sequencer idle, is:

#. write the 256 words into kernel B (the shadow after reset),
#. write ``KERNEL_SELECT`` = 1, which makes B active at once,
#. write the 256 words again, now into kernel A,
#. write ``RATIO_SEED`` and ``LOOP_BANDWIDTH`` where the reset values do not
   fit, then ``GROUP_ENABLE``,
#. start the strobes.

The reference model gives the words in word-address order
(``{tap[4:0], segment[2:0]}``).

Reset
-----

Take E0, E1, E2 and so on as consecutive rising edges of ``clk``, with
``rst_n`` changing between E0 and E1. The internal reset is on the
synchronizer's output, so it follows the pin by two edges. ``port_quiet`` is
the internal reset or its value one cycle earlier.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Event
     - Behaviour
   * - Entry: ``rst_n`` falls
     - The internal reset is high after E2 and clears the control state at E3
       and every later edge while ``rst_n`` is low. From the cycle after E2,
       ``in_ready``, ``out_valid`` and ``pass_out_valid`` are 0.
   * - Input beats at entry
     - Transfers that complete at E1 and E2 are accepted and then lost. Their
       register effects are cleared at E3. A coefficient load among them may
       or may not reach the shadow kernel.
   * - Output beats at entry
     - A beat whose transfer completes at E1 or E2 is delivered. Every other
       sample beat and status response in the slice is lost, including those
       of reads whose response had not been sent.
   * - Strobes at entry
     - A strobe sampled at E1 or E2 is lost with the pending and running
       instants. Strobes while the internal reset is high are ignored.
   * - Exit: ``rst_n`` rises
     - The internal reset is low after E2 and ``port_quiet`` after E3.
       ``in_ready`` rises in the cycle after E3, so the earliest input
       transfer completes at E4. A strobe sampled at E3 or later is taken.
   * - Pass-through
     - ``pass_out_valid`` is 0 in every cycle in which ``port_quiet`` is high,
       and both valid stages are cleared at every edge that ends such a cycle.
       At entry a valid sampled at E0 is still delivered and later ones are
       lost. At exit the first valid passed is the one sampled at E4, which
       leaves in the cycle after E5. The data stages are not reset.

After a reset every register has its reset value, every group is disabled and
unlocked, the phases are 0, and kernel A is active. History contents are
ignored because every fill count is zero.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Case
     - Outcome
   * - Configuration write, then a status read of the same register
     - The read returns the written value, because beats are handled in
       order. For ``KERNEL_SELECT`` bit 0 is the written value and bits 1 and
       2 follow the select rule, so a select written while idle reads back
       with active equal to requested and pending clear.
   * - ``KERNEL_SELECT`` write and ``COEFFICIENT`` writes
     - Taken in beat order. A load before the select goes to the shadow of
       that time. After a select written while idle, loads go to the new
       shadow. After a select written during an instant, or while one is
       pending, loads are dropped and counted until the next instant start
       applies the select. A load in the very cycle of that start is judged
       by the state before it and is dropped.
   * - ``GROUP_ENABLE`` change during an instant
     - The running instant issues, updates and gives beats by the enables
       latched at its start. Clearing a bit acts at once on the group's fill
       (held at 0), lock and idle state, and on its sample beats (dropped), so
       a group cleared after the start still gives a beat in that instant, all
       zero if it was cleared before its issue, and its computed data if after.
       A group cleared after the start but before its issue still gets its
       update, as an unlocked group (its phase is re-centred or runs free), and
       its lock and idle stay 0. Setting a bit admits the group's samples at
       once, and the group issues from the next instant start.
   * - Status response and sample beats
     - When both wait for the output port the status response leaves first. A
       beat on the port stays there until it is taken. A status response that
       becomes ready meanwhile leaves next, before any sample beat not yet on
       the port. Otherwise beats leave in the order they become ready. Sample
       beats keep group and instant order and status responses keep the order
       of their reads. A status response takes no credit, so it never waits
       for sample beats. At most two status responses wait in the slice. A
       read is handled no sooner than three cycles after the read before it,
       and it waits in the input stream while two earlier responses have not
       left. A read that waits is handled in the second cycle after the
       transfer of the earlier response.
   * - History write and a group's first read
     - The read wins. A read-modify-write on a bank starts only if neither of
       its two cycles meets a read of that bank, so a sample still queued when
       the reads begin is written after them, and they see the old word. A
       queued sample is written within the bound of the specification, section
       History and bank conflicts. With the loop locked, the window ends about
       two samples before the newest, so at input rates within the
       specification's (section Highest input rate) this never changes an
       output.
   * - Strobe while an instant is pending
     - An overrun: ``OVERRUN_COUNT`` counts it, the pending instant's skip
       count steps by one up to 7, and no snapshot is taken. A strobe in the
       cycle in which the pending instant starts finds the pending register
       free and becomes the new pending instant.
   * - ``KERNEL_SELECT`` write and a strobe in the same cycle
     - A ``KERNEL_SELECT`` write handled in the cycle in which a strobe is
       handled on an idle slice finds the sequencer idle and applies at once.
   * - Sample beat handled in the cycle in which a strobe is handled
     - The sample is not in the strobe's snapshot and counts for the next
       instant. A sample beat and a strobe at the ports in one cycle are both
       handled in the next, unless the beat waits behind a status read.
   * - Status read of ``PHASE``, ``PHASE_INCREMENT`` or ``LOCK_STATE`` during
       the update of that group
     - Order free: the read returns the value before or after the update, in
       the cycles that section Registers gives. ``WINDOW_ERROR_COUNT`` counts
       at the end of the update. Counters read in the cycle they count may
       likewise return either value.
   * - ``RATIO_SEED`` write during an instant
     - The integrator is cleared by the write. A write handled before the
       group's update is used by that update, and one handled after it takes
       effect at the next instant. When the write meets the group's own
       update the order is free: either the update uses the old seed and
       integrator and the integrator is then cleared, or the update runs with
       the new seed from a cleared integrator. ``LOOP_BANDWIDTH`` behaves the
       same way without the clear.
   * - Output held by ``out_ready``
     - Issue waits at a group boundary when no credit is left, and the instant
       gets longer. No beat is lost and the phases each instant uses do not
       change. Strobes that arrive meanwhile are overruns once an instant is
       pending.

Test mode
---------

Everything above holds in functional mode, with ``scan_mode`` and ``scan_en`` at 0.
The SRAM test collars of release 1.5 change nothing that can be seen there. Each
SRAM wrapper returns its macro's read data, the collars' shadow registers do not
clock, and every port, register, latency and outcome is as in release 1.4.

Test mode is for the stuck-at patterns, whose procedures the STIL file and the
specification's section Test protocol give.

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - ``scan_mode``
     - ``scan_en``
     - Behaviour
   * - 0
     - 0
     - Functional mode.
   * - 1
     - 1
     - Shift. Each flop moves one place along its chain at each rising edge of
       ``clk``, from ``scan_in[i]`` to ``scan_out[i]``, and all clock gates pass
       the clock.
   * - 1
     - 0
     - Capture. At the next edge each flop takes its functional input where its
       clock gate's enable allows, and the internal reset follows ``rst_n``
       directly. Each SRAM wrapper returns its shadow register instead of the
       macro's read data, and the shadow register takes the wrapper's write data
       with the address, chip enable and write enable folded into its low ten
       bits.
   * - 0
     - 1
     - Shift as above. The SRAM wrappers return their macros' read data, and a
       clock edge with ``scan_en`` back at 0 is a functional cycle.

With ``scan_mode`` at 1 no macro's read data reaches a flop, so a memory test of
the 18 SRAMs must read them with ``scan_mode`` at 0. The fold is given in the
specification, section SRAM test collars.

The eight chains hold 10,820 flops, 1,352 or 1,353 each, and a load or unload takes
1,353 shifts. The scan flops have
only an inverted output, so values invert along a chain. The STIL file gives each
chain's cells in order with their inversions.
