#!/usr/bin/env python3
"""Channel group test-case generator"""

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))
import machias_model as model  # noqa: E402

SEED_LO = 0x200
SEED_HI = 0x204
ANGLE_BASE = 0x100

IDLE = "0" * 33


# Stream faults on a clean stream whose sample i occupies cycles 3i to 3i + 2
def double_second(stream):
    stream[3 * 200 + 2] = stream[3 * 200 + 1]


def misplaced_first(stream):
    stream[3 * 300 + 2] = stream[3 * 300]
    stream[3 * 300] = IDLE


def no_start(stream):
    stream[:] = [IDLE] * 3 + stream[:-3]


# Cases of the channel group testbench: name, top-level case, event, group, fault
CASES = [
    ("workload", "workload", 0, 0, None),
    ("phase", "workload", 1, 1, None),
    ("signed", "signed_seeds", 0, 3, None),
    ("stop", "capture", 0, 2, None),
    ("mid_pair", "capture", 1, 1, None),
    ("skew", "capture", 2, 3, None),
    ("first_late", "late_beats", 0, 0, None),
    ("second_late", "late_beats", 1, 2, None),
    ("double_second", "workload", 0, 0, double_second),
    ("misplaced_first", "workload", 0, 0, misplaced_first),
    ("no_start", "workload", 0, 0, no_start),
]


def read_hex(path):
    with open(path) as handle:
        return [line.strip() for line in handle if line.strip()]


def read_setup(folder):
    """Seeds and angle terms as the top's setup writes leave them."""
    low = 0
    seeds = [0] * 64
    terms = {}
    for line in read_hex(os.path.join(folder, "setup.hex")):
        if line == "FFFFFFFFFFF":
            break
        address = int(line[:3], 16)
        data = int(line[3:], 16)
        if ANGLE_BASE <= address < ANGLE_BASE + 256:
            index = (address - ANGLE_BASE) // 16
            slot = (address % 16) // 4
            terms.setdefault(index, [0, 0, 0])[slot] = model.wrap(data, 24)
        elif address >= SEED_LO and address % 8 == 0:
            low = data
        elif address >= SEED_HI and address % 8 == 4:
            seeds[(address - SEED_HI) // 8] = data << 32 | low
    return seeds, terms


def group_stream(folder, event, group):
    lines = read_hex(os.path.join(folder, f"rx_{event}.hex"))
    assert len(lines) == 4 * model.CAPTURE_CYCLES
    return [lines[4 * cycle + group] for cycle in range(model.CAPTURE_CYCLES)]


def decode_beat(text):
    value = int(text, 16)
    return value >> 129 & 1, value >> 128 & 1, value & ((1 << 128) - 1)


def partial_sums(samples, seeds, terms, group):
    """Partial pixel of the group for every pixel of the angle, line by line."""
    tracks = [model.delay_track(seed) for seed in seeds]
    apertures = [model.unpack_seed(seed)[0] for seed in seeds]
    sums = []
    delays = []
    for line in range(model.LINES):
        for pixel in range(model.PIXELS):
            transmit = model.transmit_delay(terms, line, pixel)
            total = 0
            for local in range(model.GROUP_CHANNELS):
                offset = model.seed_offset(line, model.GROUP_CHANNELS * group + local)
                if pixel < apertures[offset]:
                    continue
                address = model.sample_address(tracks[offset][pixel], transmit)
                if 0 <= address < model.SAMPLES:
                    total += samples[local][address]
            assert -(1 << 19) <= total < 1 << 19
            sums.append(total)
            delays.append(transmit)
    return sums, delays


def write_lines(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def make_case(cases, output, name, source, event, group, fault):
    folder = os.path.join(cases, source)
    codes = read_hex(os.path.join(folder, "events.hex"))
    angle = int(codes[event], 16) & 15
    seeds, terms = read_setup(folder)
    stream = group_stream(folder, event, group)
    if fault:
        fault(stream)
    samples, error = model.capture_group([decode_beat(line) for line in stream])
    sums, delays = partial_sums(samples, seeds, terms[angle], group)

    target = os.path.join(output, name)
    os.makedirs(target, exist_ok=True)
    write_lines(os.path.join(target, "rx.hex"), stream)
    write_lines(os.path.join(target, "seeds.hex"), [f"{seed:016X}" for seed in seeds])
    write_lines(os.path.join(target, "tx.hex"), [f"{value & 0xFFFFFF:06X}" for value in delays])
    write_lines(os.path.join(target, "sums.hex"), [f"{value & 0xFFFFF:05X}" for value in sums])
    write_lines(os.path.join(target, "expect.txt"),
                [f"group {group}", f"cap_error {int(error)}", f"event {event}"])
    print(f"{target}: {source} event {event} group {group}, cap_error {int(error)}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cases", default="tests/cases", help="folder of the top-level cases")
    parser.add_argument("-o", "--output", default="tests/cases/group", help="folder to write")
    arguments = parser.parse_args()
    for name, source, event, group, fault in CASES:
        make_case(arguments.cases, arguments.output, name, source, event, group, fault)


if __name__ == "__main__":
    main()
