import argparse
import sys
from collections import deque

CARRIERS = 8
ANTENNAS = 4
PAIRS = 24
TONES = 48
PREAMBLES = 48
SET_SIZE = 12
FIFO_DEPTH = 16
PATH_DEPTH = FIFO_DEPTH + 1
HIST_DEPTH = 16
RANK_RESET = 7
MAX_REPETITIONS = 128

GOLD_NC = 1600
GOLD_MASK = (1 << 31) - 1

LOG_TABLE = (0, 1, 3, 4, 5, 6, 6, 7)
RATIO_TABLE = (256, 279, 304, 332, 362, 395, 431, 470)
RATIO_SATURATED = 65535

ORDER, FLAG, DROP, DISABLE, CONFIG = range(5)
CAUSE_NAMES = ("ORDER", "FLAG", "DROP", "DISABLE", "CONFIG")

REG_CTRL, REG_CELL, REG_NREP, REG_RANGE, REG_MASK, REG_THRESH, REG_SEED = range(7)
REG_RANK, REG_STATUS_CLEAR = 0, 1

KIND_DETECT = 0b01
KIND_STATUS = 0b10
RESET_MARKER = 0xC000000000000000
END_MARKER = 0xFFFFFFFFFFFFFFFF

VALID_BIT = 80
STALL_BIT = 81
CORE_RESET_BIT = 82
NOC_RESET_BIT = 83
END_BIT = 84
STIM_DIGITS = 24

# timing windows, in clk_core cycles
RESET_MIN_LINES = 18
SEED_CYCLES = 100
SEED_MIN_CYCLES = 24
REENABLE_CYCLES = 16
SETTLE_CYCLES = 300
STICKY_CYCLES = 100
DELIVERY_MARGIN = 100

# A status event, period end, stall or reset must come SETTLE_CYCLES after the last report
# activity it could race with, and DELIVERY_MARGIN after the time that activity may take to
# drain, estimated pessimistically from the constants below.
READOUT_LATENCY = 40
SCAN_CYCLES = 2
PORT_CYCLES = 1.5

DISABLED, SEEDING, ARMED, ACTIVE = "disabled", "seeding", "armed", "active"


class StimulusError(Exception):
    """The stimulus leaves the outcome to timing that the stream-level model does not fix."""


def gold_sequence(c_init, length, nc=GOLD_NC):
    # bit i of each register holds x(n + i)
    x1 = 1
    x2 = c_init & GOLD_MASK
    for _ in range(nc):
        x1 = (x1 >> 1) | (((x1 ^ (x1 >> 3)) & 1) << 30)
        x2 = (x2 >> 1) | (((x2 ^ (x2 >> 1) ^ (x2 >> 2) ^ (x2 >> 3)) & 1) << 30)
    bits = []
    for _ in range(length):
        bits.append((x1 ^ x2) & 1)
        x1 = (x1 >> 1) | (((x1 ^ (x1 >> 3)) & 1) << 30)
        x2 = (x2 >> 1) | (((x2 ^ (x2 >> 1) ^ (x2 >> 2) ^ (x2 >> 3)) & 1) << 30)
    return bits


_hop_cache = {}


def hop_offsets(n_id):
    """g(t) of 3GPP TS 36.211, section 10.1.6.1, for t = 0 to 127."""
    if n_id not in _hop_cache:
        c = gold_sequence(n_id, 10 * MAX_REPETITIONS)
        f = 0
        offsets = []
        for t in range(MAX_REPETITIONS):
            word = 0
            for n in range(10 * t + 1, 10 * t + 10):
                word |= c[n] << (n - 10 * t - 1)
            f = (f + word % (SET_SIZE - 1) + 1) % SET_SIZE
            offsets.append(f if t > 0 else 0)
        _hop_cache[n_id] = tuple(offsets)
    return _hop_cache[n_id]


def hop_position(n, group, offsets):
    t, j = divmod(group, 4)
    x = (n + offsets[t]) % SET_SIZE
    if j >= 1:
        x ^= 1
    if j >= 2:
        x = (x + 6) % SET_SIZE
    if j >= 3:
        x ^= 1
    return x


def hop_preamble(x, group, offsets):
    t, j = divmod(group, 4)
    if j >= 3:
        x ^= 1
    if j >= 2:
        x = (x - 6) % SET_SIZE
    if j >= 1:
        x ^= 1
    return (x - offsets[t]) % SET_SIZE


def log_code(energy):
    if energy == 0:
        return 0
    lead = energy.bit_length() - 1
    if lead >= 3:
        mantissa = (energy >> (lead - 3)) & 7
    else:
        mantissa = (energy << (3 - lead)) & 7
    return 8 * lead + LOG_TABLE[mantissa]


def linear_ratio(difference):
    if difference <= 0:
        return RATIO_TABLE[0]
    if difference >= 64:
        return RATIO_SATURATED
    return RATIO_TABLE[difference & 7] << (difference >> 3)


def noise_floor(row, rank):
    return sorted(row)[min(rank, len(row) - 1)]


def shift_in(row, code):
    row.pop(0)
    row.append(code)


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def detection_word(carrier, preamble, total):
    return (KIND_DETECT << 62) | (carrier << 59) | (preamble << 53) | (total & 0xFFFFFFFF)


def status_word(carrier, causes, sticky):
    return (KIND_STATUS << 62) | (carrier << 59) | (causes << 54) | (sticky << 49)


def describe(word):
    if word == RESET_MARKER:
        return "reset"
    if word == END_MARKER:
        return "end"
    kind = word >> 62
    carrier = (word >> 59) & 7
    if kind == KIND_DETECT:
        return "carrier %d preamble %d sum %d" % (carrier, (word >> 53) & 63, word & 0xFFFFFFFF)
    causes = (word >> 54) & 31
    sticky = (word >> 49) & 31
    names = [CAUSE_NAMES[i] for i in range(5) if causes >> i & 1]
    stuck = [CAUSE_NAMES[i] for i in range(5) if sticky >> i & 1]
    return "carrier %d status %s sticky %s" % (carrier, "|".join(names), "|".join(stuck) or "-")


class Carrier:
    def __init__(self, index):
        self.index = index
        self.disable_time = None
        self.reset_registers()

    def reset_registers(self):
        self.n_id = 0
        self.repetitions = 1
        self.offset = 0
        self.count = SET_SIZE
        self.mask = 0
        self.threshold = 0
        self.seed = 0
        self.state = DISABLED
        self.enable_time = None
        self.seed_deadline = None
        self.seed_first = False
        self.half = 0
        self.group = 0
        self.next_group = 0
        self.zeroed = set()

    def write(self, index, data):
        if index == REG_CELL:
            self.n_id = data & 0x1FF
        elif index == REG_NREP:
            self.repetitions = (data & 0x7F) + 1
        elif index == REG_RANGE:
            self.offset = data & 0x3E
            self.count = SET_SIZE * (((data >> 8) & 3) + 1)
        elif index == REG_MASK:
            self.mask = data & ((1 << PREAMBLES) - 1)
        elif index == REG_THRESH:
            self.threshold = data & 0xFFFFFFFF
        elif index == REG_SEED:
            self.seed = data & 0xFF


class NpdModel:
    def __init__(self, hist_depth=HIST_DEPTH, check_timing=True):
        if not 1 <= hist_depth <= 16:
            raise ValueError("history depth %d out of range" % hist_depth)
        self.depth = hist_depth
        self.check_timing = check_timing
        self.history = {}
        self.accumulator = [[[None] * PREAMBLES for _ in range(2)] for _ in range(CARRIERS)]
        self.carriers = [Carrier(c) for c in range(CARRIERS)]
        self.output = []
        self.path = []
        self.time = -1
        self.finished = False
        self.previous_core = False
        self.previous_noc = False
        self.previous_stall = False
        self.core_run_start = None
        self.noc_run_start = None
        self.ignore_line = None
        self.stalled = False
        self.noc_reset = False
        self.last_activity = -(1 << 40)
        self.last_delivery = -(1 << 40)
        self.carrier_activity = [-(1 << 40)] * CARRIERS
        self.carrier_delivery = [-(1 << 40)] * CARRIERS
        self.last_status_entry = -(1 << 40)
        self.last_sticky_change = -(1 << 40)
        self.busy_until = -(1 << 40)
        self.stats = {"lines": 0, "tone_beats": 0, "config_beats": 0, "ignored_beats": 0,
                      "order_breaks": 0, "periods": 0, "detections": 0, "status": 0,
                      "resets": 0, "lost": 0}
        self.events = []
        self.reset_core_state()

    def reset_core_state(self):
        for carrier in self.carriers:
            carrier.reset_registers()
            carrier.disable_time = None
        self.rank = RANK_RESET
        self.sticky = 0
        self.pending = [0] * CARRIERS
        self.readouts = {}
        self.scan_counts = {}
        self.waiting = set()
        self.current = None
        self.block = None
        self.combine = {}
        self.last_break = None
        self.last_writes = None

    # timing contract

    def fail(self, message):
        if self.check_timing:
            raise StimulusError("line %d: %s" % (self.time, message))
        self.events.append((self.time, "violation", message))

    def blocked(self):
        return self.stalled or self.noc_reset

    def space(self):
        if self.noc_reset:
            return 0
        if self.stalled:
            return PATH_DEPTH - len(self.path)
        return 1 << 30

    def full_settled(self):
        return self.space() == 0 and self.quiet()

    def quiet(self, carrier=None):
        if carrier is None:
            raw, estimate = self.last_activity, self.last_delivery
        else:
            raw, estimate = self.carrier_activity[carrier], self.carrier_delivery[carrier]
        return self.time - raw >= SETTLE_CYCLES and self.time - estimate >= DELIVERY_MARGIN

    def check_carrier_event(self, carrier, what):
        t = self.time
        if self.blocked():
            if not self.quiet():
                self.fail("%s of carrier %d while the blocked report path is still filling" % (what, carrier))
        elif not self.quiet(carrier):
            self.fail("%s of carrier %d within %d cycles of its last report activity"
                      % (what, carrier, SETTLE_CYCLES))
        if carrier in self.readouts and not self.full_settled():
            self.fail("%s of carrier %d while its readout is unfinished and the path is not settled"
                      % (what, carrier))
        if self.noc_reset and t - self.noc_run_start < STICKY_CYCLES:
            self.fail("%s of carrier %d too soon after a clk_noc reset began" % (what, carrier))

    def sticky_change(self):
        t = self.time
        if t - self.last_status_entry < STICKY_CYCLES:
            self.fail("sticky bits change within %d cycles of a status report" % STICKY_CYCLES)
        self.last_sticky_change = t

    def set_sticky(self, cause):
        if not self.sticky >> cause & 1:
            self.sticky_change()
            self.sticky |= 1 << cause

    # report path

    def queue_status(self, carrier, cause):
        self.set_sticky(cause)
        self.pending[carrier] |= 1 << cause
        self.carrier_activity[carrier] = self.time
        self.events.append((self.time, "event", "carrier %d %s" % (carrier, CAUSE_NAMES[cause])))

    def delivered(self, carriers, count):
        self.busy_until = max(self.busy_until, self.time) + PORT_CYCLES * count
        self.last_activity = self.time
        self.last_delivery = self.busy_until
        for carrier in carriers:
            self.carrier_activity[carrier] = self.time
            self.carrier_delivery[carrier] = self.busy_until

    def enter(self, carrier, word, status):
        t = self.time
        self.delivered([carrier], 1)
        if status:
            if 0 < t - self.last_sticky_change < STICKY_CYCLES:
                self.fail("status report of carrier %d within %d cycles of a sticky change"
                          % (carrier, STICKY_CYCLES))
            self.last_status_entry = self.busy_until
            self.stats["status"] += 1
        else:
            self.stats["detections"] += 1
        if self.blocked():
            self.path.append(word)
        else:
            self.output.append(word)

    def service(self):
        while self.space() > 0:
            carrier = next((c for c in range(CARRIERS) if self.pending[c]), None)
            if carrier is not None:
                # a STATUS_CLEAR between the event and this entry must not hide the report's own causes
                word = status_word(carrier, self.pending[carrier], self.sticky | self.pending[carrier])
                self.pending[carrier] = 0
                self.enter(carrier, word, True)
                continue
            if self.current is None:
                if not self.waiting:
                    return
                self.current = min(self.waiting)
                self.waiting.discard(self.current)
                scanned = self.scan_counts[self.current]
                self.busy_until = max(self.busy_until, self.time) + READOUT_LATENCY + SCAN_CYCLES * scanned
            queue = self.readouts[self.current]
            if queue:
                self.enter(self.current, queue.popleft(), False)
                continue
            del self.readouts[self.current]
            self.current = None

    def drop_readout(self, carrier):
        if carrier in self.readouts:
            del self.readouts[carrier]
            self.waiting.discard(carrier)
            if self.current == carrier:
                self.current = None
            return True
        return False

    # resets and line handling

    def start_reset_run(self, core, noc):
        t = self.time
        if not self.quiet():
            self.fail("reset within %d cycles of report activity" % SETTLE_CYCLES)
        self.stats["resets"] += 1
        kept = []
        if noc:
            self.output.extend(self.path)
            self.stats["lost"] += len(self.path)
        elif core and self.path:
            kept = self.path[:1]
            self.output.extend(self.path[1:])
            self.stats["lost"] += len(self.path) - 1
        self.path = kept
        self.output.append(RESET_MARKER)
        if core:
            self.reset_core_state()
        self.events.append((t, "reset", "core" if core and not noc else "noc" if noc and not core else "both"))

    def step(self, line):
        if self.finished:
            raise StimulusError("line after the end of stimulus")
        self.time += 1
        t = self.time
        self.stats["lines"] += 1
        if line >> END_BIT & 1:
            self.finish()
            return False
        if line >> 85:
            self.fail("bits 95:85 must be zero")
        core = bool(line >> CORE_RESET_BIT & 1)
        noc = bool(line >> NOC_RESET_BIT & 1)
        stall = bool(line >> STALL_BIT & 1)
        valid = bool(line >> VALID_BIT & 1)
        in_run = self.previous_core or self.previous_noc

        if t == 0 and not (core and noc):
            self.fail("stimulus must begin with both resets asserted")
        if (core or noc) and not in_run:
            self.start_reset_run(core, noc)
        elif (core and not self.previous_core) or (noc and not self.previous_noc):
            self.fail("both resets of a reset run must begin on the same line")
        if core and not self.previous_core:
            self.core_run_start = t
        if noc and not self.previous_noc:
            self.noc_run_start = t
        if self.previous_core and not core:
            if t - self.core_run_start < RESET_MIN_LINES:
                self.fail("clk_core reset shorter than %d lines" % RESET_MIN_LINES)
            self.ignore_line = t
        if self.previous_noc and not noc:
            if t - self.noc_run_start < RESET_MIN_LINES:
                self.fail("clk_noc reset shorter than %d lines" % RESET_MIN_LINES)
        if stall != self.previous_stall and (core or noc or in_run):
            self.fail("stall edge inside a reset run")

        was_blocked = self.blocked()
        self.stalled = stall
        self.noc_reset = noc
        if self.blocked() and not was_blocked and not noc:
            if not self.quiet():
                self.fail("stall begins within %d cycles of report activity" % SETTLE_CYCLES)
        if was_blocked and not self.blocked():
            if self.path:
                self.delivered({(word >> 59) & 7 for word in self.path}, len(self.path))
            self.output.extend(self.path)
            self.path = []
        self.service()

        for carrier in self.carriers:
            if carrier.state == SEEDING and t >= carrier.seed_deadline:
                carrier.state = ARMED

        if valid:
            if core or self.ignore_line == t:
                self.stats["ignored_beats"] += 1
            else:
                self.beat(line & ((1 << 80) - 1))
                self.service()

        self.previous_core = core
        self.previous_noc = noc
        self.previous_stall = stall
        return True

    def finish(self):
        if self.previous_core or self.previous_noc:
            self.fail("stimulus ends inside a reset run")
        if self.blocked():
            self.fail("stimulus ends with the report path blocked")
        if not self.quiet():
            self.fail("stimulus ends within %d cycles of report activity" % SETTLE_CYCLES)
        self.output.extend(self.path)
        self.path = []
        self.output.append(END_MARKER)
        self.finished = True

    def run(self, lines):
        for line in lines:
            if not self.step(line):
                break
        if not self.finished:
            raise StimulusError("stimulus has no end line")
        return self.output

    # beats

    def beat(self, data):
        tag = data >> 64
        if tag >> 15:
            self.stats["config_beats"] += 1
            self.config_beat(tag, data & ((1 << 64) - 1))
        else:
            self.stats["tone_beats"] += 1
            self.tone_beat(tag, data)

    def config_beat(self, tag, value):
        index = tag & 15
        if tag >> 8 & 1:
            if index == REG_RANK:
                self.rank = value & 15
            elif index == REG_STATUS_CLEAR:
                if self.sticky:
                    self.sticky_change()
                self.sticky = 0
            return
        number = (tag >> 4) & 7
        carrier = self.carriers[number]
        if index == REG_CTRL:
            if value & 1:
                if carrier.state == DISABLED:
                    self.enable(carrier)
            elif carrier.state != DISABLED:
                self.check_carrier_event(number, "disable")
                carrier.state = DISABLED
                carrier.disable_time = self.time
                self.drop_readout(number)
                self.queue_status(number, DISABLE)
        elif index <= REG_SEED:
            if carrier.state != DISABLED:
                self.check_carrier_event(number, "write to an enabled carrier")
                self.queue_status(number, CONFIG)
            else:
                carrier.write(index, value)

    def enable(self, carrier):
        t = self.time
        if carrier.disable_time is not None and t - carrier.disable_time < REENABLE_CYCLES:
            self.fail("carrier %d enabled within %d cycles of its disable" % (carrier.index, REENABLE_CYCLES))
        # a carrier that found the queue empty is already being seeded, so it is never overtaken
        seeding = [other for other in self.carriers if other.state == SEEDING]
        for other in seeding:
            if other.index > carrier.index and not other.seed_first:
                other.seed_deadline += SEED_CYCLES
        carrier.seed_first = not seeding
        carrier.state = SEEDING
        carrier.enable_time = t
        carrier.seed_deadline = t + SEED_CYCLES * (len(seeding) + 1)
        for antenna in range(ANTENNAS):
            for tone in range(TONES):
                self.history[(carrier.index, antenna, tone)] = [carrier.seed] * self.depth
        self.events.append((t, "enable", "carrier %d armed by %d" % (carrier.index, carrier.seed_deadline)))

    def tone_beat(self, tag, data):
        number = (tag >> 12) & 7
        antenna = (tag >> 10) & 3
        flag = (tag >> 7) & 1
        pair = tag & 31
        if self.block is None:
            in_order = antenna == 0 and pair == 0
        else:
            in_order = (number, antenna, pair) == self.block
        if pair >= PAIRS:
            in_order = False

        # A corner beat right after a break reads bank 0 in the cycle of the
        # write-back of the beat two cycles before it, whose write is dropped.
        # A carrier that may or may not have finished seeding leaves that open.
        beat_carrier = self.carriers[number]
        ready = beat_carrier.state in (ARMED, ACTIVE)
        unsure = beat_carrier.state == SEEDING and self.time - beat_carrier.enable_time >= SEED_MIN_CYCLES
        if antenna == 0 and pair == 0 and (ready or unsure) and self.last_break == self.time - 1:
            if self.last_writes is not None and self.last_writes[0] == self.time - 2:
                written_pair, undo = self.last_writes[1], self.last_writes[2]
                if written_pair % 4 == 0 and undo and unsure:
                    self.fail("first beat of carrier %d right after an order break while it may still be seeding"
                              % number)
                if written_pair % 4 == 0 and ready:
                    for row, old in undo:
                        row[:] = old
                    self.stats["clashes"] = self.stats.get("clashes", 0) + 1

        if not in_order:
            self.last_break = self.time
            affected = {number}
            if self.block is not None:
                affected.add(self.block[0])
            self.block = None
            self.stats["order_breaks"] += 1
            for index in sorted(affected):
                if self.carriers[index].state == ACTIVE:
                    self.check_carrier_event(index, "order break")
            self.set_sticky(ORDER)
            for index in sorted(affected):
                carrier = self.carriers[index]
                if carrier.state == ACTIVE:
                    carrier.state = ARMED
                    self.queue_status(index, ORDER)
            return

        if antenna == ANTENNAS - 1 and pair == PAIRS - 1:
            self.block = None
        elif pair == PAIRS - 1:
            self.block = (number, antenna + 1, 0)
        else:
            self.block = (number, antenna, pair + 1)

        carrier = self.carriers[number]
        first = antenna == 0 and pair == 0
        if carrier.state == DISABLED:
            return
        if carrier.state == SEEDING:
            if first and flag and self.time - carrier.enable_time >= SEED_MIN_CYCLES:
                self.fail("flagged beat of carrier %d while it may still be seeding" % number)
            return
        if carrier.state == ARMED:
            if not (first and flag):
                return
            self.start_period(carrier)
        elif first:
            if carrier.next_group == 0 and not flag:
                self.check_carrier_event(number, "missing flag")
                carrier.state = ARMED
                self.queue_status(number, FLAG)
                return
            if carrier.next_group != 0 and flag:
                self.check_carrier_event(number, "early flag")
                self.queue_status(number, FLAG)
                self.start_period(carrier)
            elif flag:
                self.start_period(carrier)
            else:
                carrier.group = carrier.next_group

        self.process(carrier, antenna, pair, data)

        if antenna == ANTENNAS - 1 and pair == PAIRS - 1:
            if carrier.group == 4 * carrier.repetitions - 1:
                self.complete(carrier)
            else:
                carrier.next_group = carrier.group + 1

    def start_period(self, carrier):
        carrier.state = ACTIVE
        carrier.group = 0
        carrier.next_group = 0
        carrier.zeroed = set()

    def process(self, carrier, antenna, pair, data):
        number = carrier.index
        offsets = hop_offsets(carrier.n_id)
        undo = []
        self.last_writes = (self.time, pair, undo)
        for lane in (0, 1):
            tone = 2 * pair + lane
            relative = tone - carrier.offset
            if relative < 0 or relative >= carrier.count:
                continue
            subset, position = divmod(relative, SET_SIZE)
            preamble = SET_SIZE * subset + hop_preamble(position, carrier.group, offsets)
            real = signed16(data >> (32 * lane))
            imaginary = signed16(data >> (32 * lane + 16))
            code = log_code(real * real + imaginary * imaginary)

            row = self.history.get((number, antenna, tone))
            if row is None:
                raise StimulusError("line %d: history row of carrier %d antenna %d tone %d never seeded"
                                    % (self.time, number, antenna, tone))
            floor = noise_floor(row, self.rank)
            if not carrier.mask >> preamble & 1:
                undo.append((row, list(row)))
                shift_in(row, code)
            ratio = linear_ratio(code - floor)

            key = (lane, pair)
            if antenna == 0:
                if carrier.group == 0:
                    base = 0
                    carrier.zeroed.add(preamble)
                else:
                    base = self.accumulator[number][carrier.half][preamble]
                    if base is None or preamble not in carrier.zeroed:
                        raise StimulusError("line %d: carrier %d preamble %d has no defined sum"
                                            % (self.time, number, preamble))
                self.combine[key] = (number, preamble, base + ratio)
            else:
                owner, entry_preamble, total = self.combine[key]
                assert owner == number and entry_preamble == preamble
                self.combine[key] = (number, preamble, total + ratio)
            if antenna == ANTENNAS - 1:
                self.accumulator[number][carrier.half][preamble] = self.combine[key][2] & 0xFFFFFFFF

    def complete(self, carrier):
        number = carrier.index
        self.check_carrier_event(number, "period completion")
        self.stats["periods"] += 1
        if number in self.readouts:
            if not self.readouts[number]:
                self.fail("carrier %d completes while its previous readout may or may not be finished" % number)
            self.drop_readout(number)
            self.queue_status(number, DROP)
        words = []
        sums = self.accumulator[number][carrier.half]
        for preamble in range(min(carrier.count, PREAMBLES)):
            if not carrier.mask >> preamble & 1:
                continue
            if preamble not in carrier.zeroed:
                raise StimulusError("line %d: carrier %d preamble %d is configured but never in band"
                                    % (self.time, number, preamble))
            if sums[preamble] >= carrier.threshold:
                words.append(detection_word(number, preamble, sums[preamble]))
        self.readouts[number] = deque(words)
        self.scan_counts[number] = bin(carrier.mask & ((1 << carrier.count) - 1)).count("1")
        self.waiting.add(number)
        self.carrier_activity[number] = self.time
        self.events.append((self.time, "complete", "carrier %d half %d, %d detections"
                            % (number, carrier.half, len(words))))
        carrier.half ^= 1
        carrier.next_group = 0


def parse_stim(text):
    lines = []
    for raw in text.splitlines():
        raw = raw.strip()
        if not raw or raw.startswith("//"):
            continue
        lines.append(int(raw, 16))
    return lines


def format_stim(lines):
    return "".join("%0*X\n" % (STIM_DIGITS, line) for line in lines)


def format_exp(words):
    return "".join("%016X\n" % word for word in words)


def main(argv=None):
    parser = argparse.ArgumentParser(description="expected reports of a stimulus file")
    parser.add_argument("stim")
    parser.add_argument("--hist-depth", type=int, default=HIST_DEPTH)
    parser.add_argument("--describe", action="store_true", help="print each report in words")
    parser.add_argument("--trace", action="store_true", help="print enables, events, periods and resets")
    arguments = parser.parse_args(argv)
    with open(arguments.stim) as handle:
        lines = parse_stim(handle.read())
    model = NpdModel(arguments.hist_depth)
    try:
        words = model.run(lines)
    except StimulusError as error:
        print("error: %s" % error, file=sys.stderr)
        return 1
    if arguments.trace:
        for time, kind, text in model.events:
            print("%7d  %-8s %s" % (time, kind, text))
    for word in words:
        if arguments.describe:
            print("%016X  %s" % (word, describe(word)))
        else:
            print("%016X" % word)
    return 0


if __name__ == "__main__":
    sys.exit(main())
