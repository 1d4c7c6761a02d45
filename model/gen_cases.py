import argparse
import math
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import mds_model as mds  # noqa: E402
from mds_model import Command  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
ACCESS_CYCLES = 80
# A map read on an idle map sees apb_pready after 5 edges of its access phase. The map may hold it
# off for 3 core cycles (3.3 ns), less than one apb_pclk period, so it may take one edge more.
MAP_READ_WAIT = 6
# A read that a core reset meets ends with an error or its data once the APB side has seen the
# reset, which takes a few apb_pclk cycles. 20 edges (100 ns) leaves room for both synchronizers.
RESET_READ_WAIT = 20
MARGIN = 60
# The bench's register access reaches the core 9 cycles after its WAIT. An exact access is placed
# there in every model run, for checks that hold only inside a drain.
WAIT_LANDING = 9
STAGE_FLIP = (1 << 192) - 1
MERGE_BUDGET = 80

# Model settings the cases must not depend on: APB arrival and spacing, east pacing, merge length
# and the reset's start and end
VARIANTS = [
    dict(apb_delay=20, apb_spacing=12, east_latency=2, east_interval=1, merge_cycles=20),
    dict(apb_delay=20 - MARGIN, apb_spacing=12, east_latency=6, east_interval=3, merge_cycles=45),
    dict(apb_delay=20 + MARGIN, apb_spacing=40, east_latency=3, east_interval=2, merge_cycles=14),
    dict(apb_delay=20, apb_spacing=40, east_latency=1, east_interval=3, merge_cycles=36),
    dict(apb_delay=20, apb_spacing=12, east_latency=2, east_interval=1, merge_cycles=20, reset_assert=3,
         reset_release=4),
]

MARK_CODES = {'idle_start': 1, 'idle_end': 2, 'load_start': 3, 'load_end': 4}


class CaseError(Exception):
    pass


# ADDRESSES
def profile_address(zone, row, half):
    return mds.PROFILE_BASE + 0x800 * row + 8 * zone + 4 * half


def stats_address(zone, row, word):
    return mds.STATS_BASE + 0x1000 * row + 16 * zone + 4 * word


def map_address(row, half):
    return mds.MAP_BASE + 8 * row + 4 * half


def capture_address(index, half=0):
    return mds.CAPTURE_BASE + 8 * (index % mds.RING_DEPTH) + 4 * half


# CHANNEL
# A zone holds all 8 profile fields. The channel's noise follows the detector's pattern, so with
# PATTERN_BITS = 2 the fields 4 to 7 carry values that no sample was made with.
class Zone:
    def __init__(self, number, rng, sigma=None, p1=None, p2=None, iv=None, lv=None):
        self.number = number
        self.sigma = np.array(sigma if sigma is not None else rng.uniform(1.6, 3.2, 8))
        variance = self.sigma ** 2
        self.p1 = list(p1 if p1 is not None else rng.integers(-6, 7, 8))
        self.p2 = list(p2 if p2 is not None else rng.integers(-3, 4, 8))
        self.iv = list(iv if iv is not None else np.clip(np.round(64 / variance), 1, 63).astype(int))
        self.lv = list(lv if lv is not None else np.clip(np.round(np.log(variance)), 0, 63).astype(int))
        self.rho = 0.3
        self.ar = None
        self.stats_rows = [
            [int(round(v)) & 0xFFFF for v in variance * 1.2],
            [int(round(v)) & 0xFFFF for v in variance * 0.3],
            [int(round(-v)) & 0xFFFF for v in variance * 0.1],
        ]

    def profile(self):
        return mds.encode_profile([int(v) for v in self.p1], [int(v) for v in self.p2],
                                  [int(v) for v in self.iv], [int(v) for v in self.lv])


# Noise of a second-order autoregression, with the matching predictor taps in every pattern
def predicted_zone(number, a1, a2, sigma):
    zone = Zone(number, None, sigma=[sigma] * 8, p1=[round(32 * a1)] * 8, p2=[round(32 * a2)] * 8)
    zone.ar = (a1, a2)
    # The stored variance is that of the residual, the whole autoregression, not its innovation.
    variance = sigma ** 2 * (1 - a2) / ((1 + a2) * ((1 - a2) ** 2 - a1 ** 2))
    zone.stats_rows[0] = [int(round(1.2 * variance))] * 8
    return zone


def random_bits(rng, count, transition=0.5, minimum_run=1):
    bits = []
    current = int(rng.integers(0, 2))
    run = 0
    while len(bits) < count:
        if run >= minimum_run and rng.random() < transition:
            current ^= 1
            run = 0
        bits.append(current)
        run += 1
    return np.array(bits, dtype=np.int64)


def isolated_ones(rng, count, transition=0.5):
    bits = []
    while len(bits) < count:
        bits.append(int(bits[-1:] == [0] and rng.random() < transition))
    return np.array(bits, dtype=np.int64)


def channel(rng, zone, bits, g0=12, g1=12, noise=True, scale=1.0):
    padded = np.concatenate(([0, 0, 0], bits))
    symbols = 2 * padded - 1
    ideal = g0 * symbols[3:] + g1 * symbols[2:-1]
    samples = ideal.astype(float)
    if noise:
        branch = 8 * padded[3:] + 4 * padded[2:-1] + 2 * padded[1:-2] + padded[:-3]
        pattern = branch >> (4 - mds.PATTERN_BITS)
        white = rng.standard_normal(len(bits) + 1)
        if zone.ar is None:
            colored = (white[1:] + zone.rho * white[:-1]) / math.sqrt(1 + zone.rho ** 2)
            samples = samples + scale * zone.sigma[pattern] * colored
        else:
            innovation = scale * zone.sigma[pattern] * white[1:]
            noise = [0.0, 0.0]
            for value in innovation:
                noise.append(value + zone.ar[0] * noise[-1] + zone.ar[1] * noise[-2])
            samples = samples + np.array(noise[2:])
    return np.clip(np.round(samples), -32, 31).astype(np.int64)


def add_burst(rng, samples, start_pair, pairs):
    samples[2 * start_pair:2 * (start_pair + pairs)] = rng.choice([31, -32], 2 * pairs)


def pairs_of(samples):
    return samples[0::2], samples[1::2]


# CASE BUILDER
class Case:
    def __init__(self, name, seed):
        self.name = name
        self.rng = np.random.default_rng(seed)
        self.stim = []
        self.commands = []
        self.checks = []
        self.cursor = 0
        self.zone = 0
        self.ready = 1
        self.sectors = []
        self.notes = []

    @property
    def now(self):
        return len(self.stim)

    # STIMULUS
    def push(self, y0=0, y1=0, gate=0, reset_n=1, zone=None, ready=None):
        zone = self.zone if zone is None else zone
        ready = self.ready if ready is None else ready
        word = (y0 & 63) | ((y1 & 63) << 6) | ((zone & 0xFF) << 12) | (gate << 20)
        word |= (ready << 21) | (reset_n << 22)
        self.stim.append(word)

    def idle(self, cycles, zone=None, ready=None):
        if zone is not None:
            self.zone = zone
        if ready is not None:
            self.ready = ready
        for _ in range(cycles):
            self.push()

    def idle_until(self, cycle, zone=None):
        if zone is not None:
            self.zone = zone
        if cycle < self.now:
            raise CaseError('%s: idle_until %d is in the past (%d)' % (self.name, cycle, self.now))
        self.idle(cycle - self.now)

    def settle(self, extra=MARGIN, zone=None):
        self.idle_until(max(self.now, self.cursor + extra), zone=zone)

    def core_reset(self, cycles):
        for _ in range(cycles):
            self.push(reset_n=0, ready=self.ready)

    def sector(self, samples, zone=None, ready=None):
        if zone is not None and zone != self.zone:
            raise CaseError('%s: zone must be set before the sector' % self.name)
        y0, y1 = pairs_of(samples)
        rise = self.now
        for index in range(len(y0)):
            level = self.ready if ready is None else int(ready[index])
            self.push(int(y0[index]), int(y1[index]), gate=1, ready=level)
        fall = self.now
        self.sectors.append((rise, fall))
        return rise, fall

    # APB
    # lands: the cycle at which the model places the access in every run, for a read that accepts
    # the value on either side of it
    def at(self, cycle, exact=False, lands=None):
        if cycle < self.cursor:
            raise CaseError('%s: APB command at %d overruns the schedule (%d)' % (self.name, cycle, self.cursor))
        if exact:
            lands = cycle + WAIT_LANDING
        self.commands.append(Command(mds.OP_WAIT, param=cycle, lands=lands))
        self.checks.append(None)
        self.cursor = cycle

    def command(self, command, check, budget=ACCESS_CYCLES, at=None, exact=False, lands=None):
        if at is not None:
            self.at(at, exact, lands)
        self.commands.append(command)
        self.checks.append(check)
        self.cursor += budget
        return len(self.commands) - 1

    # unchecked: a core reset may cut the write, so its response is not checked and its word
    # reads back old or new
    def write(self, address, data, strobe=0xF, at=None, error=False, budget=ACCESS_CYCLES,
              abort=None, unchecked=False, exact=False):
        flags = mds.FLAG_ERROR if error else 0
        param = 0
        if abort is not None:
            flags = mds.FLAG_ABORT
            param = abort
        if unchecked:
            flags = mds.FLAG_UNCHECKED
        check = dict(kind='write', error=error, abort=abort is not None or unchecked)
        return self.command(Command(mds.OP_WRITE, address, strobe, flags, data, 0, param), check, budget, at, exact)

    # or_error: the read may end in an error, and otherwise must return expect under mask.
    # wait_bound: apb_pclk edges of the access phase up to and including the one with apb_pready.
    # at_once: after an abort, the next access starts as the APB reset ends
    # exact: the model places the access where the bench does, in every run
    def read(self, address, mask=0xFFFFFFFF, at=None, error=None, budget=ACCESS_CYCLES, either=False,
             unchecked=False, abort=None, known_only=False, expect=None, or_error=False, wait_bound=None,
             at_once=False, exact=False, lands=None):
        if or_error and expect is None:
            raise CaseError('%s: a read that may fail needs its expected value' % self.name)
        if wait_bound is not None and either:
            raise CaseError('%s: a wait bound and a second value share the parameter' % self.name)
        check = dict(kind='read', mask=mask, error=error, either=either, unchecked=unchecked or or_error,
                     abort=abort is not None, known_only=known_only, expect=expect, address=address,
                     or_error=or_error)
        flags = 0
        param = 0
        if unchecked or or_error:
            flags |= mds.FLAG_UNCHECKED
        if abort is not None:
            flags |= mds.FLAG_ABORT
            param = abort | (int(at_once) << 31)
        if wait_bound is not None:
            param = wait_bound
        resolved = address if isinstance(address, int) else 0
        return self.command(Command(mds.OP_READ, resolved, 0xF, flags, 0, mask, param), check, budget, at, exact,
                            lands)

    # at_once: the next access starts its setup phase on the edge at which apb_presetn rises
    def apb_reset(self, cycles, at=None, at_once=False):
        param = cycles | (int(at_once) << 31)
        return self.command(Command(mds.OP_APB_RESET, param=param), dict(kind='none'), 20, at)

    # Either reads inside a group must all return their first or all their second value
    def group(self, open_group):
        return self.command(Command(mds.OP_GROUP, param=int(open_group)), dict(kind='none'), 0)

    # held: the core's interrupt is high but the APB side's synchronizers still hold apb_irq low
    def irq(self, at=None, expect=None, held=False):
        return self.command(Command(mds.OP_IRQ), dict(kind='irq', expect=expect, held=held), 10, at)

    def mark(self, name, at):
        return self.command(Command(mds.OP_MARK, param=MARK_CODES[name]), dict(kind='none'), 0, at)

    def latency(self, index, at=None):
        check = dict(kind='latency', address=index)
        return self.command(Command(mds.OP_LATENCY, 0, 0xF, 0, 0, 0, 0), check, 2 * ACCESS_CYCLES, at)

    def samples(self, pairs, at=None):
        check = dict(kind='samples')
        return self.command(Command(mds.OP_SAMPLES, mds.SECTOR_SAMPLES, 0xF, 0, 0, 0xFFFFFFFF, pairs),
                            check, ACCESS_CYCLES, at)

    # APB SEQUENCES
    def write_profile(self, zone, at=None, profile=None):
        profile = zone.profile() if profile is None else profile
        first = True
        for row in range(3):
            for half in range(2):
                data = (profile >> (64 * row + 32 * half)) & 0xFFFFFFFF
                self.write(profile_address(zone.number, row, half), data, at=at if first else None)
                first = False

    def write_stats(self, zone, at=None):
        first = True
        for row in range(3):
            for word in range(4):
                fields = zone.stats_rows[row]
                data = fields[2 * word] | (fields[2 * word + 1] << 16)
                self.write(stats_address(zone.number, row, word), data, at=at if first else None)
                first = False

    def read_stats(self, zone_number, at=None, rows=(0, 1, 2)):
        first = True
        for row in rows:
            for word in range(4):
                self.read(stats_address(zone_number, row, word), at=at if first else None)
                first = False

    def read_profile(self, zone_number, at=None):
        first = True
        for row in range(3):
            for half in range(2):
                self.read(profile_address(zone_number, row, half), at=at if first else None)
                first = False

    def read_profile_either(self, zone_number, at=None):
        first = True
        for row in range(3):
            for half in range(2):
                self.read(profile_address(zone_number, row, half), either=True, at=at if first else None)
                first = False

    def read_capture_word(self, index, at=None):
        self.read(lambda model, i=index: capture_address(i(model) if callable(i) else i, 0),
                  known_only=True, at=at)
        self.read(lambda model, i=index: capture_address(i(model) if callable(i) else i, 1),
                  known_only=True)

    def begin(self, zone, reset_cycles=8, idle=112):
        self.zone = zone
        self.core_reset(reset_cycles)
        self.idle(idle)
        self.cursor = self.now

    def configure(self, zones):
        for zone in zones:
            self.write_profile(zone, at=max(self.cursor, self.now))
            self.write_stats(zone)
        self.write(mds.PROFILE_COMMIT, 1)
        self.idle_until(self.cursor + MARGIN + mds.LOAD_CYCLES + 40)

    def finish(self, tail=400):
        self.idle_until(max(self.now, self.cursor) + tail)
        self.commands.append(Command(mds.OP_END))
        self.checks.append(dict(kind='none'))

    # MODEL RUNS
    def resolve(self, model):
        for command, check in zip(self.commands, self.checks):
            if check is None:
                continue
            address = check.get('address')
            if check['kind'] == 'read' and callable(address):
                command.address = address(model)
            if check['kind'] == 'latency':
                index = address(model) if callable(address) else address
                command.address = capture_address(index)

    def simulate(self, **settings):
        return mds.Model(self.stim, self.commands, **settings).run()

    def build(self):
        first = self.simulate(**VARIANTS[0])
        self.resolve(first)
        models = [self.simulate(**variant) for variant in VARIANTS]
        nominal = models[0]
        self.fill(nominal)
        for variant, model in zip(VARIANTS[1:], models[1:]):
            self.compare(nominal, model, variant)
        self.check_schedule(models[3])
        self.model = nominal
        self.models = models
        return nominal

    def fill(self, model):
        for index, (command, check) in enumerate(zip(self.commands, self.checks)):
            if check is None or check['kind'] == 'none':
                continue
            response = model.responses.get(index)
            if response is None:
                raise CaseError('%s: command %d got no response' % (self.name, index))
            kind = check['kind']
            if kind == 'write':
                if check['abort']:
                    continue
                if response.error != int(check['error']):
                    raise CaseError('%s: write %d to %#x gives error %s' %
                                    (self.name, index, command.address, response.error))
                command.flags = (command.flags & ~mds.FLAG_ERROR) | response.error
            elif kind == 'read':
                if check['or_error']:
                    command.mask = check['mask']
                    command.data = check['expect'] & check['mask']
                    continue
                if check['unchecked'] or check['abort']:
                    command.mask = 0
                    continue
                if response.error is None:
                    raise CaseError('%s: read %d at %#x has an unknown outcome' % (self.name, index, command.address))
                if check['error'] is not None and response.error != int(check['error']):
                    raise CaseError('%s: read %d at %#x gives error %d' %
                                    (self.name, index, command.address, response.error))
                command.flags = (command.flags & ~mds.FLAG_ERROR) | response.error
                if response.error:
                    command.mask = 0
                    command.data = 0
                    continue
                mask = check['mask']
                if check['known_only']:
                    mask &= response.known
                elif mask & ~response.known:
                    raise CaseError('%s: read %d at %#x checks unknown bits %#x' %
                                    (self.name, index, command.address, mask & ~response.known))
                command.mask = mask
                command.data = response.value & mask
                if response.alternative is not None:
                    if not check['either']:
                        raise CaseError('%s: read %d at %#x has two outcomes' % (self.name, index, command.address))
                    command.flags |= mds.FLAG_EITHER
                    command.param = response.alternative & mask
                if check['expect'] is not None and command.data != check['expect'] & mask:
                    raise CaseError('%s: read %d at %#x gives %#x, expected %#x' %
                                    (self.name, index, command.address, command.data, check['expect']))
            elif kind == 'irq':
                command.flags = response.value
                if check['expect'] is not None and response.value != check['expect']:
                    raise CaseError('%s: irq %d is %d' % (self.name, index, response.value))
                if check['held']:
                    if not response.value:
                        raise CaseError('%s: irq %d is low in the core' % (self.name, index))
                    command.flags = 0
            elif kind == 'latency':
                if response.error or (response.known >> 20) & 0xFFFF != 0xFFFF or response.known >> 48 != 0xFFFF:
                    raise CaseError('%s: latency word %d is not readable' % (self.name, index))
                word = response.value
                command.data = ((word >> 48) - ((word >> 20) & 0xFFFF)) & 0xFFFF
            elif kind == 'samples':
                command.data = response.value
                command.flags = response.error

    def outcome(self, model):
        result = []
        for index, check in enumerate(self.checks):
            if check is None or check['kind'] == 'none':
                continue
            command = self.commands[index]
            response = model.responses.get(index)
            if check['kind'] == 'write':
                result.append(None if check['abort'] else response.error)
            elif check['kind'] == 'read':
                if check['unchecked'] or check['abort']:
                    result.append(None)
                    continue
                if response.error:
                    result.append(('error',))
                    continue
                if response.known & command.mask != command.mask:
                    result.append(('unknown', index))
                    continue
                values = {response.value & command.mask}
                if response.alternative is not None:
                    values.add(response.alternative & command.mask)
                result.append(tuple(sorted(values)))
            elif check['kind'] == 'irq':
                result.append(response.value)
            elif check['kind'] in ('latency', 'samples'):
                result.append((response.error, response.value))
        return result

    def compare(self, nominal, model, variant):
        if nominal.records != model.records:
            raise CaseError('%s: records depend on %s' % (self.name, variant))
        expected = self.outcome(nominal)
        seen = self.outcome(model)
        for position, (a, b) in enumerate(zip(expected, seen)):
            if a != b:
                checked = [i for i, c in enumerate(self.checks) if c is not None and c['kind'] != 'none']
                index = checked[position]
                raise CaseError('%s: command %d at %#x depends on %s: %s against %s' %
                                (self.name, index, self.commands[index].address, variant, a, b))

    def check_schedule(self, model):
        # Every access must have ended well before the next WAIT is reached.
        last = 0
        for index, command in enumerate(self.commands):
            if command.op == mds.OP_WAIT and last > command.param - 10:
                raise CaseError('%s: WAIT %d at %d comes before the access at %d ends' %
                                (self.name, index, command.param, last))
            response = model.responses.get(index)
            if response is not None and command.op != mds.OP_IRQ:
                last = max(last, response.cycle)

    # FILES
    def write_files(self, folder):
        os.makedirs(folder, exist_ok=True)
        model = self.model
        meta = [len(self.stim), len(self.commands), len(model.records), 0]
        with open(os.path.join(folder, 'meta.hex'), 'w') as handle:
            handle.writelines('%08x\n' % value for value in meta)
        with open(os.path.join(folder, 'stim.hex'), 'w') as handle:
            handle.writelines('%08x\n' % value for value in self.stim)
        with open(os.path.join(folder, 'apb.hex'), 'w') as handle:
            handle.writelines('%032x\n' % command.word() for command in self.commands)
        if not model.records:
            raise CaseError('%s: a run must expect at least one record' % self.name)
        with open(os.path.join(folder, 'rec.hex'), 'w') as handle:
            handle.writelines('%016x\n' % value for value in model.records)


# STEPS COMMON TO THE RUNS
def sector_data(case, zone, pairs, bursts=(), transition=0.5, minimum_run=1, g0=12, g1=12,
                noise=True, scale=1.0):
    bits = random_bits(case.rng, 2 * pairs, transition, minimum_run)
    samples = channel(case.rng, zone, bits, g0, g1, noise, scale)
    for start, length in bursts:
        add_burst(case.rng, samples, start, length)
    return samples


def sector_of(model, rise):
    for sector in model.sectors:
        if sector.rise == rise:
            return sector
    raise CaseError('no sector at %d' % rise)


def flagged(sector):
    return [window for window in sector.result.windows if window[3]]


def ring_index_of(model, cycle):
    for index, written in enumerate(model.ring_cycles[model.record_ring ^ 1]):
        if written == cycle:
            return index
    raise CaseError('no capture word written at %d' % cycle)


def last_trigger(model, before=None):
    cycles = [c for c in model.trigger_cycles if before is None or c < before]
    return cycles[-1]


# Ring index of a word near the trigger that froze the capture
def around_freeze(offset):
    def index(model):
        return ring_index_of(model, last_trigger(model, before=model.freeze_cycle + 1)) + offset
    return index


# RUN 1: WORKLOAD
def run_workload(case):
    zones = [Zone(0x03, case.rng), Zone(0x5A, case.rng), Zone(0xC7, case.rng)]
    case.begin(zones[0].number)
    case.configure(zones)

    # Sectors with idle gaps
    for index, zone in enumerate(zones):
        case.idle(150, zone=zone.number)
        bursts = [(300 + 200 * index, 12), (1500 - 100 * index, 6)]
        case.sector(sector_data(case, zone, 2000, bursts), zone.number)
    fall = case.now

    # Arm the capture, then the idle stretch with APB quiet
    case.idle(1, zone=zones[2].number)
    case.write(mds.CAPTURE_CTRL, (1 << 16) | 100, at=fall + mds.DRAIN_CYCLES + MERGE_BUDGET)
    case.read(mds.STATUS, mask=0xFF3F, at=case.cursor)
    idle_start = case.cursor + 100
    idle_end = idle_start + 3000
    case.mark('idle_start', at=idle_start)
    case.mark('idle_end', at=idle_end)
    case.mark('load_start', at=idle_end)
    case.idle_until(idle_end + 1, zone=zones[2].number)

    # Full load, gaps of exactly 72 with the zone changing in the first gap cycle
    order = [zones[0], zones[1], zones[0], zones[2]]
    rises = []
    for index, zone in enumerate(order):
        if index:
            case.idle(1, zone=zone.number)
            case.idle(mds.GAP_CYCLES - 1)
        else:
            case.idle(mds.GAP_CYCLES - 1, zone=zone.number)
        bursts = [(400, 10)] if index == 0 else [(900, 8), (1200, 4)] if index == 2 else [(700, 6)]
        rise, fall = case.sector(sector_data(case, zone, 1430, bursts), zone.number)
        rises.append(rise)
    last_pairs = fall - rise
    case.mark('load_end', at=fall)
    case.idle(200)

    # Throughput, latency and the state after the load
    case.samples(last_pairs, at=fall + mds.DRAIN_CYCLES + MERGE_BUDGET)
    case.read(mds.CAPTURE_PTR)

    def latency_word(model):
        return ring_index_of(model, last_trigger(model, before=model.freeze_cycle + 1) - 40)
    case.latency(latency_word)
    case.read(mds.EVENTS, expect=mds.RECORD | mds.CAPTURE_DONE)
    case.read(mds.SECTORS, expect=7)
    case.read(mds.MAP_STATUS, mask=0xFFF)
    case.read(mds.STATUS, mask=0xFF3F)
    for zone in zones:
        case.read_stats(zone.number)
    case.finish()


# RUN 2: DEFECT BURST
def run_defect_burst(case):
    zone = Zone(0x44, case.rng)
    noisy = Zone(0x45, case.rng, iv=case.rng.integers(1, 9, 8))
    case.begin(zone.number)
    case.configure([zone, noisy])
    post = 255
    case.write(mds.CAPTURE_CTRL, (1 << 16) | post, at=case.cursor)
    case.idle_until(case.cursor + MARGIN + 40)

    # Three full-scale bursts closer than POST, so the capture keeps the last
    case.idle(100)
    bursts = [(1000, 24), (1250, 40), (1500, 32), (2600, 20)]
    rise, fall = case.sector(sector_data(case, zone, 3000, bursts), zone.number)
    case.idle(200)

    # A short sector with bursts at its first and last pairs, the last window partial
    rise2, fall2 = case.sector(sector_data(case, zone, 1001, [(0, 6), (995, 6)]), zone.number)
    start = fall2 + mds.DRAIN_CYCLES + MERGE_BUDGET

    def oldest(model):
        return model.capture_ptr

    case.read(mds.CAPTURE_PTR, at=start)
    case.read(mds.STATUS, mask=0xFF3F)
    for index in [oldest, lambda m: m.capture_ptr + 1, lambda m: m.capture_ptr + 2,
                  around_freeze(-3), around_freeze(-2), around_freeze(-1), around_freeze(0),
                  around_freeze(1), around_freeze(2), lambda m: m.capture_ptr - 2,
                  lambda m: m.capture_ptr - 1, around_freeze(-6)]:
        case.read_capture_word(index)
    case.read(mds.EVENTS, expect=mds.RECORD | mds.CAPTURE_DONE)
    case.read(mds.SECTORS, expect=2)
    case.read(mds.MAP_STATUS, mask=0xFFF)
    case.read_stats(zone.number)

    # Low signal-to-noise with every window recorded. The small IV makes many branch metrics equal,
    # so the compare and its rule for ties decide many steps, and the records show each change.
    case.write(mds.DEFECT_CFG, 0x300)
    case.settle(zone=noisy.number)
    case.idle(mds.ZONE_AGE + mds.LOAD_CYCLES)
    bits = random_bits(case.rng, 2 * 2000)
    rise3, fall3 = case.sector(channel(case.rng, noisy, bits, scale=3.0), noisy.number)
    case.notes.append(('noisy', (rise3, bits)))
    case.idle(200)
    case.read(mds.SECTORS, expect=3, at=fall3 + mds.DRAIN_CYCLES + MERGE_BUDGET)
    case.read(mds.MAP_STATUS, mask=0xFFF)
    case.read_stats(noisy.number)
    case.finish()


# RUN 3: ZONE CHANGE IN THE GAP
def run_zone_gap(case):
    first = Zone(0x11, case.rng)
    second = Zone(0x22, case.rng)
    case.begin(first.number)
    case.configure([first, second])
    case.idle(100)

    # Zone changes in the fall cycle of the first sector
    rise1, fall1 = case.sector(sector_data(case, first, 1500, [(600, 12)]), first.number)
    case.idle(1, zone=second.number)
    case.idle(99)
    rise2, fall2 = case.sector(sector_data(case, second, 1500, [(300, 12), (1200, 10)]), second.number)

    # Zone changes 32 cycles before a rise that comes after a gap of exactly 72
    case.idle(mds.GAP_CYCLES - 32)
    case.idle(32, zone=first.number)
    rise3, fall3 = case.sector(sector_data(case, first, 1500, [(700, 12)]), first.number)
    if rise3 - fall2 != mds.GAP_CYCLES:
        raise CaseError('zone_gap: gap is %d' % (rise3 - fall2))
    case.idle(200)

    # First zone after its first merge, read while the second sector runs
    case.read_stats(first.number, at=fall1 + mds.DRAIN_CYCLES + MERGE_BUDGET + MARGIN)
    if case.cursor > fall2 - MARGIN:
        raise CaseError('zone_gap: statistics reads overlap the second fall')
    case.read(mds.EVENTS, expect=mds.RECORD, at=fall3 + mds.DRAIN_CYCLES + MERGE_BUDGET)
    case.read(mds.SECTORS, expect=3)
    case.read(mds.MAP_STATUS, mask=0xFFF)
    case.read(mds.STATUS, mask=0xFF3F, expect=0x0001 | (first.number << 8))
    case.read_stats(first.number)
    case.read_stats(second.number)
    case.finish()


# RUN 4: LATE ZONE, SHORT GAP, NO PROFILE
def run_late_zone(case):
    first = Zone(0x21, case.rng)
    second = Zone(0x42, case.rng)
    third = Zone(0x63, case.rng)
    case.begin(first.number)
    for zone in (first, second):
        case.write_profile(zone, at=max(case.cursor, case.now))
        case.write_stats(zone)
    case.write_profile(third)
    case.write_stats(third)
    case.write(mds.PROFILE_COMMIT, 1)
    case.idle_until(case.cursor + MARGIN + 64)

    # Normal sector
    rise1, fall1 = case.sector(sector_data(case, first, 1000, [(500, 12)]), first.number)

    # Late zone: the change comes 31 cycles before the rise
    case.idle(169)
    case.idle(31, zone=second.number)
    rise2, fall2 = case.sector(sector_data(case, second, 800, [(300, 12)]), second.number)
    case.read_stats(second.number, rows=(0,), at=fall2 + mds.DRAIN_CYCLES + MERGE_BUDGET)
    case.write(mds.CAPTURE_CTRL, (1 << 16) | 64)
    case.settle()

    # Same zone again, accepted and merged
    rise3, fall3 = case.sector(sector_data(case, second, 800), second.number)

    # Gap of 71: ignored
    case.idle(mds.GAP_CYCLES - 1)
    rise4, fall4 = case.sector(sector_data(case, second, 400, [(100, 12)]), second.number)

    # Normal sector whose burst completes a capture event, which HOLD then keeps
    case.idle(200)
    rise5, fall5 = case.sector(sector_data(case, second, 600, [(100, 12)]), second.number)
    case.write(mds.CAPTURE_CTRL, (1 << 17) | 64, at=fall5 + 20)

    # No profile: the zone changes 10 cycles before the rise, so its load is cut short
    case.idle(190)
    case.idle(10, zone=third.number)
    rise6, fall6 = case.sector(sector_data(case, third, 500, [(200, 12)]), third.number)

    # The zone's next sector loads its profile in the gap
    case.idle(200)
    rise7, fall7 = case.sector(sector_data(case, third, 600, [(300, 12)]), third.number)
    case.idle(200)

    def boundary(model):
        return ring_index_of(model, fall3 - 1 + mds.DECISION_CYCLE)
    case.read(mds.CAPTURE_PTR, at=fall7 + mds.DRAIN_CYCLES + MERGE_BUDGET)
    for offset in (-1, 0, 1, 2):
        case.read_capture_word(lambda model, o=offset: boundary(model) + o)
    case.read(mds.EVENTS, expect=0x37)
    case.read(mds.SECTORS, expect=(3 << 16) | 6)
    case.read(mds.SECTOR_SAMPLES, expect=2 * 600)
    case.read(mds.MAP_STATUS, mask=0xFFF)
    case.read_stats(first.number)
    case.read_stats(second.number)
    case.notes.append(('sectors', [rise1, rise2, rise3, rise4, rise5, rise6, rise7]))
    case.finish()


# RUN 5: PROFILE REWRITE AND TARGET CHANGE
def rewrite_with_commit(case):
    zone = Zone(0x35, case.rng)
    case.begin(zone.number)
    case.configure([zone])
    case.write(mds.DEFECT_CFG, 0x310)
    case.settle()
    rise1, fall1 = case.sector(sector_data(case, zone, 1200, [(600, 8)]), zone.number)

    # Rewrite the profile and commit it between sectors
    old_profile = Zone(zone.number, case.rng, zone.sigma, zone.p1, zone.p2, zone.iv, zone.lv)
    zone.p1 = list(case.rng.integers(-8, 9, 8))
    zone.p2 = list(case.rng.integers(-4, 5, 8))
    zone.iv = [min(63, v + int(case.rng.integers(2, 6))) for v in zone.iv]
    zone.lv = [min(63, v + int(case.rng.integers(0, 3))) for v in zone.lv]
    case.write_profile(zone, at=fall1 + mds.DRAIN_CYCLES + MERGE_BUDGET)
    case.read(mds.STATUS, mask=0xFF07, expect=0x0001 | (zone.number << 8))
    case.write(mds.PROFILE_COMMIT, 0)
    case.idle_until(case.cursor + MARGIN + mds.LOAD_CYCLES + 40)
    rise2, fall2 = case.sector(sector_data(case, old_profile, 1200, [(300, 8)]), zone.number)

    # TARGET changes in the middle of a sector, the next sector loads the new taps
    case.idle(300)
    rise3, fall3 = case.sector(sector_data(case, zone, 2000, [(1500, 8)]), zone.number)
    target = 14 | (9 << 8)
    case.write(mds.TARGET, target, at=rise3 + 1000)
    case.idle(300)
    rise4, fall4 = case.sector(sector_data(case, zone, 1200, [(800, 8)], g0=14, g1=9), zone.number)
    case.read(mds.TARGET, expect=target, at=fall4 + mds.DRAIN_CYCLES + MERGE_BUDGET)
    case.read(mds.STATUS, mask=0xFF3F, expect=0x0001 | (zone.number << 8))
    case.read(mds.EVENTS, expect=mds.RECORD)
    case.read(mds.SECTORS, expect=4)
    case.read(mds.MAP_STATUS, mask=0xFFF)
    case.read_profile(zone.number)
    case.read_stats(zone.number)
    case.notes.append(('profile', (old_profile, zone, rise2, rise3, rise4)))


# RUN 6: BACKPRESSURE AND MAP OVERFLOW
def run_backpressure(case):
    zone = Zone(0x66, case.rng)
    flood = Zone(0x77, case.rng, iv=[63] * 8)
    case.begin(zone.number)
    case.configure([zone, flood])
    case.write(mds.DEFECT_CFG, 0x306)
    case.settle()

    # rec_ready low across the end of a sector
    pairs = 1500
    ready = np.ones(pairs, dtype=int)
    ready[700:] = 0
    rise1, fall1 = case.sector(sector_data(case, zone, pairs, [(200, 8), (900, 8), (1400, 8)]),
                               zone.number, ready=ready)
    case.idle(600, ready=0)

    # rec_ready toggling at random
    case.idle(300, ready=1)
    pairs = 1000
    ready = case.rng.integers(0, 2, pairs)
    rise2, fall2 = case.sector(sector_data(case, zone, pairs, [(100, 8), (500, 8)]), zone.number,
                               ready=ready)
    for level in case.rng.integers(0, 2, 400):
        case.idle(1, ready=int(level))
    case.idle(1000, ready=1)

    # Overflow: every two-pair window with energy flags, rec_ready low until well past 2,048
    case.write(mds.DEFECT_CFG, 0x000, at=case.now)
    case.read(mds.MAP_STATUS, mask=0xFFF, expect=0)
    case.settle(zone=flood.number)
    case.idle(200, ready=0)
    rise3, fall3 = case.sector(sector_data(case, flood, 4600, scale=1.5), flood.number)
    case.idle(400)
    case.read(mds.MAP_STATUS, at=fall3 + mds.DRAIN_CYCLES + MERGE_BUDGET)
    case.read(mds.MAP_DROPS)
    case.read(mds.EVENTS, expect=mds.RECORD | mds.MAP_OVERFLOW)
    case.read(map_address(5, 0))
    case.read(map_address(5, 1))
    case.settle()
    ready_cycle = case.now
    case.idle(3 * mds.MAP_DEPTH + 500, ready=1)
    case.read(mds.MAP_STATUS, at=ready_cycle + 3 * mds.MAP_DEPTH + MARGIN, expect=None)
    case.read_stats(flood.number, rows=(0,))
    case.notes.append(('flood', rise3))
    case.finish()


# RUN 7: LONG SECTOR
def run_long_sector(case):
    narrow = Zone(0x0E, case.rng)
    wide = Zone(0x0F, case.rng, sigma=[3.0] * 8, p1=case.rng.integers(-3, 4, 8),
                p2=case.rng.integers(-2, 3, 8), iv=[1, 2, 1, 2, 1, 2, 1, 2], lv=[7] * 8)
    wide.stats_rows = [[900 + 10 * p for p in range(8)], [800] * 8, [(-100) & 0xFFFF] * 8]
    deep = predicted_zone(0x0D, 0.6, -0.7, 1.4)
    case.begin(narrow.number)
    case.configure([narrow, wide, deep])
    case.write(mds.MERGE_CFG, 0x3)

    # Noise-free data in which a 1 is never followed by a 1, so pattern 3 keeps its statistics
    case.settle()
    bits = isolated_ones(case.rng, 2 * 800, transition=0.4)
    rise1, fall1 = case.sector(channel(case.rng, narrow, bits, noise=False), narrow.number)

    # Taps at full scale, then the long sector with unequal pattern frequencies
    case.write(mds.TARGET, 31 | (31 << 8), at=fall1 + mds.DRAIN_CYCLES + MERGE_BUDGET)
    case.settle(zone=wide.number)
    case.idle(200)
    rise2, fall2 = case.sector(sector_data(case, wide, 12000, transition=0.08, g0=31, g1=31), wide.number)
    case.idle(200)
    case.read(mds.SECTORS, expect=2, at=fall2 + mds.DRAIN_CYCLES + MERGE_BUDGET)
    case.read(mds.EVENTS, mask=0x7, expect=0)
    case.read_stats(narrow.number)
    case.read_stats(wide.number)

    # A sector past position 32,768 with strongly correlated noise, so that its decisions rest on
    # large P1 and P2 taps
    case.write(mds.TARGET, 0x0C0C)
    case.write(mds.CAPTURE_CTRL, (1 << 16) | 40)
    case.settle(zone=deep.number)
    case.idle(200)
    pairs = 33200
    rise3, fall3 = case.sector(sector_data(case, deep, pairs, [(32768, 8), (33100, 8)]), deep.number)
    case.idle(200)

    case.read(mds.CAPTURE_PTR, at=fall3 + mds.DRAIN_CYCLES + MERGE_BUDGET)
    case.read(mds.SECTOR_SAMPLES, expect=2 * pairs)
    for index in [lambda model: model.capture_ptr, around_freeze(-40), around_freeze(-8),
                  around_freeze(-1), around_freeze(0), around_freeze(20), lambda model: model.capture_ptr - 1]:
        case.read_capture_word(index)
    case.read(mds.EVENTS, expect=mds.RECORD | mds.CAPTURE_DONE)
    case.read(mds.SECTORS, expect=3)
    case.read(mds.MAP_STATUS, mask=0xFFF)
    case.read_stats(deep.number)
    case.notes.append(('long', (rise1, rise2, rise3)))
    case.finish()


# RUN 8: CORE RESET
def reset_in_sector(case):
    zone = Zone(0x18, case.rng)
    case.begin(zone.number)
    case.configure([zone])
    case.settle()
    rise1, fall1 = case.sector(sector_data(case, zone, 1000, [(500, 10)]), zone.number)
    case.idle(300)

    # Records waiting in the map when the core reset comes in mid-sector
    case.idle(200, ready=0)
    samples = sector_data(case, zone, 2000, [(100, 10), (300, 10)])
    y0, y1 = pairs_of(samples)
    for index in range(900):
        case.push(int(y0[index]), int(y1[index]), gate=1)
    reset_start = case.now
    for index in range(900, 1200):
        case.push(int(y0[index]), int(y1[index]), gate=1, reset_n=0)
    reset_end = case.now
    for index in range(1200, 1400):
        case.push(int(y0[index]), int(y1[index]), gate=1, ready=int(index >= 1300))
    case.ready = 1

    # APB while the core is in reset, and in the first cycle after it
    case.write(mds.CTRL, 0, at=reset_start + 100, error=True)
    case.read(mds.ID, error=True)
    case.read(mds.ID, at=reset_end, or_error=True, expect=mds.ID_VALUE, budget=50)
    case.read(mds.ID, at=reset_end + 50, expect=mds.ID_VALUE)

    # Registers at reset values, map empty, memories kept
    case.read(mds.MAP_STATUS, expect=0)
    case.read(mds.SECTORS, expect=0)
    case.read(mds.EVENTS, expect=0)
    case.read(mds.CTRL, expect=0x3)
    case.read(mds.TARGET, expect=0x0C0C)
    case.read(mds.CAPTURE_CTRL, expect=0)
    case.idle(400)
    case.read(mds.STATUS, mask=0xFF3F, expect=0x0001 | (zone.number << 8), at=max(case.cursor, case.now))
    case.read(profile_address(zone.number, 0, 0))
    case.read(stats_address(zone.number, 0, 0))
    case.read(map_address(0, 0))
    case.read(map_address(0, 1))
    case.settle()

    # A sector after the reset
    rise3, fall3 = case.sector(sector_data(case, zone, 1000, [(400, 10)]), zone.number)
    case.idle(200)
    case.read(mds.MAP_STATUS, mask=0xFFF, at=fall3 + mds.DRAIN_CYCLES + MERGE_BUDGET)
    case.read_stats(zone.number, rows=(0,))

    # Long idle, then a short core reset in which a gate rises. The block never sees that sector,
    # so its end is no fall cycle and a sector 50 cycles later meets the gap rule.
    case.settle()
    case.idle(1500)
    case.core_reset(4)
    for index in range(306):
        case.push(gate=1, reset_n=int(index >= 6))
    gate_end = case.now
    case.idle(50)
    rise4, fall4 = case.sector(sector_data(case, zone, 800, [(300, 10)]), zone.number)
    case.notes.append(('spanning', (gate_end, rise4)))
    case.idle(200)
    case.read(mds.SECTORS, expect=1, at=fall4 + mds.DRAIN_CYCLES + MERGE_BUDGET)
    case.read(mds.MAP_STATUS, mask=0xFFF)
    case.read_stats(zone.number)


# RUN 9: APB RESET
def run_apb_reset(case):
    zone = Zone(0x29, case.rng)
    spare = Zone(0x2A, case.rng)
    case.begin(zone.number)
    case.configure([zone])
    case.write_profile(spare)
    case.settle()
    rise, fall = case.sector(sector_data(case, zone, 3000, [(400, 10), (1500, 10), (2600, 10)]), zone.number)
    case.idle(200)

    # Aborted write and read while the sector runs, each followed by a normal access
    target = profile_address(spare.number, 1, 0)
    case.write(target, 0x00A5A5A5, at=rise + 500, abort=1, budget=2 * ACCESS_CYCLES)
    case.read(mds.ID, expect=mds.ID_VALUE)
    case.read(stats_address(zone.number, 0, 0), at=rise + 1000, abort=1, budget=2 * ACCESS_CYCLES)
    case.read(mds.ID, expect=mds.ID_VALUE)
    case.apb_reset(6, at=rise + 1500, at_once=True)
    case.read(mds.CTRL, expect=0x3)
    case.write(mds.PROFILE_COMMIT, 1)
    case.read(target, either=True, at=rise + 2000)
    case.read(profile_address(spare.number, 1, 1))
    case.read(mds.EVENTS, expect=mds.RECORD, at=fall + mds.DRAIN_CYCLES + MERGE_BUDGET)
    case.read(mds.SECTORS, expect=1)
    case.read(mds.MAP_STATUS, mask=0xFFF)
    case.read_stats(zone.number)

    # The interrupt after an APB reset passes two edges of the reset synchronizer and two of its
    # own, so apb_irq is back at the fourth falling edge after apb_presetn rises and not before.
    case.write(mds.IRQ_ENABLE, mds.RECORD)
    case.irq(at=case.cursor, expect=1)
    case.apb_reset(4)
    for held in (True, True, True, False):
        case.irq(expect=1, held=held)
    case.finish()


# RUN 10: APB AND FUNCTION ON EACH SRAM
def run_sram_meet(case):
    zone = Zone(0x51, case.rng)
    other = Zone(0x52, case.rng)
    case.begin(zone.number)
    case.configure([zone, other])
    case.write(mds.DEFECT_CFG, 0x307)
    case.settle()

    # Profile writes that meet a load: the load reads the old row
    new_word = (zone.profile() & 0xFFFFFFFF) ^ 0x00041041
    case.write(mds.PROFILE_COMMIT, 1, at=case.cursor)
    case.write(profile_address(zone.number, 0, 0), new_word, budget=ACCESS_CYCLES + 40)
    case.write(profile_address(other.number, 1, 0), 0xFFFFFF5A, strobe=0x1)
    case.write(profile_address(other.number, 2, 1), 0x00C3C300, strobe=0x6)
    case.read(profile_address(zone.number, 0, 0), expect=new_word)
    case.read_profile(other.number)
    case.settle()
    rise1, fall1 = case.sector(sector_data(case, zone, 1500, [(300, 8), (1000, 8)]), zone.number)
    case.idle(150)
    case.notes.append(('load', (zone.profile(), rise1)))

    # Statistics read and narrow write while the merge runs
    case.read(stats_address(zone.number, 0, 0), at=fall1 + 40, budget=ACCESS_CYCLES + MERGE_BUDGET)
    case.write(stats_address(zone.number, 1, 1), 0x00ABCD00, strobe=0x6)
    case.write(stats_address(other.number, 0, 2), 0x000000EE, strobe=0x1)
    case.read_stats(zone.number, rows=(1,))
    case.read(stats_address(other.number, 0, 2))

    # Capture armed: no reads
    case.write(mds.CAPTURE_CTRL, (1 << 16) | 32)
    case.read(capture_address(0), error=True)
    case.read(mds.STATUS, mask=0x30, expect=0x10)
    case.settle()

    # Map reads while the detector writes and the east port drains
    pairs = 2000
    ready = case.rng.integers(0, 2, pairs)
    rise2, fall2 = case.sector(sector_data(case, zone, pairs, [(200, 8), (1200, 8), (1800, 8)]),
                               zone.number, ready=ready)
    case.read(map_address(0, 0), at=rise2 + 150)
    case.read(map_address(0, 1))
    case.read(map_address(1, 0))
    case.read(map_address(2, 1))
    case.read(map_address(3, 0))
    case.idle(300, ready=1)

    # Frozen capture
    case.read(mds.CAPTURE_PTR, at=fall2 + mds.DRAIN_CYCLES + MERGE_BUDGET)
    case.read(mds.STATUS, mask=0x30, expect=0x30)
    for offset in (0, 1, 2):
        case.read_capture_word(lambda model, o=offset: model.capture_ptr + o)
    case.read_capture_word(lambda model: model.capture_ptr - 1)
    case.read(mds.EVENTS, expect=mds.RECORD | mds.CAPTURE_DONE)
    case.read(mds.MAP_STATUS, mask=0xFFF)
    case.read_stats(zone.number)

    # Statistics write while loads run back to back. The zone alternates in blocks as long as a
    # load, so a new load starts in the cycle after each one ends and the profile memories are
    # read in every cycle of the stretch.
    case.settle()
    begin = case.now
    for block in range(12):
        case.idle(mds.LOAD_CYCLES, zone=(other.number, zone.number)[block % 2])
    end = case.now
    write = case.write(stats_address(other.number, 2, 3), 0x5AA5C33C, at=begin + 100)
    case.notes.append(('loading', (begin, end, write)))
    case.idle(MARGIN)
    case.read(stats_address(other.number, 2, 3), expect=0x5AA5C33C, at=max(case.cursor, case.now))
    case.read(mds.STATUS, mask=0xFF07, expect=0x0001 | (zone.number << 8))
    case.write(mds.PROFILE_COMMIT, 1)
    case.read_profile(zone.number)
    case.read_profile(other.number)
    case.finish()


# RUN 11: REGISTERS
def run_regs(case):
    case.begin(0x00)

    # Reset values
    expected = {mds.ID: mds.ID_VALUE, mds.CTRL: 0x3, mds.TARGET: 0x0C0C, mds.DEFECT_CFG: 0x320,
                mds.MERGE_CFG: 0x2, mds.PROFILE_COMMIT: 0, mds.EVENTS: 0, mds.IRQ_ENABLE: 0,
                mds.SECTORS: 0, mds.SECTOR_SAMPLES: 0, mds.MAP_STATUS: 0, mds.MAP_DROPS: 0,
                mds.CAPTURE_CTRL: 0, mds.CAPTURE_PTR: 0}
    first = True
    for address, value in expected.items():
        case.read(address, expect=value, at=case.cursor if first else None)
        first = False
    case.read(mds.STATUS, expect=0x0001)

    # A recorded sector, then a late zone with its load cut short, then a short gap
    zone = Zone(0x00, case.rng)
    case.write_profile(zone, at=case.cursor)
    case.write_stats(zone)
    case.write(mds.PROFILE_COMMIT, 1)
    case.settle(extra=MARGIN + mds.LOAD_CYCLES + 40)
    case.sector(sector_data(case, zone, 300, [(100, 8)]), zone.number)
    case.idle(200)
    case.idle(10, zone=0x10)
    rise1, fall1 = case.sector(sector_data(case, Zone(0x10, case.rng), 200), 0x10)
    case.idle(50)
    rise2, fall2 = case.sector(sector_data(case, Zone(0x10, case.rng), 100), 0x10)
    case.idle(200)
    case.read(mds.EVENTS, expect=0x17, at=fall2 + 100)
    case.read(mds.SECTORS, expect=(2 << 16) | 2)
    case.read(mds.SECTOR_SAMPLES, expect=400)
    case.read(mds.MAP_STATUS, mask=0xFFF, expect=0)

    # W1C and the interrupt
    case.write(mds.EVENTS, mds.LATE_ZONE)
    case.read(mds.EVENTS, expect=0x15)
    case.write(mds.EVENTS, mds.NO_PROFILE, strobe=0x2)
    case.read(mds.EVENTS, expect=0x15)
    case.irq(at=case.cursor, expect=0)
    case.write(mds.IRQ_ENABLE, mds.NO_PROFILE, at=case.cursor)
    case.irq(at=case.cursor, expect=1)
    case.write(mds.EVENTS, mds.NO_PROFILE, at=case.cursor)
    case.irq(at=case.cursor, expect=0)
    case.read(mds.EVENTS, expect=0x11)
    case.write(mds.IRQ_ENABLE, 0x3F, at=case.cursor)
    case.irq(at=case.cursor, expect=1)
    case.write(mds.EVENTS, 0x3F, at=case.cursor)
    case.irq(at=case.cursor, expect=0)
    case.read(mds.EVENTS, expect=0)
    case.write(mds.IRQ_ENABLE, 0)

    # Read-write registers
    for address, ones in ((mds.CTRL, 0x3), (mds.DEFECT_CFG, 0x3FF), (mds.MERGE_CFG, 0xF),
                          (mds.IRQ_ENABLE, 0x3F), (mds.TARGET, 0x3F3F), (mds.CAPTURE_CTRL, 0x200FF)):
        for data in (0xFFFFFFFF, 0x5555AAAA, 0xAAAA5555, 0):
            if address == mds.CAPTURE_CTRL:
                data &= ~(1 << 16)
            case.write(address, data)
            case.read(address, expect=data & ones)
    case.write(mds.DEFECT_CFG, 0x0000_0255, strobe=0x1)
    case.read(mds.DEFECT_CFG, expect=0x055)
    case.write(mds.DEFECT_CFG, 0x0000_0255, strobe=0x2)
    case.read(mds.DEFECT_CFG, expect=0x255)
    case.write(mds.CTRL, 0x3, strobe=0x0)
    case.read(mds.CTRL, expect=0x0)
    case.write(mds.CAPTURE_CTRL, (1 << 17) | 0x5A, strobe=0x4)
    case.write(mds.CAPTURE_CTRL, 0x3C, strobe=0x1)
    case.read(mds.CAPTURE_CTRL, expect=(1 << 17) | 0x3C)
    case.write(mds.CAPTURE_CTRL, 0)
    case.write(mds.CTRL, 0x3)
    case.write(mds.TARGET, 0x0C0C)
    case.write(mds.PROFILE_COMMIT, 0xFFFFFFFF)
    case.read(mds.PROFILE_COMMIT, expect=0)

    # Data patterns in every word of an unused zone's profile and statistics rows
    patterns = [0xFFFFFFFF, 0x00000000, 0x5555AAAA, 0xAAAA5555, 0x33CC33CC, 0xCC33CC33,
                0x0F0FF0F0, 0x01234567, 0x89ABCDEF, 0xFEDCBA98]
    patterns += [0x11111111 << shift for shift in range(4)]
    patterns += [~(0x11111111 << shift) & 0xFFFFFFFF for shift in range(4)]
    words = [profile_address(0x7E, row, half) for row in range(3) for half in range(2)]
    words += [stats_address(0x7E, row, word) for row in range(3) for word in range(4)]
    for address, data in zip(words, patterns):
        case.write(address, data)
    case.write(mds.PROFILE_COMMIT, 1)
    for address, data in zip(words, patterns):
        case.read(address, expect=data)

    # Read-only registers, memory windows and unmapped addresses
    for address in (mds.ID, mds.STATUS, mds.SECTORS, mds.SECTOR_SAMPLES, mds.MAP_STATUS,
                    mds.MAP_DROPS, mds.CAPTURE_PTR):
        case.write(address, 0xFFFFFFFF, error=True)
    case.read(mds.SECTORS, expect=(2 << 16) | 2)
    case.read(mds.ID, expect=mds.ID_VALUE)
    case.write(map_address(3, 0), 0x1234, error=True)
    case.read(capture_address(5), error=True)
    case.write(capture_address(5), 0x1234, error=True)
    for address in (0x03C, 0x040, 0x1FFC, 0x3800, 0x3FFC, 0x7000, 0xD000, 0xFFFC):
        case.read(address, error=True)
    for address in (0x03C, 0x0100, 0x3800, 0x7FFC, 0xE000):
        case.write(address, 0xFFFFFFFF, error=True)

    # Arm: CAPTURE_CTRL reads ARMED, the ring stays closed
    case.write(mds.CAPTURE_CTRL, (1 << 16) | 0x155)
    case.read(mds.CAPTURE_CTRL, expect=(1 << 16) | 0x55)
    case.read(mds.STATUS, mask=0x30, expect=0x10)
    case.read(capture_address(0, 1), error=True)
    case.read(mds.EVENTS, expect=0)

    # Dropped count past 2,048: one-pair sectors with one-cycle gaps, of which only the first is
    # processed
    case.settle(zone=zone.number)
    case.idle(mds.ZONE_AGE + mds.LOAD_CYCLES + 40)
    pulses = 2100
    for _ in range(pulses):
        case.push(gate=1)
        case.push()
    case.idle(200)
    case.read(mds.SECTORS, expect=((pulses + 1) << 16) | 3, at=case.now - 100)
    case.read(mds.EVENTS, mask=mds.SHORT_GAP, expect=mds.SHORT_GAP)
    case.finish()


# RESETS THAT CUT ACCESSES
def resets_that_cut(case):
    zone = Zone(0x24, case.rng)
    flood = Zone(0x40, case.rng, iv=[63] * 8)
    targets = [Zone(0x25, case.rng), Zone(0x26, case.rng)]
    kept = [Zone(number, case.rng) for number in (0x00, 0x01, 0x27, 0xFF)]
    case.begin(zone.number)
    case.notes.append(('cuts', case.now))
    case.configure([zone, flood])
    for other in targets + kept:
        case.write_profile(other)
    case.write(mds.PROFILE_COMMIT, 1)
    case.settle()

    # Core resets that cut a write to each word of zones 37 and 38, falling 3 to 14 cycles after
    # the write's WAIT, so they meet the access from before the request to after the acknowledge
    words = [(target, row, half) for target in targets for row in range(3) for half in range(2)]
    for attempt, (target, row, half) in enumerate(words):
        start = case.now
        old = (target.profile() >> (64 * row + 32 * half)) & 0xFFFFFFFF
        case.write(profile_address(target.number, row, half), old ^ 0x5A5A5A5A, at=start, unchecked=True)
        case.idle(3 + attempt)
        case.core_reset(4)
        case.idle(300)
    case.read(mds.ID, expect=mds.ID_VALUE, at=case.now)
    case.read(mds.STATUS, mask=0xFF3F, expect=0x0001 | (zone.number << 8))
    for target, row, half in words:
        case.read(profile_address(target.number, row, half), either=True)
    for other in [zone, flood] + kept:
        case.read_profile(other.number)

    # Core resets that cut PROFILE_COMMIT of a whole staged profile, falling 2 to 14 cycles after
    # its WAIT. Each zone must then read wholly old or wholly new.
    committed = [Zone(number, case.rng) for number in (0x28, 0x2B, 0x2C, 0x2D)]
    for other in committed:
        case.write_profile(other, at=max(case.cursor, case.now))
    case.write(mds.PROFILE_COMMIT, 1)
    case.settle()
    for attempt, other in enumerate(committed):
        case.write_profile(other, at=case.now, profile=other.profile() ^ STAGE_FLIP)
        case.settle()
        case.write(mds.PROFILE_COMMIT, 1, at=case.now, unchecked=True)
        case.idle(2 + 4 * attempt)
        case.core_reset(8)
        case.idle(300)
    case.at(case.now)
    for other in committed:
        case.group(True)
        case.read_profile_either(other.number)
        case.group(False)

    # A core reset in a long idle, then a sector on the profile loaded after it. The read in the
    # reset's first cycle may still be refused, and must otherwise return the kept memory word.
    case.settle()
    case.idle(1000)
    case.core_reset(4)
    word = zone.profile() & 0xFFFFFFFF
    case.read(profile_address(zone.number, 0, 0), at=case.now, or_error=True, expect=word, budget=50)
    case.idle(300)
    rise1, fall1 = case.sector(sector_data(case, zone, 600, [(300, 10)]), zone.number)
    case.idle(200)
    case.read(mds.SECTORS, expect=1, at=fall1 + mds.DRAIN_CYCLES + MERGE_BUDGET)
    case.read(mds.MAP_STATUS, mask=0xFFF, expect=0)

    # Every two-pair window flags, and the records wait with rec_ready low. Once rec_ready
    # rises, the east drain and the detector's writes want the map in every cycle, and map reads
    # must still be served within four cycles, which the reads' wait bound checks at the ports.
    # A later read is cut by an APB reset of 4 cycles, and an IRQ_ENABLE write follows at once.
    case.write(mds.DEFECT_CFG, 0x000)
    case.settle(zone=flood.number)
    case.idle(200, ready=0)
    pairs = 800
    ready = np.zeros(pairs, dtype=int)
    ready[440:] = 1
    rise2, fall2 = case.sector(sector_data(case, flood, pairs, scale=1.5), flood.number, ready=ready)
    case.idle(1200, ready=1)
    ready_cycle = rise2 + 440
    first = True
    for row in (30, 60, 90, 120):
        for half in (1, 0):
            case.read(map_address(row, half), wait_bound=MAP_READ_WAIT, at=ready_cycle + 5 if first else None)
            first = False
    case.read(map_address(150, 0), abort=6)
    case.write(mds.IRQ_ENABLE, mds.CAPTURE_DONE, budget=ACCESS_CYCLES + 500)
    case.read(mds.IRQ_ENABLE, expect=mds.CAPTURE_DONE)
    case.read(map_address(7, 1), wait_bound=MAP_READ_WAIT)
    case.read(mds.ID, expect=mds.ID_VALUE)
    case.read(map_address(150, 0), wait_bound=MAP_READ_WAIT)
    case.read(mds.MAP_STATUS, mask=0xFFF, expect=0, at=fall2 + 1000 + 8 * ACCESS_CYCLES)
    case.read(mds.EVENTS, expect=mds.RECORD)
    case.notes.append(('flood', (rise2, ready_cycle)))

    # A statistics read in the drain waits about 60 cycles for the merge's end. An APB reset cuts
    # it, and the next request rises in the reset's first cycle while the core is still waiting on
    # the old read, so the write must wait for the old read and then be taken as new.
    case.settle(zone=zone.number)
    case.idle(mds.ZONE_AGE + mds.LOAD_CYCLES + 40)
    rise3, fall3 = case.sector(sector_data(case, zone, 400, [(200, 10)]), zone.number)
    case.read(stats_address(zone.number, 0, 0), at=fall3 + 5, abort=2, at_once=True)
    case.write(mds.IRQ_ENABLE, mds.RECORD, budget=ACCESS_CYCLES + MERGE_BUDGET)
    case.read(mds.IRQ_ENABLE, expect=mds.RECORD)
    case.read_stats(zone.number)
# PROFILE REWRITE CUT BY A ZONE CHANGE, CAPTURE OF A LATER EVENT
# Low words of the three rows first, so that three writes change patterns 0 and 2 but not 1 and 3
REWRITE_ORDER = [(0, 0), (1, 0), (2, 0), (0, 1), (1, 1), (2, 1)]


def rewrite_words(case, zone, words, at=None):
    profile = zone.profile()
    for index, (row, half) in enumerate(words):
        data = (profile >> (64 * row + 32 * half)) & 0xFFFFFFFF
        case.write(profile_address(zone.number, row, half), data, at=at if index == 0 else None)


def torn_profile(old, new, words):
    profile = old.profile()
    for row, half in words:
        mask = 0xFFFFFFFF << (64 * row + 32 * half)
        profile = (profile & ~mask) | (new.profile() & mask)
    return profile


# The held event as it was at a cycle, from the swap that brought it in
def held_at(model, cycle):
    swaps = [swap for swap in model.swaps if swap['cycle'] <= cycle]
    if not swaps:
        raise CaseError('no capture event held at %d' % cycle)
    return swaps[-1]


def near_trigger(cycle, offset):
    def index(model):
        held = held_at(model, cycle)
        trigger = last_trigger(model, before=held['freeze'] + 1)
        if trigger not in held['cycles']:
            raise CaseError('no capture word written at %d' % trigger)
        return held['cycles'].index(trigger) + offset
    return index


def held_pointer(cycle, offset=0):
    return lambda model: held_at(model, cycle)['ptr'] + offset


def rewrite_across_zone_change(case):
    four = Zone(0x04, case.rng)
    five = Zone(0x05, case.rng)
    spare = Zone(0x06, case.rng)
    case.begin(four.number)
    case.configure([four, five])
    case.settle()

    # The first three words of zone 5's rewrite arrive while zone 4 is read
    old_five = Zone(five.number, case.rng, five.sigma, five.p1, five.p2, five.iv, five.lv)
    five.p1 = list(case.rng.integers(-8, 9, 8))
    five.p2 = list(case.rng.integers(-4, 5, 8))
    five.iv = [min(63, v + int(case.rng.integers(4, 9))) for v in five.iv]
    five.lv = [min(63, v + int(case.rng.integers(1, 3))) for v in five.lv]
    rise1, fall1 = case.sector(sector_data(case, four, 1200, [(600, 8)]), four.number)
    rewrite_words(case, five, REWRITE_ORDER[:3], at=rise1 + 200)

    # Zone 5 in the gap: its load must read the whole old profile
    case.idle(100)
    case.idle(120, zone=five.number)
    rise2, fall2 = case.sector(sector_data(case, old_five, 1500, [(300, 8), (900, 8)]), five.number)
    case.idle(150)

    # The rest of the rewrite and the commit, then a sector on the whole new profile
    rewrite_words(case, five, REWRITE_ORDER[3:], at=fall2 + mds.DRAIN_CYCLES + MERGE_BUDGET)
    case.write(mds.PROFILE_COMMIT, 1)
    case.settle()
    rise3, fall3 = case.sector(sector_data(case, five, 1500, [(500, 8)]), five.number)
    case.read(mds.STATUS, mask=0xFF07, expect=0x0001 | (five.number << 8),
              at=fall3 + mds.DRAIN_CYCLES + MERGE_BUDGET)
    case.read(mds.SECTORS, expect=3)
    case.read(mds.MAP_STATUS, mask=0xFFF)
    case.read_stats(five.number)
    case.read_profile(five.number)

    # Capture: event A about 1,000 cycles into a sector, event B about 5,000, read after both
    post = 255
    case.write(mds.CAPTURE_CTRL, (1 << 16) | post)
    case.settle()
    rise4, fall4 = case.sector(sector_data(case, five, 5400, [(960, 8), (4960, 8)]), five.number)
    case.idle(200)
    first_read = fall4 + mds.DRAIN_CYCLES + MERGE_BUDGET
    case.read(mds.EVENTS, mask=mds.CAPTURE_DONE, expect=mds.CAPTURE_DONE, at=first_read)
    case.write(mds.EVENTS, mds.CAPTURE_DONE)
    case.write(mds.CAPTURE_CTRL, (1 << 17) | post)
    case.read(mds.CAPTURE_CTRL, expect=(1 << 17) | (1 << 16) | post)
    case.read(mds.CAPTURE_PTR)
    case.read(mds.STATUS, mask=0x30, expect=0x30)
    event_b = []
    for index in [held_pointer(first_read), near_trigger(first_read, -1), near_trigger(first_read, 0),
                  near_trigger(first_read, 1), held_pointer(first_read, -1)]:
        event_b.append(len(case.commands) + 1)
        case.read_capture_word(index)

    # Event C completes under HOLD: the recording ring stops and the held event stays
    case.settle()
    rise5, fall5 = case.sector(sector_data(case, five, 700, [(200, 8)]), five.number)
    case.idle(200)
    second_read = fall5 + mds.DRAIN_CYCLES + MERGE_BUDGET
    case.read(mds.STATUS, mask=0x30, expect=0x20, at=second_read)
    case.read(mds.EVENTS, mask=mds.CAPTURE_DONE, expect=0)
    case.read(mds.CAPTURE_PTR)
    case.read_capture_word(near_trigger(first_read, 0))
    case.write(mds.CAPTURE_CTRL, post)
    case.read(mds.STATUS, mask=0x30, expect=0x30)
    case.read(mds.EVENTS, mask=mds.CAPTURE_DONE, expect=mds.CAPTURE_DONE)
    swap_read = case.cursor
    case.read(mds.CAPTURE_PTR)
    for index in [held_pointer(swap_read), near_trigger(swap_read, 0), held_pointer(swap_read, -1)]:
        case.read_capture_word(index)

    # ARM while an event waits under HOLD drops it, and clearing HOLD then swaps nothing
    case.write(mds.EVENTS, mds.CAPTURE_DONE)
    case.write(mds.CAPTURE_CTRL, (1 << 17) | post)
    case.settle()
    rise6, fall6 = case.sector(sector_data(case, five, 700, [(200, 8)]), five.number)
    case.idle(200)
    case.read(mds.STATUS, mask=0x30, expect=0x20, at=fall6 + mds.DRAIN_CYCLES + MERGE_BUDGET)
    case.write(mds.CAPTURE_CTRL, (1 << 17) | (1 << 16) | post)
    case.read(mds.STATUS, mask=0x30, expect=0x10)
    case.write(mds.CAPTURE_CTRL, post)
    case.read(mds.STATUS, mask=0x30, expect=0x10)
    case.read(mds.EVENTS, mask=mds.CAPTURE_DONE, expect=0)
    case.read(capture_address(0), error=True)

    # Event D completes under HOLD early in a sector, and HOLD is cleared in its middle. D swaps in
    # at once, the other ring records on, and event E late in the same sector swaps in as well.
    case.write(mds.CAPTURE_CTRL, (1 << 17) | post)
    case.settle()
    rise8, fall8 = case.sector(sector_data(case, five, 3000, [(200, 8), (2500, 8)]), five.number)
    case.idle(200)
    case.read(mds.STATUS, mask=0x30, expect=0x00, at=rise8 + 1000)
    case.read(mds.EVENTS, mask=mds.CAPTURE_DONE, expect=0)
    case.write(mds.CAPTURE_CTRL, post)
    case.read(mds.STATUS, mask=0x34, expect=0x34)
    case.read(mds.EVENTS, mask=mds.CAPTURE_DONE, expect=mds.CAPTURE_DONE)
    hold_read = case.cursor
    case.read(mds.CAPTURE_PTR)
    for index in [held_pointer(hold_read), near_trigger(hold_read, 0), held_pointer(hold_read, -1)]:
        case.read_capture_word(index)
    case.write(mds.EVENTS, mds.CAPTURE_DONE)
    case.read(mds.EVENTS, mask=mds.CAPTURE_DONE, expect=0)
    if case.cursor > rise8 + 2400:
        raise CaseError('%s: the HOLD reads run into event E' % case.name)
    case.read(mds.EVENTS, mask=mds.CAPTURE_DONE, expect=mds.CAPTURE_DONE,
              at=fall8 + mds.DRAIN_CYCLES + MERGE_BUDGET)
    case.read(mds.STATUS, mask=0x30, expect=0x30)
    case.write(mds.EVENTS, mds.CAPTURE_DONE)

    # Core reset halfway through a rewrite of zone 4: the staged words are lost and a later write
    # to another zone must not carry them into the memories
    new_four = Zone(four.number, case.rng)
    rewrite_words(case, new_four, REWRITE_ORDER[:3])
    case.settle()
    case.core_reset(8)
    case.idle(150)
    case.cursor = case.now
    case.write(profile_address(spare.number, 0, 0), 0x00123456, at=case.cursor)
    case.write(mds.PROFILE_COMMIT, 1)
    case.read_profile(four.number)
    case.read(profile_address(spare.number, 0, 0), expect=0x00123456)
    case.settle(zone=four.number)
    case.idle(mds.ZONE_AGE + mds.LOAD_CYCLES + 40)
    rise7, fall7 = case.sector(sector_data(case, four, 1000, [(400, 8)]), four.number)
    case.idle(200)
    case.read(mds.SECTORS, expect=1, at=fall7 + mds.DRAIN_CYCLES + MERGE_BUDGET)
    case.read(mds.MAP_STATUS, mask=0xFFF)
    case.read_stats(four.number)
    case.notes.append(('rewrite', (old_five, five, rise2, rise3, four, rise7)))
    case.notes.append(('capture', (rise4, event_b)))


# RUN 12: STATISTICS FOLLOWED ACROSS MERGES
SPARE_ZONE = 0x5E
WRITE_LEAD = 10
ENABLE_LEAD = 50        # core cycles from the WAIT to the fall
ENABLE_HOLD = 8         # apb_pclk cycles of APB reset
CUT_LEAD = 11           # core cycles from the WAIT to the drain end
CUT_DATA = 0x00A55A00
STATS_BUSY = 1 << 3
ENABLE_DRAIN_LEAD = 5   # core cycles from the WAIT to the fall
FALL_READ_LEAD = 8      # core cycles from the WAIT to the fall
FALL_PHASE = 3          # idle cycles that put the APB clock's phase on the fall
DRAIN_DATA = 0x04000400


def run_stats_follow(case):
    zone = Zone(0x5C, case.rng, sigma=[3.0] * 8)
    zone.stats_rows[0] = [9] * 4 + [900] * 4
    periodic = Zone(0x5D, case.rng, sigma=[2.5] * 8)
    periodic.stats_rows = [[40, 1, 2, 43, 44, 45, 46, 47], [12 + p for p in range(8)],
                           [(-7 - p) & 0xFFFF for p in range(8)]]
    case.begin(zone.number)
    case.configure([zone, periodic])
    case.write(mds.MERGE_CFG, 0x1)
    case.settle()

    # A window of raised noise, judged against the written variance
    repeated = sector_data(case, zone, 400)
    start = 160
    extra = case.rng.normal(0.0, 6.0, 2 * 16)
    window = repeated[2 * start:2 * (start + 16)] + extra
    repeated[2 * start:2 * (start + 16)] = np.clip(np.round(window), -32, 31).astype(np.int64)
    rise1, fall1 = case.sector(repeated, zone.number)

    # Noisier sectors whose merges raise the variance
    rises = [rise1]
    for _ in range(3):
        case.idle(200)
        rise, fall = case.sector(sector_data(case, zone, 400, scale=1.5), zone.number)
        rises.append(rise)
    case.read_stats(zone.number, rows=(0,), at=fall + mds.DRAIN_CYCLES + MERGE_BUDGET)
    case.settle()

    # The same samples again, judged against the merged variance
    rise, fall = case.sector(repeated.copy(), zone.number)
    rises.append(rise)
    case.idle(200)
    case.read(mds.SECTORS, expect=5, at=fall + mds.DRAIN_CYCLES + MERGE_BUDGET)
    case.read(mds.EVENTS, expect=mds.RECORD)
    case.read_stats(zone.number)
    case.notes.append(('repeated', (rises[0], rises[-1], start)))

    # Alternating data, in which only patterns 1 and 2 occur, merged sector after sector. A target
    # of 1 + D has no signal at this frequency, so the taps are made unequal. Each sector has a
    # write to another zone's lag-1 row just ahead of its rise. In the RTL their data cycles fall
    # 0, 1, 2 and 3 cycles before the rises, so the first sector's variance read waits one cycle,
    # and that sector's records rest on the read.
    case.write(mds.TARGET, 14 | (9 << 8))
    case.settle(zone=periodic.number)
    case.idle(mds.ZONE_AGE + mds.LOAD_CYCLES)
    alternating = np.array([1, 0] * 300, dtype=np.int64)
    periodic_rises = []
    for index in range(4):
        samples = channel(case.rng, periodic, alternating, g0=14, g1=9)
        # One more idle cycle moves the APB clock's phase at the rises onto the hit.
        case.idle(1)
        rise, fall = case.sector(samples, periodic.number)
        periodic_rises.append(rise)
        case.write(stats_address(SPARE_ZONE, 1, index), rise, at=rise - WRITE_LEAD)
        case.idle(200)
        case.read_stats(periodic.number, at=fall + mds.DRAIN_CYCLES + MERGE_BUDGET)
        case.settle()
    case.read(mds.SECTORS, expect=9)
    for index, rise in enumerate(periodic_rises):
        case.read(stats_address(SPARE_ZONE, 1, index), expect=rise)
    case.notes.append(('periodic', (periodic, periodic_rises)))

    # A statistics write late in a drain in which STATS_EN is set
    case.write(mds.CTRL, 0x1, at=max(case.cursor, case.now))
    case.settle(zone=zone.number)
    case.idle(mds.ZONE_AGE + mds.LOAD_CYCLES)
    rise, fall = case.sector(sector_data(case, zone, 400, scale=1.5), zone.number)
    case.idle(mds.DRAIN_CYCLES + MERGE_BUDGET)

    # STATS_EN is set in the drain. Where STATS_BUSY stays low until the merge starts, the write
    # goes through and the merge start cuts it. The APB reset delays the enabling write in the
    # bench only. Every model placement of it is then ahead of the drain end, and the RTL takes it
    # after the fall.
    case.apb_reset(ENABLE_HOLD, at=fall - ENABLE_LEAD)
    case.write(mds.CTRL, 0x3, budget=20)

    # The written bytes lie in fields 6 and 7, which the merge keeps, so the row is the same
    # whichever side of the merge the write lands on.
    case.write(stats_address(zone.number, 0, 3), CUT_DATA, strobe=0x6,
               at=fall + mds.DRAIN_CYCLES - CUT_LEAD)
    case.read_stats(zone.number, at=fall + mds.DRAIN_CYCLES + MERGE_BUDGET)
    case.notes.append(('cut', (zone, fall)))
    accesses_in_drain(case, zone)
    case.finish()


def drained_sector(case, zone, enable, control=0x1, phase=0):
    case.write(mds.CTRL, control, at=max(case.cursor, case.now))
    case.settle()
    case.idle(phase)
    rise, fall = case.sector(sector_data(case, zone, 400, scale=1.5), zone.number)
    case.idle(mds.DRAIN_CYCLES + MERGE_BUDGET)
    if enable:
        case.write(mds.CTRL, 0x3, at=fall - ENABLE_DRAIN_LEAD, budget=20, exact=True)
    return fall


# STATS_EN is clear at each fall, and the first three sectors set it in the drain, so each merges.
# The access that follows the enabling write reaches the core in the drain: a STATUS read, a
# statistics read, which returns the merged row, and a statistics write, which lands after the
# merge. The fourth sector has no merge, and STATUS is read in its drain.
def accesses_in_drain(case, zone):
    falls = []
    fall = drained_sector(case, zone, True)
    case.read(mds.STATUS, mask=STATS_BUSY, expect=STATS_BUSY)
    case.read(mds.STATUS, mask=STATS_BUSY, expect=0, at=fall + mds.DRAIN_CYCLES + MERGE_BUDGET + MARGIN)
    falls.append(fall)

    fall = drained_sector(case, zone, True)
    read = case.read(stats_address(zone.number, 0, 0))
    case.read(stats_address(zone.number, 0, 1))
    falls.append(fall)

    fall = drained_sector(case, zone, True)
    case.write(stats_address(zone.number, 0, 0), DRAIN_DATA)
    case.read(stats_address(zone.number, 0, 0), expect=DRAIN_DATA, at=fall + mds.DRAIN_CYCLES + MERGE_BUDGET)
    case.read(stats_address(zone.number, 0, 1))
    falls.append(fall)

    fall = drained_sector(case, zone, False)
    case.read(mds.STATUS, mask=STATS_BUSY, expect=STATS_BUSY, at=fall + 2, exact=True)
    case.read(mds.STATUS, mask=STATS_BUSY, expect=0, at=fall + mds.DRAIN_CYCLES + MERGE_BUDGET + MARGIN)
    case.read_stats(zone.number, rows=(0,))
    falls.append(fall)

    # STATS_EN set throughout, and a statistics read that reaches the core in the RTL's fall cycle.
    # Only the fall term of STATS_BUSY holds it there, a cycle before the hold register is set.
    fall = drained_sector(case, zone, False, control=0x3, phase=FALL_PHASE)
    at_fall = case.read(stats_address(zone.number, 0, 0), at=fall - FALL_READ_LEAD, exact=True)
    falls.append(fall)
    case.notes.append(('drain', (zone, falls, [read, at_fall])))


# The second part begins with a core reset, so the first part's accesses end before it
def run_profile_commit(case):
    rewrite_with_commit(case)
    case.idle_until(max(case.now, case.cursor) + 400)
    rewrite_across_zone_change(case)
    case.finish()


# Core resets of the shortest length, 4 cycles, each falling while a register read is in flight.
# Nine core cycles last almost exactly two apb_pclk periods, so the nine resets fall in nine
# consecutive core cycles modulo 9 and meet apb_pclk at nine phases 0.56 ns apart.
SHORT_RESETS = 9


def short_resets(case):
    for attempt in range(SHORT_RESETS):
        start = case.now
        case.read(mds.ID, at=start, or_error=True, expect=mds.ID_VALUE, wait_bound=RESET_READ_WAIT)
        case.idle(3 + (attempt - start - 3) % SHORT_RESETS)
        case.core_reset(4)
        case.idle(300)
    case.core_reset(8)
    case.idle(300)
    case.read(mds.ID, expect=mds.ID_VALUE, at=case.now)


def run_core_reset(case):
    reset_in_sector(case)
    case.idle_until(max(case.now, case.cursor) + 400)
    resets_that_cut(case)
    case.idle_until(max(case.now, case.cursor) + 400)
    short_resets(case)
    case.finish()


# RUN 13: PROFILE ACCESS BETWEEN LOADS
CYCLING_ZONES = (0x50, 0x51, 0x52, 0x53, 0x54)
CYCLING_LEAD = 200
CYCLING_TAIL = 600
PROFILE_READ_WAIT = 11          # apb_pclk edges, 5 on idle memories and 6 for a load at 1.111 ns
CHANGE_LEADS = range(1, 13)
CHANGE_AFTER = 12


def next_zone(case):
    return CYCLING_ZONES[(CYCLING_ZONES.index(case.zone) + 1) % len(CYCLING_ZONES)]


def run_profile_loads(case):
    zones = [Zone(number, case.rng) for number in CYCLING_ZONES]
    case.begin(zones[0].number)
    case.configure(zones)
    case.settle()

    # A new zone in every cycle, so each load ends on a zone other than its tag and the next starts
    # at once. Each stretch has one read, which arrives at another point of a load.
    words = [(zones[1], 0, 0), (zones[3], 1, 1), (zones[0], 2, 0), (zones[4], 0, 1)]
    stretches = []
    for index, (zone, row, half) in enumerate(words):
        begin = case.now
        stretches.append((begin, begin + CYCLING_LEAD + CYCLING_TAIL))
        case.read(profile_address(zone.number, row, half), wait_bound=PROFILE_READ_WAIT,
                  at=begin + CYCLING_LEAD + 7 * index)
        for _ in range(CYCLING_LEAD + CYCLING_TAIL):
            case.idle(1, zone=next_zone(case))
        if case.cursor > case.now:
            raise CaseError('%s: a read outlasts the changing zone' % case.name)
        case.idle(MARGIN)
    case.read_profile(zones[1].number, at=max(case.cursor, case.now))
    case.notes.append(('stretches', stretches))

    # A single zone change in a load. The load of the first zone ends on the second, whose load
    # would then follow at once.
    for attempt, lead in enumerate(CHANGE_LEADS):
        first, second = zones[1 + attempt % 2], zones[3 + attempt % 2]
        case.settle(zone=zones[0].number)
        case.idle(mds.LOAD_CYCLES + 40)
        change = case.now
        row, half = divmod(attempt % 6, 2)
        case.read(profile_address(first.number, row, half), wait_bound=PROFILE_READ_WAIT,
                  at=change + lead - WAIT_LANDING)
        case.idle(CHANGE_AFTER, zone=first.number)
        case.idle(2 * mds.LOAD_CYCLES + 40, zone=second.number)

    # A sector on the last profile loaded, then every profile read back
    case.settle()
    rise, fall = case.sector(sector_data(case, second, 600, [(300, 12)]), second.number)
    case.idle(200)
    case.read(mds.SECTORS, expect=1, at=fall + mds.DRAIN_CYCLES + MERGE_BUDGET)
    case.read(mds.EVENTS, expect=mds.RECORD)
    for zone in zones:
        case.read_profile(zone.number)
    case.finish()


# RUN 14: SECTORS BESIDE A RISE
LATE_LEAD = 13
LATE_HOLD = 150
COUNT_SECTORS = 40
COUNT_PAIRS = 60
COUNT_OFFSETS = range(-4, 9)
SHORT_EVERY = 8
SHORT_GAP = 30


def run_sector_counts(case):
    first = Zone(0x6C, case.rng)
    second = Zone(0x6D, case.rng)
    case.begin(first.number)
    case.configure([first, second])
    case.settle()
    rise, fall = case.sector(sector_data(case, first, 600, [(300, 12)]), first.number)
    case.idle(200)
    case.read(mds.SECTORS, expect=1, at=fall + mds.DRAIN_CYCLES + MERGE_BUDGET)
    case.write(mds.EVENTS, 0x3F)
    case.settle()

    # Each sector is late and meets the load of its zone. One read of SECTORS per rise, from 4
    # cycles before it to 8 after, returns the counts from before the sector or from after it.
    rises = []
    for index in range(COUNT_SECTORS):
        offset = COUNT_OFFSETS[index % len(COUNT_OFFSETS)]
        rise = case.now + LATE_HOLD + LATE_LEAD
        case.read(mds.SECTORS, either=True, at=rise + offset - WAIT_LANDING, lands=rise + 2)
        case.idle(LATE_HOLD, zone=first.number)
        case.idle(LATE_LEAD, zone=second.number)
        case.sector(sector_data(case, second, COUNT_PAIRS), second.number)
        rises.append(rise)

        # A short gap now and then, with its read placed the same way
        if index % SHORT_EVERY == SHORT_EVERY - 1:
            rise = case.now + SHORT_GAP
            offset = COUNT_OFFSETS[(index // SHORT_EVERY) % len(COUNT_OFFSETS)]
            case.read(mds.SECTORS, either=True, at=rise + offset - WAIT_LANDING, lands=rise + 2)
            case.idle(SHORT_GAP)
            case.sector(sector_data(case, second, COUNT_PAIRS), second.number)
            rises.append(rise)
    case.idle(200)
    case.read(mds.SECTORS, at=case.now - 100)
    case.read(mds.EVENTS, expect=mds.SHORT_GAP | mds.LATE_ZONE | mds.NO_PROFILE)
    case.read(mds.MAP_STATUS, mask=0xFFF)
    case.notes.append(('rises', (rises, fall)))
    case.finish()


# RUN 15: REFUSED ACCESSES ACROSS A CORE RESET
REFUSED_RESET = 6               # core cycles
REFUSED_LEADS = range(2, 23)


def run_refused_reset(case):
    zone = Zone(0x3A, case.rng)
    case.begin(zone.number)
    case.configure([zone])
    case.settle()
    rise, fall = case.sector(sector_data(case, zone, 400, [(200, 10)]), zone.number)
    case.idle(200)
    case.read(mds.SECTORS, expect=1, at=fall + mds.DRAIN_CYCLES + MERGE_BUDGET)
    case.settle()

    # Each refused access meets a core reset that falls a few cycles after its WAIT
    accesses = [
        lambda at: case.write(mds.STATUS, 0x12345678, at=at, error=True),
        lambda at: case.read(0x0100, at=at, error=True, wait_bound=RESET_READ_WAIT),
        lambda at: case.read(capture_address(8), at=at, error=True, wait_bound=RESET_READ_WAIT),
        lambda at: case.write(map_address(0, 0), 0x12345678, at=at, error=True),
    ]
    for lead in REFUSED_LEADS:
        for access in accesses:
            access(case.now)
            case.idle(lead)
            case.core_reset(REFUSED_RESET)
            case.idle(300)
    case.read(mds.ID, expect=mds.ID_VALUE, at=case.now)
    case.read(mds.STATUS, mask=0x30, expect=0)
    case.notes.append(('resets', fall))
    case.finish()


# RUN 16: MINIMUM CORE RESETS AGAINST A DEFECT WINDOW
# Each trial cuts a sector with a core reset of the 4-cycle minimum, falling LEAD cycles before
# the trigger of a flagged window. The sector goes on through the reset and stops 20 pairs after
# it, and the next trial's sector follows once the profile has loaded again. Window 2 of each
# sector flags and is recorded well before the reset, so each sector after a reset shows its own
# record and the record order shows anything that the reset let through.
WINDOW_RESET_LEADS = range(3, 18)   # cycles from the fall of core_rst_n to the cut window's trigger
WINDOW_RESET_PAIRS = 400
WINDOW_RESET_BURSTS = [(32, 16), (192, 64)]   # full scale on window 2 and on windows 12 to 15 of 16 pairs
WINDOW_RESET_CLOSE = 207            # last pair of window 12, the first that the second burst covers


def run_window_reset(case):
    zone = Zone(0x3D, case.rng)
    case.begin(zone.number)
    case.configure([zone])
    case.settle()
    trials = []
    for lead in WINDOW_RESET_LEADS:
        samples = sector_data(case, zone, WINDOW_RESET_PAIRS, WINDOW_RESET_BURSTS)
        y0, y1 = pairs_of(samples)
        rise = case.now
        fall = rise + WINDOW_RESET_CLOSE + mds.TRIGGER_CYCLE - lead
        for index in range(fall - rise + 4 + 20):
            case.push(int(y0[index]), int(y1[index]), gate=1, reset_n=int(not 0 <= case.now - fall < 4))
        case.sectors.append((rise, fall))
        trials.append((rise, fall, lead))
        case.idle(300)
    # A last sector after the last cut one, then the sectors and the events since the last reset
    rise, fall = case.sector(sector_data(case, zone, WINDOW_RESET_PAIRS, WINDOW_RESET_BURSTS), zone.number)
    case.idle(200)
    case.read(mds.SECTORS, expect=1, at=fall + mds.DRAIN_CYCLES + MERGE_BUDGET)
    case.read(mds.EVENTS, expect=mds.RECORD)
    case.read(mds.MAP_STATUS, mask=0xFFF)
    case.notes.append(('trials', trials))
    case.finish()


# RUN 17: A MAP ROW READ WHILE ITS RECORD WAITS AFTER AN OVERFLOW
OVERFLOW_PAIRS = 4400               # 2,200 two-pair windows that all flag, 152 more than the ring holds


def run_overflow_row(case):
    flood = Zone(0x58, case.rng, iv=[63] * 8)
    case.begin(flood.number)
    case.configure([flood])
    case.write(mds.DEFECT_CFG, 0x000)
    case.settle()
    # rec_ready low from before the rise until the reads below, so the first record waits on the
    # east port and the ring is full from its 2,048th record on, with the write address at row 0
    case.idle(200, ready=0)
    rise, fall = case.sector(sector_data(case, flood, OVERFLOW_PAIRS, scale=1.5), flood.number)
    case.idle(400)
    case.read(mds.MAP_STATUS, at=fall + mds.DRAIN_CYCLES + MERGE_BUDGET, expect=mds.MAP_DEPTH)
    case.read(mds.MAP_DROPS, expect=OVERFLOW_PAIRS // 2 - mds.MAP_DEPTH)
    case.read(mds.EVENTS, expect=mds.RECORD | mds.MAP_OVERFLOW)
    for row in (0, 1, mds.MAP_DEPTH - 1):
        case.read(map_address(row, 0))
        case.read(map_address(row, 1))
    case.settle()
    ready_cycle = case.now
    case.idle(3 * mds.MAP_DEPTH + 500, ready=1)
    case.read(mds.MAP_STATUS, at=ready_cycle + 3 * mds.MAP_DEPTH + MARGIN, expect=0)
    case.read(map_address(0, 0))
    case.read(map_address(0, 1))
    case.notes.append(('flood', rise))
    case.finish()


RUNS = [
    ('workload', run_workload, 101,
     'three zones, an idle stretch, back-to-back sectors, throughput and latency figures'),
    ('defect_burst', run_defect_burst, 202,
     'full-scale bursts, capture of the latest of several events, a noisy sector with every window '
     'recorded'),
    ('zone_gap', run_zone_gap, 303,
     'zone change in the first gap cycle and 32 cycles before a rise after a gap of 72'),
    ('late_zone', run_late_zone, 404,
     'late zone, short gap of 71 and a sector without a profile'),
    ('profile_commit', run_profile_commit, 505,
     'profile rewrite with PROFILE_COMMIT, TARGET written in mid-sector, zone change after three of '
     'six profile words, core reset in a rewrite, capture of the later of two events, HOLD and ARM, '
     'HOLD cleared in mid-sector with an event waiting'),
    ('backpressure', run_backpressure, 606,
     'rec_ready low across a sector end, then map overflow and drain'),
    ('long_sector', run_long_sector, 707,
     'a pattern that never occurs, 12,000 pairs at full-scale residual with unequal pattern counts, '
     'then 33,200 pairs of correlated noise'),
    ('core_reset', run_core_reset, 808,
     'core reset in mid-sector and after a long idle, APB during and in the first cycle after it, '
     'a gate that rises during a reset, core resets that cut profile writes and PROFILE_COMMIT, '
     'map reads with a wait bound while the east drain and the detector want the map, an APB '
     'reset that cuts one, and 4-cycle core resets against a register read at nine phases of '
     'apb_pclk'),
    ('apb_reset', run_apb_reset, 909,
     'aborted APB write and read while a sector runs, an access in the first cycle after an APB '
     'reset, apb_irq after an APB reset'),
    ('sram_meet', run_sram_meet, 1010,
     'APB and the function meeting on every SRAM, narrow writes, a statistics write during loads'),
    ('regs', run_regs, 1111,
     'reset values, read-write, read-only, unmapped, W1C, the interrupt, data patterns and the '
     'dropped count past 2,048'),
    ('stats_follow', run_stats_follow, 1212,
     'one window judged before and after merges raise its variance, alternating data that leaves '
     'two patterns without hits over four merges, a statistics write in a rise cycle, one late '
     'in a drain with STATS_EN set after the fall, and STATUS, a statistics read and a '
     'statistics write early in such drains, STATUS in one with STATS_EN clear, and a statistics '
     'read in a fall cycle'),
    ('profile_loads', run_profile_loads, 1313,
     'profile reads while the zone changes in every cycle and loads follow each other, and with a '
     'single zone change in a load, each with a wait bound'),
    ('sector_counts', run_sector_counts, 1414,
     'late sectors that meet their zone\'s load and short gaps, with SECTORS read from 4 cycles before '
     'each rise to 8 after'),
    ('refused_reset', run_refused_reset, 1515,
     'a read-only write, an unmapped read, a capture read while not frozen and a map write, each '
     'met by a core reset falling 2 to 22 cycles after its WAIT'),
    ('window_reset', run_window_reset, 1616,
     'core resets of the 4-cycle minimum in mid-sector, falling 3 to 17 cycles before the trigger '
     'of a flagged window, each followed by a recorded sector'),
    ('overflow_row', run_overflow_row, 1717,
     'rec_ready low through a sector of 2,200 flagged two-pair windows, then reads of the map row of '
     'the oldest waiting record, which waits on the east port, of the next row and of the last row '
     'kept, and of row 0 again after the drain'),
]


# SCENARIO CHECKS
# Each run must actually contain the situation it is named after.
def check_workload(case, model):
    latency = [c for c, k in zip(case.commands, case.checks) if k and k['kind'] == 'latency']
    if latency[0].data != mds.DECISION_CYCLE:
        raise CaseError('workload: latency word gives %d' % latency[0].data)


def check_defect_burst(case, model):
    sector = model.sectors[0]
    if len(flagged(sector)) < 3:
        raise CaseError('defect_burst: fewer than three flagged windows')
    rise, bits = dict(case.notes)['noisy']
    noisy = sector_of(model, rise)
    if not noisy.recorded or len(flagged(noisy)) != len(noisy.result.windows):
        raise CaseError('defect_burst: the noisy sector records %d of %d windows' %
                        (len(flagged(noisy)), len(noisy.result.windows)))
    errors = int(np.sum(np.array(noisy.result.decisions).reshape(-1) != bits))
    if errors < 100:
        raise CaseError('defect_burst: the noisy sector has only %d decision errors' % errors)


def check_late_zone(case, model):
    rises = dict(case.notes)['sectors']
    outcome = {s.rise: s for s in model.sectors}
    if rises[3] in outcome:
        raise CaseError('late_zone: the short-gap sector was processed')
    if not outcome[rises[1]].late or outcome[rises[1]].recorded:
        raise CaseError('late_zone: second sector is not late')
    if outcome[rises[5]].has_profile:
        raise CaseError('late_zone: sixth sector has a profile')
    if flagged(outcome[rises[2]]):
        raise CaseError('late_zone: third sector flags a window, so the capture boundary moves')
    if not flagged(outcome[rises[1]]) or not flagged(outcome[rises[3 + 1]]):
        raise CaseError('late_zone: bursts do not flag')


def check_profile_commit(case, model):
    old, new, rise2, rise3, rise4 = dict(case.notes)['profile']
    for rise in (rise2, rise4):
        sector = sector_of(model, rise)
        other = old if rise == rise2 else None
        coef = sector.coef
        if other is not None:
            alternative = mds.Coefficients(coef.g0, coef.g1, other.p1, other.p2, other.iv, other.lv)
        else:
            alternative = mds.Coefficients(12, 12, coef.p1, coef.p2, coef.iv, coef.lv)
        if alternative.key == coef.key:
            raise CaseError('profile_commit: sector at %d did not change coefficients' % rise)
        result = mds.analyse_sector(alternative, sector.y0, sector.y1, sector.k, sector.win, sector.variance)
        if result.sums == sector.result.sums and result.windows == sector.result.windows:
            raise CaseError('profile_commit: sector at %d does not show its new coefficients' % rise)
    if sector_of(model, rise3).coef.g0 != 12:
        raise CaseError('profile_commit: the sector in which TARGET changed did not keep its taps')


def check_backpressure(case, model):
    flood = sector_of(model, dict(case.notes)['flood'])
    offered = len(flagged(flood))
    if offered <= mds.MAP_DEPTH + 20:
        raise CaseError('backpressure: only %d records offered' % offered)
    if model.map_drops == 0:
        raise CaseError('backpressure: no drops')


def check_long_sector(case, model):
    rise1, rise2, rise3 = dict(case.notes)['long']
    hits = sector_of(model, rise1).result.sums[3]
    if hits[-1] or not all(hits[:-1]):
        raise CaseError('long_sector: the short sector does not miss exactly the last pattern: %s' % hits)
    long_sums = sector_of(model, rise2).result.sums
    if max(long_sums[3]) < 8 * min(c for c in long_sums[3] if c):
        raise CaseError('long_sector: pattern counts are not unequal enough: %s' % long_sums[3])
    saturated = sum(1 for row in (1, 2) for value in long_sums[row] if value in (mds.S_MAX, mds.S_MIN))
    if not saturated and max(long_sums[0]) < (1 << 16):
        raise CaseError('long_sector: sums stay small')
    sector = sector_of(model, rise3)
    if not sector.recorded or not any(window[1] >= 1 << 15 for window in flagged(sector)):
        raise CaseError('long_sector: no recorded window starts past position 32,767')
    if any(window[3] for window in sector.result.windows if window[1] < 32000):
        raise CaseError('long_sector: noise alone flags a window')
    coef = sector.coef
    for name, p1, p2 in (('P1', [0] * mds.FIELDS, coef.p2), ('P2', coef.p1, [0] * mds.FIELDS)):
        without = mds.Coefficients(coef.g0, coef.g1, p1, p2, coef.iv, coef.lv, coef.pattern_bits)
        decisions = mds.detect(without, sector.y0, sector.y1)
        if decisions == sector.result.decisions:
            raise CaseError('long_sector: the decisions do not rest on %s' % name)


def check_core_reset(case, model):
    gate_end, rise = dict(case.notes)['spanning']
    if rise - gate_end >= mds.GAP_CYCLES or not sector_of(model, rise).recorded:
        raise CaseError('core_reset: the sector after the spanning gate is not a recorded short gap')


def check_reset_cut(case, model):
    rise, ready_cycle = dict(case.notes)['flood']
    written = [w for w in flagged(sector_of(model, rise)) if w[1] < ready_cycle - rise - 20]
    if len(written) < 200:
        raise CaseError('core_reset: only %d records wait for rec_ready' % len(written))
    cuts = dict(case.notes)['cuts']
    resets = [cycle for cycle, text in model.log if text == 'core reset' and cycle >= cuts]
    if len(resets) != 18 + SHORT_RESETS:
        raise CaseError('core_reset: %d core resets in the cut part, not %d' % (len(resets), 18 + SHORT_RESETS))


def check_sram_meet(case, model):
    old_profile, rise1 = dict(case.notes)['load']
    expected = mds.Coefficients.from_profile(old_profile, 0x0C0C)
    if sector_of(model, rise1).coef.key != expected.key:
        raise CaseError('sram_meet: the sector after the load does not use the old profile')
    begin, end, write = dict(case.notes)['loading']
    starts = [cycle for cycle, text in model.log if begin <= cycle < end and text.startswith('load start')]
    if starts != list(range(begin, end, mds.LOAD_CYCLES)):
        raise CaseError('sram_meet: loads do not follow each other: %s' % starts)
    for variant in case.models:
        cycle = variant.responses[write].cycle
        if not begin + 40 <= cycle < end - 40:
            raise CaseError('sram_meet: the statistics write at %d lies outside the loads' % cycle)


def check_rewrite_capture(case, model):
    old, new, rise2, rise3, four, rise7 = dict(case.notes)['rewrite']
    sector = sector_of(model, rise2)
    whole = mds.Coefficients.from_profile(old.profile(), 0x0C0C)
    if not sector.recorded or sector.coef.key != whole.key:
        raise CaseError('profile_commit: the sector after the zone change is not on the old profile')
    torn = mds.Coefficients.from_profile(torn_profile(old, new, REWRITE_ORDER[:3]), 0x0C0C)
    result = mds.analyse_sector(torn, sector.y0, sector.y1, sector.k, sector.win)
    if result.sums == sector.result.sums or result.windows == sector.result.windows:
        raise CaseError('profile_commit: a torn profile would give the same sums or records')
    if sector_of(model, rise3).coef.key != mds.Coefficients.from_profile(new.profile(), 0x0C0C).key:
        raise CaseError('profile_commit: the sector after the commit is not on the new profile')
    if sector_of(model, rise7).coef.key != mds.Coefficients.from_profile(four.profile(), 0x0C0C).key:
        raise CaseError('profile_commit: the sector after the core reset is not on the old profile')
    rise4, event_b = dict(case.notes)['capture']
    windows = [window[1] for window in flagged(sector_of(model, rise4))]
    if not windows or min(windows) > 1000 or max(windows) < 4900:
        raise CaseError('profile_commit: events are not near 1,000 and 5,000: %s' % windows)
    position = case.commands[event_b[2]].data >> 16
    if not 4900 <= position <= 5100:
        raise CaseError('profile_commit: the word at event B holds position %d' % position)
def check_stats_follow(case, model):
    first, again, start = dict(case.notes)['repeated']
    before = [w for w in sector_of(model, first).result.windows if w[1] == start][0]
    after = [w for w in sector_of(model, again).result.windows if w[1] == start][0]
    if not before[3] or after[3] or flagged(sector_of(model, again)):
        raise CaseError('stats_follow: the repeated window is flagged %s before and %s after the merges' %
                        (before[3], after[3]))
    periodic, rises = dict(case.notes)['periodic']
    if not flagged(sector_of(model, rises[0])):
        raise CaseError('stats_follow: the first alternating sector flags nothing, so its variance read is not seen')
    present = [1, 2]
    for rise in rises:
        hits = sector_of(model, rise).result.sums[3]
        if [p for p in range(len(hits)) if hits[p]] != present:
            raise CaseError('stats_follow: alternating sector at %d hits patterns %s' % (rise, hits))
    for row in range(3):
        stored = model.stats[row].value[periodic.number]
        fields = [(stored >> (16 * p)) & 0xFFFF for p in range(mds.FIELDS)]
        for p in range(mds.FIELDS):
            kept = fields[p] == periodic.stats_rows[row][p]
            if kept != (p not in present):
                raise CaseError('stats_follow: row %d pattern %d is %#x, written %#x' %
                                (row, p, fields[p], periodic.stats_rows[row][p]))

    zone, fall = dict(case.notes)['cut']
    merge_cycle = fall + mds.DRAIN_CYCLES
    for variant in case.models:
        if not any(cycle == merge_cycle and number == zone.number for cycle, number, _, _ in variant.merges):
            raise CaseError('stats_follow: the sector ending at %d is not merged in every model run' % fall)
    rows_before = [before for cycle, _, before, _ in model.merges if cycle == merge_cycle][0]
    before = rows_before[0][0]
    final = model.stats[0].value[zone.number]
    moved = [p for p in range(1 << mds.PATTERN_BITS) if ((final ^ before) >> (16 * p)) & 0xFFFF]
    if not moved:
        raise CaseError('stats_follow: the merge that cuts the write leaves the variance row as it was')
    if (final >> 96) & 0x00FFFF00 != CUT_DATA:
        raise CaseError('stats_follow: the cut write is missing from the variance row %#x' % final)

    zone, falls, reads = dict(case.notes)['drain']
    expected = [fall + mds.DRAIN_CYCLES for fall in falls[:3] + falls[4:]]
    for variant in case.models:
        merged = [cycle for cycle, number, _, _ in variant.merges if number == zone.number and cycle > falls[0]]
        if merged != expected:
            raise CaseError('stats_follow: the drained sectors merge at %s, not %s' % (merged, expected))
    for read, merge_cycle in zip(reads, (expected[1], expected[3])):
        before = [rows[0][0] for cycle, _, rows, _ in model.merges if cycle == merge_cycle][0]
        if case.commands[read].data == before & 0xFFFFFFFF:
            raise CaseError('stats_follow: the merge at %d leaves the word read before it as it was' % merge_cycle)
    # Had the write in the drain landed ahead of the merge, the merge would have moved its fields.
    sector = [sector for cycle, _, _, sector in model.merges if cycle == expected[2]][0]
    shift = model.registers[mds.MERGE_CFG] & 0xF
    moved = []
    for pattern in range(2):
        hits = sector.result.sums[3][pattern]
        stored = (DRAIN_DATA >> (16 * pattern)) & 0xFFFF
        if hits and mds.merge_value(stored, mds.moment(sector.result.sums[0][pattern], hits), shift) != stored:
            moved.append(pattern)
    if not moved:
        raise CaseError('stats_follow: a merge after the drained write would keep its fields')


def check_profile_loads(case, model):
    for begin, end in dict(case.notes)['stretches']:
        starts = [cycle for cycle, text in model.log if begin <= cycle < end and text.startswith('load start')]
        gaps = [later - earlier for earlier, later in zip(starts, starts[1:])]
        if len(starts) < (end - begin) // mds.LOAD_CYCLES or max(gaps) > mds.LOAD_CYCLES + 2:
            raise CaseError('profile_loads: loads do not follow each other from %d to %d: %s' % (begin, end, starts))


def check_sector_counts(case, model):
    rises, fall = dict(case.notes)['rises']
    outcome = {sector.rise: sector for sector in model.sectors}
    late = [rise for rise in rises if rise in outcome]
    if len(late) != COUNT_SECTORS or any(not outcome[rise].late or outcome[rise].has_profile for rise in late):
        raise CaseError('sector_counts: not every sector is late and without a profile')
    if len(rises) - len(late) != COUNT_SECTORS // SHORT_EVERY:
        raise CaseError('sector_counts: %d short-gap sectors' % (len(rises) - len(late)))


def check_refused_reset(case, model):
    start = dict(case.notes)['resets']
    resets = [cycle for cycle, text in model.log if text == 'core reset' and cycle > start]
    if len(resets) != 4 * len(REFUSED_LEADS):
        raise CaseError('refused_reset: %d core resets, not %d' % (len(resets), 4 * len(REFUSED_LEADS)))


def check_window_reset(case, model):
    trials = dict(case.notes)['trials']
    resets = [cycle for cycle, text in model.log if text == 'core reset' and cycle > trials[0][0]]
    if len(resets) != len(trials):
        raise CaseError('window_reset: %d core resets, not %d' % (len(resets), len(trials)))
    for rise, fall, lead in trials:
        sector = sector_of(model, rise)
        cut = [w for w in flagged(sector) if w[0] == WINDOW_RESET_CLOSE]
        if not sector.recorded or not cut:
            raise CaseError('window_reset: the window ending at pair %d of the sector at %d is not flagged in a '
                            'recorded sector' % (WINDOW_RESET_CLOSE, rise))
        if rise + WINDOW_RESET_CLOSE + mds.TRIGGER_CYCLE in model.trigger_cycles:
            raise CaseError('window_reset: the reset falling at %d does not cut the window' % fall)
    later = [sector for sector in model.sectors if sector.rise >= trials[0][0]]
    if len(later) != len(trials) + 1 or not all(sector.recorded for sector in later):
        raise CaseError('window_reset: the sectors from the first trial on are not all recorded')


def check_overflow_row(case, model):
    rise = dict(case.notes)['flood']
    sector = sector_of(model, rise)
    windows = flagged(sector)
    if not sector.recorded or len(windows) != OVERFLOW_PAIRS // 2:
        raise CaseError('overflow_row: %d of %d windows flagged' % (len(windows), OVERFLOW_PAIRS // 2))
    if len(model.records) != mds.MAP_DEPTH:
        raise CaseError('overflow_row: %d records, not the %d that the ring holds' % (len(model.records),
                                                                                  mds.MAP_DEPTH))
    # The row reads must give the records kept there, and the last dropped record must differ from
    # the oldest kept one, so that a dropped record written over it is seen.
    first = [model.records[0], model.records[1], model.records[-1]]
    reads = [c for c, k in zip(case.commands, case.checks)
             if k and k['kind'] == 'read' and mds.MAP_BASE <= c.address < mds.MAP_BASE + 8 * mds.MAP_DEPTH]
    expected = []
    for record in first + first[:1]:
        word = record & ((1 << 39) - 1)
        expected += [word & 0xFFFFFFFF, word >> 32]
    if [c.data for c in reads] != expected or any(c.mask != 0xFFFFFFFF for c in reads):
        raise CaseError('overflow_row: the map row reads do not give the kept records')
    last = (sector.zone << 31) | (windows[-1][1] << 15) | windows[-1][2]
    if last == model.records[0] & ((1 << 39) - 1):
        raise CaseError('overflow_row: the last dropped record equals the oldest kept one')


SCENARIO_CHECKS = {
    'workload': check_workload,
    'defect_burst': check_defect_burst,
    'late_zone': check_late_zone,
    'profile_commit': lambda case, model: (check_profile_commit(case, model),
                                           check_rewrite_capture(case, model)),
    'backpressure': check_backpressure,
    'long_sector': check_long_sector,
    'core_reset': lambda case, model: (check_core_reset(case, model), check_reset_cut(case, model)),
    'sram_meet': check_sram_meet,
    'stats_follow': check_stats_follow,
    'profile_loads': check_profile_loads,
    'sector_counts': check_sector_counts,
    'refused_reset': check_refused_reset,
    'window_reset': check_window_reset,
    'overflow_row': check_overflow_row,
}


README = """Bench cases
===========

The run folders in this directory are generated by ``model/gen_cases.py`` from the reference
model ``model/mds_model.py`` and must not be edited by hand. We regenerate them with
``python3 model/gen_cases.py`` from the project root. The seeds are fixed, so the output is the
same on every run.

Each run has its own folder, read by the testbench with ``+test=NAME``. The testbench reads the
folders under ``tests/cases``, or under the folder that the define ``MDS_CASES`` names.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``meta.hex``
     - stimulus cycles, APB commands, expected records, and a reserved zero
   * - ``stim.hex``
     - one 32-bit word per core cycle: ``smp_data0`` [5:0], ``smp_data1`` [11:6], ``smp_zone``
       [19:12], ``smp_gate`` [20], ``rec_ready`` [21], ``core_rst_n`` [22]
   * - ``apb.hex``
     - one 128-bit APB command per line: opcode [127:120], address [119:104], strobes [103:100],
       flags [99:96], data [95:64], mask [63:32], parameter [31:0]
   * - ``rec.hex``
     - the expected east records in order, 64 bits each

The cases are made for ``PATTERN_BITS`` = 2, the default of the top, so the model conditions
on 4 patterns and leaves profile and statistics fields 4 to 7 as they are. These fields hold
values unlike those of patterns 0 to 3, so the runs fail if the detector or the merge uses them.

The model is exact on the core side. It cannot know when an APB access reaches the core, how
long a merge takes or how fast the east port drains, so the generator runs it several times
with the APB effect placed from 40 cycles before to 80 cycles after its WAIT, chained accesses
12 to 40 cycles apart, merges of 14 to 45 cycles, east pacing of one to three cycles a record
and a core reset that begins two or three cycles after ``core_rst_n`` falls and ends two to four
cycles after it rises. A case is written
only if every checked value and every record is the same in all of these runs. Memory
contents that a run never writes are random in gate-level runs, so the model tracks them as
unknown and no check reads them.

Three checks rest on the bench rather than on the model. A read whose parameter is not zero and
that has no second value fails when its access phase lasts more than that many ``apb_pclk``
edges, counting the edge with ``apb_pready``. On an idle map a map read takes 5 edges. The map
may hold a read off for up to 3 core cycles (3.3 ns), which is less than one 5 ns ``apb_pclk``
period, so the ack can move past at most one more APB edge and map reads are given a bound of 6.
A register read that a core reset meets is given 20 edges, since it must end once the APB side
has seen the reset.
Reads with two values between two ``GROUP`` commands (opcode 0x0A, parameter 1 and then 0) must
all return their first value or all their second, so a profile that a core reset cuts is checked
whole. An APB reset with bit 31 of its parameter set starts the next access in the first
``apb_pclk`` cycle after ``apb_presetn`` rises. Statistics accesses carry no wait bound, and
profile accesses carry one only in ``profile_loads``.

One check counts ``apb_pclk`` edges instead. In ``apb_reset`` the interrupt is pending when the
APB side is reset, and ``apb_irq`` must still be low at the third falling edge after
``apb_presetn`` rises and high at the fourth. Two of these edges belong to the APB reset
synchronizer and two to the interrupt synchronizer.

In ``stats_follow`` one statistics write is issued late in a drain in which ``STATS_EN`` is set
after the fall. An RTL that lets it through there loses its write cycle to the merge start. The
model places the write on both sides of the merge, and its bytes lie in fields that the merge
keeps, so the row read back is the same in all of its runs.

The last five sectors of ``stats_follow`` need accesses that reach the core inside the 40-cycle
drain, which is narrower than the model's spread, and one that reaches it in the fall cycle
itself. Their ``WAIT`` is placed exactly: the bench's access reaches the core 9 cycles after it,
and the model places the access there in all of its runs. The bench's clock phases are fixed, so
this repeats in every run. A change to the stimulus ahead of these sectors can still move the
read at the fall. A cycle earlier it fails, and any later it passes without testing the fall cycle.

The runs ``profile_loads``, ``sector_counts``, ``refused_reset``, ``window_reset`` and
``overflow_row`` are not part of the bench in ``design.json``. Sign-off runs them as an extra bench of the same testbench, and
``make bench-extra`` runs each of them at 0.999 ns and at 1.111 ns.

In ``profile_loads`` the zone changes in every cycle, or once inside a load, so each load ends on
a zone other than its tag and the next one could start at once. A profile access holds off that
start and is served when the running load ends. On idle memories a profile read takes 5
``apb_pclk`` edges. One load of 24 cycles at 1.111 ns (26.7 ns) adds at most 6, so these reads
are given a bound of 11. A read that also waits for the load after it takes 12 edges or more.

Both counts in ``SECTORS`` step in one cycle, two cycles after the rise cycle. The model steps
them in the rise cycle, and a ``SECTORS`` read that it places within 12 cycles after a rise
(``COUNT_SETTLE`` in the model) is given the counts from before the sector as its second value.
In ``sector_counts`` the model places each read near a rise two cycles after the rise cycle, while
the bench's read reaches the core from 4 cycles before the rise to 8 after it. Every such read
must return both counts from before the sector or both from after it. Most sectors are late and
meet the load of their zone, so both counts step, and every eighth is followed by a sector after
a gap of 30, which only steps the dropped count.

In ``refused_reset`` the register block refuses every access: a write to ``STATUS``, a read of
the unmapped 0x0100, a read of the capture window while ``FROZEN`` is clear and a write to the
defect map. A core reset of 6 cycles falls 2 to 22 cycles after each ``WAIT``, so it meets the
access before the request, during it and after the acknowledge, and the answer must be an error
in every trial. The trials lie 308 to 328 cycles apart, so the phase of ``apb_pclk`` against the
reset moves from one trial to the next.

In ``window_reset`` a core reset of the 4-cycle minimum cuts each of 15 sectors. It falls 3 to
17 cycles before the trigger of the flagged window that ends at pair 207, so that window is in
flight at the reset in every trial, one cycle further from its trigger in each. The gate stays
high through the reset and falls 20 pairs after it. Each sector has an earlier flagged window
that is recorded before the reset, and the next trial's sector rises 300 cycles after the gate
falls, once the profile has loaded again. The reset must drop the cut window, so the records
are one from each cut sector and then five from a last sector that runs whole. Pairs that a
reset leaves valid in the detector are judged when its gated clock next runs, at the next
sector's first pairs, and their records fall between those of two sectors.

In ``overflow_row`` ``rec_ready`` is low from before the rise of a sector of 4,400 pairs whose
2,200 two-pair windows all flag, so the ring is full from its 2,048th record on, with the write
address back at row 0, and the last 152 records are dropped. While the first record still waits
on the east port, reads of rows 0, 1 and 2,047 must return the records kept there, and row 0 must
still hold its record after the drain. The last dropped record differs from the one in row 0, so
a dropped record written over the oldest waiting one is seen. A record that reaches the east port
in place of a dropped one needs the east port and a map read at exact cycles, which the model
does not place; the unit bench ``tb/mds_defect_map_tb.sv`` has those cases.

.. list-table::
   :header-rows: 1

   * - Run
     - Contents
     - Cycles
     - APB commands
     - Records
{rows}
"""


CHECKS_HEADING = 'Inputs for the project\'s own checks'


def generate(names, output):
    summary = []
    for name, function, seed, description in RUNS:
        if names and name not in names:
            continue
        case = Case(name, seed)
        function(case)
        model = case.build()
        if name in SCENARIO_CHECKS:
            SCENARIO_CHECKS[name](case, model)
        case.write_files(os.path.join(output, name))
        summary.append((name, description, len(case.stim), len(case.commands), len(model.records)))
        print('%-15s %6d cycles %4d commands %5d records' % ((name,) + summary[-1][2:]))
    if not names:
        rows = ''.join('   * - ``%s``\n     - %s\n     - %d\n     - %d\n     - %d\n' % row for row in summary)
        path = os.path.join(output, 'README.rst')
        # The inputs of the project's own checks are described by hand after the run table
        kept = ''
        if os.path.exists(path):
            with open(path) as handle:
                text = handle.read()
            start = text.find(CHECKS_HEADING)
            if start >= 0:
                kept = '\n' + text[start:]
        with open(path, 'w') as handle:
            handle.write(README.format(rows=rows) + kept)
    return summary


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('runs', nargs='*')
    parser.add_argument('--output', default=os.path.join(ROOT, 'tests', 'cases'))
    arguments = parser.parse_args()
    generate(arguments.runs, arguments.output)


if __name__ == '__main__':
    main()
