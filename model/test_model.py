"""Reference model tests"""

import json
import os
import random
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

import machias_model as m  # noqa: E402
import make_case  # noqa: E402

REPOSITORY = os.path.dirname(HERE)


def plain_seed(aperture=0, d0=0, d1=0, d2=0, d3=0):
    return m.pack_seed(aperture, d0, d1, d2, d3)


def flat_samples(value=1):
    return [[value] * m.SAMPLES for _ in range(m.CHANNELS)]


def clean_streams(samples, faults=None):
    return make_case.build_streams(
        [[0] + list(row) for row in samples],
        faults or {"kind": "clean"}, random.Random(3))


def blank_cycle():
    return [(0, 0, 0)] * m.GROUPS


# Widths

def test_wrap_and_sat16():
    assert m.wrap(0x7FFFFFFF + 1, 32) == -(1 << 31)
    assert m.wrap(-(1 << 27) - 1, 28) == (1 << 27) - 1
    assert m.wrap(0x3FF, 10) == -1
    assert m.sat16(32768) == 32767
    assert m.sat16(-32769) == -32768
    assert m.sat16(-32768) == -32768


def test_seed_fields_round_trip():
    for fields in ((127, (1 << 17) - 1, -(1 << 15), (1 << 13) - 1, -(1 << 9)),
                   (0, 0, (1 << 15) - 1, -(1 << 13), (1 << 9) - 1),
                   (5, 1234, -1, -1, -1)):
        assert m.unpack_seed(m.pack_seed(*fields)) == fields
    assert m.pack_seed(1, 0, 0, 0, 0) == 1 << 57
    assert m.pack_seed(0, 1, 0, 0, 0) == 1 << 40
    assert m.pack_seed(0, 0, -1, 0, 0) == 0xFFFF << 24


def test_seed_offsets():
    assert m.seed_offset(0, 0) == 0
    assert m.seed_offset(0, 1) == 0
    assert m.seed_offset(0, 63) == 62
    assert m.seed_offset(31, 0) == 62
    assert m.seed_offset(31, 62) == 0
    assert m.seed_offset(31, 63) == 0
    assert m.seed_offset(10, 20) == 0
    assert m.seed_offset(10, 21) == 0
    assert m.seed_offset(10, 22) == 1
    used = {m.seed_offset(line, channel) for line in range(32) for channel in range(64)}
    assert used == set(range(63))


# Delay recurrence

def test_delay_matches_closed_form():
    rng = random.Random(5)
    for _ in range(50):
        seed = make_case.random_seed(rng)
        _, d0, d1, d2, d3 = m.unpack_seed(seed)
        track = m.delay_track(seed)
        for pixel in (0, 1, 2, 3, 64, 127):
            expected = (d0 * 4096 + pixel * d1 * 256
                        + pixel * (pixel - 1) // 2 * d2 * 4
                        + pixel * (pixel - 1) * (pixel - 2) // 6 * d3)
            assert track[pixel] == m.wrap(expected, 32)


def test_delay_registers_wrap():
    # D wraps at 32 bits
    assert m.step_delay((1 << 31) - 1, 1, 0, 0)[0] == -(1 << 31)
    assert m.step_delay(-(1 << 31), -1, 0, 0)[0] == (1 << 31) - 1

    # A1 wraps at 28 bits and D adds it sign-extended
    assert m.step_delay(0, (1 << 27) - 1, 1, 0)[1] == -(1 << 27)
    assert m.step_delay(100, -(1 << 27), 0, 0)[0] == 100 - (1 << 27)

    # A2 wraps at 24 bits, A3 stays
    assert m.step_delay(0, 0, (1 << 23) - 1, 1)[2] == -(1 << 23)
    assert m.step_delay(0, 0, -(1 << 23), -1)[2] == (1 << 23) - 1
    assert m.step_delay(0, 0, 0, -512)[3] == -512


def test_delay_update_uses_old_values():
    # every register updates at once from the old values
    assert m.step_delay(10, 20, 30, 40) == (30, 50, 70, 40)


def test_seed_registers_load():
    track = m.delay_track(plain_seed(d0=3, d1=-1, d2=-1, d3=-1))
    assert track[0] == 3 << 12
    assert track[1] == (3 << 12) - 256
    assert track[2] == (3 << 12) - 512 - 4


# Transmit delay and address

def test_transmit_delay_wraps():
    assert m.transmit_delay(((1 << 23) - 1, 0, 1), 0, 1) == -(1 << 23)
    assert m.transmit_delay((-(1 << 23), -1, 0), 1, 0) == (1 << 23) - 1
    assert m.transmit_delay((100, 10, -3), 31, 127) == 100 + 310 - 381
    assert m.transmit_delay((0, 1 << 18, 1 << 16), 31, 127) == m.wrap(31 * (1 << 18) + 127 * (1 << 16), 24)


def test_address_rounds_halves_up():
    assert m.sample_address(0, 2048) == 1
    assert m.sample_address(0, 2047) == 0
    assert m.sample_address(0, -2048) == 0
    assert m.sample_address(0, -2049) == -1
    assert m.sample_address(1 << 19, 0) == 1
    assert m.sample_address((1 << 19) - 256, 0) == 0
    assert m.sample_address((1 << 19) - 1, 0) == 0
    assert m.sample_address(256, 2047) == 1

    # D is signed, so its shift floors
    assert m.sample_address(-1, 2048) == 0
    assert m.sample_address(0, 2048) == 1
    assert m.sample_address(-(1 << 19), 0) == 0
    assert m.sample_address(-(1 << 19) - 1, 0) == -1


def test_address_range_edges():
    seeds = [plain_seed()] * 64
    samples = flat_samples()

    # pixel p reads sample p - 1, so pixel 0 reads -1
    image, _ = m.form_angle(samples, seeds, (-4096, 0, 4096), 0)
    assert image[0][0] == 0
    assert image[0][1] == 64
    assert image[5][127] == 64

    # pixel p reads sample 385 + p, so pixel 127 reads 512
    image, _ = m.form_angle(samples, seeds, (385 * 4096, 0, 4096), 0)
    assert image[0][126] == 64
    assert image[0][127] == 0


def test_address_reads_the_right_sample():
    rng = random.Random(9)
    samples = [[rng.randrange(-30000, 30000) for _ in range(512)] for _ in range(64)]
    seeds = [plain_seed(d0=(offset * 5 + 7) << 8) for offset in range(64)]
    image, _ = m.form_angle(samples, seeds, (2 * 4096, 4096, 3 * 4096), 0)
    for line, pixel in ((0, 0), (7, 50), (31, 100)):
        expected = 0
        for channel in range(64):
            address = m.seed_offset(line, channel) * 5 + 7 + 2 + line + 3 * pixel
            if address < 512:
                expected += samples[channel][address]
        assert image[line][pixel] == m.sat16(expected)


def test_aperture_edge():
    seeds = [plain_seed(d0=10 << 8)] * 64
    seeds[5] = plain_seed(aperture=5, d0=10 << 8)
    image, _ = m.form_angle(flat_samples(), seeds, (0, 0, 0), 0)

    # line 0 uses offset 5 on channel 6 only, line 10 on channels 15 and 26
    assert image[0][4] == 63
    assert image[0][5] == 64
    assert image[10][4] == 62
    assert image[10][5] == 64


# Scaling

def test_scale_rounding_and_saturation():
    assert m.scale_pixel(8, 4) == 1
    assert m.scale_pixel(7, 4) == 0
    assert m.scale_pixel(-8, 4) == 0
    assert m.scale_pixel(-9, 4) == -1
    assert m.scale_pixel(24, 4) == 2
    assert m.scale_pixel(1, 1) == 1
    assert m.scale_pixel(-1, 1) == 0
    assert m.scale_pixel(32767 * 16 + 7, 4) == 32767
    assert m.scale_pixel(32768 * 16 - 8, 4) == 32767
    assert m.scale_pixel(-32768 * 16 - 8, 4) == -32768
    assert m.scale_pixel(-32768 * 16 - 9, 4) == -32768
    assert m.scale_pixel(40000, 0) == 32767
    assert m.scale_pixel(-40000, 0) == -32768
    assert m.scale_pixel(64 * 32767, 7) == 16384


def test_full_pixel_saturates():
    samples = flat_samples(32767)
    image, clamped = m.form_angle(samples, [plain_seed(d0=4 << 8)] * 64, (0, 0, 0), 1)
    assert image[3][3] == 32767
    assert clamped == 32 * 128
    image, clamped = m.form_angle(samples, [plain_seed(d0=4 << 8)] * 64, (0, 0, 0), 6)
    assert image[3][3] == 32767
    assert clamped == 0


# Shift estimate

def test_lag_sums_use_positions_2_to_30():
    rng = random.Random(2)
    new = [rng.randrange(-1000, 1000) for _ in range(32)]
    reference = [rng.randrange(-1000, 1000) for _ in range(32)]
    base = m.lag_sums(new, reference)
    for index in (0, 1, 31):
        changed = list(new)
        changed[index] += 500
        assert m.lag_sums(changed, reference) == base
    changed = list(reference)
    changed[0] += 500
    assert m.lag_sums(new, changed) == base
    for index in (1, 31):
        changed = list(reference)
        changed[index] += 500
        assert m.lag_sums(new, changed) != base
    assert base[1] == sum(new[i] * reference[i] for i in range(2, 31))
    assert base[0] == sum(new[i] * reference[i - 1] for i in range(2, 31))


def test_fit_no_peak():
    assert m.fit_shift(1, 1, 1) == 0
    assert m.fit_shift(5, 1, 3) == 0
    assert m.fit_shift(0, 0, 0) == 0


def test_fit_centred_peak():
    assert m.fit_shift(3, 10, 3) == 0


def test_fit_sign_and_rounding():
    # n = 2, d = 4, peak at -1/4 pixel
    assert m.fit_shift(3, 4, 1) == -4
    assert m.fit_shift(1, 4, 3) == 4

    # n = 2, d = 32 gives exactly half a step, which rounds away from zero
    assert m.fit_shift(10, 25, 8) == -1
    assert m.fit_shift(8, 25, 10) == 1

    # n = 2, d = 34 is just under half a step
    assert m.fit_shift(10, 26, 8) == 0


def test_fit_clamps_at_16():
    assert m.fit_shift(100, 60, 0) == -16
    assert m.fit_shift(0, 60, 100) == 16
    assert m.fit_shift(1000, 1000, 0) == -8

    # n = 62, d = 32 rounds to exactly 16
    assert m.fit_shift(62, 47, 0) == -16
    assert m.fit_shift(0, 47, 62) == 16
    assert m.fit_shift(60, 46, 0) == -15


def test_estimate_follows_motion():
    import math
    profile = [1000 * math.exp(-((i - 16) / 4.0) ** 2) for i in range(40)]
    reference = [round(value) for value in profile[:32]]
    moved = [round(1000 * math.exp(-((i - 16.25) / 4.0) ** 2)) for i in range(32)]
    assert m.estimate_shift(moved, reference) == -4
    moved = [round(1000 * math.exp(-((i - 15.5) / 4.0) ** 2)) for i in range(32)]
    assert m.estimate_shift(moved, reference) == 8


# Interpolation and accumulation

def test_spread_fraction_zero():
    values = [100] * 32
    assert m.spread_segment(values, 1, 0) == {32 + i: 100 for i in range(32)} | {64: 0}
    spread = m.spread_segment(values, 1, 16)
    assert spread[33] == 100 and spread[64] == 100 and spread[65] == 0
    assert 32 not in spread


def test_spread_fraction_fifteen():
    spread = m.spread_segment([100] + [0] * 31, 1, -1)
    assert spread[31] == (100 + 8) >> 4 == 6
    assert spread[32] == (1500 + 8) >> 4 == 94
    spread = m.spread_segment([-100] + [0] * 31, 1, -1)
    assert spread[31] == -6
    assert spread[32] == -94
    spread = m.spread_segment([100] + [0] * 31, 1, 15)
    assert spread[32] == (100 + 8) >> 4
    assert spread[33] == (1500 + 8) >> 4


def test_spread_rounds_halves_up():
    # v * f = 8 and -8 sit exactly on a half
    spread = m.spread_segment([1] + [0] * 31, 1, 8)
    assert spread[32] == 1 and spread[33] == 1
    spread = m.spread_segment([-1] + [0] * 31, 1, 8)
    assert spread[32] == 0 and spread[33] == 0


def test_spread_pairs_add():
    # position 40 takes pixel 8's first and pixel 7's second part
    values = list(range(0, 320, 10))
    spread = m.spread_segment(values, 1, 5)
    assert spread[40] == (80 * 11 + 8 >> 4) + (70 * 5 + 8 >> 4)


def test_spread_drops_outside_the_line():
    spread = m.spread_segment([50] * 32, 0, -16)
    assert -1 not in spread and spread[0] == 50 and min(spread) == 0
    spread = m.spread_segment([50] * 32, 0, -3)
    assert -1 not in spread and spread[0] == (50 * 13 + 8 >> 4) + (50 * 3 + 8 >> 4)
    spread = m.spread_segment([50] * 32, 3, 16)
    assert 128 not in spread and spread[127] == 50 and max(spread) == 127
    spread = m.spread_segment([50] * 32, 3, 1)
    assert 128 not in spread and spread[127] == (50 * 15 + 8 >> 4) + (50 + 8 >> 4)


def test_accumulate_saturates():
    row = [32000, -32000, 5] + [0] * 125
    m.accumulate(row, {0: 1000, 1: -1000, 2: -7})
    assert row[:3] == [32767, -32768, -2]


def test_overlap_saturates_in_segment_order():
    # segment 0 shifted by +16 reaches position 32, then segment 1 writes it
    row = [0] * 128
    row[32] = 32000
    pixels = [0] * 31 + [1000] + [-1000] + [0] * 95
    m.compound_line(row, pixels, False, forced=[16, 0, 0, 0])
    assert row[32] == 32767 - 1000
    assert row[31] == 0 and row[33] == 0

    # negative side, segment 1 shifted by -16 reaches position 31
    row = [0] * 128
    row[31] = -32000
    pixels = [0] * 31 + [-1000] + [1000] + [0] * 95
    m.compound_line(row, pixels, False, forced=[0, -16, 0, 0])
    assert row[31] == -32768 + 1000


def test_first_angle_overwrites():
    row = [1234] * 128
    pixels = list(range(-64, 64))
    shifts = m.compound_line(row, pixels, True)
    assert row == pixels and shifts == [0, 0, 0, 0]


def test_reference_excludes_current_angle():
    # the estimate of segment 1 must not see segment 0's write at position 32
    rng = random.Random(4)
    base = [rng.randrange(-3000, 3000) for _ in range(128)]
    pixels = [rng.randrange(-3000, 3000) for _ in range(128)]
    expected = [m.estimate_shift(pixels[32 * s:32 * s + 32], base[32 * s:32 * s + 32])
                for s in range(4)]
    row = list(base)
    assert m.compound_line(row, pixels, False) == expected


# Capture

def random_samples(seed=1):
    rng = random.Random(seed)
    return [[rng.randrange(-32768, 32768) for _ in range(512)] for _ in range(64)]


def test_capture_clean():
    samples = random_samples()
    decoded, errors, mismatch = m.capture(clean_streams(samples))
    assert decoded == samples and errors == [False] * 4 and not mismatch


def test_capture_phases():
    samples = random_samples()
    for first_at in (0, 1, 2):
        for second_at in (1, 2):
            streams = clean_streams(samples, {"kind": "phase", "first_at": first_at,
                                              "second_at": second_at})
            decoded, errors, mismatch = m.capture(streams)
            assert decoded == samples and not any(errors) and not mismatch


def test_capture_stop():
    samples = random_samples()
    decoded, errors, mismatch = m.capture(
        clean_streams(samples, {"kind": "stop", "group": 2, "at_cycle": 702}))
    assert errors == [False, False, True, False] and mismatch

    # sample 233 ends before cycle 702, sample 234 starts in it
    assert decoded[32][233] == samples[32][233] and decoded[40][233] == samples[40][233]
    assert decoded[32][234] == 0 and decoded[40][234] == 0
    assert decoded[32][:233] == samples[32][:233]
    assert decoded[31] == samples[31] and decoded[48] == samples[48]


def test_capture_stop_between_beats():
    samples = random_samples()
    decoded, errors, _ = m.capture(
        clean_streams(samples, {"kind": "stop", "group": 0, "at_cycle": 301}))
    assert errors[0]
    assert decoded[0][100] == samples[0][100] and decoded[8][100] == 0
    assert decoded[0][101] == 0


def test_capture_mid_pair():
    samples = random_samples()
    decoded, errors, mismatch = m.capture(
        clean_streams(samples, {"kind": "mid_pair", "group": 1}))
    # the lone second beat ahead of sample 0 is dropped without an error,
    # and only the comparison of the four streams flags the stream
    assert decoded == samples
    assert errors == [False, False, False, False] and mismatch


def test_capture_skew():
    samples = random_samples()
    decoded, errors, mismatch = m.capture(
        clean_streams(samples, {"kind": "skew", "group": 3, "cycles": 1}))
    assert decoded == samples and not any(errors) and mismatch

    # three cycles late, no first beat in c to c + 2, so sample 0 starts at c
    decoded, errors, _ = m.capture(
        clean_streams(samples, {"kind": "skew", "group": 3, "cycles": 3}))
    assert errors[3]
    assert decoded[48][0] == 0 and decoded[56][0] == 0
    assert decoded[48][1:] == samples[48][:511]


def test_capture_early_stream():
    samples = random_samples()
    decoded, errors, _ = m.capture(
        clean_streams(samples, {"kind": "skew", "group": 0, "cycles": -1}))
    assert errors[0]
    assert decoded[0][:511] == samples[0][1:]
    assert decoded[0][511] == 0 and decoded[8][511] == 0


def test_capture_two_second_beats():
    samples = random_samples()
    streams = clean_streams(samples)
    streams[3 * 10 + 2] = [(1, 0, 0xABCD)] * 4
    decoded, errors, mismatch = m.capture(streams)
    assert all(errors) and not mismatch
    assert decoded[8][10] == samples[8][10]
    assert decoded[8][11] == samples[8][11]


def test_capture_misplaced_first_beat():
    samples = random_samples()
    streams = clean_streams(samples)
    streams[3 * 10 + 1] = [(1, 1, 0x1111)] * 4
    streams[3 * 10 + 2] = [(1, 0, 0x2222)] * 4
    decoded, errors, _ = m.capture(streams)
    assert all(errors)
    assert decoded[8][10] == 0x2222 and decoded[0][10] == samples[0][10]
    assert decoded[0][11] == samples[0][11]


def test_capture_missing_first_beat():
    samples = random_samples()
    streams = clean_streams(samples)
    streams[3 * 20] = blank_cycle()
    decoded, errors, _ = m.capture(streams)
    assert all(errors)
    assert decoded[0][20] == 0 and decoded[7][20] == 0
    assert decoded[8][20] == samples[8][20]


def test_capture_second_beat_in_first_slot():
    samples = random_samples()
    streams = clean_streams(samples)
    streams[3 * 20] = [(1, 0, 0x5555)] * 4
    decoded, errors, _ = m.capture(streams)
    assert all(errors)
    assert decoded[0][20] == 0 and decoded[8][20] == samples[8][20]


def test_capture_ignores_idle_cycles_and_late_beats():
    samples = random_samples()
    streams = clean_streams(samples)
    assert any(cycle[0][1] for cycle in streams if not cycle[0][0])
    for cycle in range(1536, 1540):
        streams[cycle] = [(1, cycle % 3 == 0, 0x7777)] * 4
    decoded, errors, mismatch = m.capture(streams)
    assert decoded == samples and not any(errors) and not mismatch


def test_capture_no_stream():
    decoded, errors, mismatch = m.capture([blank_cycle() for _ in range(1540)])
    assert all(errors) and not mismatch
    assert decoded == [[0] * 512 for _ in range(64)]


def test_capture_unqualified_first_differs():
    samples = random_samples()
    streams = clean_streams(samples)
    streams[2] = [(0, 1, 0), (0, 0, 0), (0, 1, 5), (0, 0, 9)]
    _, errors, mismatch = m.capture(streams)
    assert not any(errors) and not mismatch


# Frames

def small_angle(beamformer, value, first=False, last=False):
    samples = flat_samples(value)
    seeds = [plain_seed(d0=20 << 8)] * 64
    return beamformer.transmit(clean_streams(samples), seeds, (0, 0, 0), first, last)


def test_frame_rules():
    beamformer = m.Beamformer(6)
    result = small_angle(beamformer, 10)
    assert result["first"] and not result["frame_discarded"] and result["frame"] is None
    result = small_angle(beamformer, 10, first=True)
    assert result["first"] and result["frame_discarded"]
    result = small_angle(beamformer, 10, last=True)
    assert not result["first"] and not result["frame_discarded"]
    assert m.lane(result["frame"][0], 0) == 20
    assert len(result["frame"]) == 1024

    # after tx_last no frame is open, so the next angle is first
    result = small_angle(beamformer, 3, first=True, last=True)
    assert result["first"] and not result["frame_discarded"]
    assert m.lane(result["frame"][0], 0) == 3
    result = small_angle(beamformer, 4)
    assert result["first"] and not result["frame_discarded"]


def test_frame_word_order():
    beamformer = m.Beamformer(0)
    for line in range(32):
        beamformer.compound[line] = [line * 1000 + position for position in range(128)]
    words = beamformer.frame_words()
    assert words[0] == 0x0003000200010000
    assert words[32 * 5 + 7] == m.pack_lanes([5028, 5029, 5030, 5031])
    beamformer.compound[31][127] = -1
    assert beamformer.frame_words()[1023] >> 48 == 0xFFFF


# Case generator

def run_case(scenario, folder):
    path = os.path.join(folder, "scenario.json")
    with open(path, "w") as handle:
        json.dump(scenario, handle)
    make_case.make_case(path, folder)
    return dict(line.split() for line in open(os.path.join(folder, "expect.txt")))


def test_motion_example_shifts_both_ways():
    with open(os.path.join(REPOSITORY, "tests/cases/example_motion/scenario.json")) as handle:
        scenario = json.load(handle)
    with tempfile.TemporaryDirectory() as folder:
        expect = run_case(scenario, folder)
    for number, sign in ((1, -1), (2, 1)):
        shifts = [int(value) for key, value in expect.items()
                  if key.startswith(f"shift_{number}_")]
        assert sum(1 for shift in shifts if shift * sign > 0) > len(shifts) // 2
    shifts = [int(value) for key, value in expect.items() if key.startswith("shift_")]
    assert min(shifts) < 0 < max(shifts)
    assert sum(int(expect[f"saturated_{n}"]) for n in range(4)) > 0


def test_case_file_formats():
    scenario = {"seed": 3, "delays": "random", "angles": "random",
                "alt_seeds": {"delays": "random", "offsets": [9]},
                "events": [{"angle": 2, "first": True, "last": True, "seed_change": True},
                           {"angle": 5, "stream": {"kind": "stop", "group": 1,
                                                   "at_cycle": 20}}]}
    with tempfile.TemporaryDirectory() as folder:
        expect = run_case(scenario, folder)
        setup = open(os.path.join(folder, "setup.hex")).read().split()
        assert all(len(line) == 11 for line in setup) and setup[-1] == "FFFFFFFFFFF"
        assert len(setup) == 1 + 2 * 3 + 128 + 1
        assert setup[0] == "00400000004"
        assert [line[:3] for line in setup[7:11]] == ["200", "204", "208", "20C"]
        alternative = open(os.path.join(folder, "setup_alt.hex")).read().split()
        assert [line[:3] for line in alternative] == ["248", "24C", "FFF"]
        events = open(os.path.join(folder, "events.hex")).read().split()
        assert events == ["32", "05", "FF"]
        for number in range(2):
            lines = open(os.path.join(folder, f"rx_{number}.hex")).read().split()
            assert len(lines) == 6160 and all(len(line) == 33 for line in lines)
            assert lines[0][0] == "3" and lines[4][0] == "2" and lines[8][0] in "01"
        frame = open(os.path.join(folder, "frame_0.hex")).read().split()
        assert len(frame) == 1024 and all(len(line) == 16 for line in frame)
        assert os.path.exists(os.path.join(folder, "frame_0_alt.hex"))
        assert not os.path.exists(os.path.join(folder, "frame_1.hex"))
    assert expect["frames"] == "1" and expect["frame_of_1"] == "-1"
    assert expect["capture_error_0"] == "0" and expect["capture_error_1"] == "1"
    assert expect["first_1"] == "1"


def test_rx_lines_decode_to_streams():
    scenario = {"seed": 4, "scene": {"scatterers": 20},
                "events": [{"angle": 0, "first": True, "last": True,
                            "stream": {"kind": "phase", "second_at": 2}}]}
    with tempfile.TemporaryDirectory() as folder:
        run_case(scenario, folder)
        lines = open(os.path.join(folder, "rx_0.hex")).read().split()
        frame = [int(line, 16) for line in open(os.path.join(folder, "frame_0.hex"))]
        setup = open(os.path.join(folder, "setup.hex")).read().split()
    streams = []
    for cycle in range(1540):
        beats = []
        for group in range(4):
            value = int(lines[4 * cycle + group], 16)
            beats.append((value >> 129 & 1, value >> 128 & 1, value & ((1 << 128) - 1)))
        streams.append(beats)

    # rebuild the frame from the files alone
    writes = {int(line[:3], 16): int(line[3:], 16) for line in setup[:-1]}
    seeds = [writes[0x204 + 8 * o] << 32 | writes[0x200 + 8 * o] for o in range(64)]
    terms = tuple(m.wrap(writes[0x100 + 4 * slot], 24) for slot in range(3))
    beamformer = m.Beamformer(writes[0x004])
    result = beamformer.transmit(streams, seeds, terms, True, True)
    assert result["frame"] == frame
    assert streams[0][0][:2] == (1, 1) and streams[2][0][:2] == (1, 0)


def test_examples_are_current():
    for case in ("example_frame", "example_motion"):
        folder = os.path.join(REPOSITORY, "tests/cases", case)
        with open(os.path.join(folder, "scenario.json")) as handle:
            scenario = json.load(handle)
        with tempfile.TemporaryDirectory() as scratch:
            run_case(scenario, scratch)
            for name in sorted(os.listdir(scratch)):
                if name.endswith(".hex") or name == "expect.txt":
                    fresh = open(os.path.join(scratch, name)).read()
                    kept = open(os.path.join(folder, name)).read()
                    assert fresh == kept, f"{case}/{name} differs from the generator"


def main():
    tests = [(name, test) for name, test in sorted(globals().items())
             if name.startswith("test_") and callable(test)]
    passed = failed = 0
    for name, test in tests:
        try:
            test()
        except Exception as error:  # noqa: BLE001
            failed += 1
            print(f"FAIL {name}: {type(error).__name__} {error}", flush=True)
        else:
            passed += 1
            print(f"pass {name}", flush=True)
    print(f"{passed} passed, {failed} failed")
    return 1 if failed or not tests else 0


if __name__ == "__main__":
    sys.exit(main())
