# Reference model checks

import math
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "model"))

import scpa_model as m  # noqa: E402
import fifo_crossing as crossing  # noqa: E402


# Grid index

def test_grid_ends_and_centre():
    assert m.grid_index(-2048) == (0, 0)
    assert m.grid_index(2047) == (14, 255)
    assert m.grid_index(0) == (7, 128)
    assert m.grid_index(0x800) == (0, 0)


def test_grid_never_leaves_square():
    for x in range(-2048, 2048):
        i, fx = m.grid_index(x)
        assert 0 <= i <= 14 and 0 <= fx <= 255


# Banks and parity swap

def test_bank_and_address():
    assert (m.node_bank(0, 0), m.node_address(0, 0)) == (0, 0)
    assert (m.node_bank(15, 15), m.node_address(15, 15)) == (3, 63)
    assert (m.node_bank(3, 6), m.node_address(3, 6)) == (2, 11)
    assert (m.node_bank(4, 7), m.node_address(4, 7)) == (1, 19)


def test_square_uses_four_banks():
    for i in range(15):
        for j in range(15):
            banks = {m.node_bank(i + di, j + dj) for di in (0, 1) for dj in (0, 1)}
            assert banks == {0, 1, 2, 3}


def test_parity_swap_returns_corners():
    nodes = [index * 7 + 3 for index in range(256)]
    table = m.Table(nodes)
    for i in range(15):
        for j in range(15):
            for sample in (0, 1):
                n00, n10, n01, n11 = table.read_square(i, j, sample)
                assert n00 == nodes[16 * i + j]
                assert n10 == nodes[16 * (i + 1) + j]
                assert n01 == nodes[16 * i + j + 1]
                assert n11 == nodes[16 * (i + 1) + j + 1]


def test_node_packing():
    word = m.pack_node(-8192, 8191)
    assert word == 0x7FFE000
    assert m.unpack_node(word) == (-8192, 8191)
    assert m.unpack_node(m.pack_node(-1, -1)) == (-1, -1)


# Interpolation

def test_interpolation_matches_weighted_sum():
    generator = random.Random(5)
    for _ in range(5000):
        corners = [generator.randint(-8192, 8191) for _ in range(4)]
        fx, fy = generator.randint(0, 255), generator.randint(0, 255)
        n00, n10, n01, n11 = corners
        weighted = ((256 - fx) * (256 - fy) * n00 + fx * (256 - fy) * n10
                    + (256 - fx) * fy * n01 + fx * fy * n11)
        v = m.interpolate(n00, n10, n01, n11, fx, fy)
        assert v == weighted // 65536
        assert min(corners) <= v <= max(corners)


def test_interpolation_hand_case():
    # Half way in x between -546 and 546 gives 0, a quarter in y to 1092 gives 273
    assert m.interpolate(-546, 546, -546, 546, 128, 0) == 0
    assert m.interpolate(0, 0, 1092, 1092, 0, 64) == 273
    assert m.interpolate(-1, -1, -1, -1, 17, 200) == -1


# Ramp table

def test_ramp_table_centre_is_zero():
    table = m.Table(m.ramp_table())
    assert m.predistort(table, 0, 0) == (0, 0)
    assert m.predistort(table, 2047, -2048) == (8185, -8190)
    assert m.predistort(table, -2048, 2047, 1) == (-8190, 8185)


def sweep_counts(axis):
    path = m.SamplePath(m.Table(m.ramp_table()))
    counts = []
    for x in range(-2048, 2048, 2):
        pair = []
        for code in (x, x + 1):
            pair.append((code & 0xFFF) if axis == 0 else ((code & 0xFFF) << 12))
        sample_counts, _ = path.cycle(pair[0] | (pair[1] << 24))
        counts.extend(c[axis] for c in sample_counts)
    return counts


def test_ramp_sweep_reaches_full_scale():
    for axis in (0, 1):
        counts = sweep_counts(axis)
        assert min(counts) == -768
        assert max(counts) >= 767
        assert counts[0] == -768
        peak = max(counts)
        for index, count in enumerate(counts):
            assert count >= max(counts[:index + 1]) - 1
            if index >= 32:
                assert sum(counts[index - 31:index + 1]) > sum(counts[index - 32:index])
        assert peak <= 768


def test_ramp_sweep_hand_values():
    # Sustained +2047 gives 3 * 8185 = 24555 = 767 * 32 + 11, so 768 once the residue reaches 21
    path = m.SamplePath(m.Table(m.ramp_table()))
    full = 0x7FF | (0x7FF << 24)
    seen = []
    for _ in range(3):
        counts, _ = path.cycle(full)
        seen.extend(c[0] for c in counts)
    assert seen == [767, 767, 768, 767, 767, 768]


# Quantizer

def test_quantizer_hand_values():
    assert m.quantize(5, 0) == (0, 15)
    assert m.quantize(5, 30) == (1, 13)
    assert m.quantize(-1, 0) == (-1, 29)
    assert m.quantize(-8192, 0) == (-768, 0)
    assert m.quantize(8191, 31) == (768, 28)


def test_residue_loop_two_per_cycle():
    table = m.Table([m.pack_node(5, -5)] * 256)
    path = m.SamplePath(table)
    counts_i, counts_q = [], []
    for _ in range(3):
        counts, _ = path.cycle(0)
        counts_i.extend(c[0] for c in counts)
        counts_q.extend(c[1] for c in counts)
    # I residues 15, 30, 13, 28, 11, 26 and Q residues 17, 2, 19, 4, 21, 6
    assert counts_i == [0, 0, 1, 0, 1, 0]
    assert counts_q == [-1, 0, -1, 0, -1, 0]
    assert path.residue == [26, 6]


def test_sample_without_transmit_clears_residue():
    table = m.Table([m.pack_node(5, 5)] * 256)
    path = m.SamplePath(table)
    path.cycle(0)
    assert path.residue == [30, 30]
    counts, words = path.cycle(0x123456789ABC, transmit=0)
    assert counts == [(0, 0), (0, 0)]
    assert words == [0] * 8
    assert path.residue == [0, 0]
    counts, _ = path.cycle(0)
    assert counts == [(0, 0), (0, 0)]
    assert path.residue == [30, 30]


# Saturation

def test_clip_rule():
    assert not m.clipped(768, 256)
    assert not m.clipped(-512, 512)
    assert m.clipped(768, 257)
    assert m.clipped(-257, -768)
    assert m.clipped(513, 512)
    for n_i, n_q in [(768, 257), (700, 400), (513, 512), (768, 768)]:
        assert m.saturate(n_i, n_q) != (n_i, n_q)
    for n_i, n_q in [(768, 256), (512, 512), (0, 0), (-300, 700)]:
        assert m.saturate(n_i, n_q) == (n_i, n_q)


def test_clip_flag_of_a_beat():
    path = m.SamplePath(m.Table(m.ramp_table()))
    path.cycle(0, tvalid=0)
    assert not path.clipped
    full = 0x7FF | (0x7FF << 12)
    path.cycle(full | (full << 24))
    assert path.clipped
    path.cycle(full | (full << 24), transmit=0)
    assert not path.clipped


# Top ring registers

def test_revision_reads_release_fields():
    assert m.revision_fields(m.REVISION) == (1, 5)
    assert m.revision_fields(0x00000104) == (1, 4)
    assert m.revision_fields(0) == (0, 0)
    assert m.revision_fields(m.BLOCK_ID) is None


def test_table_done_on_applied_write_only():
    busy = 1 << m.TABLE_BUSY
    assert m.table_write_end(busy, applied=True) == 1 << m.TABLE_DONE
    assert m.table_write_end(busy, applied=False) == 1 << m.TABLE_LOST
    assert m.table_write_end(busy, applied=True, ring_reset=True) == 0


def test_sticky_set_beats_clear():
    done = 1 << m.TABLE_DONE
    assert m.sticky_edge(done, clear_word=done) == 0
    assert m.sticky_edge(done, set_bits=(m.TABLE_DONE,), clear_word=done) == done
    assert m.sticky_edge(done | 1 << m.CLIPPED, clear_word=done) == 1 << m.CLIPPED
    assert m.sticky_edge(done, clear_word=1 << m.TABLE_BUSY) == done


def test_saturation_corners():
    assert m.saturate(768, 768) == (512, 512)
    assert m.saturate(-768, 768) == (-512, 512)
    assert m.saturate(768, -768) == (512, -512)
    assert m.saturate(-768, -768) == (-512, -512)
    assert m.saturate(768, 257) == (767, 257)
    assert m.saturate(257, -768) == (257, -767)
    assert m.saturate(700, 400) == (662, 362)
    assert m.saturate(513, 513) == (512, 512)
    assert m.saturate(768, 256) == (768, 256)
    assert m.saturate(-768, 0) == (-768, 0)
    assert m.saturate(0, 0) == (0, 0)


def test_saturation_bounds():
    for a in range(-768, 769, 7):
        for b in range(-768, 769, 11):
            i, q = m.saturate(a, b)
            assert abs(i) + abs(q) == min(abs(a) + abs(b), 1024)
            assert abs(i) <= abs(a) and abs(q) <= abs(b)
            assert (i == 0 or (i < 0) == (a < 0)) and (q == 0 or (q < 0) == (b < 0))


# Lane split

def test_lane_split_remainders():
    assert m.lane_split(13, 13) == [(2, 1), (2, 1), (2, 1), (2, 2), (2, 2), (1, 2), (1, 2), (1, 2)]
    assert m.lane_split(7, 1) == [(1, 0), (1, 0), (1, 0), (1, 0), (1, 0), (1, 0), (1, 0), (0, 1)]
    assert m.lane_split(768, 0) == [(96, 0)] * 8
    assert m.lane_split(767, 257) == [(96, 32)] * 7 + [(95, 33)]


def test_lane_split_limits():
    for a in range(0, 769, 3):
        for b in range(0, 1025 - a, 5):
            if b > 768:
                continue
            split = m.lane_split(a, b)
            assert sum(s[0] for s in split) == a and sum(s[1] for s in split) == b
            assert all(s[0] <= 96 and s[1] <= 96 and s[0] + s[1] <= 128 for s in split)


def test_lane_word_fields():
    fields = m.lane_fields(-13, 0)
    assert fields[0] == (2, 1, 0, 0) and fields[7] == (1, 1, 0, 0)
    word = m.lane_word((5, 1, 96, 0), (0, 0, 1, 1))
    assert word == 0x8100_6085
    assert m.unpack_lane_word(word) == [(5, 1, 96, 0), (0, 0, 1, 1)]


# Lane cells

def test_cell_word_encoding():
    lane = m.Lane()
    states = lane.cycle(m.lane_word((1, 0, 0, 0), (0, 0, 1, 1)))
    assert m.cell_word(states) == 1 | (4 << (6 * 32 + 3))
    assert lane.pointers == [1, 1, 0]


def test_pool_starts_and_shared_order():
    lane = m.Lane()
    states = lane.cycle(m.lane_word((34, 0, 33, 1), (3, 1, 0, 0)))
    # Sample 0 fills both small pools and puts two I cells then one Q cell in the shared pool
    assert [states[c][0] for c in range(32)] == [m.PLUS_I] * 32
    assert [states[c][0] for c in range(32, 64)] == [m.MINUS_Q] * 32
    assert [states[c][0] for c in range(64, 68)] == [m.PLUS_I, m.PLUS_I, m.MINUS_Q, m.OFF]
    # Sample 1 starts where sample 0 ended, modulo the pool
    assert [states[c][1] for c in range(4)] == [m.MINUS_I] * 3 + [m.OFF]
    assert lane.pointers == [3, 0, 3]


def test_mask_keeps_rotation():
    lane = m.Lane(mask=0b10)
    states = lane.cycle(m.lane_word((3, 0, 0, 0), (2, 0, 0, 0)))
    assert [states[c][0] for c in range(5)] == [1, 0, 1, 0, 0]
    assert [states[c][1] for c in range(5)] == [0, 0, 0, 1, 1]
    assert lane.pointers[0] == 5


def test_rotation_step_rounds_start_only():
    lane = m.Lane(rotation_step=4)
    lane.cycle(m.lane_word((5, 0, 0, 0), (0, 0, 0, 0)))
    assert lane.pointers[0] == 5
    states = lane.cycle(m.lane_word((3, 0, 0, 0), (2, 0, 0, 0)))
    assert [c for c in range(32) if states[c][0]] == [4, 5, 6]
    assert [c for c in range(32) if states[c][1]] == [8, 9]
    assert lane.pointers[0] == 10


def test_rotation_step4_uses_every_cell():
    for step in (1, 2, 4):
        lane = m.Lane(rotation_step=step)
        used = set()
        word = m.lane_word((15, 0, 47, 0), (15, 0, 47, 0))
        for _ in range(64):
            states = lane.cycle(word)
            for cell in range(128):
                if states[cell][0] or states[cell][1]:
                    used.add(cell)
            assert sum(1 for c in range(32) for s in (0, 1) if states[c][s]) == 30
            assert sum(1 for c in range(64, 128) for s in (0, 1) if states[c][s]) == 30
        assert used == set(range(128))


def test_count_is_kept_for_every_step():
    generator = random.Random(9)
    lanes = [m.Lane(rotation_step=step) for step in (1, 2, 4)]
    for _ in range(500):
        count_i = generator.randint(0, 96)
        count_q = generator.randint(0, min(96, 128 - count_i))
        word = m.lane_word((count_i, 0, count_q, 1), (count_q, 1, count_i, 0))
        totals = []
        for lane in lanes:
            states = lane.cycle(word)
            totals.append(sum(1 for c in range(128) for s in (0, 1) if states[c][s]))
        assert totals == [2 * (count_i + count_q)] * 3


def test_mask_bit_order():
    assert m.mask_bits([1, 0, 0, 0x80000000]) == 1 | (1 << 127)


# FIFO crossing

def test_read_action_table():
    assert crossing.read_action(0, False) == crossing.STALL
    assert crossing.read_action(0, True) == crossing.STALL
    assert crossing.read_action(1, True) == crossing.READ
    assert crossing.read_action(1, False) == crossing.READ
    assert crossing.read_action(2, True) == crossing.READ
    assert crossing.read_action(2, False) == crossing.DROP
    for fill in range(3, 16):
        assert crossing.read_action(fill, False) == crossing.DROP
        assert crossing.read_action(fill, True) == crossing.DROP


def test_samples_give_half_cycle_bins():
    # Sweep the position of entry 0 at a steady phase and compare with the bins of the rule
    for step in range(1, 400):
        position = 1.5 + step / 100 + 1e-6
        read_edge = (position + crossing.FIRST_WRITE) * crossing.PERIOD_PS
        rise = crossing.Lane(0, 0).written(read_edge - 2 * crossing.PERIOD_PS)
        fall = crossing.Lane(0, 0).written(read_edge - 2.5 * crossing.PERIOD_PS)
        assert crossing.half_fill(rise, rise != fall) == math.ceil(2 * position - 4)


def lane_latencies(skew, rate, phases=None, cycles=6000, reverse_every=1500, jitter=0.0, duty=0.5,
                   period=crossing.PERIOD_PS):
    spread = {}
    slips = []
    if phases is None:
        phases = range(0, math.ceil(period), 31)
    for index, phase in enumerate(phases):
        direction = 1 if index % 2 == 0 else -1
        lane = crossing.Lane(phase + 0.37, skew, crossing.ramp_drift(direction * rate, reverse_every), jitter,
                             seed=index, duty=duty, period_ps=period)
        reads, lane_slips = lane.run(cycles)
        slips.append(lane_slips)
        for entry, latency in crossing.latency_by_entry(reads).items():
            spread.setdefault(entry, set()).add(latency)
    return spread, slips


def test_steady_phase_keeps_window():
    for skew in (30.0, 230.0, 415.0):
        spread, slips = lane_latencies(skew, 0.0, cycles=400)
        assert all(latencies <= {17, 18} for latencies in spread.values()), skew
        assert not any(slips), skew


def test_drift_keeps_lanes_within_one_cycle():
    for skew in (30.0, 230.0, 415.0):
        for rate in (crossing.MAX_DRIFT_PS, 1.0):
            spread, _ = lane_latencies(skew, rate, jitter=10.0)
            latencies = set().union(*spread.values())
            assert latencies <= {17, 18}, (skew, rate, latencies)
            assert all(max(values) - min(values) <= 1 for values in spread.values())


def test_skew_outside_budget_leaves_window():
    spread, _ = lane_latencies(-40.0, crossing.MAX_DRIFT_PS, cycles=3000)
    assert 16 in set().union(*spread.values())
    spread, _ = lane_latencies(480.0, crossing.MAX_DRIFT_PS, cycles=3000)
    assert 19 in set().union(*spread.values())


def upper_skew_limit(period=crossing.PERIOD_PS, drift=crossing.MAX_DRIFT_PS, duty_error=crossing.MAX_DUTY_ERROR_PS):
    # The largest D, with setup, that the window check allows at the falling stage
    return period / 2 - 5.5 * drift - crossing.MAX_JITTER_PS - duty_error


def high_phase(excess_ps, period=crossing.PERIOD_PS):
    return 0.5 + excess_ps / period


def test_duty_limit_keeps_window():
    # Falling edges early by the whole duty error, at the largest skew that the window check passes
    duty = high_phase(-crossing.MAX_DUTY_ERROR_PS)
    spread, _ = lane_latencies(upper_skew_limit(), crossing.MAX_DRIFT_PS, jitter=crossing.MAX_JITTER_PS, duty=duty)
    assert set().union(*spread.values()) <= {17, 18}
    assert all(max(values) - min(values) <= 1 for values in spread.values())


def test_duty_beyond_limit_leaves_window():
    duty = high_phase(-1.5 * crossing.MAX_DUTY_ERROR_PS)
    spread, _ = lane_latencies(upper_skew_limit(), crossing.MAX_DRIFT_PS, jitter=crossing.MAX_JITTER_PS, duty=duty)
    assert 19 in set().union(*spread.values())
    spread, _ = lane_latencies(upper_skew_limit() + 5.0, crossing.MAX_DRIFT_PS, jitter=crossing.MAX_JITTER_PS,
                               duty=high_phase(-crossing.MAX_DUTY_ERROR_PS))
    assert 19 in set().union(*spread.values())


def test_long_high_phase_keeps_window():
    for skew in (30.0, upper_skew_limit()):
        duty = high_phase(crossing.MAX_DUTY_ERROR_PS)
        spread, _ = lane_latencies(skew, crossing.MAX_DRIFT_PS, jitter=crossing.MAX_JITTER_PS, duty=duty)
        assert set().union(*spread.values()) <= {17, 18}, skew


def test_one_slip_per_cycle_of_drift():
    for rate in (crossing.MAX_DRIFT_PS, -crossing.MAX_DRIFT_PS, 0.9):
        lane = crossing.Lane(400.0, 230.0, crossing.ramp_drift(rate), 10.0)
        reads, slips = lane.run(20000)
        whole = abs(rate) * 20000 / crossing.PERIOD_PS
        kinds = {kind for _, kind in slips}
        # The first slip comes after up to a cycle and a half, then one per cycle
        assert whole - 1.5 < len(slips) <= whole + 1, (rate, len(slips), whole)
        assert kinds == ({crossing.DROP} if rate > 0 else {crossing.STALL})


def test_slips_stay_apart():
    # Drift that reverses every 160 cycles (560 ps of phase) makes a lane slip back and forth, never twice
    # within half a cycle of phase less the jitter of both samples, the drift during the lag and any excess
    # of the high phase
    rate = crossing.MAX_DRIFT_PS
    jitter = crossing.MAX_JITTER_PS
    for excess in (0.0, crossing.MAX_DUTY_ERROR_PS):
        bound = crossing.PERIOD_PS / 2 - 2 * jitter - 5.5 * rate - excess
        reversals = 0
        for phase in range(0, 893, 47):
            lane = crossing.Lane(phase + 0.5, 230.0, crossing.ramp_drift(rate, 160), jitter, seed=phase,
                                 duty=high_phase(excess))
            _, slips = lane.run(8000)
            for (first, first_kind), (second, second_kind) in zip(slips, slips[1:]):
                assert (second - first) * rate >= bound, (excess, phase, first, second)
                reversals += first_kind != second_kind
        assert reversals > 50, (excess, reversals)


def test_jitter_at_each_threshold_does_not_thrash():
    # Park the phase on every bin edge and let each sample jitter by 20 ps either way
    for skew in (30.0, 230.0, 415.0):
        for half_cycles in range(8):
            phase = (skew + half_cycles * crossing.PERIOD_PS / 2) % crossing.PERIOD_PS
            _, slips = crossing.Lane(phase, skew, jitter_ps=20.0, seed=half_cycles).run(4000)
            assert len(slips) <= 1, (skew, half_cycles, slips)


def test_start_at_lower_cycle():
    for phase in range(0, 893, 23):
        reads, _ = crossing.Lane(phase + 0.2, 0.0).run(40)
        assert reads[0][2] == 17
        reads, _ = crossing.Lane(phase + 0.2, 230.0).run(40)
        assert reads[0][2] in (17, 18)


def test_start_at_upper_cycle_for_skew_of_phases():
    # A lane starts at 18 for a share D / T of seg_clk phases
    for skew in (230.0, 415.0):
        starts = [crossing.Lane(phase + 0.2, skew).run(40)[0][0][2] for phase in range(893)]
        assert set(starts) == {17, 18}
        assert abs(starts.count(18) - skew) <= 1, (skew, starts.count(18))


def test_zero_skew_reads_early_before_a_stall():
    # Without clock delays the window's lower edge meets the latency count
    lane = crossing.Lane(300.0, 0.0, crossing.ramp_drift(-crossing.MAX_DRIFT_PS))
    reads, slips = lane.run(3000)
    early = [edge for edge, _, latency in reads if latency == 16]
    assert early and slips
    assert max(sum(1 for edge in early if stall - 8 <= edge < stall) for stall, _ in slips) <= 6


# FIFO crossing at the 1.2 GHz grade

FAST = crossing.FAST_PERIOD_PS
FAST_DRIFT = crossing.max_drift_ps(FAST)
FAST_DUTY_ERROR = crossing.max_duty_error_ps(FAST)

# The top testbench delays core_clk into the design by the nominal skew, a delay of the layout, at every grade
BENCH_SKEW_PS = 230.0
FAST_SKEWS = (30.0, BENCH_SKEW_PS, 387.0)


def fast_upper_skew_limit():
    return upper_skew_limit(FAST, FAST_DRIFT, FAST_DUTY_ERROR)


def test_grade_limits_follow_the_period():
    assert abs(crossing.max_drift_ps() - crossing.MAX_DRIFT_PS) < 0.01
    assert abs(crossing.max_duty_error_ps() - crossing.MAX_DUTY_ERROR_PS) < 0.05
    assert abs(FAST_DRIFT - 3.27) < 0.005
    assert abs(FAST_DUTY_ERROR - 25.0) < 0.05
    assert abs(fast_upper_skew_limit() - 363.7) < 0.05


def test_fast_grade_samples_give_half_cycle_bins():
    for step in range(1, 400):
        position = 1.5 + step / 100 + 1e-6
        read_edge = (position + crossing.FIRST_WRITE) * FAST
        rise = crossing.Lane(0, 0, period_ps=FAST).written(read_edge - 2 * FAST)
        fall = crossing.Lane(0, 0, period_ps=FAST).written(read_edge - 2.5 * FAST)
        assert crossing.half_fill(rise, rise != fall) == math.ceil(2 * position - 4)


def test_fast_grade_steady_phase_keeps_window():
    for skew in FAST_SKEWS:
        spread, slips = lane_latencies(skew, 0.0, cycles=400, period=FAST)
        assert all(latencies <= {17, 18} for latencies in spread.values()), skew
        assert not any(slips), skew


def test_fast_grade_drift_keeps_lanes_within_one_cycle():
    for skew in FAST_SKEWS:
        for rate in (FAST_DRIFT, 1.0):
            spread, _ = lane_latencies(skew, rate, jitter=10.0, period=FAST)
            latencies = set().union(*spread.values())
            assert latencies <= {17, 18}, (skew, rate, latencies)
            assert all(max(values) - min(values) <= 1 for values in spread.values())


def test_fast_grade_skew_outside_budget_leaves_window():
    spread, _ = lane_latencies(-40.0, FAST_DRIFT, cycles=3000, period=FAST)
    assert 16 in set().union(*spread.values())
    spread, _ = lane_latencies(FAST / 2 + 33.0, FAST_DRIFT, cycles=3000, period=FAST)
    assert 19 in set().union(*spread.values())


def test_fast_grade_duty_limit_keeps_window():
    duty = high_phase(-FAST_DUTY_ERROR, FAST)
    spread, _ = lane_latencies(fast_upper_skew_limit(), FAST_DRIFT, jitter=crossing.MAX_JITTER_PS, duty=duty,
                               period=FAST)
    assert set().union(*spread.values()) <= {17, 18}
    assert all(max(values) - min(values) <= 1 for values in spread.values())


def test_fast_grade_duty_beyond_limit_leaves_window():
    duty = high_phase(-1.5 * FAST_DUTY_ERROR, FAST)
    spread, _ = lane_latencies(fast_upper_skew_limit(), FAST_DRIFT, jitter=crossing.MAX_JITTER_PS, duty=duty,
                               period=FAST)
    assert 19 in set().union(*spread.values())
    spread, _ = lane_latencies(fast_upper_skew_limit() + 5.0, FAST_DRIFT, jitter=crossing.MAX_JITTER_PS,
                               duty=high_phase(-FAST_DUTY_ERROR, FAST), period=FAST)
    assert 19 in set().union(*spread.values())


def test_fast_grade_one_slip_per_cycle_of_drift():
    for rate in (FAST_DRIFT, -FAST_DRIFT, 0.9):
        lane = crossing.Lane(400.0, BENCH_SKEW_PS, crossing.ramp_drift(rate), 10.0, period_ps=FAST)
        reads, slips = lane.run(20000)
        whole = abs(rate) * 20000 / FAST
        kinds = {kind for _, kind in slips}
        assert whole - 1.5 < len(slips) <= whole + 1, (rate, len(slips), whole)
        assert kinds == ({crossing.DROP} if rate > 0 else {crossing.STALL})


def test_fast_grade_slips_stay_apart():
    # Drift that reverses every 160 cycles (523 ps of phase) at the grade's limit
    rate = FAST_DRIFT
    jitter = crossing.MAX_JITTER_PS
    for excess in (0.0, FAST_DUTY_ERROR):
        bound = FAST / 2 - 2 * jitter - 5.5 * rate - excess
        reversals = 0
        for phase in range(0, math.ceil(FAST), 47):
            lane = crossing.Lane(phase + 0.5, BENCH_SKEW_PS, crossing.ramp_drift(rate, 160), jitter,
                                 seed=phase, duty=high_phase(excess, FAST), period_ps=FAST)
            _, slips = lane.run(8000)
            for (first, first_kind), (second, second_kind) in zip(slips, slips[1:]):
                assert (second - first) * rate >= bound, (excess, phase, first, second)
                reversals += first_kind != second_kind
        assert reversals > 50, (excess, reversals)


def test_fast_grade_jitter_at_each_threshold_does_not_thrash():
    for skew in FAST_SKEWS:
        for half_cycles in range(8):
            phase = (skew + half_cycles * FAST / 2) % FAST
            _, slips = crossing.Lane(phase, skew, jitter_ps=20.0, seed=half_cycles, period_ps=FAST).run(4000)
            assert len(slips) <= 1, (skew, half_cycles, slips)


def test_fast_grade_start_at_upper_cycle_for_skew_of_phases():
    for phase in range(0, math.ceil(FAST), 23):
        reads, _ = crossing.Lane(phase + 0.2, 0.0, period_ps=FAST).run(40)
        assert reads[0][2] == 17
    for skew in (BENCH_SKEW_PS, 387.0):
        starts = [crossing.Lane(phase + 0.2, skew, period_ps=FAST).run(40)[0][0][2] for phase in range(math.ceil(FAST))]
        assert set(starts) == {17, 18}
        assert abs(starts.count(18) - skew) <= 1, (skew, starts.count(18))


# Drift run of the top testbench

# The 16 phase sets of the top testbench's drift run (+test=drift +seed=1 +trace_latency) at each grade. Each set
# gives every lane's seg_clk phase after the bench's core_clk rises, in whole ps, and its drift in fs per core
# cycle, then, per lane, the latency of the first read after the restart, the number of latency changes and the
# number of slips that the bench saw.
DRIFT_RUN_BASE = [
    ("664/94 242/-76 564/299 281/-97 657/120 296/-215 629/103 264/-84",
     "17 17 17 17 17 17 17 17", "2 1 2 1 2 1 2 1", "1 1 1 1 1 1 1 1"),
    ("273/-116 630/205 331/-195 658/67 270/-75 633/160 249/-241 608/291",
     "17 17 17 17 17 17 17 17", "1 2 1 2 1 2 1 2", "1 1 1 1 1 1 1 1"),
    ("661/68 254/-71 641/99 258/-158 575/202 260/-123 653/60 249/-56",
     "17 17 17 17 17 17 17 17", "2 1 2 1 2 1 2 1", "1 1 1 1 1 1 1 1"),
    ("242/-44 657/75 266/-211 608/235 251/-188 666/69 320/-242 605/294",
     "17 17 17 17 17 17 17 17", "1 2 1 2 1 2 1 2", "1 1 1 1 1 1 1 1"),
    ("293/600 318/-1322 670/463 662/-1233 888/1444 697/-852 255/1312 644/-977",
     "17 17 17 17 17 17 17 17", "0 2 1 1 2 0 1 1", "0 1 0 1 1 0 0 1"),
    ("655/-576 867/1213 218/-368 578/1083 196/-1367 429/1390 384/-772 797/1384",
     "17 17 18 17 18 17 17 17", "0 1 0 1 1 1 2 1", "0 0 0 0 0 0 1 0"),
    ("876/1097 187/-1481 105/358 278/-392 334/838 613/-1164 796/784 471/-537",
     "17 18 18 17 17 17 17 17", "1 1 0 1 0 1 1 1", "0 0 0 1 0 1 0 1"),
    ("227/-402 439/935 704/-529 136/1379 779/-273 191/1074 481/-1487 118/744",
     "18 17 17 18 17 18 17 18", "0 1 0 1 0 1 2 0", "0 0 0 1 0 1 1 0"),
    ("605/3500 626/-3500 69/1544 44/-2115 836/3243 114/-2052 250/3394 720/-2074",
     "17 17 18 18 17 18 17 17", "3 4 1 3 3 3 3 2", "1 2 1 1 1 1 1 1"),
    ("413/-1694 763/1646 704/-3500 387/3500 347/-2762 352/3270 183/-1847 609/2603",
     "17 17 17 17 17 17 18 17", "2 2 4 3 4 3 2 3", "1 1 2 1 2 1 1 1"),
    ("889/2923 239/-3382 312/1618 274/-3337 364/3500 184/-3500 359/1662 502/-2259",
     "17 17 17 17 17 18 17 17", "3 4 1 4 3 4 1 2", "1 2 0 2 1 2 0 1"),
    ("770/-2929 500/3276 466/-2304 280/1652 390/-2379 327/2139 100/-3500 215/3500",
     "17 17 17 17 17 17 18 18", "3 3 3 1 3 1 4 4", "2 1 2 0 2 0 2 2"),
    ("652/3500 815/-3500 549/3500 144/-3500 507/3500 431/-3500 303/3500 729/-3500",
     "17 17 17 18 17 17 17 17", "6 8 6 8 6 7 6 8", "2 4 2 4 2 3 2 4"),
    ("365/-3500 3/3500 371/-3500 53/3500 348/-3500 787/3500 641/-3500 250/3500",
     "17 18 17 18 17 17 17 17", "7 6 7 8 7 8 7 6", "3 4 3 4 3 4 3 2"),
    ("457/3500 581/-3500 385/3500 219/-3500 537/3500 736/-3500 660/3500 112/-3500",
     "17 17 17 18 17 17 17 18", "11 12 11 11 11 12 11 12", "5 6 5 5 5 6 5 6"),
    ("135/-3500 864/3500 26/-3500 490/3500 492/-3500 379/3500 783/-3500 830/3500",
     "18 17 18 17 17 17 17 17", "11 12 12 11 12 11 11 12", "5 6 6 5 6 5 6 6"),
]

DRIFT_RUN_FAST = [
    ("634/55 274/-222 613/129 239/-51 586/187 240/-136 638/154 286/-164",
     "17 17 17 17 17 17 17 17", "2 1 2 1 2 1 2 1", "1 1 1 1 1 1 1 1"),
    ("247/-68 635/203 279/-253 636/76 301/-281 566/205 253/-83 623/91",
     "17 17 17 17 17 17 17 17", "1 2 1 2 1 2 1 2", "1 1 1 1 1 1 1 1"),
    ("635/165 262/-287 635/109 256/-84 595/168 266/-111 539/244 262/-58",
     "17 17 17 17 17 17 17 17", "2 1 2 1 2 1 2 1", "1 1 1 1 1 1 1 1"),
    ("238/-222 637/85 332/-282 601/146 306/-207 617/214 324/-243 576/258",
     "17 17 17 17 17 17 17 17", "1 2 1 2 1 2 1 2", "1 1 1 1 1 1 1 1"),
    ("81/23 181/-324 427/83 113/-886 46/1039 29/-1475 137/615 490/-1078",
     "18 18 17 18 18 18 18 17", "0 0 0 1 0 2 0 2", "0 0 0 0 0 1 0 1"),
    ("747/-788 258/1442 424/-149 121/1071 692/-661 233/1300 11/-713 799/20",
     "17 17 17 18 17 17 18 17", "0 1 0 1 0 1 1 0", "0 0 0 1 0 0 0 0"),
    ("251/1088 485/-242 8/733 735/-1020 437/609 257/-1074 316/463 185/-1306",
     "17 17 18 17 17 17 17 18", "0 0 0 1 0 2 0 1", "0 0 0 1 0 1 0 0"),
    ("74/-502 359/326 147/-1155 797/368 291/-812 334/1239 117/-700 250/272",
     "18 17 18 17 17 17 18 17", "1 0 1 1 2 1 1 0", "0 0 0 0 1 0 0 0"),
    ("442/3267 249/-3267 769/3004 209/-1700 462/3077 334/-2581 585/2796 386/-2911",
     "17 17 17 18 17 17 17 17", "3 4 3 2 3 4 3 4", "1 2 1 1 1 2 1 2"),
    ("722/-1961 628/2996 60/-3267 470/3267 107/-2817 80/2427 61/-2554 830/2905",
     "17 17 18 17 18 18 18 17", "2 3 4 3 3 2 3 3", "1 1 2 1 1 1 1 1"),
    ("586/2092 368/-1744 774/2043 50/-2948 254/3267 283/-3267 662/1772 34/-2644",
     "17 17 17 18 17 17 17 18", "2 2 3 3 3 4 2 3", "1 1 1 1 1 2 1 1"),
    ("1/-2651 501/1930 197/-2903 548/1620 450/-3007 691/2712 825/-3267 696/3267",
     "18 17 18 17 17 17 17 17", "3 1 3 1 4 3 3 4", "1 0 1 0 2 1 2 2"),
    ("527/3267 79/-3267 426/3267 346/-3267 156/3267 600/-3267 277/3267 178/-3267",
     "17 18 17 17 18 17 17 18", "6 8 6 7 8 7 6 8", "2 4 2 3 4 3 2 4"),
    ("712/-3267 22/3267 610/-3267 387/3267 540/-3267 738/3267 751/-3267 440/3267",
     "17 18 17 17 17 17 17 17", "8 6 7 6 7 8 8 6", "4 4 3 2 3 4 4 2"),
    ("25/3267 676/-3267 109/3267 586/-3267 149/3267 342/-3267 816/3267 743/-3267",
     "18 17 18 17 18 17 17 17", "11 12 12 12 12 12 12 11", "6 6 6 6 6 6 6 6"),
    ("282/-3267 419/3267 291/-3267 349/3267 450/-3267 36/3267 91/-3267 727/3267",
     "17 17 17 17 17 18 18 17", "12 11 12 11 12 11 12 11", "6 5 6 5 6 6 6 5"),
]


def bench_edge_drift(rate_fs, period_fs):
    # Change of each seg_clk period, in fs rounded towards zero, for a phase drift of rate_fs per core cycle
    change = abs(rate_fs) * period_fs // (period_fs - rate_fs)
    return change if rate_fs >= 0 else -change


def bench_legs(number, rate_fs, period):
    """Core cycles and seg_clk period change in ps of each drift leg of a set, as the bench draws them"""
    period_fs = round(period * 1000)
    limit_fs = round(period_fs * crossing.MAX_DRIFT_PPM / 1e6)
    rate = bench_edge_drift(rate_fs, period_fs) / 1000
    if number < 4:
        lead = bench_edge_drift(limit_fs, period_fs) / 1000 if rate_fs > 0 else 0.0
        return [(period_fs // limit_fs, lead), (800, rate)]
    if number < 12:
        return [(500, rate)]
    if number < 14:
        return [(500, rate), (500, bench_edge_drift(-rate_fs, period_fs) / 1000)]
    return [(1500, rate)]


def replay_lane(phase, skew, legs, period, settle=400, rest=120):
    # Hold the phase while the lane starts, then take each leg's period change at every seg_clk rise inside it
    spans = []
    time = settle * period
    for cycles, change in legs:
        spans.append((time, time + cycles * period, change))
        time += cycles * period
    edges = settle + sum(cycles for cycles, _ in legs) + rest
    changes = []
    time = phase
    for _ in range(edges + 10):
        change = next((value for low, high, value in spans if low <= time < high), 0.0)
        changes.append(change)
        time += period + change
    return crossing.Lane(phase, skew, lambda edge: changes[edge], period_ps=period).run(edges)


def check_drift_run(run, period):
    skew = BENCH_SKEW_PS
    for number, (lanes, starts, changes, slips) in enumerate(run):
        for lane, item in enumerate(lanes.split()):
            phase, rate = (int(value) for value in item.split("/"))

            # The bench prints each phase rounded down to the ps, so the replay takes the middle of that ps
            reads, lane_slips = replay_lane(phase + 0.5, skew, bench_legs(number, rate, period), period)
            latencies = [latency for _, _, latency in reads]
            runs = [latency for index, latency in enumerate(latencies) if index == 0 or latency != latencies[index - 1]]
            where = (number, lane, phase, rate)
            assert runs[0] == int(starts.split()[lane]), where
            assert len(runs) - 1 == int(changes.split()[lane]), where
            assert set(runs) <= {17, 18}, where
            assert len(lane_slips) == int(slips.split()[lane]), where
            if number < 12 or number >= 14:
                assert {kind for _, kind in lane_slips} <= ({crossing.DROP} if rate > 0 else {crossing.STALL}), where


def test_drift_run_agrees_with_bench_base_grade():
    check_drift_run(DRIFT_RUN_BASE, crossing.PERIOD_PS)


def test_drift_run_agrees_with_bench_fast_grade():
    check_drift_run(DRIFT_RUN_FAST, FAST)
