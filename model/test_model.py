import os
import sys

import numpy as np
import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases as gen  # noqa: E402
import mds_model as mds  # noqa: E402


def profile_coefficients(seed, g0=12, g1=12, pattern_bits=mds.PATTERN_BITS):
    rng = np.random.default_rng(seed)
    zone = gen.Zone(0x10, rng)
    return mds.Coefficients(g0, g1, zone.p1, zone.p2, zone.iv, zone.lv, pattern_bits), zone, rng


# PATTERNS
def test_branch_pattern_takes_the_newest_bits():
    assert list(mds.Coefficients.zero(2).branch_pattern) == [b >> 2 for b in range(16)]
    assert list(mds.Coefficients.zero(3).branch_pattern) == [b >> 1 for b in range(16)]


def test_upper_fields_matter_only_with_three_bits():
    coef, zone, rng = profile_coefficients(8)
    profile = zone.profile()
    upper = profile ^ (0x5A5A5A << (24 * 5))
    for bits, same in ((2, True), (3, False)):
        first = mds.Coefficients.from_profile(profile, 0x0C0C, bits)
        second = mds.Coefficients.from_profile(upper, 0x0C0C, bits)
        assert (first.key == second.key) == same
        assert (first.m32 == second.m32) == same


@pytest.mark.parametrize('bits, missing', [(2, [3]), (3, [3, 6, 7])])
def test_isolated_ones_miss_the_patterns_with_two_ones(bits, missing):
    coef, zone, rng = profile_coefficients(9, pattern_bits=bits)
    data = gen.isolated_ones(rng, 2 * 600, transition=0.4)
    y0, y1 = gen.pairs_of(gen.channel(rng, zone, data, noise=False))
    hits = mds.analyse_sector(coef, y0, y1, 0x20, 3).sums[3]
    assert len(hits) == 1 << bits
    assert [p for p in range(1 << bits) if hits[p] == 0] == missing


@pytest.mark.parametrize('bits', [2, 3])
def test_pattern_counts_follow_the_newest_bits(bits):
    coef, zone, rng = profile_coefficients(11, pattern_bits=bits)
    data = gen.random_bits(rng, 2 * 500)
    y0, y1 = gen.pairs_of(gen.channel(rng, zone, data, noise=False))
    padded = np.concatenate(([0] * bits, data))
    patterns = sum(padded[bits - shift:len(padded) - shift] << (bits - 1 - shift) for shift in range(bits))
    expected = [int(np.sum(patterns == p)) for p in range(1 << bits)]
    assert mds.analyse_sector(coef, y0, y1, 0x20, 3).sums[3] == expected


@pytest.mark.parametrize('bits', [2, 3])
def test_merge_keeps_the_unused_fields(bits):
    coef, zone, rng = profile_coefficients(10, pattern_bits=bits)
    data = gen.random_bits(rng, 2 * 400)
    y0, y1 = gen.pairs_of(gen.channel(rng, zone, data))
    result = mds.analyse_sector(coef, y0, y1, 0x20, 3)
    model = mds.Model([0], [], pattern_bits=bits)
    rows = [sum(((1000 + 10 * row + p) & 0xFFFF) << (16 * p) for p in range(8)) for row in range(3)]
    for row in range(3):
        model.stats[row].write(zone.number, rows[row])
    sector = mds.Sector(0, 400, zone.number, True, y0, y1, result)
    model.merge(0, sector)
    for row in range(3):
        after = model.stats[row].value[zone.number]
        changed = [p for p in range(8) if (after ^ rows[row]) >> (16 * p) & 0xFFFF]
        assert changed == list(range(1 << bits))


# DETECTOR
@pytest.mark.parametrize('seed, pattern_bits', [(1, 2), (2, 2), (3, 2), (1, 3)])
def test_noise_free_decisions_equal_written_bits(seed, pattern_bits):
    coef, zone, rng = profile_coefficients(seed, pattern_bits=pattern_bits)
    bits = gen.random_bits(rng, 2 * 1500)
    samples = gen.channel(rng, zone, bits, noise=False)
    y0, y1 = gen.pairs_of(samples)
    decided = np.array(mds.detect(coef, y0, y1)).reshape(-1)
    assert np.array_equal(decided, bits)


def test_matched_taps_decide_correlated_noise():
    rng = np.random.default_rng(7)
    zone = gen.predicted_zone(0x0D, 0.6, -0.7, 1.4)
    coef = mds.Coefficients(12, 12, zone.p1, zone.p2, zone.iv, zone.lv)
    bits = gen.random_bits(rng, 2 * 1500)
    samples = gen.channel(rng, zone, bits)
    noise = samples - gen.channel(rng, zone, bits, noise=False)
    assert np.corrcoef(noise[2:], noise[:-2])[0, 1] < -0.3
    y0, y1 = gen.pairs_of(samples)
    decided = np.array(mds.detect(coef, y0, y1)).reshape(-1)
    assert np.array_equal(decided, bits)


def test_short_sector_drains_every_pair():
    coef, zone, rng = profile_coefficients(4)
    bits = gen.random_bits(rng, 2 * 7)
    samples = gen.channel(rng, zone, bits, noise=False)
    y0, y1 = gen.pairs_of(samples)
    decided = mds.detect(coef, y0, y1)
    assert None not in decided
    assert np.array_equal(np.array(decided).reshape(-1), bits)


def test_full_scale_burst_keeps_the_bound():
    coef, zone, rng = profile_coefficients(5)
    coef = mds.Coefficients(31, -32, coef.p1, coef.p2, [63] * 8, [63] * 8)
    samples = rng.choice([31, -32], 2 * 2000)
    y0, y1 = gen.pairs_of(samples)
    assert len(mds.detect(coef, y0, y1)) == 2000


def test_bound_fires_on_a_branch_metric_beyond_range():
    metrics = [0] * 8
    survivors = [0] * 8
    branch = [[0, 25088, 0, 0]] * 8
    with pytest.raises(mds.PathMetricError):
        mds.acs_step(metrics, survivors, branch)


def test_bound_fires_on_a_broken_metric(monkeypatch):
    coef, zone, rng = profile_coefficients(6)
    samples = rng.choice([31, -32], 2 * 200)
    y0, y1 = gen.pairs_of(samples)
    original = mds.single_metrics

    def unscaled(coef, sample, history1, history2):
        # The product e**2 * IV without the shift by 6, as in the failing case of the review
        iv = np.array(coef.iv)[coef.branch_pattern]
        metric = original(coef, sample, history1, history2) - np.array(coef.lv)[coef.branch_pattern]
        return (metric << 6) + 63 * iv

    monkeypatch.setattr(mds, 'single_metrics', unscaled)
    with pytest.raises(mds.PathMetricError):
        mds.detect(coef, y0, y1)


def test_ties_take_the_lowest_index():
    metrics = [5, 5, 5, 5, 5, 5, 5, 5]
    survivors = [0, 1, 2, 3, 4, 5, 6, 7]
    branch = [[3, 3, 3, 3]] * 8
    new_metrics, new_survivors = mds.acs_step(metrics, survivors, branch)
    assert new_metrics == [8] * 8
    assert [s >> 2 for s in new_survivors] == [0, 4, 0, 4, 0, 4, 0, 4]
    assert mds.best_state(new_metrics) == 0


def test_compare_is_modular():
    # 16,380 and 3 lie 7 apart across the wrap, so the wrapped 3 is the larger
    assert mds.less(16380, 16387)
    assert mds.less(16380 & 0x3FFF, 16387 & 0x3FFF)
    assert not mds.less(3, 16380)


# MERGE
@pytest.mark.parametrize('count, m, top', [(1, 0, 0), (3, 8, 1), (100, 9, 6), (65535, 15, 15), (31, 15, 4),
                                           (18337, 1, 14)])
def test_reciprocal_index(count, m, top):
    assert count.bit_length() - 1 == top
    assert ((count << 4) >> top) & 15 == m


@pytest.mark.parametrize('total, count, expected', [
    (300, 1, 300),                  # R = 4096, shift 12
    (300, 3, 99),                   # R = 65536 // 24 = 2730, 819000 >> 13
    (-300, 3, -100),                # -819000 >> 13 rounds down
    (5000, 100, 49),                # R = 65536 // 25 = 2621, 13105000 >> 18
    ((1 << 24) - 1, 18337, 963),    # saturated sum, m = 1, R = 65536 // 17 = 3855, >> 26
])
def test_moment(total, count, expected):
    assert mds.moment(total, count) == expected


@pytest.mark.parametrize('stored, target, shift, expected', [
    (100, 200, 2, 125),
    (100, 0, 2, 75),
    (100, 99, 2, 99),
    (-50, 50, 0, 50),
    (65535, 0, 15, 65533),          # -65535 >> 15 rounds down to -2
])
def test_merge_value(stored, target, shift, expected):
    assert mds.merge_value(stored, target, shift) == expected


def test_reciprocal_table():
    assert [mds.reciprocal(m) for m in (0, 1, 15)] == [4096, 3855, 2114]


# SECTOR RULES
def build_stimulus(gaps, zone_changes=()):
    stim = []

    def push(gate, zone):
        stim.append((zone << 12) | (gate << 20) | (1 << 21) | (1 << 22))

    for _ in range(8):
        stim.append(1 << 21)
    zone = 1
    changes = dict(zone_changes)
    cycle = len(stim)
    for gap in gaps:
        for _ in range(gap):
            zone = changes.get(cycle, zone)
            push(0, zone)
            cycle += 1
        for _ in range(40):
            zone = changes.get(cycle, zone)
            push(1, zone)
            cycle += 1
    for _ in range(200):
        push(0, zone)
    return stim


def test_gap_of_71_is_ignored_and_72_accepted():
    model = mds.Model(build_stimulus([300, 71, 300, 72]), []).run()
    rises = [s.rise for s in model.sectors]
    assert len(rises) == 3
    assert model.events & mds.SHORT_GAP
    assert model.processed == 3 and model.dropped == 1


def test_zone_change_31_cycles_before_the_rise_is_late():
    base = 8 + 300
    stim = build_stimulus([300, 300], zone_changes=[(base + 40 + 300 - 31, 2)])
    model = mds.Model(stim, []).run()
    assert [s.late for s in model.sectors] == [False, True]
    stim = build_stimulus([300, 300], zone_changes=[(base + 40 + 300 - 32, 2)])
    model = mds.Model(stim, []).run()
    assert [s.late for s in model.sectors] == [False, False]
    assert all(s.has_profile for s in model.sectors)


# CASE GENERATOR
def test_generator_rejects_a_timing_dependent_read():
    case = gen.Case('probe', 1)
    zone = gen.Zone(0x10, case.rng)
    case.begin(zone.number)
    case.configure([zone])
    case.settle()
    rise, fall = case.sector(gen.sector_data(case, zone, 300, [(100, 8)]), zone.number)
    case.idle(200)
    case.read(gen.stats_address(zone.number, 0, 0), at=fall - 30)
    case.finish()
    with pytest.raises(gen.CaseError):
        case.build()


def test_generator_accepts_the_same_read_after_the_fall():
    case = gen.Case('probe', 1)
    zone = gen.Zone(0x10, case.rng)
    case.begin(zone.number)
    case.configure([zone])
    case.settle()
    rise, fall = case.sector(gen.sector_data(case, zone, 300, [(100, 8)]), zone.number)
    case.idle(200)
    case.read(gen.stats_address(zone.number, 0, 0), at=fall + 40)
    case.finish()
    case.build()


# STATISTICS BUSY
# A recorded sector with STATS_EN clear at its fall. The enabling write, if any, lands in the drain.
def drained_case(enable):
    case = gen.Case('probe', 1)
    zone = gen.Zone(0x10, case.rng)
    case.begin(zone.number)
    case.configure([zone])
    case.write(mds.CTRL, 0x1)
    case.settle()
    rise, fall = case.sector(gen.sector_data(case, zone, 300), zone.number)
    case.idle(400)
    if enable:
        case.write(mds.CTRL, 0x3, at=fall - 5, budget=20, exact=True)
    return case, zone, fall


def test_exact_access_lands_in_the_same_cycle_in_every_run():
    case, zone, fall = drained_case(False)
    index = case.read(mds.STATUS, at=fall + 2, exact=True)
    case.finish()
    cycles = {case.simulate(**variant).responses[index].cycle for variant in gen.VARIANTS}
    assert cycles == {fall + 2 + gen.WAIT_LANDING}


def test_stats_busy_from_the_fall_when_stats_en_is_set_in_the_drain():
    case, zone, fall = drained_case(True)
    status = case.read(mds.STATUS, mask=gen.STATS_BUSY)
    case.finish()
    for variant in gen.VARIANTS:
        model = case.simulate(**variant)
        assert model.responses[status].value & gen.STATS_BUSY
        assert [cycle for cycle, _, _, _ in model.merges] == [fall + mds.DRAIN_CYCLES]


def test_stats_read_in_the_drain_returns_the_merged_row():
    case, zone, fall = drained_case(True)
    index = case.read(gen.stats_address(zone.number, 0, 0))
    case.finish()
    model = case.build()
    before = model.merges[0][2][0][0] & 0xFFFFFFFF
    assert case.commands[index].data == model.stats[0].value[zone.number] & 0xFFFFFFFF != before


def test_stats_write_in_the_drain_lands_after_the_merge():
    case, zone, fall = drained_case(True)
    case.write(gen.stats_address(zone.number, 0, 0), gen.DRAIN_DATA)
    case.finish()
    model = case.build()
    assert model.stats[0].value[zone.number] & 0xFFFFFFFF == gen.DRAIN_DATA
    assert model.responses[len(case.commands) - 2].cycle >= fall + mds.DRAIN_CYCLES + 14


def test_stats_busy_ends_with_the_drain_without_a_merge():
    case, zone, fall = drained_case(False)
    during = case.read(mds.STATUS, mask=gen.STATS_BUSY, at=fall + 2, budget=30, exact=True)
    after = case.read(mds.STATUS, mask=gen.STATS_BUSY, at=fall + mds.DRAIN_CYCLES, exact=True)
    case.finish()
    model = case.build()
    assert case.commands[during].data == gen.STATS_BUSY and case.commands[after].data == 0
    assert model.merges == []


# RESETS
def test_core_reset_follows_the_pin_by_two_cycles():
    case = gen.Case('probe', 1)
    case.idle(20)
    case.core_reset(4)
    case.idle(20)
    model = mds.Model(case.stim, []).run()
    assert [c for c in range(44) if model.in_reset[c]] == [22, 23, 24, 25]


def test_cut_profile_write_keeps_the_old_word():
    case = gen.Case('probe', 1)
    zone = gen.Zone(0x25, case.rng)
    case.begin(zone.number)
    case.write_profile(zone, at=case.cursor)
    case.write(mds.PROFILE_COMMIT, 1)
    case.settle()
    address = gen.profile_address(zone.number, 1, 0)
    old = (zone.profile() >> 64) & 0xFFFFFFFF
    case.write(address, old ^ 0xFF, at=case.now, unchecked=True)
    case.idle(5)
    case.core_reset(4)
    case.idle(300)
    index = case.read(address, either=True, at=case.now)
    case.finish()
    case.build()
    command = case.commands[index]
    assert command.data == old
    assert not command.flags & mds.FLAG_EITHER or command.param == old


# PROFILE STAGING AND CAPTURE RINGS
def idle_model():
    return mds.Model([1 << 22] * 16, [])


def profile_words(model, zone):
    return [(model.profile[row].value[zone] >> (32 * half)) & 0xFFFFFFFF for row in range(3) for half in range(2)]


def test_profile_memories_take_whole_profiles_only():
    model = idle_model()
    for word in range(6):
        model.write(0, gen.profile_address(5, word // 2, word % 2), 0x100 + word, 0xF)
    model.write(0, mds.PROFILE_COMMIT, 1, 0xF)
    assert profile_words(model, 5) == [0x100 + word for word in range(6)]
    for word in range(3):
        model.write(0, gen.profile_address(5, word // 2, word % 2), 0x200 + word, 0xF)
    assert profile_words(model, 5) == [0x100 + word for word in range(6)]
    model.write(0, gen.profile_address(6, 0, 0), 0x12345678, 0x1)
    assert profile_words(model, 5) == [0x200, 0x201, 0x202, 0x103, 0x104, 0x105]
    assert model.stage[0] == 6 and model.stage[1] & 0xFF == 0x78
    model.reset_core(0)
    model.write(0, mds.PROFILE_COMMIT, 1, 0xF)
    assert model.profile[0].known[6] == 0


def test_capture_holds_the_latest_completed_event():
    model = idle_model()
    model.write(0, mds.CAPTURE_CTRL, (1 << 16) | 255, 0xF)
    assert model.post == 255 and model.armed and not model.frozen
    model.ring_ptr = 40
    model.freeze(100)
    assert model.frozen and model.armed and model.record_ring == 1 and model.capture_ptr == 40
    model.ring_ptr = 90
    model.freeze(200)
    assert model.record_ring == 0 and model.capture_ptr == 90 and model.freeze_cycle == 200
    model.write(0, mds.CAPTURE_CTRL, (1 << 17) | 255, 0x4)
    model.events = 0
    model.ring_ptr = 7
    model.freeze(300)
    assert model.pending and not model.armed and model.capture_ptr == 90 and not model.events
    model.write(400, mds.CAPTURE_CTRL, 255, 0x4)
    assert model.armed and model.record_ring == 1 and model.capture_ptr == 7 and model.freeze_cycle == 300
    assert model.events == mds.CAPTURE_DONE
    assert model.read(0, mds.CAPTURE_BASE + 8 * 255)[0] == 0
    assert model.read(0, mds.CAPTURE_BASE + 8 * 256)[0] == 1
# DEFECT WINDOWS
def offset_sector(offset, pairs=40):
    rng = np.random.default_rng(12)
    coef = mds.Coefficients(12, 12, [0] * 8, [0] * 8, [32] * 8, [0] * 8)
    bits = gen.random_bits(rng, 2 * pairs)
    samples = gen.channel(rng, None, bits, noise=False)
    samples[20:24] += offset
    y0, y1 = gen.pairs_of(samples)
    return coef, y0, y1


@pytest.mark.parametrize('variance, flagged', [(9, False), (8, True)])
def test_window_compares_eight_times_energy_with_k_times_variance(variance, flagged):
    # Four residuals of 6 give 8 * 144 = 1,152 against 32 * 4 * 9 = 1,152, which is not above it
    coef, y0, y1 = offset_sector(6)
    result = mds.analyse_sector(coef, y0, y1, 0x20, 0, [variance] * 4)
    assert [(w[1], w[2]) for w in result.windows if w[2]] == [(10, 144)]
    assert [w[1] for w in result.windows if w[3]] == ([10] if flagged else [])


def test_window_ignores_patterns_outside_it():
    coef, y0, y1 = offset_sector(6)
    result = mds.analyse_sector(coef, y0, y1, 0x20, 0, [8] * 4)
    bits = [0, 0, 0] + [b for pair in result.decisions for b in pair]
    inside = {(8 * bits[i + 3] + 4 * bits[i + 2] + 2 * bits[i + 1] + bits[i]) >> 2 for i in range(20, 24)}
    variance = [8 if p in inside else 0xFFFF for p in range(4)]
    window = [w for w in mds.analyse_sector(coef, y0, y1, 0x20, 0, variance).windows if w[1] == 10][0]
    assert len(inside) < 4 and window[3]


def test_energy_field_saturates():
    # IV of zero and a cheap pattern 0 decide all zeros, so every residual is 31 + 62
    coef = mds.Coefficients(31, 31, [0] * 8, [0] * 8, [0] * 8, [0] + [63] * 7)
    y0 = y1 = np.full(64, 31)
    result = mds.analyse_sector(coef, y0, y1, 0xFF, 3, [0xFFFF] * 4)
    assert [w[2] for w in result.windows] == [mds.ENERGY_MAX] * 4
    assert not any(w[3] for w in result.windows)
    # The compare takes the whole energy, 276,768, not the saturated field
    result = mds.analyse_sector(coef, y0, y1, 0xFF, 3, [200] * 4)
    assert all(w[3] for w in result.windows)


def test_recorded_sector_needs_a_known_variance_row():
    case = gen.Case('probe', 1)
    zone = gen.Zone(0x10, case.rng)
    case.begin(zone.number)
    case.write_profile(zone, at=case.cursor)
    case.write(mds.PROFILE_COMMIT, 1)
    case.settle(extra=gen.MARGIN + mds.LOAD_CYCLES + 40)
    case.sector(gen.sector_data(case, zone, 300, [(100, 8)]), zone.number)
    case.finish()
    with pytest.raises(mds.ModelError):
        case.build()


# PROFILE ACCESS AND LOADS
def test_profile_read_is_served_when_the_running_load_ends():
    case = gen.Case('probe', 1)
    zones = [gen.Zone(number, case.rng) for number in gen.CYCLING_ZONES]
    case.begin(zones[0].number)
    case.configure(zones)
    case.settle()
    begin = case.now
    index = case.read(gen.profile_address(zones[1].number, 0, 0), at=begin + 100, exact=True)
    for _ in range(400):
        case.idle(1, zone=gen.next_zone(case))
    case.finish()
    model = case.simulate(**gen.VARIANTS[0])
    served = model.responses[index].cycle
    arrived = begin + 100 + gen.WAIT_LANDING
    assert arrived <= served <= arrived + mds.LOAD_CYCLES
    assert model.responses[index].value == zones[1].profile() & 0xFFFFFFFF
    ends = [cycle for cycle, text in model.log if text.startswith('load end')]
    starts = [cycle for cycle, text in model.log if begin <= cycle < begin + 400 and text.startswith('load start')]
    gaps = [later - earlier for earlier, later in zip(starts, starts[1:])]
    assert served in ends and served not in starts
    assert len([gap for gap in gaps if gap != mds.LOAD_CYCLES]) == 1


# SECTOR COUNTS
def counted_case(offset, either):
    case = gen.Case('probe', 1)
    zone = gen.Zone(0x10, case.rng)
    case.begin(zone.number)
    case.configure([zone])
    case.settle()
    rise = case.now + 100
    index = case.read(mds.SECTORS, either=either, at=rise - gen.WAIT_LANDING, lands=rise + offset)
    case.idle(100)
    case.sector(gen.sector_data(case, zone, 300), zone.number)
    case.finish()
    return case, index


def test_sectors_read_near_a_rise_gives_the_counts_before_and_after():
    case, index = counted_case(2, True)
    case.build()
    assert case.commands[index].flags & mds.FLAG_EITHER
    assert (case.commands[index].data, case.commands[index].param) == (1, 0)
    case, index = counted_case(2, False)
    with pytest.raises(gen.CaseError):
        case.build()


def test_sectors_read_after_the_settle_time_gives_one_value():
    case, index = counted_case(mds.COUNT_SETTLE, False)
    case.build()
    assert not case.commands[index].flags & mds.FLAG_EITHER and case.commands[index].data == 1
