#!/usr/bin/env python3
"""MACHIAS-BF test-case generator"""

import argparse
import json
import math
import os
import random
import sys
import time

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import machias_model as model  # noqa: E402

PITCH = 0.3e-3
SOUND_SPEED = 1540.0
SAMPLE_RATE = 40e6
DEPTH_START = 5e-3
DEPTH_STEP = 0.1e-3
BURST_FREQUENCY = 2.5e6
BURST_LENGTH = 32
BRIGHT_GAIN = 20

# Start sampling 2 samples before the two-way delay of pixel 0 at 0 degrees.
ACQUISITION_START = 2 * DEPTH_START * SAMPLE_RATE / SOUND_SPEED - 2

SEED_LO = 0x200
SEED_HI = 0x204
CONTROL = 0x004
ANGLE_BASE = 0x100


def line_position(line):
    return (2 * line + 0.5) * PITCH


def clamp(value, low, high):
    return max(low, min(high, value))


# Seeds

def focus_seed(offset, sound_speed):
    lateral = (offset + 0.5) * PITCH

    # open the aperture where depth reaches twice the lateral distance
    aperture = int(math.ceil((2 * lateral - DEPTH_START) / DEPTH_STEP - 1e-9))
    aperture = clamp(aperture, 0, 127)

    # fit only the pixels that the aperture lets through
    pixels = numpy.arange(min(aperture, model.PIXELS - 8), model.PIXELS, dtype=float)
    depth = DEPTH_START + pixels * DEPTH_STEP
    target = numpy.sqrt(depth ** 2 + lateral ** 2) * SAMPLE_RATE / sound_speed

    # fit the Newton form term by term, rounding each before the next
    basis = [numpy.ones_like(pixels), pixels, pixels * (pixels - 1) / 2,
             pixels * (pixels - 1) * (pixels - 2) / 6]
    scales = [2.0 ** 8, 2.0 ** 12, 2.0 ** 18, 2.0 ** 20]
    limits = [(0, (1 << 17) - 1), (-(1 << 15), (1 << 15) - 1),
              (-(1 << 13), (1 << 13) - 1), (-(1 << 9), (1 << 9) - 1)]
    fields = [0, 0, 0, 0]
    residual = target.copy()
    for order in (3, 2, 1, 0):
        matrix = numpy.stack(basis[:order + 1], axis=1)
        solution = numpy.linalg.lstsq(matrix, residual, rcond=None)[0]
        field = int(round(solution[order] * scales[order]))
        fields[order] = clamp(field, *limits[order])
        residual = residual - basis[order] * fields[order] / scales[order]
    return model.pack_seed(aperture, *fields)


def random_seed(rng):
    return model.pack_seed(rng.randrange(128), rng.randrange(1 << 17),
                           rng.randrange(-(1 << 15), 1 << 15),
                           rng.randrange(-(1 << 13), 1 << 13),
                           rng.randrange(-(1 << 9), 1 << 9))


def make_seeds(kind, rng, sound_speed=SOUND_SPEED):
    if kind == "focus":
        return [focus_seed(offset, sound_speed) for offset in range(64)]
    if kind == "random":
        return [random_seed(rng) for _ in range(64)]
    raise ValueError(f"unknown delays {kind!r}")


# Angles

def plane_wave_terms(degrees):
    angle = math.radians(degrees)
    per_metre = SAMPLE_RATE / SOUND_SPEED * 4096
    edge = 0.0 if angle >= 0 else 63 * PITCH
    t0 = ((DEPTH_START * math.cos(angle) + (line_position(0) - edge) * math.sin(angle))
          * per_metre - ACQUISITION_START * 4096)
    tl = 2 * PITCH * math.sin(angle) * per_metre
    tp = DEPTH_STEP * math.cos(angle) * per_metre
    return [int(round(t0)), int(round(tl)), int(round(tp))]


def make_angles(spec, events, rng):
    if spec == "random":
        spec = [{"index": index, "random": True}
                for index in sorted({event["angle"] for event in events})]
    table = {}
    for entry in spec:
        if "degrees" in entry:
            terms = plane_wave_terms(entry["degrees"])
        elif "terms" in entry:
            terms = [int(value) for value in entry["terms"]]
        elif entry.get("random"):
            terms = [rng.randrange(-256 * 4096, 256 * 4096),
                     rng.randrange(-4 * 4096, 4 * 4096),
                     rng.randrange(-3 * 4096, 3 * 4096)]
        else:
            raise ValueError(f"angle entry needs degrees, terms or random: {entry}")
        for value in terms:
            if not -(1 << 23) <= value < 1 << 23:
                raise ValueError(f"angle {entry['index']} term {value} out of 24 bits")
        table[entry["index"]] = terms
    for event in events:
        if event["angle"] not in table:
            raise ValueError(f"event uses angle {event['angle']} with no table entry")
    return table


# Scene

def make_scene(spec, generator):
    count = int(spec.get("scatterers", 300))
    amplitude = float(spec.get("amplitude", 2000))
    bright = int(spec.get("bright", 0))
    lateral = generator.uniform(0, 63 * PITCH, count + bright)
    depth = generator.uniform(DEPTH_START - 0.5e-3, 15.5e-3, count + bright)
    strength = generator.rayleigh(amplitude, count + bright)
    strength *= generator.choice([-1.0, 1.0], count + bright)
    strength[count:] = BRIGHT_GAIN * amplitude * numpy.sign(strength[count:])
    return lateral, depth, strength


def echo_samples(scene, motion, terms):
    """Samples -1 to 511 of all 64 channels, as int16 in a 64 x 513 array."""
    lateral, depth, strength = scene
    depth = depth + motion
    t0, tl, tp = terms
    per_metre = SAMPLE_RATE / SOUND_SPEED
    transmit = (t0 + (lateral - line_position(0)) / (2 * PITCH) * tl
                + (depth - DEPTH_START) / DEPTH_STEP * tp) / 4096
    elements = numpy.arange(model.CHANNELS) * PITCH
    receive = numpy.hypot(lateral[None, :] - elements[:, None], depth[None, :]) * per_metre
    arrival = transmit[None, :] + receive

    # add one windowed tone burst per scatterer and channel
    half = BURST_LENGTH // 2
    taps = numpy.arange(-half, half + 1)
    index = numpy.floor(arrival).astype(int)[:, :, None] + taps
    offset = index - arrival[:, :, None]
    window = numpy.where(numpy.abs(offset) < half,
                         0.5 + 0.5 * numpy.cos(numpy.pi * offset / half), 0.0)
    burst = (strength[None, :, None] * window
             * numpy.cos(2 * numpy.pi * BURST_FREQUENCY / SAMPLE_RATE * offset))
    signal = numpy.zeros((model.CHANNELS, model.SAMPLES + 1))
    column = index + 1
    inside = (column >= 0) & (column < model.SAMPLES + 1)
    rows = numpy.broadcast_to(numpy.arange(model.CHANNELS)[:, None, None], index.shape)
    numpy.add.at(signal, (rows[inside], column[inside]), burst[inside])
    return numpy.clip(numpy.rint(signal), -32768, 32767).astype(int)


# Streams

def stream_timing(faults):
    timing = [{"first_at": 0, "gap": 1, "stop": model.CAPTURE_CYCLES, "lead": False}
              for _ in range(model.GROUPS)]
    if isinstance(faults, dict):
        faults = [faults]
    for fault in faults:
        kind = fault["kind"]
        if kind == "clean":
            continue
        if kind == "phase":
            for stream in timing:
                stream["first_at"] = int(fault.get("first_at", 0))
                stream["gap"] = int(fault.get("second_at", 1))
                if stream["gap"] not in (1, 2):
                    raise ValueError("second_at must be 1 or 2")
        elif kind == "stop":
            timing[fault["group"]]["stop"] = int(fault["at_cycle"])
        elif kind == "mid_pair":
            stream = timing[fault["group"]]
            stream.update(first_at=2, gap=1, lead=True)
        elif kind == "skew":
            timing[fault["group"]]["first_at"] += int(fault.get("cycles", 1))
        else:
            raise ValueError(f"unknown stream fault {kind!r}")
    return timing


def build_streams(samples, faults, rng):
    """Cycle-level beats, streams[cycle][group] = (valid, first, data)."""
    beats = [[None] * model.GROUPS for _ in range(model.CAPTURE_CYCLES)]
    for group, stream in enumerate(stream_timing(faults)):
        channels = samples[16 * group:16 * group + 16]
        for sample in range(-1 if stream["lead"] else 0, model.SAMPLES):
            first_cycle = stream["first_at"] + 3 * sample
            column = sample + 1
            for cycle, first, base in ((first_cycle, 1, 0),
                                       (first_cycle + stream["gap"], 0, 8)):
                if sample < 0 and first:
                    continue
                if 0 <= cycle < min(stream["stop"], model.CAPTURE_CYCLES):
                    data = model.pack_lanes(int(channels[base + k][column]) for k in range(8))
                    beats[cycle][group] = (1, first, data)

    # fill idle cycles with noise that valid low must hide
    for cycle in beats:
        for group in range(model.GROUPS):
            if cycle[group] is None:
                cycle[group] = (0, rng.randrange(2), rng.getrandbits(128))
    return beats


# Case files

def write_lines(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def setup_lines(scale_shift, table, seeds, offsets=range(64), control=True):
    lines = []
    if control:
        lines.append(f"{CONTROL:03X}{scale_shift:08X}")
        for index in sorted(table):
            for slot, value in enumerate(table[index]):
                address = ANGLE_BASE + 16 * index + 4 * slot
                lines.append(f"{address:03X}{value & 0xFFFFFF:08X}")
    for offset in offsets:
        seed = seeds[offset]
        lines.append(f"{SEED_LO + 8 * offset:03X}{seed & 0xFFFFFFFF:08X}")
        lines.append(f"{SEED_HI + 8 * offset:03X}{seed >> 32:08X}")
    lines.append("FFFFFFFFFFF")
    return lines


def run_model(scale_shift, events, table, streams, seed_sets):
    beamformer = model.Beamformer(scale_shift)
    results = []
    for number, event in enumerate(events):
        result = beamformer.transmit(streams[number], seed_sets[number],
                                     table[event["angle"]], event.get("first", False),
                                     event.get("last", False))
        results.append(result)
    return results


def make_case(scenario_path, output):
    with open(scenario_path) as handle:
        scenario = json.load(handle)
    started = time.time()
    seed = int(scenario.get("seed", 1))
    rng = random.Random(seed)
    generator = numpy.random.default_rng(seed)
    scale_shift = int(scenario.get("scale_shift", 4))
    if not 0 <= scale_shift <= 7:
        raise ValueError("scale_shift must be 0 to 7")
    events = scenario["events"]
    if not events:
        raise ValueError("a scenario needs at least one event")

    # build seeds and angle table
    seeds = make_seeds(scenario.get("delays", "focus"), rng)
    table = make_angles(scenario.get("angles", [{"index": 0, "degrees": 0.0}]), events, rng)
    print(f"seeds {scenario.get('delays', 'focus')}, angles {sorted(table)}", flush=True)

    # build the alternative seed set
    alternative = scenario.get("alt_seeds")
    changes = [n for n, event in enumerate(events) if event.get("seed_change")]
    if alternative:
        if len(changes) != 1:
            raise ValueError("alt_seeds needs exactly one event with seed_change")
        alt_offsets = sorted(alternative.get("offsets", range(64)))
        fresh = make_seeds(alternative.get("delays", "focus"), rng,
                           float(alternative.get("sound_speed", 1480.0)))
        alt_seeds = list(seeds)
        for offset in alt_offsets:
            alt_seeds[offset] = fresh[offset]
    elif changes:
        raise ValueError("seed_change needs alt_seeds")

    # build echoes and streams per event
    scene = make_scene(scenario.get("scene", {}), generator)
    motion = 0.0
    streams = []
    for number, event in enumerate(events):
        motion += float(event.get("motion_um", 0.0)) * 1e-6
        samples = echo_samples(scene, motion, table[event["angle"]])
        clipped = int(numpy.count_nonzero(numpy.abs(samples) >= 32767))
        beats = build_streams(samples, event.get("stream", {"kind": "clean"}), rng)
        streams.append(beats)
        print(f"event {number}: angle {event['angle']}, motion {motion * 1e6:.1f} um, "
              f"{clipped} clipped samples", flush=True)

    # run the model once per seed history
    primary_sets = [seeds] * len(events)
    if alternative:
        change = changes[0]
        primary_sets = [seeds if n <= change else alt_seeds for n in range(len(events))]
        alt_sets = [seeds if n < change else alt_seeds for n in range(len(events))]
    results = run_model(scale_shift, events, table, streams, primary_sets)
    alt_results = run_model(scale_shift, events, table, streams, alt_sets) if alternative else None

    # write inputs
    os.makedirs(output, exist_ok=True)
    write_lines(os.path.join(output, "setup.hex"), setup_lines(scale_shift, table, seeds))
    if alternative:
        write_lines(os.path.join(output, "setup_alt.hex"),
                    setup_lines(scale_shift, table, alt_seeds, alt_offsets, control=False))
    event_lines = []
    for event in events:
        code = (bool(event.get("first")) << 5 | bool(event.get("last")) << 4
                | event["angle"])
        event_lines.append(f"{code:02X}")
    write_lines(os.path.join(output, "events.hex"), event_lines + ["FF"])
    for number, beats in enumerate(streams):
        write_lines(os.path.join(output, f"rx_{number}.hex"),
                    [f"{valid << 1 | first:01X}{data:032X}"
                     for cycle in beats for valid, first, data in cycle])

    # write expected frames
    frame_of = [-1] * len(events)
    members = []
    frames = 0
    for number, result in enumerate(results):
        if result["first"]:
            members = []
        members.append(number)
        if result["frame"] is None:
            continue
        write_lines(os.path.join(output, f"frame_{frames}.hex"),
                    [f"{word:016X}" for word in result["frame"]])
        if alternative:
            write_lines(os.path.join(output, f"frame_{frames}_alt.hex"),
                        [f"{word:016X}" for word in alt_results[number]["frame"]])
        for member in members:
            frame_of[member] = frames
        members = []
        frames += 1

    # write status and shifts
    expect = [f"events {len(events)}", f"frames {frames}"]
    for number, result in enumerate(results):
        expect.append(f"capture_error_{number} {int(result['capture_error'])}")
        expect.append(f"frame_discarded_{number} {int(result['frame_discarded'])}")
        expect.append(f"first_{number} {int(result['first'])}")
        expect.append(f"frame_of_{number} {frame_of[number]}")
        expect.append(f"saturated_{number} {result['clamped']}")
    for number, result in enumerate(results):
        if result["first"]:
            continue
        for line in range(model.LINES):
            for segment in range(model.SEGMENTS):
                expect.append(f"shift_{number}_{line}_{segment} "
                              f"{result['shifts'][line][segment]}")
    write_lines(os.path.join(output, "expect.txt"), expect)

    # report
    for number, result in enumerate(results):
        shifts = [shift for row in result["shifts"] for shift in row]
        print(f"event {number}: first {int(result['first'])}, "
              f"capture_error {int(result['capture_error'])} "
              f"(groups {[int(e) for e in result['group_errors']]}, "
              f"mismatch {int(result['stream_mismatch'])}), "
              f"discarded {int(result['frame_discarded'])}, clamped {result['clamped']}, "
              f"shifts {min(shifts)} to {max(shifts)}", flush=True)
    print(f"wrote {frames} frames to {output} in {time.time() - started:.1f} s", flush=True)
    return results


def main():
    parser = argparse.ArgumentParser(description="Generate a MACHIAS-BF test case.")
    parser.add_argument("scenario", help="scenario.json")
    parser.add_argument("-o", "--output", help="output folder (default: the scenario's)")
    arguments = parser.parse_args()
    output = arguments.output or os.path.dirname(os.path.abspath(arguments.scenario))
    make_case(arguments.scenario, output)


if __name__ == "__main__":
    main()
