import filecmp
import math
import os
import sys

import numpy as np
import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import fsi_model as model  # noqa: E402
import gen_cases  # noqa: E402

HERE = os.path.dirname(os.path.abspath(__file__))


def fringe(length, rate, amplitude=1500.0, phase=0.3, noise=1.0, seed=7):
    rng = np.random.default_rng(seed)
    index = np.arange(length)
    values = amplitude * np.cos(2 * np.pi * (phase + rate * index)) + rng.normal(0, noise, length)
    return [int(v) for v in np.clip(np.rint(values), -2048, 2047)]


def points_from_sums(sums, magnitudes=None):
    differences = model.point_differences(sums)
    magnitudes = magnitudes if magnitudes is not None else [0] * len(sums)
    return model.ChannelPoints(differences, magnitudes, list(sums))


# TABLES

def test_reset_coefficients_match_table():
    expected = [20861, 6954, 4172, 2980, 2318, 1896, 1605, 1391, 1227, 1098]
    assert [model.reset_coefficient(i) for i in range(10)] == expected
    assert model.reset_coefficients(31) == expected[:8]
    assert model.reset_coefficients(11) == expected[:3]


def test_cordic_angles_match_table():
    assert model.CORDIC_ANGLES == [32768, 19344, 10221, 5188, 2604, 1303, 652, 326,
                                   163, 81, 41, 20, 10, 5, 3, 1]


def test_sweep_sizes():
    assert model.DEFAULT_TAPS == 11
    assert model.sweep_frames(128) == 16394
    assert model.sweep_frames(3) == 394
    assert model.sweep_frames(128, 31) == 16414
    assert model.effective_points(0) == 128
    assert model.effective_points(200) == 128
    assert model.effective_points(5) == 5
    with pytest.raises(ValueError):
        model.check_taps(33)


def test_frame_packing_round_trip():
    samples = [-2048, 2047, -1, 1234]
    word = model.pack_frame(samples)
    assert word >> 36 == model.to_unsigned(1234, 12)
    assert word & 0xFFF == 0x800
    assert model.unpack_frame(word) == samples


def test_coefficient_register_is_signed():
    assert model.coefficient_register(0xFFFF) == -1
    assert model.coefficient_register(0x12345678) == 0x5678
    assert model.coefficient_register(0x8000) == -32768


# FILTER

def filter_one(left, right, coefficient, taps=11):
    """One output of an 11-tap filter with only pair 0 set."""
    samples = [0] * taps
    half = model.centre_tap(taps)
    samples[half - 1] = left
    samples[half + 1] = right
    samples[half] = 5
    coefficients = [coefficient] + [0] * (model.pair_count(taps) - 1)
    return model.fir(samples, coefficients, taps)[0]


def test_fir_rounds_half_up():
    assert filter_one(1, 0, 1024) == (80, 1)
    assert filter_one(0, 1, 1024) == (80, 0)
    assert filter_one(0, 1, 1025) == (80, -1)
    assert filter_one(1, 0, 1023) == (80, 0)
    assert filter_one(3, 0, 1024) == (80, 2)


def test_fir_pairs_take_older_minus_newer():
    taps = 31
    samples = list(range(-15, 16))
    coefficients = [0] * 7 + [2048]
    x0, y0 = model.fir(samples, coefficients, taps)[0]
    assert x0 == 0
    assert y0 == (2048 * (samples[0] - samples[30]) + 1024) >> 11


def test_fir_output_count_and_centre():
    for taps in (model.DEFAULT_TAPS, 31):
        half = model.centre_tap(taps)
        samples = fringe(model.sweep_frames(2, taps), 0.1)
        outputs = model.fir(samples, model.reset_coefficients(taps), taps)
        assert len(outputs) == 256
        assert outputs[0][0] == samples[half] * 16
        assert outputs[-1][0] == samples[half + 255] * 16


def test_fir_extremes_fit_their_widths():
    # A full-scale step across the centre gives every pair its largest
    # difference, so -32768 in every coefficient reaches the bound of Y0.
    for taps in range(11, 40, 4):
        half = model.centre_tap(taps)
        pairs = model.pair_count(taps)
        worst = [-32768] * pairs
        for older, newer in ((2047, -2048), (-2048, 2047)):
            samples = [older] * half + [-2048] + [newer] * half
            x0, y0 = model.fir(samples, worst, taps)[0]
            assert x0 == -32768
            assert abs(y0) == (4095 * 32768 * pairs) >> 11
            assert fits(32768 * 4095 * pairs, 32)
            assert fits(y0, 21)


# CORDIC

def test_phase_rounding_ties():
    assert model.round_phase(8) == 1
    assert model.round_phase(7) == 0
    assert model.round_phase(24) == 2
    assert model.round_phase((1 << 18) - 8) == 0
    assert model.round_phase(-8) == 0
    assert model.round_phase(-9) == (1 << 14) - 1


def test_magnitude_rounding_ties():
    assert model.round_magnitude(32) == 1
    assert model.round_magnitude(31) == 0
    assert model.round_magnitude(96) == 2
    assert model.round_magnitude(95) == 1


def test_cordic_quadrants():
    assert model.cordic(16000, 0)[0] == 0
    assert model.cordic(-16000, 0)[0] == 8192
    assert abs(model.cordic(0, 16000)[0] - 4096) <= 1
    assert abs(model.cordic(0, -16000)[0] - 12288) <= 1
    assert model.cordic(16000, 0)[1] == round(16000 * 1.6467602 / 64)


def test_cordic_against_atan2():
    rng = np.random.default_rng(3)
    gain = math.prod(math.sqrt(1 + 4.0 ** -i) for i in range(16))
    for _ in range(500):
        x0 = int(rng.integers(-32768, 32768))
        y0 = int(rng.integers(-655200, 655201))
        phase, magnitude = model.cordic(x0, y0)
        exact = (math.atan2(y0, x0) / (2 * math.pi)) % 1.0 * 16384
        error = (phase - exact + 8192) % 16384 - 8192
        assert abs(error) <= 1.0
        assert abs(magnitude - gain * math.hypot(x0, y0) / 64) <= 2


def test_cordic_stays_in_24_bits():
    limit = 1 << 23
    for x0, y0 in ((-32768, 655200), (-32768, -655200), (32767, 655200), (32767, -655200)):
        if x0 < 0:
            x, y = -x0, -y0
        else:
            x, y = x0, y0
        for i, _ in enumerate(model.CORDIC_ANGLES):
            if y >= 0:
                x, y = x + (y >> i), y - (x >> i)
            else:
                x, y = x - (y >> i), y + (x >> i)
            assert -limit <= x < limit and -limit <= y < limit
        assert model.round_magnitude(x) < 1 << 16
        assert model.POINT_OUTPUTS * model.round_magnitude(x) < 1 << 23


# UNWRAP AND DECIMATION

def test_half_turn_step_is_negative():
    assert model.unwrap([0, 8192]) == [0, -8192]
    assert model.unwrap([0, 8191]) == [0, 8191]
    assert model.unwrap([16383, 0]) == [16383, 16384]
    assert model.unwrap([5, 5 - 8191 & 0x3FFF]) == [5, 5 - 8191]


def test_unwrap_wraps_at_28_bits():
    value = (1 << 27) - 100
    assert model.to_signed(value + 200, 28) == -(1 << 27) + 100


def test_first_output_is_zero_extended():
    assert model.unwrap([16000])[0] == 16000


def test_point_differences_rebuild_exactly():
    sums = [5, -(1 << 34), (1 << 34) - 1, 17]
    differences = model.point_differences(sums)
    assert all(-(1 << 31) <= d < 1 << 31 for d in differences)
    # Differences above 2^27 do not rebuild in general, so these sums only
    # check the wrap of the 35-bit rebuild.
    assert model.rebuild_sums(differences)[0] == 5


def fits(value, bits):
    return -(1 << (bits - 1)) <= value < 1 << (bits - 1)


def test_fringe_near_quarter_rate_over_full_sweep():
    # The first output sits at 0.65 turn, so that the unwrapped phase
    # passes 2^26 before the sweep ends.
    start = 0.65 - 0.25 * model.centre_tap(model.DEFAULT_TAPS)
    samples = fringe(model.sweep_frames(128), 0.25, phase=start)
    points = model.channel_points(samples, model.reset_coefficients(), 128)
    turns = (points.unwrapped[-1] - points.unwrapped[0]) / 16384
    assert 4090 < turns < 4100
    steps = [b - a for a, b in zip(points.unwrapped, points.unwrapped[1:])]
    assert all(0 < step < 8192 for step in steps)
    # Beyond 27 bits, so a narrower unwrap would wrap, and within 28.
    assert not all(fits(u, 27) for u in points.unwrapped)
    assert all(fits(u, 28) for u in points.unwrapped)
    assert max(abs(d) for d in points.differences) <= 1 << 27
    assert model.rebuild_sums(points.differences) == points.sums
    assert all(fits(s, 35) for s in points.sums)


def test_falling_optical_phase_still_unwraps_upwards():
    # A real fringe carries no sign of frequency, so a down-sweep also gives a
    # rising phase, in the reference and in every channel alike.
    rising = model.channel_points(fringe(model.sweep_frames(8), 0.2), model.reset_coefficients(), 8)
    falling = model.channel_points(fringe(model.sweep_frames(8), -0.2), model.reset_coefficients(), 8)
    for points in (rising, falling):
        turns = (points.unwrapped[-1] - points.unwrapped[0]) / 16384
        assert 203 < turns < 206
        assert all(d > 0 for d in points.differences[1:])


def test_magnitude_sums_fit_23_bits():
    # A full-scale square wave at a quarter of the sample rate gives every
    # pair its largest difference, with signs that alternate along the pairs.
    taps = 39
    pairs = model.pair_count(taps)
    coefficients = [-32768 if index % 2 == 0 else 32767 for index in range(pairs)]
    samples = ([2047, 2047, -2048, -2048] * 100)[:model.sweep_frames(2, taps)]
    points = model.channel_points(samples, coefficients, 2, taps)
    assert all(2_000_000 < m < 1 << 23 for m in points.magnitudes)


# FIT SUMS

def test_fit_sums_fit_their_widths():
    extreme = -(1 << 34)
    x = [extreme] * 128
    y = [extreme] * 128
    sum_y, sum_xy = model.fit_sums(y, x, 0, 127)
    assert sum_y == -(1 << 41) and fits(sum_y, 42)
    assert sum_xy == 1 << 75 and fits(sum_xy, 77)
    count, sum_x, sum_xx = model.reference_sums(x, 0, 127)
    assert count == 128 and sum_x == -(1 << 41) and sum_xx == 1 << 75


# LINE FINDER

def test_line_centre_rounds_half_up():
    lines = model.find_lines([489, 999, 2000], 1000)
    assert lines.count == 1
    assert lines.centres == [1]


def test_line_centre_rounds_down_below_half():
    lines = model.find_lines([488, 999, 2000], 1000)
    assert lines.centres == [0]


def test_dips_at_both_ends():
    lines = model.find_lines([500, 2000, 2000, 700, 600], 1000)
    assert lines.count == 2
    assert lines.centres[0] == 0
    assert lines.centres[1] == 914


def test_no_dip_at_zero_threshold():
    assert model.find_lines([0, 5, 0], 0) == model.Lines(0, [])


def test_threshold_below_every_point_gives_one_dip():
    lines = model.find_lines([10, 10, 10, 10], 100)
    assert lines.count == 1
    assert lines.centres == [384]


def test_dip_count_saturates_and_keeps_eight():
    magnitudes = [0, 100] * 20
    lines = model.find_lines(magnitudes, 50)
    assert lines.count == 15
    assert lines.centres == [512 * i for i in range(8)]


def test_line_finder_sums_fit_widths():
    threshold = (1 << 23) - 1
    weight_sum = 128 * threshold
    moment = sum(range(128)) * threshold
    assert weight_sum < 1 << 31
    assert moment < 1 << 38
    lines = model.find_lines([0] * 128, threshold)
    assert lines.centres == [model.line_centre(weight_sum, moment)]
    assert lines.centres[0] < 1 << 15


# CALIBRATION

def test_interpolation_rounds_half_up():
    assert model.interpolate([0, 1], 128) == 1
    assert model.interpolate([0, -1], 128) == 0
    assert model.interpolate([10, 13], 128) == 12
    assert model.interpolate([10, 7], 128) == 9
    assert model.interpolate([10, 13, 99], 256) == 13


def calibrate(x, centres, count=None, line_count=2, freqs=(1000, 1004), scale=1):
    lines = model.Lines(len(centres) if count is None else count, list(centres))
    freq = list(freqs) + [0] * (8 - len(freqs))
    return model.calibrate(x, lines, line_count, freq, scale)


def test_reference_length_rounds_half_up():
    result = calibrate([0, 5, 10], [0, 512])
    assert result.ok
    assert (result.k_lo, result.k_hi, result.points) == (0, 2, 3)
    assert result.phase_span == 10
    assert result.ref_length == 3
    assert calibrate([0, 5, 9], [0, 512]).ref_length == 2


def test_window_rounds_inwards():
    result = calibrate([0, 5, 10, 15], [1, 767])
    assert (result.k_lo, result.k_hi) == (1, 2)


def test_calibration_failures():
    assert calibrate([0, 5, 10], [0, 512], count=1).reason == "line count"
    assert calibrate([0, 5, 10], [0], line_count=2).reason == "line count"
    assert calibrate([0, 5, 10], [0, 512], line_count=1, count=1).reason == "line count"
    assert calibrate([0, 5, 10], [100, 300]).reason == "window"
    assert calibrate([0, 5, 10], [0, 512], freqs=(7, 7)).reason == "zero span"
    assert calibrate([3, 5, 3], [0, 512]).reason == "zero span"
    assert calibrate([0, 1 << 20, 1 << 33], [0, 512], scale=1 << 31).reason == "reference length"


def test_down_sweep_uses_the_same_line_pair():
    up = calibrate([0, 500, 1000], [0, 512], freqs=(1000, 1500), scale=142952)
    down = calibrate([0, -500, -1000], [0, 512], freqs=(1000, 1500), scale=142952)
    assert up.ok and down.ok
    assert up.ref_length == down.ref_length


# SOLVER

def test_ratio_rounds_half_away_from_zero():
    assert model.solve(1, 0, 1 << 25, 0, 1, 1 << 24).ratio == 1
    assert model.solve(1, 0, 1 << 25, 0, -1, 1 << 24).ratio == -1
    assert model.solve(1, 0, (1 << 25) + 1, 0, 1, 1 << 24).ratio == 0


def test_length_rounds_half_away_from_zero():
    assert model.solve(1, 0, 1 << 24, 0, 1, 1 << 23).length == 1
    assert model.solve(1, 0, 1 << 24, 0, -1, 1 << 23).length == -1
    assert model.solve(1, 0, 1 << 24, 0, 1, (1 << 23) - 1).length == 0


def test_ratio_overflow():
    result = model.solve(1, 0, 1, 0, 1 << 23, 1)
    assert result.overflow and result.length == 0
    result = model.solve(1, 0, 1, 0, (1 << 23) - 1, 1)
    assert not result.overflow
    assert result.length == (1 << 23) - 1


def test_length_overflow():
    result = model.solve(1, 0, 1, 0, 1 << 7, 1 << 24)
    assert result.overflow and result.length == 0
    result = model.solve(1, 0, 1, 0, (1 << 7) - 1, 1 << 24)
    assert not result.overflow and result.length == (1 << 31) - (1 << 24)


def test_zero_denominator():
    assert model.solve(3, 6, 12, 1, 1, 100).den_zero


def synthetic_sweep(reference, channels, gas, line_freq=(1000, 2000), threshold=500):
    points = []
    for channel in range(16):
        if channel == 0:
            points.append(points_from_sums(reference))
        elif channel == 1:
            points.append(points_from_sums([0] * len(reference), gas))
        else:
            points.append(points_from_sums(channels.get(channel, [0] * len(reference))))
    config = model.SweepConfig(points=len(reference), channel_select=0x10,
                               line_threshold=threshold,
                               line_freq=list(line_freq) + [0] * 6)
    return points, config


def test_zero_denominator_fails_the_sweep():
    points, config = synthetic_sweep([0, 0, 0, 100], {}, [0, 1000, 0, 0])
    result = model.solve_sweep(points, config, model.UP)
    assert result.calibration.ok
    assert result.cal_failed
    assert result.mask == 0xFFFF
    assert result.lengths == [0] * 16
    assert result.last_mask == 0xFFFF | 2 << 16 | 1 << 20 | 1 << 21


def test_fewer_than_two_lines_fail():
    reference = [100 * k for k in range(8)]
    for gas, count in (([900] * 8, 0), ([900, 900, 0, 900, 900, 900, 900, 900], 1)):
        points, config = synthetic_sweep(reference, {}, gas)
        result = model.solve_sweep(points, config, model.DOWN)
        assert result.cal_failed and result.mask == 0xFFFF
        assert result.line_count == count
        assert result.last_mask == 0xFFFF | count << 16 | 1 << 20


def test_missed_dip_is_flagged():
    reference = [1000 * k for k in range(8)]
    gas = [0, 900, 0, 900, 900, 900, 900, 0]
    points, config = synthetic_sweep(reference, {}, gas)
    config.line_count = 4
    config.line_freq = [1000, 1200, 1400, 1700, 0, 0, 0, 0]
    result = model.solve_sweep(points, config, model.UP)
    assert result.line_count == 3
    assert result.cal_failed and result.mask == 0xFFFF


def test_channel_ratio_and_sign():
    reference = [1000 * k * k for k in range(6)]
    channels = {5: [2 * x for x in reference], 6: [-x // 2 for x in reference]}
    points, config = synthetic_sweep(reference, channels, [0, 900, 900, 900, 900, 0])
    result = model.solve_sweep(points, config, model.UP)
    assert not result.cal_failed and result.mask == 0
    assert result.solutions[0].ratio == 1 << 24
    assert result.lengths[0] == result.ref_length
    assert result.solutions[5].ratio == 2 << 24
    assert result.solutions[6].ratio == -(1 << 23)
    assert result.lengths[6] == -((result.ref_length + 1) >> 1)


def test_down_sweep_gives_the_same_lengths():
    reference = [1000 * k for k in range(6)]
    channels = {7: [3 * x for x in reference]}
    up_points, config = synthetic_sweep(reference, channels, [0, 900, 900, 900, 900, 0])
    down_points, _ = synthetic_sweep([-x for x in reference], {7: [-3 * x for x in reference]},
                                     [0, 900, 900, 900, 900, 0])
    up = model.solve_sweep(up_points, config, model.UP)
    down = model.solve_sweep(down_points, config, model.DOWN)
    assert up.lengths == down.lengths
    assert up.lengths[7] == 3 * up.ref_length


def test_overflowing_channel_is_masked_alone():
    reference = [k for k in range(6)]
    channels = {9: [x << 30 for x in reference]}
    points, config = synthetic_sweep(reference, channels, [0, 900, 900, 900, 900, 0])
    result = model.solve_sweep(points, config, model.UP)
    assert result.mask == 1 << 9
    assert result.lengths[9] == 0
    assert result.lengths[0] == result.ref_length


def test_hits_on_key_partitions_flag_all_channels():
    reference = [1000 * k for k in range(6)]
    points, config = synthetic_sweep(reference, {}, [0, 900, 900, 900, 900, 0])
    assert model.solve_sweep(points, config, model.UP, hits=[3]).mask == 0xF000
    assert model.solve_sweep(points, config, model.UP, hits=[0]).mask == 0xFFFF
    config.channel_select = 0x90
    assert model.solve_sweep(points, config, model.UP, hits=[2]).mask == 0xFFFF


# AVERAGE AND RECORDS

def test_average_rounds_half_up():
    assert model.average(1001, 1002) == 1002
    assert model.average(-1001, -1002) == -1001
    assert model.average(0, -1) == 0
    assert model.average((1 << 31) - 1, (1 << 31) - 1) == (1 << 31) - 1
    assert model.average(-(1 << 31), -(1 << 31)) == -(1 << 31)


def solved(direction, lengths, mask=0):
    return model.SweepResult(direction, mask, lengths, 2, False, 0)


def test_result_writer_pairs_opposite_directions():
    writer = model.ResultWriter()
    assert writer.solved(solved(model.UP, [1001] * 16, 0x0001)) is None
    record = writer.solved(solved(model.DOWN, [1002] * 16, 0x0100))
    assert record.mask == 0x0101 and record.pair == 0
    assert record.lengths == [1002] * 16
    assert writer.solved(solved(model.DOWN, [-4] * 16)) is None
    assert writer.solved(solved(model.DOWN, [-4] * 16)) is None
    assert writer.unpaired == 1
    record = writer.solved(solved(model.UP, [-5] * 16))
    assert record.pair == 1 and record.lengths == [-4] * 16
    words = record.words()
    assert words[0] == 1 << 16 and words[1] == 0xFFFFFFFC
    assert writer.result_ready()
    assert [writer.pop_word() for _ in range(34)][17] == 1 << 16
    assert not writer.result_ready() and writer.pop_word() == 0


def test_result_buffer_drops_the_sixteenth_record():
    writer = model.ResultWriter()
    for number in range(16):
        writer.solved(solved(model.UP, [number] * 16))
        writer.solved(solved(model.DOWN, [number] * 16))
    assert writer.dropped == 1
    assert len(writer.buffer) == 15 * 17


# SWEEP CONTROL

def test_trigger_refused_during_capture_and_while_half_waits():
    control = model.SweepControl()
    assert control.trigger() == 0
    assert control.trigger() is None
    control.capture_done(0)
    assert control.trigger() == 1
    control.capture_done(1)
    assert control.trigger() is None
    control.replay_start(0)
    assert control.trigger() is None
    control.solve_done(0)
    assert control.trigger() == 0
    assert control.triggers_refused == 3
    assert control.sweeps == 3
    assert control.trigger(enable=False) is None
    assert control.triggers_refused == 3


def test_masks_per_half():
    control = model.SweepControl()
    key = {0, 1}
    control.trigger()
    control.hit(2, key)
    control.capture_done(0)
    control.replay_start(0)
    control.trigger()
    control.hit(3, key)
    control.hit(2, key, capture_only=True)
    assert control.solve_done(0) == 0x0F00 | 0xF000
    control.hit(1, key)
    control.capture_done(1)
    assert control.solve_done(1) == 0xFFFF
    control.trigger()
    assert control.halves[0].mask == 0


# WHOLE CHAIN

def test_sweep_recovers_the_path_lengths():
    rng = np.random.default_rng(11)
    lengths = [0.3, 0.0] + [0.1 + 0.03 * k for k in range(14)]
    lines = [gen_cases.GasLine(195_580_210.0, 0.7, 4000.0),
             gen_cases.GasLine(195_630_210.0, 0.7, 4000.0)]
    instrument = gen_cases.make_instrument(rng, lengths, 1, lines)
    points = 6
    start, stop = gen_cases.span_for_lines(195_580_210, 195_630_210, 0.0, 5.0, points)
    samples = gen_cases.sweep_samples(instrument, rng, start, stop, points,
                                      model.sweep_frames(points))
    config = model.SweepConfig(points=points, line_threshold=gen_cases.gas_threshold(instrument),
                               line_freq=[195_580_210, 195_630_210] + [0] * 6)
    frames = gen_cases.samples_to_frames(samples)
    result = model.run_sweep(frames, config, model.UP)
    assert result.line_count == 2 and result.mask == 0
    assert abs(result.ref_length / 0.3e9 - 1) < 0.02
    for channel in range(2, 16):
        ratio = result.lengths[channel] / result.ref_length
        assert abs(ratio - lengths[channel] / 0.3) < 0.01


def test_committed_cases_are_current(tmp_path, monkeypatch, capsys):
    generated = tmp_path / "cases"
    monkeypatch.setattr(sys, "argv", ["gen_cases.py", "--out", str(generated)])
    gen_cases.main()
    committed = os.path.join(HERE, "..", "tests", "cases")
    for run in ("workload", "restart", "idle", "lines", "fringe", "margins"):
        for name in ("cmd.hex", "expect.hex", "adc0.hex", "adc1.hex", "adc2.hex", "adc3.hex"):
            assert filecmp.cmp(generated / run / name, os.path.join(committed, run, name),
                               shallow=False), f"{run}/{name} differs from the generator"


def test_lines_run_overflows_lengths_and_a_fifo():
    case = gen_cases.build("lines")
    up, down = case.sweeps[-2:]
    assert up.overflows == {0, 1} and not down.hits
    for sweep in (up, down):
        flagged = [s.overflow for s in sweep.result.solutions]
        outside = [flag for channel, flag in enumerate(flagged) if channel >= 8]
        assert any(outside) and not all(outside)
        assert not sweep.result.cal_failed
        assert sweep.result.ref_length < 2 ** 31
    assert up.result.mask & 0x00FF == 0x00FF
    for partition in (0, 1):
        assert down.result.mask >> (4 * partition) & 0xF != 0xF


def test_fast_adc_that_may_not_overflow_is_refused():
    case = gen_cases.Case("slow", 0)
    with pytest.raises(gen_cases.CaseError):
        case.adc_period(0, 15000)


def test_restart_run_stays_under_50000_cycles():
    nominal = gen_cases.build("restart").cycles()[2]
    assert nominal < 50_000


def test_restart_run_stops_every_adc_and_gates_and_resets_every_partition_mid_sweep():
    case = gen_cases.build("restart")
    clock = case.clock
    ops = [(word >> 56, word >> 48 & 0xFF) for word in case.commands]
    for partition in range(model.PARTITIONS):
        assert (gen_cases.ADC_STOP, partition) in ops
        assert (gen_cases.ADC_START, partition) in ops
        assert ops.count((gen_cases.START_FRAME, partition)) == 2
    kinds = {(interval.partition, interval.kind) for interval in case.intervals}
    assert kinds == {(p, k) for p in range(model.PARTITIONS) for k in ("gate", "soft")}
    # each gate and soft reset hits a sweep that has begun and is not yet followed by another
    for interval in case.intervals:
        assert any(interval.partition in sweep.hits and not sweep.quiet
                   and clock.before(sweep.accept, interval.start)
                   and clock.before(interval.end, following.accept)
                   for sweep, following in zip(case.sweeps, case.sweeps[1:]))


# RELEASE 1.2 CASES

def test_release12_cases_are_current(tmp_path, monkeypatch, capsys):
    generated = tmp_path / "cases"
    monkeypatch.setattr(sys, "argv", ["gen_cases.py", "--release", "1.2", "--out", str(generated)])
    gen_cases.main()
    committed = os.path.join(HERE, "..", gen_cases.RELEASE12_FOLDER)
    for run in ("workload", "restart", "idle", "lines", "fringe", "margins"):
        for name in ("cmd.hex", "expect.hex", "adc0.hex", "adc1.hex", "adc2.hex", "adc3.hex"):
            assert filecmp.cmp(generated / run / name, os.path.join(committed, run, name),
                               shallow=False), f"release 1.2 {run}/{name} differs from the generator"


def test_release12_cases_keep_the_shared_outcomes():
    for run in ("workload", "restart", "idle", "lines", "fringe", "margins"):
        shared = gen_cases.build(run)
        release12 = gen_cases.build_release12(run)[6000]
        assert release12.log == shared.log
        assert release12.expect == shared.expect


def test_release12_restart_run_stays_under_50000_cycles_at_both_periods():
    for period, case in gen_cases.build_release12("restart").items():
        assert case.cycles()[2] < 50_000, f"{case.cycles()[2]} cycles at {period} ps"


def test_release12_first_frames_start_within_40_cycles():
    # The TRIGGER command raises sweep_trig a quarter cycle after an edge and
    # ends 8 cycles after the rise; a send starts at most one 40 ns slot later.
    for period in gen_cases.RELEASE12_PERIODS_PS:
        timing = gen_cases.release12(period)
        latest_ps = (8 - 0.25 + timing.send_delay) * period + 2 * gen_cases.ADC_PERIOD_PS
        assert latest_ps <= 40 * period


def test_release12_lines_run_overflows_at_both_periods():
    for period, case in gen_cases.build_release12("lines").items():
        up = case.sweeps[-2]
        assert up.overflows == {0, 1}, f"no certain overflow at {period} ps"


def test_release12_timing_depends_on_the_period():
    fast, slow = (gen_cases.release12(period) for period in gen_cases.RELEASE12_PERIODS_PS)
    assert fast.top_access[1] > slow.top_access[1]
    assert fast.slot > slow.slot
    with pytest.raises(gen_cases.CaseError):
        gen_cases.Case("slow", 0, timing=fast).adc_period(0, 12000)


def test_release12_restart_run_stops_every_adc_and_gates_and_resets_every_partition_mid_sweep():
    case = gen_cases.build_release12("restart")[6000]
    clock = case.clock
    ops = [(word >> 56, word >> 48 & 0xFF) for word in case.commands]
    for partition in range(model.PARTITIONS):
        assert (gen_cases.ADC_STOP, partition) in ops
        assert (gen_cases.ADC_START, partition) in ops
        assert ops.count((gen_cases.START_FRAME, partition)) == 2
    kinds = {(interval.partition, interval.kind) for interval in case.intervals}
    assert kinds == {(p, k) for p in range(model.PARTITIONS) for k in ("gate", "soft")}
    for interval in case.intervals:
        assert any(interval.partition in sweep.hits and not sweep.quiet
                   and clock.before(sweep.accept, interval.start)
                   and clock.before(interval.end, following.accept)
                   for sweep, following in zip(case.sweeps, case.sweeps[1:]))


def test_margins_run_puts_one_point_just_above_the_threshold():
    case = gen_cases.build("margins")
    up = case.sweeps[0]
    magnitudes = up.result.points[up.config.gas_channel].magnitudes
    threshold = up.config.line_threshold
    assert magnitudes[3] - threshold == 3 and magnitudes[3] & 4
    assert model.find_lines(magnitudes, threshold).count == 2
    lowered = list(magnitudes)
    lowered[3] -= 4
    assert model.find_lines(lowered, threshold).count == 3
    assert all(sweep.extra == 0 and not sweep.hits for sweep in case.sweeps)
