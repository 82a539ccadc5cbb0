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


def lane_latencies(skew, rate, phases=range(0, 893, 31), cycles=6000, reverse_every=1500, jitter=0.0, duty=0.5):
    spread = {}
    slips = []
    for index, phase in enumerate(phases):
        direction = 1 if index % 2 == 0 else -1
        lane = crossing.Lane(phase + 0.37, skew, crossing.ramp_drift(direction * rate, reverse_every), jitter,
                             seed=index, duty=duty)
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


def upper_skew_limit():
    # The largest D, with setup, that the window check allows at the falling stage
    return crossing.PERIOD_PS / 2 - 5.5 * crossing.MAX_DRIFT_PS - crossing.MAX_JITTER_PS - crossing.MAX_DUTY_ERROR_PS


def high_phase(excess_ps):
    return 0.5 + excess_ps / crossing.PERIOD_PS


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
