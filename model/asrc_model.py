#!/usr/bin/env python3
"""Bit-exact reference model of the sample-rate converter slice.

The model works at the level of instants and group issues. Every event carries
the clock cycle at which the slice handles it, calls come in cycle order, and
the model runs the sequencer up to that cycle before it handles the event.
Within one cycle the sequencer's work (instant start, group issue and tracker
update) comes before the input events of that cycle, which matches the
registers of the design: a write in cycle c is seen by the sequencer from c + 1.
"""

import argparse
import math
import sys

try:
    from . import kernel_fit
except ImportError:
    import kernel_fit

GROUPS = 16
CHANNELS = 8
TAPS = 32
RING = 64
LANES = 8
GROUP_CYCLES = 32
INSTANT_CYCLES = GROUPS * GROUP_CYCLES
CREDITS = 4
BEAT_LATENCY = 47

MASK16 = (1 << 16) - 1
MASK40 = (1 << 40) - 1
MASK128 = (1 << 128) - 1
ONE = 1 << 34
READ_DELAY = 18 << 34
WINDOW_ERROR_LIMIT = 8 << 34
SKIP_LIMIT = 7
UNLOCK_IDLE = 8

ID_VALUE = 0x41535243
SEED_RESET = 0x04_0000_0000
BANDWIDTH_RESET = 0x83

ADDR_ID = 0x0000
ADDR_GROUP_ENABLE = 0x0001
ADDR_KERNEL_SELECT = 0x0002
ADDR_OVERRUN_COUNT = 0x0003
ADDR_RESERVED_COUNT = 0x0004
ADDR_ADDRESS_ERROR_COUNT = 0x0005
ADDR_DROPPED_LOAD_COUNT = 0x0006
ADDR_LOCK_STATE = 0x0007
ADDR_INSTANT_COUNT = 0x0008
ADDR_WINDOW_ERROR_COUNT = 0x0009
ADDR_RATIO_SEED = 0x0010
ADDR_LOOP_BANDWIDTH = 0x0011
ADDR_PHASE_INCREMENT = 0x0012
ADDR_PHASE = 0x0013
ADDR_COEFFICIENT_FIRST = 0x0100
ADDR_COEFFICIENT_LAST = 0x01FF

# A history sample written this close to its read may or may not be seen,
# because the write waits in its bank queue for a free pair of cycles. The
# window doubles at 4 lanes, where a bank is read for 64 cycles at a time.
HAZARD_BEFORE = 64
HAZARD_AFTER = 16


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def pack_samples(samples):
    data = 0
    for channel, sample in enumerate(samples):
        data |= (sample & MASK16) << (16 * channel)
    return data


def unpack_samples(data):
    return [to_signed(data >> (16 * channel), 16) for channel in range(CHANNELS)]


def kernel_words():
    """The 256 fitted 128-bit segment words, word address {tap[4:0], segment[2:0]}."""
    return list(kernel_fit.fitted_words())


def coefficient(word, x):
    """Horner evaluation of one segment word at abscissa x (0..4095), signed 20-bit result."""
    c3, c2, c1, c0 = kernel_fit.unpack_word(word & MASK128)
    value = c3
    for term in (c2, c1, c0):
        value = to_signed(((value * x) >> 12) + term, 32)
    return saturate((value + (1 << 11)) >> 12, 20)


def tracker_update(phase, integ, locked, idle, seed, bandwidth, snapshot, time, skips,
                   instant_cycles=INSTANT_CYCLES):
    """One loop update. Returns (phase, integ, locked, idle, e, window_error)."""
    write_count, fill, newest_time, seen = snapshot
    kp = bandwidth & 0xF
    ki = (bandwidth >> 4) & 0xF

    # Elapsed cycles become samples over an instant of 2^instant_bits cycles, clamped at
    # two instants
    instant_bits = instant_cycles.bit_length() - 1
    elapsed_limit = 2 * instant_cycles - 1
    increment = (seed + integ) & MASK40
    step = ((1 + skips) * increment) & MASK40
    elapsed = min((time - newest_time) & MASK16, elapsed_limit)
    fraction = ((elapsed * increment) >> instant_bits) & MASK40
    write_position = ((((write_count - 1) & (RING - 1)) << 34) + fraction) & MASK40
    error = to_signed(write_position - READ_DELAY - phase, 40)

    window_error = False
    if locked and seen:
        integ = (integ + (error >> ki)) & MASK40
        increment = (seed + integ) & MASK40
        phase = (phase + (1 + skips) * increment + (error >> kp)) & MASK40
        idle = 0
        window_error = abs(error) >= WINDOW_ERROR_LIMIT
    elif locked:
        phase = (phase + step) & MASK40
        idle += 1
        if idle == UNLOCK_IDLE:
            locked = False
    elif seen:
        phase = (write_position - READ_DELAY + step) & MASK40
        locked = True
        idle = 0
    else:
        phase = (phase + step) & MASK40
    return phase, integ, locked, idle, error, window_error


class _Instant:
    def __init__(self, strobe_cycle, time, snapshot):
        self.strobe_cycle = strobe_cycle
        self.time = time
        self.snapshot = snapshot
        self.skips = 0
        self.start = None
        self.enables = 0
        self.kernel = 0
        self.group = 0
        self.boundary = None
        self.index = None


class SliceModel:
    """Cycle-stamped model of the slice.

    Output timing assumes no output stall unless hold_output() is used, in
    which case credits are modelled with beat_latency, the number of cycles
    from a group's first tap issue to its beat's first chance at the port.
    That latency belongs to the RTL, so stall runs keep guard bands of a few
    cycles around every decision that depends on it.

    With 4 lanes each lane runs the 32 taps of a group once per channel slice,
    so a group takes 64 cycles and an instant 1,024. The tracker then converts
    elapsed cycles to samples over 1,024 cycles and clamps them at 2,047, and
    the rest of the arithmetic is as at 8 lanes.
    """

    def __init__(self, beat_latency=None, lanes=LANES):
        if lanes not in (4, 8):
            raise ValueError("lanes must be 4 or 8, not %r" % lanes)
        self.lanes = lanes
        self.slices = CHANNELS // lanes
        self.group_cycles = GROUP_CYCLES * self.slices
        self.instant_cycles = GROUPS * self.group_cycles
        self.hazard_before = HAZARD_BEFORE * self.slices
        if beat_latency is None:
            beat_latency = BEAT_LATENCY + TAPS * (self.slices - 1)
        self.beat_latency = beat_latency
        self.expected_samples = []
        self.expected_status = []
        self.sample_cycles = []
        self.hazards = []
        # (instant, group, issue cycle, locked at issue, seen, e, phase used)
        self.update_log = []
        self.kernels = [[None] * 256, [None] * 256]
        self.ring = [[None] * RING for _ in range(GROUPS)]
        self._ring_written = [[None] * RING for _ in range(GROUPS)]
        self._ring_read = [[None] * RING for _ in range(GROUPS)]
        self._holds = []
        self._now = None
        self._clear(0)

    # State cleared by a reset
    def _clear(self, cycle):
        self.group_enable = 0
        self.kernel_requested = 0
        self.kernel_active = 0
        self.seed = [SEED_RESET] * GROUPS
        self.bandwidth = [BANDWIDTH_RESET] * GROUPS
        self.overrun_count = 0
        self.reserved_count = 0
        self.address_error_count = 0
        self.dropped_load_count = 0
        self.instant_count = 0
        self.window_error_count = 0

        self.write_count = [0] * GROUPS
        self.fill = [0] * GROUPS
        self.newest_time = [0] * GROUPS
        self.seen = [False] * GROUPS
        self._cycle_start_state = {}

        self._phase = [0] * GROUPS
        self._integ = [0] * GROUPS
        self._locked = [False] * GROUPS
        self._idle = [0] * GROUPS

        self._pending = None
        self._running = None
        self._free_cycle = cycle
        self._kernel_switch = None
        self._in_flight = []
        self._last_departure = cycle - 1

    # Per-group state
    def phase(self, group):
        return self._phase[group]

    def integ(self, group):
        return to_signed(self._integ[group], 40)

    def locked(self, group):
        return self._locked[group]

    def idle(self, group):
        return self._idle[group]

    def increment(self, group):
        return (self.seed[group] + self._integ[group]) & MASK40

    # Events
    def reset(self, cycle):
        """Internal reset acting in this cycle: nothing issued from this cycle on.

        Sample beats not yet gone by their estimated departure are removed.
        Status responses are kept, so a test leaves a gap after its last read.
        """
        self._enter(cycle, include=False)
        lost = [index for index, issue in enumerate(self.sample_cycles)
                if self._estimated_departure(issue) >= cycle]
        for index in reversed(lost):
            del self.expected_samples[index]
            del self.sample_cycles[index]
        self._clear(cycle + 1)

    def sample(self, cycle, group, timestamp, samples):
        self._enter(cycle)
        if not (self.group_enable >> group) & 1:
            return
        self._keep_cycle_start(cycle, group)
        slot = self.write_count[group]
        self.ring[group][slot] = tuple(to_signed(int(s), 16) for s in samples)
        self._ring_written[group][slot] = cycle
        last_read = self._ring_read[group][slot]
        if last_read is not None and cycle <= last_read + HAZARD_AFTER:
            self.hazards.append((cycle, "group %d slot %d written %d cycles after a read"
                                 % (group, slot, cycle - last_read)))
        self.write_count[group] = (slot + 1) % RING
        self.fill[group] = min(self.fill[group] + 1, RING)
        self.newest_time[group] = timestamp & MASK16
        self.seen[group] = True

    def reserved(self, cycle):
        self._enter(cycle)
        self.reserved_count = (self.reserved_count + 1) & MASK16

    def write(self, cycle, address, group, data):
        self._enter(cycle)
        data &= MASK128
        if address == ADDR_GROUP_ENABLE:
            self.group_enable = data & MASK16
            for g in range(GROUPS):
                if not (self.group_enable >> g) & 1:
                    self.fill[g] = 0
                    self._locked[g] = False
                    self._idle[g] = 0
        elif address == ADDR_KERNEL_SELECT:
            self.kernel_requested = data & 1
            if self._sequencer_idle(cycle):
                self.kernel_active = self.kernel_requested
        elif address == ADDR_RATIO_SEED:
            self.seed[group] = data & MASK40
            self._integ[group] = 0
        elif address == ADDR_LOOP_BANDWIDTH:
            self.bandwidth[group] = data & 0xFF
        elif ADDR_COEFFICIENT_FIRST <= address <= ADDR_COEFFICIENT_LAST:
            active = self.kernel_active
            if self._kernel_switch is not None and self._kernel_switch[0] == cycle:
                active = self._kernel_switch[1]
            if self.kernel_requested != active:
                self.dropped_load_count = (self.dropped_load_count + 1) & MASK16
            else:
                self.kernels[1 - active][address & 0xFF] = data
        else:
            self.address_error_count = (self.address_error_count + 1) & MASK16

    def read(self, cycle, address, group):
        self._enter(cycle)
        value = self._register(address, group)
        if value is None:
            self.address_error_count = (self.address_error_count + 1) & MASK16
            value = 0
        self.expected_status.append((group, address, value & MASK128))
        return value

    def strobe(self, cycle, time):
        self._enter(cycle)
        if self._pending is not None:
            self.overrun_count = (self.overrun_count + 1) & MASK16
            self._pending.skips = min(self._pending.skips + 1, SKIP_LIMIT)
            return
        snapshot = []
        for g in range(GROUPS):
            state = self._cycle_start_state.get(g)
            if state is not None and state[0] == cycle:
                snapshot.append(state[1])
                self.seen[g] = True
            else:
                snapshot.append((self.write_count[g], self.fill[g], self.newest_time[g], self.seen[g]))
                self.seen[g] = False
        self._pending = _Instant(cycle, time & MASK16, snapshot)

    def hold_output(self, start, end):
        """out_ready low in cycles start .. end - 1, given no later than cycle start."""
        if self._now is not None and start < self._now:
            raise ValueError("output hold at %d given after cycle %d" % (start, self._now))
        self._holds.append((start, end))
        self._holds.sort()

    def advance(self, cycle):
        self._enter(cycle)

    def finish(self, cycle):
        """Run the sequencer through this cycle. Groups issued later give no beat."""
        self._enter(cycle)

    # Registers
    def _register(self, address, group):
        if address == ADDR_ID:
            return ID_VALUE
        if address == ADDR_GROUP_ENABLE:
            return self.group_enable
        if address == ADDR_KERNEL_SELECT:
            pending = int(self.kernel_requested != self.kernel_active)
            return self.kernel_requested | (self.kernel_active << 1) | (pending << 2)
        if address == ADDR_OVERRUN_COUNT:
            return self.overrun_count
        if address == ADDR_RESERVED_COUNT:
            return self.reserved_count
        if address == ADDR_ADDRESS_ERROR_COUNT:
            return self.address_error_count
        if address == ADDR_DROPPED_LOAD_COUNT:
            return self.dropped_load_count
        if address == ADDR_LOCK_STATE:
            return sum(1 << g for g in range(GROUPS) if self._locked[g])
        if address == ADDR_INSTANT_COUNT:
            return self.instant_count
        if address == ADDR_WINDOW_ERROR_COUNT:
            return self.window_error_count
        if address == ADDR_RATIO_SEED:
            return self.seed[group]
        if address == ADDR_LOOP_BANDWIDTH:
            return self.bandwidth[group]
        if address == ADDR_PHASE_INCREMENT:
            return self.increment(group)
        if address == ADDR_PHASE:
            return self._phase[group]
        return None

    # Sample state as it stood at the start of a cycle, for a strobe in that cycle
    def _keep_cycle_start(self, cycle, group):
        state = self._cycle_start_state.get(group)
        if state is None or state[0] != cycle:
            self._cycle_start_state[group] = (cycle, (
                self.write_count[group], self.fill[group],
                self.newest_time[group], self.seen[group]))

    def _sequencer_idle(self, cycle):
        if self._running is not None:
            return False
        if self._pending is not None and self._pending.strobe_cycle < cycle:
            return False
        return self._free_cycle <= cycle

    # Sequencer
    def _enter(self, cycle, include=True):
        if self._now is not None and cycle < self._now:
            raise ValueError("events out of cycle order: %d after %d" % (cycle, self._now))
        self._now = cycle
        self._run_until(cycle if include else cycle - 1)

    def _run_until(self, limit):
        while True:
            if self._running is None:
                if self._pending is None:
                    return
                start = max(self._pending.strobe_cycle + 1, self._free_cycle)
                if start > limit:
                    return
                self._start_instant(start)
            instant = self._running
            if instant.group == GROUPS:
                self._free_cycle = instant.boundary
                self._running = None
                continue
            boundary = instant.boundary
            if boundary > limit:
                return
            group = instant.group
            if (instant.enables >> group) & 1:
                boundary = self._credit_cycle(boundary)
                if boundary > limit:
                    return
                self._issue(instant, group, boundary)
            instant.boundary = boundary + self.group_cycles
            instant.group += 1

    def _start_instant(self, start):
        instant = self._pending
        self._pending = None
        instant.start = start
        instant.boundary = start
        instant.enables = self.group_enable
        if self.kernel_requested != self.kernel_active:
            self._kernel_switch = (start, self.kernel_active)
            self.kernel_active = self.kernel_requested
        instant.kernel = self.kernel_active
        instant.index = self.instant_count
        self.instant_count = (self.instant_count + 1) & MASK16
        self._running = instant

    def _issue(self, instant, group, cycle):
        phase = self._phase[group]
        locked = self._locked[group]
        write_count, fill, _, _ = instant.snapshot[group]
        ring_index = phase >> 34
        fraction = phase & (ONE - 1)
        segment = (fraction >> 31) & 0x7
        x = (fraction >> 19) & 0xFFF
        kernel = self.kernels[instant.kernel]

        accumulators = [0] * CHANNELS
        for tap in range(TAPS):
            index = (ring_index - 15 + tap) % RING
            distance = (write_count - 1 - index) % RING
            word = kernel[tap * 8 + segment]
            if word is None:
                if locked:
                    self.hazards.append((cycle + tap, "kernel %d word %d not loaded"
                                         % (instant.kernel, tap * 8 + segment)))
                weight = 0
            else:
                weight = coefficient(word, x)
            if distance >= fill:
                continue
            if locked:
                self._check_read(group, index, cycle + tap, cycle + tap + self.group_cycles - TAPS)
            samples = self.ring[group][index]
            for channel in range(CHANNELS):
                accumulators[channel] += samples[channel] * weight

        results = [saturate((acc + (1 << 17)) >> 18, 16) for acc in accumulators]
        data = pack_samples(results) if locked else 0
        self.expected_samples.append((group, instant.time, data))
        self.sample_cycles.append(cycle)
        self._in_flight.append(cycle + self.beat_latency)

        state = tracker_update(phase, self._integ[group], locked, self._idle[group],
                               self.seed[group], self.bandwidth[group],
                               instant.snapshot[group], instant.time, instant.skips,
                               self.instant_cycles)
        self._phase[group], self._integ[group], self._locked[group], self._idle[group] = state[:4]
        if state[5]:
            self.window_error_count = (self.window_error_count + 1) & MASK16
        if not (self.group_enable >> group) & 1:
            self._locked[group] = False
            self._idle[group] = 0
        self.update_log.append((instant.index, group, cycle, locked, instant.snapshot[group][3], state[4], phase))

    # A slot is read once per channel slice, from first to last
    def _check_read(self, group, index, first, last):
        written = self._ring_written[group][index]
        if written is not None and written > first - self.hazard_before:
            self.hazards.append((first, "group %d slot %d read %d cycles after its write"
                                 % (group, index, first - written)))
        self._ring_read[group][index] = last

    # Output credits
    def _departure(self, ready, previous):
        cycle = max(ready, previous + 1)
        for start, end in self._holds:
            if start <= cycle < end:
                cycle = end
        return cycle

    def _estimated_departure(self, issue_cycle):
        return self._departure(issue_cycle + self.beat_latency, issue_cycle)

    def _credit_cycle(self, boundary):
        departures = []
        previous = self._last_departure
        for ready in self._in_flight:
            previous = self._departure(ready, previous)
            departures.append(previous)

        # beats gone before the boundary have returned their credits for good
        while departures and departures[0] < boundary:
            self._last_departure = departures.pop(0)
            self._in_flight.pop(0)

        if len(departures) < CREDITS:
            return boundary
        return departures[len(departures) - CREDITS] + 1


# Self-test
# Digest of the fitted words as big-endian 16-byte records. A change means the
# fit or the floating point of the machine differs, and every stored case and
# loaded kernel must then be regenerated.
KERNEL_DIGEST = "3de398542d17bc5e1aa6fc1ffeb6fa9b5fff5a06aacef0809d7313cfda06521b"


def kernel_digest(words):
    import hashlib

    return hashlib.sha256(b"".join(word.to_bytes(16, "big") for word in words)).hexdigest()


def _check(condition, message, failures):
    print(("pass  " if condition else "FAIL  ") + message)
    if not condition:
        failures.append(message)


def _horner_checks(words, failures):
    import numpy

    table = numpy.array([kernel_fit.unpack_word(w) for w in words], dtype=numpy.int64)
    x = numpy.arange(4096, dtype=numpy.int64)
    worst = 0
    exact = True
    errors = []
    for part in range(256):
        c3, c2, c1, c0 = table[part]
        value = numpy.full(4096, c3, dtype=numpy.int64)
        for term in (c2, c1, c0):
            value = ((value * x) >> 12) + term
            worst = max(worst, int(numpy.abs(value).max()))
        coef = numpy.clip((value + 2048) >> 12, -(1 << 19), (1 << 19) - 1)
        tap, segment = divmod(part, 8)
        reference = numpy.array([kernel_fit.kernel(kernel_fit.tap_argument(tap, segment, xx))
                                 for xx in range(0, 4096, 64)])
        error = numpy.abs(coef[::64] / 2.0 ** 18 - reference).max()
        exact &= all(coefficient(int(words[part]), int(xx)) == int(coef[xx]) for xx in (0, 1, 2047, 4095))
        errors.append(error)
    _check(worst < (1 << 31), "Horner intermediates within 32 bits (largest %.4f of 2^31)"
           % (worst / 2.0 ** 31), failures)
    _check(exact, "coefficient() equals the vector evaluation", failures)
    largest = max(errors)
    _check(largest < 1.5 / 2 ** 18, "Horner against floating point: %.2f LSB of 2^-18 at most (limit 1.5)"
           % (largest * 2 ** 18), failures)


def _dc_gain_check(words, failures):
    worst = 0.0
    for segment in range(8):
        for x in (0, 1024, 2048, 4095):
            total = sum(coefficient(words[tap * 8 + segment], x) for tap in range(TAPS))
            worst = max(worst, abs(total / 2.0 ** 18 - 1.0))
    _check(worst < 1e-3, "DC gain within %.2e of 1.0 over every segment (limit 1e-3)" % worst, failures)


def _load_kernels(model, words, cycle):
    for address, word in enumerate(words):
        model.write(cycle, ADDR_COEFFICIENT_FIRST + address, 0, word)
        cycle += 1
    model.write(cycle, ADDR_KERNEL_SELECT, 0, 1)
    cycle += 1
    for address, word in enumerate(words):
        model.write(cycle, ADDR_COEFFICIENT_FIRST + address, 0, word)
        cycle += 1
    return cycle


def _loop_run(words, offset, instants, stop=None, lanes=LANES, groups=(0, 5)):
    model = SliceModel(lanes=lanes)
    instant = model.instant_cycles
    cycle = _load_kernels(model, words, 10)
    model.write(cycle, ADDR_GROUP_ENABLE, 0, sum(1 << g for g in groups))
    model.write(cycle + 1, ADDR_RATIO_SEED, 5, SEED_RESET)
    cycle += 8

    period = instant / (1.0 + offset)
    strobes = [cycle + 100 + instant * k for k in range(instants)]
    arrivals = []
    while True:
        arrival = cycle + int(round(len(arrivals) * period))
        if arrival > strobes[-1]:
            break
        arrivals.append(arrival)

    events = [(s, 0, k) for k, s in enumerate(strobes)]
    events += [(a, 1, n) for n, a in enumerate(arrivals)]
    for when, kind, number in sorted(events):
        if kind == 0:
            model.strobe(when, when)
            continue
        if stop is not None and strobes[stop[0]] <= when < strobes[stop[1]]:
            continue
        value = int(round(TONE_AMPLITUDE * math.sin(2 * math.pi * TONE_FREQUENCY * number)))
        for g in groups:
            model.sample(when, g, when, [value] * CHANNELS)
    model.finish(strobes[-1] + instant + 1)
    return model, strobes, arrivals


TONE_AMPLITUDE = 20000
TONE_FREQUENCY = 0.013


# The limits at 4 lanes are the specification's loop figures, with one group only
LOOP_LIMITS = {8: ((0, 5), 8.0, 0.05), 4: ((0,), 0.025, 0.0015)}


def _loop_checks(words, failures, lanes=LANES):
    import bisect

    offset = 0.004
    instants = 400
    groups, largest_limit, settled_limit = LOOP_LIMITS[lanes]
    label = "" if lanes == LANES else "%d lanes: " % lanes
    model, strobes, arrivals = _loop_run(words, offset, instants, lanes=lanes, groups=groups)
    log = [entry for entry in model.update_log if entry[1] == 0]
    lock_instant = next(entry[0] for entry in log if entry[3])
    after = [abs(entry[5]) / ONE for entry in log if entry[0] >= lock_instant]
    _check(lock_instant <= 2, "%sloop locks at instant %d with a 0.4%% ratio offset" % (label, lock_instant),
           failures)
    _check(max(after) <= largest_limit, "%s|e| after lock stays under %g samples (largest %.4f)"
           % (label, largest_limit, max(after)), failures)
    settled = [abs(entry[5]) / ONE for entry in log if entry[0] >= 200]
    _check(max(settled) < settled_limit, "%s|e| after 200 instants under %g samples (largest %.5f)"
           % (label, settled_limit, max(settled)), failures)
    ratio = model.increment(0) / ONE
    _check(abs(ratio - (1 + offset)) < 2e-4, "%sincrement settles at %.6f (input ratio %.6f)"
           % (label, ratio, 1 + offset), failures)
    _check(model.window_error_count == 0 and not model.hazards, "%sno window error and no history hazard"
           % label, failures)

    # settled output against the tone at the read position
    beats = [data for group, time, data in model.expected_samples if group == 0]
    _check(len(beats) == instants, "%sone beat of group 0 per instant (%d)" % (label, len(beats)), failures)
    worst = 0.0
    for entry, data in zip(log, beats):
        if entry[0] < 100:
            continue
        newest = bisect.bisect_left(arrivals, strobes[entry[0]]) - 1
        position = entry[6] / ONE
        position += RING * round((newest - 18 - position) / RING)
        expected = TONE_AMPLITUDE * math.sin(2 * math.pi * TONE_FREQUENCY * position)
        worst = max(worst, abs(unpack_samples(data)[0] - expected))
    _check(worst < 2, "%soutput follows the tone at the read position within %.3f LSB (limit 2)"
           % (label, worst), failures)
    if lanes != LANES:
        return

    # input of group 0 stopped from instant 40 to instant 60
    model, strobes, arrivals = _loop_run(words, offset, 100, stop=(40, 60))
    log = [entry for entry in model.update_log if entry[1] == 0]
    beats = [data for group, time, data in model.expected_samples if group == 0]
    unlocked = [entry[0] for entry in log if not entry[3] and entry[0] > 5]
    muted = all(beats[index] == 0 for index in unlocked)
    _check(unlocked and unlocked[0] == 49 and muted and log[-1][3] and model.locked(5),
           "starved group unlocks after 8 free-run updates, mutes, re-locks (instants %d to %d muted)"
           % (unlocked[0], unlocked[-1]) if unlocked else "starved group unlocks", failures)


def _register_checks(failures):
    model = SliceModel()
    model.read(1, ADDR_ID, 0)
    model.write(2, ADDR_ID, 0, 5)
    model.read(3, ADDR_COEFFICIENT_FIRST, 0)
    model.read(4, 0x0020, 7)
    model.write(5, ADDR_KERNEL_SELECT, 0, 1)
    model.read(6, ADDR_KERNEL_SELECT, 0)
    model.write(7, ADDR_GROUP_ENABLE, 0, 0x0021)
    model.strobe(100, 0x1234)
    model.write(102, ADDR_KERNEL_SELECT, 0, 0)
    model.write(103, ADDR_COEFFICIENT_FIRST, 0, 1)
    model.read(104, ADDR_KERNEL_SELECT, 0)
    model.strobe(700, 0x1434)
    model.read(702, ADDR_KERNEL_SELECT, 0)
    statuses = [value for group, address, value in model.expected_status]
    _check(statuses == [ID_VALUE, 0, 0, 0b011, 0b110, 0b000] and model.address_error_count == 3
           and model.dropped_load_count == 1 and model.expected_status[2][:2] == (7, 0x0020),
           "register values, address errors, select pending and dropped load", failures)
    model.finish(2000)
    cycles = [entry[2] for entry in model.update_log]
    _check([entry[1] for entry in model.update_log] == [0, 5, 0, 5]
           and cycles == [101, 101 + 5 * 32, 701, 701 + 5 * 32]
           and [(g, t) for g, t, d in model.expected_samples] == [(0, 0x1234), (5, 0x1234), (0, 0x1434), (5, 0x1434)],
           "group issue times and one beat per enabled group", failures)

    model = SliceModel()
    strobes = [50 + 400 * k for k in range(40)]
    expected_starts = []
    pending = None
    free = 0
    overruns = 0
    for cycle in strobes:
        if pending is not None and max(pending + 1, free) <= cycle:
            free = max(pending + 1, free) + INSTANT_CYCLES
            expected_starts.append(free - INSTANT_CYCLES)
            pending = None
        if pending is None:
            pending = cycle
        else:
            overruns += 1
        model.strobe(cycle, cycle)
    model.finish(strobes[-1] + 4 * INSTANT_CYCLES)
    _check(model.overrun_count == overruns and model.instant_count + overruns == len(strobes),
           "strobes every 400 cycles: %d instants, %d overruns" % (model.instant_count, model.overrun_count),
           failures)

    model = SliceModel()
    model.write(1, ADDR_GROUP_ENABLE, 0, 0xFFFF)
    strobes = [100 + INSTANT_CYCLES * k for k in range(12)]
    model.hold_output(strobes[3] + 50, strobes[3] + 3050)
    for cycle in strobes:
        model.strobe(cycle, cycle)
    model.finish(strobes[-1] + 6 * INSTANT_CYCLES)
    third = [entry[2] for entry in model.update_log if entry[0] == 3]
    _check(third[5] - third[4] > 2900 and model.instant_count + model.overrun_count == len(strobes)
           and len(model.expected_samples) == 16 * model.instant_count,
           "output held 3000 cycles: issue waits for a credit, no beat lost, %d overruns"
           % model.overrun_count, failures)

    # 4 lanes
    model = SliceModel(lanes=4)
    model.write(1, ADDR_GROUP_ENABLE, 0, 0x8001)
    for cycle in (100, 1124, 1636, 2148):
        model.strobe(cycle, cycle)
    model.finish(5000)
    cycles = [entry[2] for entry in model.update_log]
    _check(cycles == [101, 1061, 1125, 2085, 2149, 3109] and model.overrun_count == 1,
           "4 lanes: group 15 at start + 960, instants 1,024 apart, a strobe after 512 overruns",
           failures)


def selftest():
    failures = []
    words = kernel_words()
    _check(len(words) == 256 and words == kernel_words(), "256 kernel words, repeatable", failures)
    _check(kernel_digest(words) == KERNEL_DIGEST, "kernel words match the recorded digest", failures)
    _horner_checks(words, failures)
    _dc_gain_check(words, failures)
    _register_checks(failures)
    _loop_checks(words, failures)
    _loop_checks(words, failures, lanes=4)
    return failures


def main(argv=None):
    parser = argparse.ArgumentParser(description="Reference model of the sample-rate converter slice")
    parser.add_argument("--selftest", action="store_true", help="run the model's own checks")
    parser.add_argument("--words", action="store_true", help="print the kernel words in hex")
    arguments = parser.parse_args(argv)
    if arguments.words:
        for word in kernel_words():
            print("%032x" % word)
        return 0
    if arguments.selftest:
        failures = selftest()
        print("%d failure(s)" % len(failures))
        return 1 if failures else 0
    parser.print_help()
    return 2


if __name__ == "__main__":
    sys.exit(main())
