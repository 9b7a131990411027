"""Bit-exact reference model of the beam searcher, from lane words to result packets.

Test cases live in tests/cases/RUN/, one folder per bench run, written by model/gen_cases.py.
Every file is $readmemh text, one hex entry per line, and begins with a `// generated` comment line.

=========== ===============================================================================================
File        Entries
=========== ===============================================================================================
lane0.hex   one per lane word slot, 6 digits: [20] valid, [19] slot_start, [18:16] stream, [15:0] {I, Q}.
lane1.hex   Slot i is driven for one lane cycle at lane cycle SPACING x i, and valid 0 means no word.
events.hex  20 digits: [79:56] lane 0 word slot, [55:48] kind, [47:40] address or selector,
            [39:32] argument, [31:0] data. Kinds: 01 write, 02 read and compare (argument 1 means masked
            by the data of the next entry, which has kind 00), 03 reset pulse, 04 lane clock stop for
            data word slots, 05 result_tready mode (0 always, 1 random, 2 held low), 06 end.
expect.hex  the expected packets, 193 words of 8 digits each, in sending order.
params.hex  SPACING, packet count, lane word slots, event count.
=========== ===============================================================================================

The unit cases of the correlator are in tests/cases/correlator/: samples.hex (128 chips, antenna a at
[16a+15:16a]), code.hex (one 128-bit line, bit n is b(n)) and taps.hex (128 shifts, antenna a at
[32a+31:32a] = {h_I, h_Q}).
"""

import heapq
import math

CHIPS_PER_SLOT = 864
MIDAMBLE_FIRST_CHIP = 368
MIDAMBLE_CHIPS = 128
ANTENNAS = 8
USERS = 16
TAPS = 8
SLOTS = 6
WORD_GAP_LIMIT = 64
CORE_CYCLES_PER_LANE_CYCLE = 1.125
CORE_PERIOD_NS = 7.2338

INITIAL_WEIGHT = (256, 0)
ID_VALUE = 0xBEA50002

CONTROL = 0x00
STATUS = 0x01
CONFIG = 0x02
STEP = 0x03
AMPLITUDE = 0x04
PROFILE = 0x05
CODE = 0x08
USERMAP = 0x10
CORR_CYCLES = 0x18
CARRIER_CYCLES = 0x19
SLOT_CYCLES = 0x1A
ID = 0x1F

REGISTER_RESET = {CONFIG: 0x33, STEP: 0x7654, AMPLITUDE: 0x40, PROFILE: 0x803,
                  CODE: 0, CODE + 1: 0, CODE + 2: 0, CODE + 3: 0,
                  USERMAP: 0, USERMAP + 1: 0, USERMAP + 2: 0}
REGISTER_MASK = {CONFIG: 0x37, STEP: 0xFFFF, AMPLITUDE: 0x7FF, PROFILE: 0x1F0F,
                 CODE: 0xFFFFFFFF, CODE + 1: 0xFFFFFFFF, CODE + 2: 0xFFFFFFFF, CODE + 3: 0xFFFFFFFF,
                 USERMAP: 0xFFFFFFFF, USERMAP + 1: 0xFFFFFFFF, USERMAP + 2: 0xFFFFFFFF}

STATUS_BITS = {"lane0_aligned": 0, "lane1_aligned": 1, "busy": 2, "streaming": 3, "clearing": 4,
               "lane0_overflow": 8, "lane1_overflow": 9, "lane0_lost": 10, "lane1_lost": 11,
               "slot_mismatch": 12, "sample_overrun": 13, "packet_dropped": 14,
               "carrier_skipped": 15, "clear_refused": 16}
STICKY_MASK = 0x1FF00

PACKET_WORDS = 193
HEADER_TAG = 0xB5


class ModelError(Exception):
    """The case depends on timing that the model cannot predict."""


# Number formats

def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def rnd(g, mu):
    if mu == 0:
        return g
    half = 1 << (mu - 1)
    if g >= 0:
        return (g + half) >> mu
    return -((-g + half) >> mu)


def plain_shift(g, mu):
    return g >> mu


def conj_mul(a, b):
    """conj(a) b for complex integers held as (re, im)."""
    return (a[0] * b[0] + a[1] * b[1], a[0] * b[1] - a[1] * b[0])


def mul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


# Midamble code

def code_bits(code_words):
    """CODE0..CODE3 as a list of the 128 bits b(n)."""
    return [(code_words[n // 32] >> (n % 32)) & 1 for n in range(MIDAMBLE_CHIPS)]


def code_chips(code_words):
    """Complex chips c(n) = m(n) j^(n mod 4)."""
    rotation = [(1, 0), (0, 1), (-1, 0), (0, -1)]
    chips = []
    for n, bit in enumerate(code_bits(code_words)):
        m = -1 if bit else 1
        re, im = rotation[n % 4]
        chips.append((m * re, m * im))
    return chips


# Correlation

def correlate(samples, chips):
    """h_a(s) for every antenna a and shift s; samples[a][n] is the midamble chip n of antenna a."""
    taps = []
    for antenna_samples in samples:
        row = []
        for shift in range(MIDAMBLE_CHIPS):
            re = im = 0
            for i in range(MIDAMBLE_CHIPS):
                x = antenna_samples[(shift + i) % MIDAMBLE_CHIPS]
                pr, pi = conj_mul(chips[i], x)
                re += pr
                im += pi
            assert -32768 <= re <= 32767 and -32768 <= im <= 32767
            row.append((re, im))
        taps.append(row)
    return taps


# Profile update

def beamform(weights, vectors):
    """sum over antennas of conj(w_a) v_a, exact."""
    re = im = 0
    for w, v in zip(weights, vectors):
        pr, pi = conj_mul(w, v)
        re += pr
        im += pi
    return re, im


def tap_power(weights, taps, shift, power_shift):
    y = beamform(weights, [taps[a][shift] for a in range(ANTENNAS)])
    v_re = sat(y[0] >> 14, 16)
    v_im = sat(y[1] >> 14, 16)
    return min(65535, (v_re * v_re + v_im * v_im) >> power_shift)


def leak_power(power, target, leak):
    offset = 1 << (leak - 1) if leak > 0 else 0
    power += (target - power + offset) >> leak
    assert 0 <= power <= 65535
    return power


def update_profile(profile, weights, taps, user, leak, power_shift):
    """New eight-tap profile of one active user, from the weights of the start of the carrier-slot."""
    updated = []
    for tap in range(TAPS):
        target = tap_power(weights, taps, TAPS * user + tap, power_shift)
        updated.append(leak_power(profile[tap], target, leak))
    return updated


# LMS adaptation

def adapt_user(weights, samples, chips, user, passes, step, amplitude, rounding=rnd):
    """Weights of one user after passes 0 to passes (CONFIG.passes field) over the midamble."""
    weights = list(weights)
    for pass_index in range(passes + 1):
        mu = (step >> (4 * pass_index)) & 15
        for n in range(MIDAMBLE_CHIPS):
            x = [samples[a][n] for a in range(ANTENNAS)]
            y = beamform(weights, x)
            chip = chips[(n - TAPS * user) % MIDAMBLE_CHIPS]
            error = (sat(amplitude * chip[0] - (y[0] >> 10), 12),
                     sat(amplitude * chip[1] - (y[1] >> 10), 12))
            for a in range(ANTENNAS):
                g = conj_mul(error, x[a])
                weights[a] = (sat(weights[a][0] + rounding(g[0], mu), 12),
                              sat(weights[a][1] + rounding(g[1], mu), 12))
    return weights


# Memories and processing set

class Memories:
    """Weight and profile memories keyed by (carrier, slot, user)."""

    def __init__(self, weights=None, profiles=None):
        self.weights = weights if weights is not None else {}
        self.profiles = profiles if profiles is not None else {}

    def clear(self):
        for carrier in range(2):
            for slot in range(SLOTS):
                for user in range(USERS):
                    self.weights[carrier, slot, user] = [INITIAL_WEIGHT] * ANTENNAS
                    self.profiles[carrier, slot, user] = [0] * TAPS

    def copy(self):
        return Memories({k: list(v) for k, v in self.weights.items()},
                        {k: list(v) for k, v in self.profiles.items()})


class ProcessingSet:
    def __init__(self, registers):
        self.code = [registers[CODE + i] for i in range(4)]
        self.usermap = [registers[USERMAP + i] for i in range(3)]
        self.step = registers[STEP]
        self.amplitude = registers[AMPLITUDE]
        self.leak = registers[PROFILE] & 0xF
        self.power_shift = (registers[PROFILE] >> 8) & 0x1F
        self.passes = (registers[CONFIG] >> 4) & 3

    def user_map(self, slot):
        return (self.usermap[slot // 2] >> (16 * (slot % 2))) & 0xFFFF


def active_users(user_map):
    return [u for u in range(USERS) if (user_map >> u) & 1]


def active_groups(user_map):
    return len({u // 4 for u in active_users(user_map)})


def process_carrier_slot(memories, shadow, carrier, slot, samples):
    """Correlation with profile update, then LMS of every active user; samples[a][n] of this carrier."""
    chips = code_chips(shadow.code)
    taps = correlate(samples, chips)
    users = active_users(shadow.user_map(slot))
    start_weights = {u: memories.weights[carrier, slot, u] for u in users}

    for u in users:
        key = carrier, slot, u
        memories.profiles[key] = update_profile(memories.profiles[key], start_weights[u], taps, u,
                                                shadow.leak, shadow.power_shift)

    for u in users:
        memories.weights[carrier, slot, u] = adapt_user(start_weights[u], samples, chips, u, shadow.passes,
                                                        shadow.step, shadow.amplitude)
    return taps


# Packets

def packet_words(memories, carrier, slot, user_map, overrun=False, lost=False):
    words = [(HEADER_TAG << 24) | (int(overrun) << 23) | (int(lost) << 22) | (carrier << 20) | (slot << 16)
             | user_map]
    for u in range(USERS):
        for w_re, w_im in memories.weights[carrier, slot, u]:
            words.append(((w_re & 0xFFF) << 12) | (w_im & 0xFFF))
    for u in range(USERS):
        profile = memories.profiles[carrier, slot, u]
        for m in range(TAPS // 2):
            words.append((profile[2 * m + 1] << 16) | profile[2 * m])
    assert len(words) == PACKET_WORDS
    return words


# Lane receiver

class LaneReceiver:
    """Alignment, slot numbering and midamble capture of one lane, driven word by word in core time."""

    def __init__(self, lane, sample_memory, status, on_lost=None, on_unaligned=None):
        self.lane = lane
        self.sample_memory = sample_memory
        self.status = status
        self.on_lost = on_lost
        self.on_unaligned = on_unaligned
        self.reset()
        self.wrote = False
        self.window_started = False

    def reset(self):
        self.aligned = False
        self.chip = -1
        self.slot = 0
        self.expected_stream = 0
        self.window_writes = 0
        self.last_word_time = None

    def lose(self, time):
        if self.aligned:
            self.status.set("lane%d_lost" % self.lane)
            if self.on_lost is not None:
                self.on_lost(time)
        self.aligned = False
        self.window_writes = 0

        # an unaligned lane writes no window before a subframe boundary, so its completion goes now
        if self.on_unaligned is not None:
            self.on_unaligned(time, self.lane)

    def watchdog(self, time):
        """Word-gap rule up to the given time."""
        if self.last_word_time is None or time - self.last_word_time <= WORD_GAP_LIMIT:
            return

        # The chip count restarts as after a reset, aligned or not. Chips counted across the gap would
        # let a slot_start that the gap hid pass for a subframe boundary.
        self.restart(self.last_word_time + WORD_GAP_LIMIT)

    def restart(self, time):
        """Chip count restart, at a word gap or a lane reset."""
        self.lose(time)
        self.chip = -1
        self.last_word_time = None

    def word(self, time, slot_start, stream, sample, ul_slots):
        """One valid word; returns the completed slot number or None."""
        self.watchdog(time)
        self.last_word_time = time
        self.wrote = False
        self.window_started = False

        if self.aligned and (stream != self.expected_stream or (slot_start and stream != 0)):
            self.lose(time)
        self.expected_stream = (stream + 1) % 8

        if slot_start:
            self.start_of_slot(time, ul_slots)
        elif stream == 0:
            self.chip += 1

        if not self.aligned:
            return None
        return self.capture(time, stream, sample)

    def start_of_slot(self, time, ul_slots):
        distance = self.chip + 1
        self.chip = 0
        if not self.aligned:
            if distance > CHIPS_PER_SLOT:
                self.aligned = True
                self.slot = 0
                self.window_writes = 0
            return
        if distance > CHIPS_PER_SLOT:
            self.slot = 0
        elif distance == CHIPS_PER_SLOT and self.slot + 1 < ul_slots:
            self.slot += 1
        else:
            self.lose(time)
        self.window_writes = 0

    def capture(self, time, stream, sample):
        n = self.chip - MIDAMBLE_FIRST_CHIP
        if not 0 <= n < MIDAMBLE_CHIPS:
            return None
        carrier = stream >> 2
        antenna = 4 * self.lane + (stream & 3)
        self.sample_memory[carrier][antenna][n] = (signed(sample >> 8, 8), signed(sample, 8))
        self.wrote = True
        self.window_started = n == 0 and stream == 0
        self.window_writes += 1
        if self.window_writes == 2 * 4 * MIDAMBLE_CHIPS:
            self.window_writes = 0
            return self.slot
        return None


# Status register

class Status:
    def __init__(self):
        self.sticky = 0

    def set(self, name):
        self.sticky |= 1 << STATUS_BITS[name]

    def clear(self, mask):
        self.sticky &= ~(mask & STICKY_MASK)


# Loss flags

class LossFlags:
    """The lost flag of each carrier, in core cycles.

    A slot takes the events of the cycles before its start cycle into its packets. An event in the start
    cycle itself, or during the slot, stays in the flag for the packets of the slots after it.
    """

    def __init__(self):
        self.first = [-math.inf, -math.inf]
        self.last = [-math.inf, -math.inf]

    def set(self, time, carrier):
        cycle = math.floor(time)
        if self.first[carrier] is None:
            self.first[carrier] = self.last[carrier] = cycle
        else:
            self.first[carrier] = min(self.first[carrier], cycle)
            self.last[carrier] = max(self.last[carrier], cycle)

    def set_both(self, time):
        for carrier in range(2):
            self.set(time, carrier)

    def is_set(self, carrier):
        return self.first[carrier] is not None

    def take(self, time, carrier):
        """Value for the packets of a slot started at this time; the flag keeps only events of that cycle."""
        cycle = math.floor(time)
        if self.first[carrier] is None:
            return False
        taken = self.first[carrier] < cycle
        if self.last[carrier] >= cycle:
            self.first[carrier] = self.last[carrier] = cycle
        else:
            self.first[carrier] = self.last[carrier] = None
        return taken


# Timing assumptions

class Timing:
    """Bounds on the durations that the specification leaves open.

    The generator runs every case at both bounds and requires the same packets and status reads,
    so no expected value depends on exact cycle timing.
    """

    def __init__(self, slow):
        self.slow = slow
        shifts = 4 if slow else 12
        self.correlation = -(-MIDAMBLE_CHIPS // shifts) * MIDAMBLE_CHIPS + (300 if slow else 0)
        self.lms_group_overhead = 100 if slow else 0
        self.phase_overhead = 200 if slow else 10
        self.slot_start_delay = 60 if slow else 2
        self.carrier_gap = 60 if slow else 1
        self.fifo_latency = 10 if slow else 3
        self.lane1_scale = 1.0001 if slow else 0.9999
        self.control_latency_ns = 500.0 if slow else 60.0
        self.stream_rate = {0: 0.6 if slow else 1.0, 1: 0.25 if slow else 1.0, 2: 0.0}
        self.clear_cycles = 256 + (20 if slow else 0)

    def carrier_cycles(self, shadow, slot):
        groups = active_groups(shadow.user_map(slot))
        lms = groups * ((shadow.passes + 1) * 16 * MIDAMBLE_CHIPS + self.lms_group_overhead)
        return self.correlation + lms + self.phase_overhead


# Whole block

class Block:
    """Event-driven model of the block: lanes, sequencer, register file and streamer."""

    def __init__(self, spacing, lane_words, events, timing, memories=None):
        self.spacing = spacing
        self.lane_words = lane_words
        self.events = events
        self.timing = timing
        self.memories = memories if memories is not None else Memories()
        self.status = Status()
        self.sample_memory = [[[(0, 0)] * MIDAMBLE_CHIPS for _ in range(ANTENNAS)] for _ in range(2)]
        self.lost = LossFlags()
        self.lanes = [LaneReceiver(lane, self.sample_memory, self.status, self.lost.set_both, self.withdraw)
                      for lane in range(2)]
        self.registers = dict(REGISTER_RESET)
        self.enable = False
        self.commit_pending = False
        self.shadow = ProcessingSet(REGISTER_RESET)
        self.clear_until = None
        self.pending = [None, None]
        self.busy = False
        self.slot_lost = [None, None]
        self.reading_since = None
        self.entries = [None, None]
        self.sending = None
        self.tready_mode = 0
        self.stream_version = 0
        self.packets = []
        self.packet_times = []
        self.reads = {}
        self.log = []
        self.queue = []
        self.sequence = 0

    # time base

    def slot_time(self, lane, index):
        scale = self.timing.lane1_scale if lane == 1 else 1.0
        return index * self.spacing * CORE_CYCLES_PER_LANE_CYCLE * scale

    def schedule(self, time, action, *arguments):
        self.sequence += 1
        heapq.heappush(self.queue, (time, self.sequence, action, arguments))

    def run(self):
        stopped = [set(), set()]
        resets = [[], []]
        control_time = 0.0
        latency = self.timing.control_latency_ns / CORE_PERIOD_NS
        for position, event in enumerate(self.events):
            time, kind, address, argument, data = event
            start = max(self.slot_time(0, time), control_time)
            if kind == 0x01:
                self.schedule(start + latency, self.register_write, address, data)
                control_time = start + latency
            elif kind == 0x02:
                self.schedule(start + latency, self.register_read, position, address)
                control_time = start + latency
            elif kind == 0x04:
                stopped[address].update(range(time, time + data))
            elif kind == 0x05:
                self.schedule(start, self.set_tready, data)
            elif kind == 0x03:
                if address not in (1, 2):
                    raise NotImplementedError("core and control reset pulses are not modelled")

                # words at the pins during the pulse and those still in the crossing are dropped
                lane = address - 1
                end = start + data / 1000.0 / CORE_PERIOD_NS + self.timing.fifo_latency
                resets[lane].append((start, end))
                self.schedule(start, self.lane_reset, lane)

        for lane in range(2):
            for index, word in enumerate(self.lane_words[lane]):
                if word is not None and index not in stopped[lane]:
                    time = self.slot_time(lane, index) + self.timing.fifo_latency
                    if not any(first <= time <= last for first, last in resets[lane]):
                        self.schedule(time, self.lane_word, lane, word)

        while self.queue:
            time, _, action, arguments = heapq.heappop(self.queue)
            action(time, *arguments)
        return self.packets, self.reads

    # lanes and sequencer

    def lane_word(self, time, lane, word):
        slot_start, stream, sample = word
        ul_slots = self.registers[CONFIG] & 7
        completed = self.lanes[lane].word(time, slot_start, stream, sample, ul_slots)
        if self.lanes[lane].wrote and self.reading_since is not None:
            self.status.set("sample_overrun")
            raise ModelError("lane %d writes the sample memory at %.0f while slot processing reads it" % (lane, time))
        if self.lanes[lane].window_started:
            self.withdraw(time, lane)
        if completed is not None:
            self.completion(time, lane, completed)

    def lane_reset(self, time, lane):
        self.log.append((time, "lane %d reset" % lane))
        self.lanes[lane].restart(time)

    def withdraw(self, time, lane):
        """A lane's completion stands while the lane stays aligned, until it starts its next midamble window."""
        if self.pending[lane] is not None:
            self.log.append((time, "lane %d withdraws slot %d" % (lane, self.pending[lane])))
        self.pending[lane] = None

    def completion(self, time, lane, slot):
        self.log.append((time, "lane %d completed slot %d" % (lane, slot)))
        if not self.enable:
            return
        if self.clear_until is not None and time < self.clear_until:
            raise ModelError("midamble completed while a clear runs")
        if self.busy:
            raise ModelError("midamble completed while the previous slot is still processed")
        self.pending[lane] = slot

        # the other lane's word gap is only seen at its next word, and it may already have withdrawn
        self.lanes[1 - lane].watchdog(time)
        other = self.pending[1 - lane]
        if other is None:
            return

        # slot mismatch: the other lane's completion came first and is dropped, this one stands
        if other != slot:
            self.pending[1 - lane] = None
            self.status.set("slot_mismatch")
            self.lost.set_both(time)
            self.log.append((time, "slot mismatch, lane %d drops slot %d" % (1 - lane, other)))
            return
        self.pending = [None, None]
        self.busy = True
        self.reading_since = time
        self.slot_lost = [self.lost.take(time, carrier) for carrier in range(2)]
        self.schedule(time + self.timing.slot_start_delay, self.carrier_start, 0, slot)

    def carrier_start(self, time, carrier, slot):
        entry = self.entries[carrier]
        if entry is not None and entry["slot"] == slot:
            self.status.set("carrier_skipped")
            self.lost.set(time, carrier)
            self.log.append((time, "carrier-slot (%d, %d) skipped" % (carrier, slot)))
            self.carrier_end(time, carrier, slot, None)
            return
        if self.commit_pending:
            self.shadow = ProcessingSet(self.registers)
            self.commit_pending = False
        shadow = self.shadow
        samples = [list(row) for row in self.sample_memory[carrier]]
        process_carrier_slot(self.memories, shadow, carrier, slot, samples)
        self.log.append((time, "carrier-slot (%d, %d) starts, map %04x" % (carrier, slot, shadow.user_map(slot))))
        duration = self.timing.carrier_cycles(shadow, slot)
        packet = {"carrier": carrier, "slot": slot, "map": shadow.user_map(slot), "lost": self.slot_lost[carrier]}
        self.schedule(time + duration, self.carrier_end, carrier, slot, packet)

    def carrier_end(self, time, carrier, slot, packet):
        if packet is not None:
            self.queue_packet(time, packet)
        if carrier == 0:
            self.schedule(time + self.timing.carrier_gap, self.carrier_start, 1, slot)
        else:
            self.busy = False
            self.reading_since = None

    # streamer

    def queue_packet(self, time, packet):
        carrier = packet["carrier"]
        if self.entries[carrier] is not None:
            self.status.set("packet_dropped")
            self.lost.set(time, carrier)
            self.log.append((time, "packet (%d, %d) dropped" % (carrier, packet["slot"])))
            return
        self.entries[carrier] = packet
        self.start_sending(time)

    def start_sending(self, time):
        if self.sending is not None:
            return
        for carrier in range(2):
            if self.entries[carrier] is not None:
                packet = self.entries[carrier]
                packet["words"] = packet_words(self.memories, carrier, packet["slot"], packet["map"],
                                               lost=packet["lost"])
                packet["remaining"] = float(PACKET_WORDS)
                packet["since"] = time
                self.sending = carrier
                self.plan_send_end(time)
                return

    def plan_send_end(self, time):
        self.stream_version += 1
        rate = self.timing.stream_rate[self.tready_mode]
        if rate > 0:
            packet = self.entries[self.sending]
            self.schedule(time + packet["remaining"] / rate, self.send_end, self.stream_version)

    def set_tready(self, time, mode):
        if self.sending is not None:
            packet = self.entries[self.sending]
            packet["remaining"] -= (time - packet["since"]) * self.timing.stream_rate[self.tready_mode]
            packet["since"] = time
        self.tready_mode = mode
        if self.sending is not None:
            self.plan_send_end(time)

    def send_end(self, time, version):
        if version != self.stream_version:
            return
        packet = self.entries[self.sending]
        self.packets.append(packet["words"])
        self.packet_times.append(time)
        self.log.append((time, "packet (%d, %d) sent" % (packet["carrier"], packet["slot"])))
        self.entries[self.sending] = None
        self.sending = None
        self.start_sending(time)

    # register file

    def register_write(self, time, address, data):
        if address == CONTROL:
            enable = bool(data & 1)

            # the write's own cycle still has the old enable
            if not (self.enable and enable):
                self.lost.set_both(time)
            if data & 2:
                self.clear_request(time, enable)
            self.enable = enable
            if data & 4:
                self.commit_pending = True
        elif address == STATUS:
            self.status.clear(data)
        elif address in REGISTER_MASK:
            self.registers[address] = data & REGISTER_MASK[address]

    def clear_request(self, time, enable):
        clearing = self.clear_until is not None and time < self.clear_until
        streamer_holds = any(entry is not None for entry in self.entries)
        if self.enable != enable:
            raise ModelError("clear written together with a change of enable")
        if self.enable or self.busy or streamer_holds or clearing:
            self.status.set("clear_refused")
            self.log.append((time, "clear refused"))
            return
        self.memories.clear()
        self.clear_until = time + self.timing.clear_cycles
        self.lost.set_both(time)
        self.schedule(self.clear_until, self.lost.set_both)
        self.log.append((time, "clear"))

    def register_read(self, time, position, address):
        self.reads[position] = self.read_value(time, address)

    def read_value(self, time, address):
        if address == CONTROL:
            clearing = self.clear_until is not None and time < self.clear_until
            return int(self.enable) | (int(clearing) << 1) | (int(self.commit_pending) << 2)
        if address == STATUS:
            for lane in self.lanes:
                lane.watchdog(time)
            live = (int(self.lanes[0].aligned) | (int(self.lanes[1].aligned) << 1) | (int(self.busy) << 2)
                    | (int(any(e is not None for e in self.entries)) << 3)
                    | (int(self.clear_until is not None and time < self.clear_until) << 4))
            return live | self.status.sticky
        if address == ID:
            return ID_VALUE
        return self.registers.get(address, 0)
