from collections import deque

import numpy as np

# CONSTANTS
ID_VALUE = 0x4D445301
PATH_MODULUS = 1 << 14
PATH_BOUND = 1 << 13
SURVIVOR_MASK = (1 << 48) - 1
DRAIN_STEPS = 23
DECISION_CYCLE = 31
TRIGGER_CYCLE = 37
GAP_CYCLES = 72
ZONE_AGE = 32
DRAIN_CYCLES = 40
LOAD_CYCLES = 24
COUNT_SETTLE = 12
MAP_DEPTH = 2048
RING_DEPTH = 256
PATTERN_BITS = 2
FIELDS = 8

S0_MAX = (1 << 24) - 1
S_MAX = (1 << 23) - 1
S_MIN = -(1 << 23)
COUNT_MAX = 0xFFFF
ENERGY_MAX = (1 << 15) - 1

# Register addresses
ID = 0x000
CTRL = 0x004
TARGET = 0x008
DEFECT_CFG = 0x00C
MERGE_CFG = 0x010
PROFILE_COMMIT = 0x014
STATUS = 0x018
EVENTS = 0x01C
IRQ_ENABLE = 0x020
SECTORS = 0x024
SECTOR_SAMPLES = 0x028
MAP_STATUS = 0x02C
MAP_DROPS = 0x030
CAPTURE_CTRL = 0x034
CAPTURE_PTR = 0x038

PROFILE_BASE = 0x2000
STATS_BASE = 0x4000
MAP_BASE = 0x8000
CAPTURE_BASE = 0xC000

# EVENTS bits
SHORT_GAP = 1 << 0
LATE_ZONE = 1 << 1
NO_PROFILE = 1 << 2
MAP_OVERFLOW = 1 << 3
RECORD = 1 << 4
CAPTURE_DONE = 1 << 5

RESET_VALUES = {
    CTRL: 0x3,
    TARGET: 0x0C0C,
    DEFECT_CFG: 0x320,
    MERGE_CFG: 0x2,
    IRQ_ENABLE: 0x0,
}

REGISTER_BITS = {
    CTRL: 0x3,
    TARGET: 0x3F3F,
    DEFECT_CFG: 0x3FF,
    MERGE_CFG: 0xF,
    IRQ_ENABLE: 0x3F,
}

READ_ONLY = (ID, STATUS, SECTORS, SECTOR_SAMPLES, MAP_STATUS, MAP_DROPS, CAPTURE_PTR)

# APB command opcodes
OP_WAIT = 0x01
OP_WRITE = 0x02
OP_READ = 0x03
OP_APB_RESET = 0x04
OP_LATENCY = 0x05
OP_SAMPLES = 0x06
OP_IRQ = 0x07
OP_MARK = 0x08
OP_END = 0x09
OP_GROUP = 0x0A

FLAG_ERROR = 1 << 0
FLAG_EITHER = 1 << 1
FLAG_ABORT = 1 << 2
FLAG_UNCHECKED = 1 << 3


class ModelError(Exception):
    pass


class PathMetricError(AssertionError):
    pass


# ARITHMETIC
def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, low, high):
    return low if value < low else high if value > high else value


def bipolar(bit):
    return 2 * bit - 1


def ideal_sample(g0, g1, bit, previous_bit):
    return g0 * bipolar(bit) + g1 * bipolar(previous_bit)


def branch_pattern(branch, pattern_bits):
    return branch >> (4 - pattern_bits)


def branch_constants(g0, g1, p1, p2, pattern_bits):
    constants = []
    for branch in range(16):
        x0 = (branch >> 3) & 1
        x1 = (branch >> 2) & 1
        x2 = (branch >> 1) & 1
        x3 = branch & 1
        pattern = branch_pattern(branch, pattern_bits)
        s0 = ideal_sample(g0, g1, x0, x1)
        s1 = ideal_sample(g0, g1, x1, x2)
        s2 = ideal_sample(g0, g1, x2, x3)
        constants.append(32 * s0 - p1[pattern] * s1 - p2[pattern] * s2)
    return constants


def decode_profile(profile):
    p1, p2, iv, lv = [], [], [], []
    for field_index in range(FIELDS):
        field = (profile >> (24 * field_index)) & 0xFFFFFF
        p1.append(signed(field, 6))
        p2.append(signed(field >> 6, 6))
        iv.append((field >> 12) & 63)
        lv.append((field >> 18) & 63)
    return p1, p2, iv, lv


def encode_profile(p1, p2, iv, lv):
    profile = 0
    for field_index in range(FIELDS):
        field = (p1[field_index] & 63) | ((p2[field_index] & 63) << 6)
        field |= (iv[field_index] & 63) << 12
        field |= (lv[field_index] & 63) << 18
        profile |= field << (24 * field_index)
    return profile


# The arguments hold one value per profile field. Pattern p uses field p % 8, so with
# PATTERN_BITS = 2 fields 4 to 7 play no part.
class Coefficients:
    def __init__(self, g0, g1, p1, p2, iv, lv, pattern_bits=PATTERN_BITS):
        patterns = 1 << pattern_bits
        self.pattern_bits = pattern_bits
        self.patterns = patterns
        self.g0 = g0
        self.g1 = g1
        self.p1 = [int(p1[p % FIELDS]) for p in range(patterns)]
        self.p2 = [int(p2[p % FIELDS]) for p in range(patterns)]
        self.iv = [int(iv[p % FIELDS]) for p in range(patterns)]
        self.lv = [int(lv[p % FIELDS]) for p in range(patterns)]
        self.branch_pattern = np.arange(16) >> (4 - pattern_bits)
        self.m32 = branch_constants(g0, g1, self.p1, self.p2, pattern_bits)
        for constant in self.m32:
            assert -6144 <= constant <= 6144
        self.key = (pattern_bits, g0, g1, tuple(self.p1), tuple(self.p2), tuple(self.iv), tuple(self.lv))

    @classmethod
    def from_profile(cls, profile, target, pattern_bits=PATTERN_BITS):
        p1, p2, iv, lv = decode_profile(profile)
        return cls(signed(target, 6), signed(target >> 8, 6), p1, p2, iv, lv, pattern_bits)

    @classmethod
    def zero(cls, pattern_bits=PATTERN_BITS):
        return cls(0, 0, [0] * FIELDS, [0] * FIELDS, [0] * FIELDS, [0] * FIELDS, pattern_bits)


# BRANCH METRICS
RADIX_EARLY = np.zeros((8, 4), dtype=np.int64)
RADIX_LATE = np.zeros((8, 4), dtype=np.int64)
for _next in range(8):
    for _j in range(4):
        _state = 4 * (_next & 1) + _j
        _u0 = (_next >> 1) & 1
        _u1 = _next >> 2
        RADIX_EARLY[_next, _j] = 8 * _u0 + _state
        RADIX_LATE[_next, _j] = 8 * _u1 + 4 * _u0 + 2 * (_state >> 2) + ((_state >> 1) & 1)


def single_metrics(coef, sample, history1, history2):
    p1 = np.array(coef.p1, dtype=np.int64)
    p2 = np.array(coef.p2, dtype=np.int64)
    iv = np.array(coef.iv, dtype=np.int64)[coef.branch_pattern]
    lv = np.array(coef.lv, dtype=np.int64)[coef.branch_pattern]
    m32 = np.array(coef.m32, dtype=np.int64)
    whitened = 32 * sample[:, None] - p1[None, :] * history1[:, None] - p2[None, :] * history2[:, None]
    difference = whitened[:, coef.branch_pattern] - m32[None, :]
    error = np.clip((difference + 16) >> 5, -31, 31)
    metric = ((error * error * iv[None, :]) >> 6) + lv[None, :]
    assert metric.max(initial=0) <= 1008
    return metric


def branch_metrics(coef, y0, y1):
    y0 = np.asarray(y0, dtype=np.int64)
    y1 = np.asarray(y1, dtype=np.int64)
    previous1 = np.concatenate(([0], y1[:-1]))
    previous0 = np.concatenate(([0], y0[:-1]))
    early = single_metrics(coef, y0, previous1, previous0)
    late = single_metrics(coef, y1, y0, previous1)
    return early[:, RADIX_EARLY] + late[:, RADIX_LATE]


# ADD-COMPARE-SELECT
def check_bound(values):
    spread = max(values) - min(values)
    if spread >= PATH_BOUND:
        raise PathMetricError('path metric spread %d reaches %d' % (spread, PATH_BOUND))


def less(a, b):
    return ((a - b) & (PATH_MODULUS - 1)) >= PATH_BOUND


# Metrics are kept unwrapped so that the bound can be checked, and the select uses the 14-bit compare.
def acs_step(metrics, survivors, branch):
    new_metrics = [0] * 8
    new_survivors = [0] * 8
    for state in range(8):
        base = 4 * (state & 1)
        row = branch[state]
        candidates = [metrics[base + j] + row[j] for j in range(4)]
        check_bound(candidates)
        best = 0
        for j in range(1, 4):
            if less(candidates[j], candidates[best]):
                best = j
        new_metrics[state] = candidates[best]
        pair = (((state >> 1) & 1) << 1) | (state >> 2)
        new_survivors[state] = ((survivors[base + best] << 2) | pair) & SURVIVOR_MASK
    return new_metrics, new_survivors


def best_state(metrics):
    check_bound(metrics)
    best = 0
    for state in range(1, 8):
        if less(metrics[state], metrics[best]):
            best = state
    return best


def detect(coef, y0, y1):
    count = len(y0)
    branch = branch_metrics(coef, y0, y1).tolist()
    metrics = [0] * 8
    survivors = [0] * 8
    decisions = [None] * count
    for n in range(count):
        metrics, survivors = acs_step(metrics, survivors, branch[n])
        best = best_state(metrics)
        if n >= DRAIN_STEPS:
            bits = survivors[best] >> 46
            decisions[n - DRAIN_STEPS] = (bits >> 1, bits & 1)
    best = best_state(metrics)
    survivor = survivors[best]
    for step in range(1, DRAIN_STEPS + 1):
        pair = count - 1 - DRAIN_STEPS + step
        if pair >= 0:
            bits = ((survivor << (2 * step)) & SURVIVOR_MASK) >> 46
            decisions[pair] = (bits >> 1, bits & 1)
    return decisions


# STATISTICS MERGE
def reciprocal(m):
    return 65536 // (16 + m)


def moment(total, count):
    top = count.bit_length() - 1
    m = ((count << 4) >> top) & 15
    return (total * reciprocal(m)) >> (top + 12)


def merge_value(stored, target, shift):
    return stored + ((target - stored) >> shift)


# SECTOR ANALYSIS
class SectorResult:
    def __init__(self, decisions, sums, windows):
        self.decisions = decisions
        self.sums = sums
        self.windows = windows


_analysis_cache = {}


# variance holds the zone's stored variance of each pattern, as read at the rise. Without it
# the sector gets no windows.
def analyse_sector(coef, y0, y1, k, win, variance=None):
    variance = None if variance is None else tuple(variance)
    key = (coef.key, bytes(np.asarray(y0, dtype=np.int8)), bytes(np.asarray(y1, dtype=np.int8)), k, win,
           variance)
    if key in _analysis_cache:
        return _analysis_cache[key]
    decisions = detect(coef, y0, y1)
    count = len(y0)

    # Residuals along the decided path
    drop = 4 - coef.pattern_bits
    bits = [0, 0, 0]
    samples = []
    for n in range(count):
        bits.extend(decisions[n])
        samples.append(int(y0[n]))
        samples.append(int(y1[n]))
    residual1 = 0
    residual2 = 0
    terms = []
    for index, sample in enumerate(samples):
        x0 = bits[index + 3]
        x1 = bits[index + 2]
        x2 = bits[index + 1]
        x3 = bits[index]
        pattern = (8 * x0 + 4 * x1 + 2 * x2 + x3) >> drop
        residual = sample - ideal_sample(coef.g0, coef.g1, x0, x1)
        terms.append((pattern, residual * residual, residual * residual1, residual * residual2))
        residual2 = residual1
        residual1 = residual

    # Accumulators, one update a pair
    s0 = [0] * coef.patterns
    s1 = [0] * coef.patterns
    s2 = [0] * coef.patterns
    hits = [0] * coef.patterns
    for n in range(count):
        update = {}
        for term in (terms[2 * n], terms[2 * n + 1]):
            pattern = term[0]
            total = update.setdefault(pattern, [0, 0, 0, 0])
            total[0] += term[1]
            total[1] += term[2]
            total[2] += term[3]
            total[3] += 1
        for pattern, total in update.items():
            s0[pattern] = saturate(s0[pattern] + total[0], 0, S0_MAX)
            s1[pattern] = saturate(s1[pattern] + total[1], S_MIN, S_MAX)
            s2[pattern] = saturate(s2[pattern] + total[2], S_MIN, S_MAX)
            hits[pattern] = min(hits[pattern] + total[3], COUNT_MAX)

    # Defect windows: residual energy against K eighths of the summed variance
    length = 1 << (win + 1)
    windows = []
    energy = 0
    expected = 0
    if variance is not None:
        for n in range(count):
            for term in (terms[2 * n], terms[2 * n + 1]):
                energy += term[1]
                expected += variance[term[0]]
            if (n + 1) % length == 0 or n == count - 1:
                windows.append((n, n - n % length, min(energy, ENERGY_MAX), 8 * energy > k * expected))
                energy = 0
                expected = 0

    result = SectorResult(decisions, (s0, s1, s2, hits), windows)
    _analysis_cache[key] = result
    return result


# CYCLE MODEL
class Command:
    def __init__(self, op, address=0, strobe=0xF, flags=0, data=0, mask=0, param=0, lands=None):
        self.op = op
        self.address = address
        self.strobe = strobe
        self.flags = flags
        self.data = data
        self.mask = mask
        self.param = param
        self.lands = lands      # WAIT only, the cycle at which the next access reaches the core

    def word(self):
        value = (self.op & 0xFF) << 120
        value |= (self.address & 0xFFFF) << 104
        value |= (self.strobe & 0xF) << 100
        value |= (self.flags & 0xF) << 96
        value |= (self.data & 0xFFFFFFFF) << 64
        value |= (self.mask & 0xFFFFFFFF) << 32
        value |= self.param & 0xFFFFFFFF
        return value


class Response:
    def __init__(self, cycle, error=0, value=0, known=0xFFFFFFFF, alternative=None):
        self.cycle = cycle
        self.error = error
        self.value = value
        self.known = known
        self.alternative = alternative


class Sector:
    def __init__(self, rise, end, zone, recorded, y0, y1, result):
        self.rise = rise
        self.end = end
        self.zone = zone
        self.recorded = recorded
        self.y0 = y0
        self.y1 = y1
        self.result = result


class Load:
    def __init__(self, start, zone, coef):
        self.start = start
        self.zone = zone
        self.coef = coef


# Each row carries a mask of its known bits, because gate-level runs start with random memories.
class Memory:

    def __init__(self, rows, width):
        self.width = width
        self.full = (1 << width) - 1
        self.value = [0] * rows
        self.known = [0] * rows

    def write(self, row, value, mask=None):
        mask = self.full if mask is None else mask
        self.value[row] = (self.value[row] & ~mask) | (value & mask)
        self.known[row] |= mask

    def forget(self, row, mask):
        self.known[row] &= ~mask


def stim_fields(word):
    return {
        'y0': signed(word, 6),
        'y1': signed(word >> 6, 6),
        'zone': (word >> 12) & 0xFF,
        'gate': (word >> 20) & 1,
        'ready': (word >> 21) & 1,
        'reset_n': (word >> 22) & 1,
    }


class Model:
    def __init__(self, stimulus, commands, apb_delay=20, apb_spacing=12, east_latency=2,
                 east_interval=1, merge_cycles=20, reset_assert=2, reset_release=2,
                 pattern_bits=PATTERN_BITS):
        self.pattern_bits = pattern_bits
        self.stimulus = list(stimulus)
        self.commands = list(commands)
        self.apb_delay = apb_delay
        self.apb_spacing = apb_spacing
        self.east_latency = east_latency
        self.east_interval = east_interval
        self.merge_cycles = merge_cycles

        self.fields = [stim_fields(word) for word in self.stimulus]
        # The reset synchronizer puts the core in reset reset_assert cycles after core_rst_n falls
        # and holds it there for reset_release cycles after core_rst_n rises
        low = [not f['reset_n'] for f in self.fields]
        self.in_reset = [any(low[max(c - k, 0)] for k in range(reset_assert, reset_release + 1))
                         for c in range(len(low))]

        # Memories keep their contents through core reset
        self.profile = [Memory(256, 64) for _ in range(3)]
        self.stats = [Memory(256, 128) for _ in range(3)]
        self.map = Memory(MAP_DEPTH, 39)
        self.rings = [Memory(RING_DEPTH, 64) for _ in range(2)]
        self.ring_cycles = [[None] * RING_DEPTH for _ in range(2)]
        self.swaps = []
        self.trigger_cycles = []

        self.responses = {}
        self.records = []
        self.marks = {}
        self.log = []
        self.sectors = []
        self.merges = []
        self.uncertain = {}
        self.lost_stage = None
        self.reset_core(0)

        self.apb_index = 0
        self.apb_earliest = 0

    # CORE RESET
    def reset_core(self, cycle):
        self.registers = dict(RESET_VALUES)
        self.events = 0
        self.processed = 0
        self.dropped = 0
        self.sector_samples = 0
        self.map_write = 0
        self.map_drops = 0
        self.queue = deque()
        self.sequence = 0
        self.next_send = 0
        self.post = 0
        self.hold = 0
        self.armed = False
        self.frozen = False
        self.pending = False
        self.record_ring = 0
        self.capture_ptr = 0
        self.ring_ptr = 0
        # A commit that the reset may have cut can still find the stage's last contents here
        if getattr(self, 'stage', None) is not None:
            self.lost_stage = self.stage
        self.stage = None
        self.counting = False
        self.post_count = 0
        self.capture_known = True
        self.valid = False
        self.tag = 0
        self.load = None
        self.coef = Coefficients.zero(self.pattern_bits)
        self.gate_previous = 1
        self.zone_previous = None
        self.zone_age = 0
        self.sector_open = False
        self.last_fall = None
        self.input_sector = None
        self.decision_sectors = []
        self.triggers = {}
        self.merge_at = {}
        self.active_until = -1
        self.stats_busy_from = None
        self.stats_busy_until = -1
        self.unknown_triggers = []
        self.in_position = 0
        self.decision_position = None
        self.in_reset_now = True
        self.counted = None

    # RUN
    def run(self, limit=200000):
        cycle = 0
        end = len(self.stimulus)
        while True:
            self.step(cycle)
            self.apb_step(cycle)
            cycle += 1
            pending = self.triggers or self.merge_at or self.decision_sectors or self.sector_open
            if cycle >= end and self.apb_index >= len(self.commands) and not pending:
                if not self.queue or not self.fields[-1]['ready']:
                    break
            if cycle > end + limit:
                raise ModelError('model did not finish')
        self.cycles = cycle
        return self

    def field(self, cycle):
        return self.fields[min(cycle, len(self.fields) - 1)]

    def reset_now(self, cycle):
        return self.in_reset[min(cycle, len(self.in_reset) - 1)]

    def step(self, cycle):
        if self.reset_now(cycle):
            if not self.in_reset_now:
                self.log.append((cycle, 'core reset'))
            self.reset_core(cycle)
            return
        self.in_reset_now = False
        word = self.field(cycle)
        gate = word['gate']
        zone = word['zone']

        # Zone age
        if self.zone_previous is None or zone != self.zone_previous:
            self.zone_age = 0
        elif self.zone_age < ZONE_AGE:
            self.zone_age += 1
        self.zone_previous = zone

        # Load end
        if self.load is not None and cycle >= self.load.start + LOAD_CYCLES:
            self.valid = True
            self.tag = self.load.zone
            self.coef = self.load.coef
            self.log.append((cycle, 'load end zone %d' % self.tag))
            self.load = None

        # Sector edges
        if gate and not self.gate_previous:
            self.rise(cycle, zone)
        elif not gate and self.gate_previous and self.sector_open:
            self.fall(cycle)
        self.gate_previous = gate

        # Load start
        drained = self.last_fall is None or cycle - self.last_fall >= DRAIN_CYCLES
        if (self.load is None and not gate and drained and not self.profile_access_waiting(cycle)
                and (not self.valid or self.tag != zone)):
            self.start_load(cycle, zone)

        self.capture(cycle, word)
        self.trigger(cycle)

        if cycle in self.merge_at:
            self.merge(cycle, self.merge_at.pop(cycle))

        self.east(cycle, word['ready'])

    # A profile access that has reached the core holds off the next load, so it is served when the
    # running load ends, however often the zone changes.
    def profile_access_waiting(self, cycle):
        if self.apb_index >= len(self.commands) or cycle < self.apb_earliest:
            return False
        command = self.commands[self.apb_index]
        return command.op in (OP_READ, OP_WRITE) and PROFILE_BASE <= command.address & 0xFFFC < 0x3800

    def start_load(self, cycle, zone):
        profile = 0
        known = True
        for index in range(3):
            memory = self.profile[index]
            profile |= memory.value[zone] << (64 * index)
            known = known and memory.known[zone] == memory.full
        coef = Coefficients.from_profile(profile, self.registers[TARGET], self.pattern_bits) if known else None
        self.load = Load(cycle, zone, coef)
        self.log.append((cycle, 'load start zone %d' % zone))

    def clear_profile(self, cycle):
        self.valid = False
        if self.load is not None:
            self.log.append((cycle, 'load abandoned'))
        self.load = None

    # SECTORS
    def rise(self, cycle, zone):
        self.sector_open = True
        self.counted = (cycle, (self.dropped << 16) | self.processed)
        gap_met = self.last_fall is None or cycle - self.last_fall >= GAP_CYCLES
        has_profile = self.valid and self.load is None and self.tag == zone
        if self.load is not None:
            self.clear_profile(cycle)
        if not gap_met:
            self.events |= SHORT_GAP
            self.dropped = min(self.dropped + 1, 0xFFFF)
            self.input_sector = None
            self.log.append((cycle, 'rise ignored'))
            return
        late = self.zone_age < ZONE_AGE
        self.processed = (self.processed + 1) & 0xFFFF
        if late:
            self.events |= LATE_ZONE
        if not has_profile:
            self.events |= NO_PROFILE
        if late or not has_profile:
            self.dropped = min(self.dropped + 1, 0xFFFF)
        recorded = not late and has_profile

        end = cycle + 1
        while end < len(self.fields) and self.fields[end]['gate'] and not self.in_reset[end]:
            end += 1
        if end >= len(self.fields):
            raise ModelError('sector at cycle %d does not end inside the stimulus' % cycle)
        count = end - cycle
        if count > 65535:
            raise ModelError('sector at cycle %d is longer than 65535 pairs' % cycle)
        y0 = [self.fields[c]['y0'] for c in range(cycle, end)]
        y1 = [self.fields[c]['y1'] for c in range(cycle, end)]
        k = self.registers[DEFECT_CFG] & 0xFF
        win = (self.registers[DEFECT_CFG] >> 8) & 3
        variance = self.variance_row(zone)
        if variance is None and self.coef is not None and recorded and self.registers[CTRL] & 1:
            raise ModelError('sector at cycle %d is recorded with an unknown variance row' % cycle)
        result = analyse_sector(self.coef, y0, y1, k, win, variance) if self.coef is not None else None
        sector = Sector(cycle, end, zone, recorded, y0, y1, result)
        sector.variance = variance
        sector.late = late
        sector.has_profile = has_profile
        sector.k = k
        sector.win = win
        sector.coef = self.coef
        self.sectors.append(sector)
        self.input_sector = sector
        self.decision_sectors.append(sector)
        self.active_until = float('inf')
        if result is None or variance is None:
            self.unknown_triggers.append((cycle + TRIGGER_CYCLE, end + TRIGGER_CYCLE))
        else:
            for window in result.windows:
                if window[3]:
                    self.triggers[cycle + window[0] + TRIGGER_CYCLE] = (sector, window)
        self.log.append((cycle, 'rise zone %d pairs %d late %d profile %d' % (zone, count, late, has_profile)))

    # The detector reads the zone's variance row at the rise, after any merge and APB write
    # that ended before it.
    def variance_row(self, zone):
        memory = self.stats[0]
        variance = []
        for pattern in range(1 << self.pattern_bits):
            field_mask = 0xFFFF << (16 * (pattern % FIELDS))
            if memory.known[zone] & field_mask != field_mask:
                return None
            variance.append((memory.value[zone] & field_mask) >> (16 * (pattern % FIELDS)))
        return variance

    def fall(self, cycle):
        self.sector_open = False
        self.last_fall = cycle
        sector = self.input_sector
        if sector is None:
            return
        self.input_sector = None
        self.sector_samples = 2 * (cycle - sector.rise)
        self.active_until = cycle + DRAIN_CYCLES
        if sector.recorded:
            self.merge_at[cycle + DRAIN_CYCLES] = sector
            self.stats_busy_from = cycle
            self.stats_busy_until = cycle + DRAIN_CYCLES + self.merge_cycles
        self.log.append((cycle, 'fall'))

    def merge(self, cycle, sector):
        if not self.registers[CTRL] & 2:
            self.stats_busy_until = cycle
            return
        shift = self.registers[MERGE_CFG] & 0xF
        zone = sector.zone
        before = [(self.stats[row].value[zone], self.stats[row].known[zone]) for row in range(3)]
        for row in range(3):
            memory = self.stats[row]
            row_value, row_known = before[row]
            # Every pattern starts from the row as read, and a later pattern on the same field wins.
            for pattern in range(1 << self.pattern_bits):
                field_index = pattern % FIELDS
                field_mask = 0xFFFF << (16 * field_index)
                if sector.result is None:
                    memory.forget(zone, field_mask)
                    continue
                hits = sector.result.sums[3][pattern]
                if hits == 0:
                    continue
                total = sector.result.sums[row][pattern]
                stored_raw = (row_value >> (16 * field_index)) & 0xFFFF
                stored = stored_raw if row == 0 else signed(stored_raw, 16)
                target = moment(total, hits)
                value = merge_value(stored, target, shift)
                if row == 0:
                    assert 0 <= value <= 0xFFFF
                else:
                    assert -0x8000 <= value <= 0x7FFF
                memory.write(zone, (value & 0xFFFF) << (16 * field_index), field_mask)
                if row_known & field_mask != field_mask:
                    memory.forget(zone, field_mask)
        self.merges.append((cycle, zone, before, sector))
        self.log.append((cycle, 'merge zone %d' % zone))

    # CAPTURE
    def capture(self, cycle, word):
        sector = self.input_sector
        in_valid = sector is not None and sector.rise <= cycle < sector.end
        if in_valid:
            self.in_position = cycle - sector.rise
        value = (self.in_position << 48) | ((word['y1'] & 63) << 42) | ((word['y0'] & 63) << 36)
        value |= int(in_valid) << 16
        check = 0xFFFFFFF000000000 | (1 << 16) | (1 << 19) | 0xF

        while self.decision_sectors and self.decision_sectors[0].end + DECISION_CYCLE <= cycle:
            self.decision_sectors.pop(0)
        dec_valid = False
        for candidate in self.decision_sectors:
            if candidate.rise + DECISION_CYCLE <= cycle < candidate.end + DECISION_CYCLE:
                dec_valid = True
                pair = cycle - candidate.rise - DECISION_CYCLE
                self.decision_position = pair
                value |= 1 << 19
                value |= ((candidate.y1[pair] & 63) << 10) | ((candidate.y0[pair] & 63) << 4)
                check |= 0x3F << 4 | 0x3F << 10
                if candidate.result is not None:
                    early, late = candidate.result.decisions[pair]
                    value |= (late << 18) | (early << 17)
                    check |= 3 << 17
                break
        if self.decision_position is not None:
            value |= self.decision_position << 20
            check |= 0xFFFF << 20

        if self.armed and (in_valid or dec_valid):
            ring = self.rings[self.record_ring]
            self.ring_cycles[self.record_ring][self.ring_ptr] = cycle
            ring.value[self.ring_ptr] = value
            ring.known[self.ring_ptr] = check if self.capture_known else 0
            self.ring_ptr = (self.ring_ptr + 1) % RING_DEPTH
            self.wrote = True
        else:
            self.wrote = False

    # The recording ring stops at the end of an event's count. Unless HOLD is set it becomes the
    # held ring at once, and the other ring records on from the same write pointer.
    def freeze(self, cycle):
        self.armed = False
        self.counting = False
        self.pending = True
        self.pending_cycle = cycle
        self.log.append((cycle, 'capture event complete at %d' % self.ring_ptr))
        if not self.hold:
            self.swap(cycle)

    def swap(self, cycle):
        self.armed = True
        self.pending = False
        self.frozen = True
        self.record_ring ^= 1
        self.capture_ptr = self.ring_ptr
        self.freeze_cycle = self.pending_cycle
        self.events |= CAPTURE_DONE
        self.swaps.append(dict(cycle=cycle, ptr=self.capture_ptr, freeze=self.freeze_cycle,
                               cycles=list(self.ring_cycles[self.record_ring ^ 1])))
        self.log.append((cycle, 'capture ring %d held' % (self.record_ring ^ 1)))

    def held_ring(self):
        return self.rings[self.record_ring ^ 1]

    def trigger(self, cycle):
        for start, stop in self.unknown_triggers:
            if start <= cycle < stop and self.armed:
                self.capture_known = False
        entry = self.triggers.pop(cycle, None)
        if self.armed:
            if entry is not None:
                self.counting = True
                self.post_count = self.post
                if self.post == 0:
                    self.freeze(cycle)
            elif self.counting and self.wrote:
                self.post_count -= 1
                if self.post_count == 0:
                    self.freeze(cycle)
        if entry is None:
            return
        sector, window = entry
        self.trigger_cycles.append(cycle)
        self.log.append((cycle, 'trigger position %d energy %d' % (window[1], window[2])))
        if sector.recorded and self.registers[CTRL] & 1:
            record = (sector.zone << 31) | (window[1] << 15) | window[2]
            if len(self.queue) >= MAP_DEPTH:
                self.map_drops = min(self.map_drops + 1, 0xFFFF)
                self.events |= MAP_OVERFLOW
            else:
                self.map.write(self.map_write, record)
                self.queue.append((self.map_write, record, cycle))
                self.map_write = (self.map_write + 1) % MAP_DEPTH
                self.events |= RECORD

    # EAST PORT
    def east(self, cycle, ready):
        if not self.queue or not ready or cycle < self.next_send:
            return
        address, record, written = self.queue[0]
        if cycle < written + self.east_latency:
            return
        self.queue.popleft()
        self.records.append((self.sequence << 50) | (address << 39) | record)
        self.sequence = (self.sequence + 1) & 0x3FFF
        self.next_send = cycle + self.east_interval

    # REGISTER FILE
    def status(self, cycle):
        value = int(self.valid) | (int(self.load is not None) << 1)
        value |= int(cycle < self.active_until or self.input_sector is not None) << 2
        busy = self.stats_busy_from is not None and self.stats_busy_from <= cycle < self.stats_busy_until
        value |= int(busy) << 3
        value |= (int(self.armed) << 4) | (int(self.frozen) << 5) | (self.tag << 8)
        known = 0xFFFFFFFF
        if self.load is not None:
            known &= ~1
        if not self.capture_known:
            known &= ~0x30
        return value, known

    def stats_busy(self, cycle):
        return self.stats_busy_from is not None and self.stats_busy_from <= cycle < self.stats_busy_until

    # Both counts in SECTORS step a few cycles after the rise cycle in the RTL, and an access can
    # reach the core a cycle or two either side of where it is placed. A read within COUNT_SETTLE
    # cycles after a rise may therefore return the counts from before the sector.
    def counts_before(self, cycle):
        if self.counted is not None and cycle - self.counted[0] < COUNT_SETTLE:
            return self.counted[1]
        return None

    # Error is None when it depends on unknown capture state
    def read(self, cycle, address):
        address &= 0xFFFC
        if address < 0x40:
            if address == ID:
                return 0, ID_VALUE, 0xFFFFFFFF
            if address in REGISTER_BITS:
                return 0, self.registers[address], 0xFFFFFFFF
            if address == PROFILE_COMMIT:
                return 0, 0, 0xFFFFFFFF
            if address == STATUS:
                value, known = self.status(cycle)
                return 0, value, known
            if address == EVENTS:
                known = 0xFFFFFFFF if self.capture_known else ~CAPTURE_DONE & 0xFFFFFFFF
                return 0, self.events, known
            if address == SECTORS:
                return 0, (self.dropped << 16) | self.processed, 0xFFFFFFFF
            if address == SECTOR_SAMPLES:
                return 0, self.sector_samples, 0xFFFFFFFF
            if address == MAP_STATUS:
                return 0, (self.map_write << 16) | len(self.queue), 0xFFFFFFFF
            if address == MAP_DROPS:
                return 0, self.map_drops, 0xFFFFFFFF
            if address == CAPTURE_CTRL:
                known = 0xFFFFFFFF if self.capture_known else ~(1 << 16) & 0xFFFFFFFF
                return 0, self.post | (int(self.armed) << 16) | (self.hold << 17), known
            if address == CAPTURE_PTR:
                return 0, self.capture_ptr, 0xFFFFFFFF if self.capture_known else 0
            return 1, 0, 0xFFFFFFFF
        memory, row, shift = self.window(address)
        if memory is None:
            return 1, 0, 0xFFFFFFFF
        if memory in self.rings and not self.capture_known:
            return None, 0, 0
        if memory in self.rings and not self.frozen:
            return 1, 0, 0xFFFFFFFF
        value = (memory.value[row] >> shift) & 0xFFFFFFFF
        known = (memory.known[row] >> shift) & 0xFFFFFFFF
        known |= ~(memory.full >> shift) & 0xFFFFFFFF
        return 0, value, known

    def window(self, address):
        if 0x2000 <= address < 0x3800:
            return self.profile[(address - 0x2000) >> 11], (address >> 3) & 0xFF, 32 * ((address >> 2) & 1)
        if 0x4000 <= address < 0x7000:
            return self.stats[(address - 0x4000) >> 12], (address >> 4) & 0xFF, 32 * ((address >> 2) & 3)
        if 0x8000 <= address < 0xC000:
            return self.map, (address >> 3) & 0x7FF, 32 * ((address >> 2) & 1)
        if 0xC000 <= address < 0xC800:
            return self.held_ring(), (address >> 3) & 0xFF, 32 * ((address >> 2) & 1)
        return None, 0, 0

    def write(self, cycle, address, data, strobe):
        address &= 0xFFFC
        byte_mask = 0
        for index in range(4):
            if strobe >> index & 1:
                byte_mask |= 0xFF << (8 * index)
        if address < 0x40:
            if address in READ_ONLY or address == 0x03C:
                return 1
            if address in REGISTER_BITS:
                old = self.registers[address]
                self.registers[address] = ((old & ~byte_mask) | (data & byte_mask)) & REGISTER_BITS[address]
                if address == TARGET:
                    self.clear_profile(cycle)
                return 0
            if address == PROFILE_COMMIT:
                self.clear_profile(cycle)
                self.flush_stage()
                return 0
            if address == EVENTS:
                self.events &= ~(data & byte_mask)
                return 0
            if address == CAPTURE_CTRL:
                merged = ((self.post | (self.hold << 17)) & ~byte_mask) | (data & byte_mask)
                self.post = merged & 0xFF
                self.hold = (merged >> 17) & 1
                if data & byte_mask & (1 << 16):
                    self.armed = True
                    self.frozen = False
                    self.pending = False
                    self.ring_ptr = 0
                    self.counting = False
                    self.capture_known = True
                    self.log.append((cycle, 'capture armed'))
                elif self.pending and not self.hold:
                    self.swap(cycle)
                return 0
            return 1
        memory, row, shift = self.window(address)
        if memory is None or memory is self.map or memory in self.rings:
            return 1
        if memory in self.profile:
            self.stage_write(row, 64 * self.profile.index(memory) + shift, data, byte_mask)
        else:
            memory.write(row, data << shift, byte_mask << shift)
        return 0

    # PROFILE STAGING
    # Profile writes merge into a staged copy of one zone's row. The memories take the whole staged
    # profile when a write moves to another zone or PROFILE_COMMIT is written.
    def stage_write(self, zone, offset, data, byte_mask):
        if self.stage is not None and self.stage[0] != zone:
            self.flush_stage()
        if self.stage is None:
            self.lost_stage = None
            value = 0
            known = 0
            for index in range(3):
                value |= self.profile[index].value[zone] << (64 * index)
                known |= self.profile[index].known[zone] << (64 * index)
            self.stage = [zone, value, known]
        mask = byte_mask << offset
        self.stage[1] = (self.stage[1] & ~mask) | ((data << offset) & mask)
        self.stage[2] |= mask

    def flush_stage(self):
        if self.stage is None:
            return
        zone, value, known = self.stage
        for index in range(3):
            memory = self.profile[index]
            memory.value[zone] = (value >> (64 * index)) & memory.full
            memory.known[zone] = (known >> (64 * index)) & memory.full
        self.stage = None

    def irq(self):
        return int(bool(self.events & self.registers[IRQ_ENABLE] & 0x3F))

    # APB SEQUENCE
    def must_wait(self, cycle, command):
        address = command.address & 0xFFFC
        if 0x2000 <= address < 0x3800:
            return self.load is not None
        if 0x4000 <= address < 0x7000:
            return self.stats_busy(cycle)
        return False

    def apb_step(self, cycle):
        while self.apb_index < len(self.commands):
            command = self.commands[self.apb_index]
            if command.op == OP_WAIT:
                # A WAIT that gives the cycle its access lands in places it there in every run.
                start = command.param + self.apb_delay if command.lands is None else command.lands
                self.apb_earliest = max(self.apb_earliest, start)
                self.apb_index += 1
                continue
            if command.op in (OP_MARK, OP_END, OP_APB_RESET, OP_GROUP):
                self.marks[self.apb_index] = max(cycle, self.apb_earliest)
                self.apb_index += 1
                continue
            if cycle < self.apb_earliest:
                return
            index = self.apb_index
            reset = self.reset_now(cycle)
            if command.op == OP_IRQ:
                self.responses[index] = Response(cycle, value=self.irq())
                self.apb_index += 1
                self.apb_earliest = cycle + 1
                continue
            if not reset and command.op in (OP_READ, OP_WRITE) and self.must_wait(cycle, command):
                return
            if command.op == OP_WRITE:
                if command.flags & FLAG_UNCHECKED and command.address & 0xFFFC == PROFILE_COMMIT:
                    self.cut_commit(cycle)
                    self.responses[index] = Response(cycle, known=0)
                elif command.flags & FLAG_UNCHECKED:
                    self.abort_write(cycle, command)
                    self.responses[index] = Response(cycle, known=0)
                elif reset:
                    self.responses[index] = Response(cycle, error=1)
                elif command.flags & FLAG_ABORT:
                    self.abort_write(cycle, command)
                    self.responses[index] = Response(cycle, known=0)
                else:
                    error = self.write(cycle, command.address, command.data, command.strobe)
                    self.uncertain.pop(command.address & 0xFFFC, None)
                    self.responses[index] = Response(cycle, error=error)
                self.apb_earliest = cycle + self.apb_spacing
            elif command.op in (OP_READ, OP_SAMPLES):
                address = SECTOR_SAMPLES if command.op == OP_SAMPLES else command.address
                if reset:
                    self.responses[index] = Response(cycle, error=1, known=0)
                else:
                    error, value, known = self.read(cycle, address)
                    alternative = self.uncertain.get(address & 0xFFFC)
                    if address & 0xFFFC == SECTORS and alternative is None:
                        alternative = self.counts_before(cycle)
                    self.responses[index] = Response(cycle, error, value, known, alternative)
                self.apb_earliest = cycle + self.apb_spacing
            elif command.op == OP_LATENCY:
                if reset:
                    self.responses[index] = Response(cycle, error=1, known=0)
                else:
                    error_low, low, known_low = self.read(cycle, command.address)
                    error_high, high, known_high = self.read(cycle, command.address + 4)
                    error = None if None in (error_low, error_high) else error_low | error_high
                    self.responses[index] = Response(cycle, error, (high << 32) | low,
                                                     (known_high << 32) | known_low)
                self.apb_earliest = cycle + 2 * self.apb_spacing
            else:
                raise ModelError('unknown APB opcode %#x' % command.op)
            self.apb_index += 1
            return

    # A core reset that cuts PROFILE_COMMIT leaves the memories with the whole old or the whole new
    # profile, so every word of the staged zone reads either, and the stage is gone.
    def cut_commit(self, cycle):
        stage = self.stage if self.stage is not None else self.lost_stage
        self.lost_stage = None
        if stage is None:
            raise ModelError('a cut PROFILE_COMMIT with nothing staged')
        zone, value, known = stage
        for index in range(3):
            for half in range(2):
                shift = 64 * index + 32 * half
                if (known >> shift) & 0xFFFFFFFF != 0xFFFFFFFF:
                    raise ModelError('a cut PROFILE_COMMIT of a partly staged word')
                address = PROFILE_BASE + 0x800 * index + 8 * zone + 4 * half
                self.uncertain[address] = (value >> shift) & 0xFFFFFFFF
        self.stage = None
        self.clear_profile(cycle)

    # An aborted write may or may not land, so a read of its word has two answers. So may a write
    # that a core reset cuts, whether the reset comes before, during or after it.
    def abort_write(self, cycle, command):
        address = command.address & 0xFFFC
        memory, row, shift = self.window(address)
        if memory not in self.profile and memory not in self.stats:
            raise ModelError('aborted writes are modelled for profile and statistics words only')
        value, known = memory.value[row], memory.known[row]
        if memory in self.profile:
            # A write that a core reset cuts can land only in the stage, which the reset empties,
            # so the row keeps its old value.
            if command.flags & FLAG_UNCHECKED and self.stage is None:
                return
            # Only a write into the staged zone is modelled, and its word shows after a commit.
            if self.stage is None or self.stage[0] != row:
                raise ModelError('aborted profile write outside the staged zone')
            offset = 64 * self.profile.index(memory)
            value, known = self.stage[1] >> offset, self.stage[2] >> offset
        old = (value >> shift) & 0xFFFFFFFF
        if (known >> shift) & 0xFFFFFFFF != 0xFFFFFFFF:
            raise ModelError('aborted write to a word of unknown contents')
        byte_mask = 0
        for index in range(4):
            if command.strobe >> index & 1:
                byte_mask |= 0xFF << (8 * index)
        new = (old & ~byte_mask) | (command.data & byte_mask)
        self.uncertain[address] = new
