"""MACHIAS-BF reference model"""

CHANNELS = 64
GROUPS = 4
GROUP_CHANNELS = 16
SAMPLES = 512
LINES = 32
PIXELS = 128
SEGMENT = 32
SEGMENTS = PIXELS // SEGMENT
CAPTURE_CYCLES = 1540
FRAME_WORDS = LINES * PIXELS // 4


def wrap(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def sat16(value):
    return max(-32768, min(32767, value))


def lane(word, index):
    return wrap(word >> (16 * index), 16)


def pack_lanes(values):
    word = 0
    for index, value in enumerate(values):
        word |= (value & 0xFFFF) << (16 * index)
    return word


# Seeds

def pack_seed(aperture, d0, d1, d2, d3):
    assert 0 <= aperture < 1 << 7 and 0 <= d0 < 1 << 17
    assert -(1 << 15) <= d1 < 1 << 15
    assert -(1 << 13) <= d2 < 1 << 13
    assert -(1 << 9) <= d3 < 1 << 9
    return (aperture << 57 | d0 << 40 | (d1 & 0xFFFF) << 24
            | (d2 & 0x3FFF) << 10 | (d3 & 0x3FF))


def unpack_seed(seed):
    aperture = seed >> 57 & 0x7F
    d0 = seed >> 40 & 0x1FFFF
    d1 = wrap(seed >> 24, 16)
    d2 = wrap(seed >> 10, 14)
    d3 = wrap(seed, 10)
    return aperture, d0, d1, d2, d3


def seed_offset(line, channel):
    if channel <= 2 * line:
        return 2 * line - channel
    return channel - 2 * line - 1


def delay_track(seed):
    """D of pixels 0 to 127 of a line, in 2^-20 sample."""
    _, d0, d1, d2, d3 = unpack_seed(seed)
    registers = (d0 << 12, wrap(d1 << 8, 28), wrap(d2 << 2, 24), d3)
    track = []
    for _ in range(PIXELS):
        track.append(registers[0])
        registers = step_delay(*registers)
    return track


def step_delay(delay, first, second, third):
    """One pixel update of D, A1, A2 (A3 is constant), each modulo its width."""
    return (wrap(delay + first, 32), wrap(first + second, 28),
            wrap(second + third, 24), third)


def transmit_delay(terms, line, pixel):
    t0, tl, tp = terms
    return wrap(t0 + line * tl + pixel * tp, 24)


def sample_address(delay, transmit):
    total = (delay >> 8) + transmit
    return (total + 2048) >> 12


def scale_pixel(value, shift):
    if shift == 0:
        return sat16(value)
    return sat16((value + (1 << (shift - 1))) >> shift)


# Capture

def capture_group(beats):
    """Decode one partition's stream.

    beats holds (valid, first, data) for cycles c to c + 1539. Returns the
    16 local channels' 512 samples and the partition's cap_error.
    """
    error = False
    start = None
    for cycle in range(3):
        valid, first, _ = beats[cycle]
        if valid and first:
            start = cycle
            break
    if start is None:
        error = True
        start = 0

    channels = [[0] * SAMPLES for _ in range(GROUP_CHANNELS)]
    for sample in range(SAMPLES):
        base = start + 3 * sample
        valid, first, data = beats[base]
        if valid and first:
            for k in range(8):
                channels[k][sample] = lane(data, k)
        else:
            error = True

        seconds = []
        for cycle in (base + 1, base + 2):
            valid, first, data = beats[cycle]
            if valid and first:
                error = True
            elif valid:
                seconds.append(data)
        if len(seconds) != 1:
            error = True
        if seconds:
            for k in range(8):
                channels[8 + k][sample] = lane(seconds[0], k)
    return channels, error


def capture(streams):
    """Decode the four streams of one event.

    streams[cycle][group] is (valid, first, data) for cycles c to c + 1539.
    Returns the samples of all 64 channels, each partition's cap_error and
    the top's stream comparison error.
    """
    assert len(streams) == CAPTURE_CYCLES
    samples = []
    group_errors = []
    for group in range(GROUPS):
        channels, error = capture_group([cycle[group] for cycle in streams])
        samples.extend(channels)
        group_errors.append(error)

    # compare the streams up to the last cycle a sample period can occupy
    mismatch = False
    for cycle in streams[:CAPTURE_CYCLES - 2]:
        marks = {bool(valid and first) for valid, first, _ in cycle}
        if len(marks) > 1:
            mismatch = True
    return samples, group_errors, mismatch


# Beamforming

def form_angle(samples, seeds, terms, scale_shift):
    """Pixels y[line][pixel] of one angle and the count of clamped pixels."""
    tracks = [delay_track(seed) for seed in seeds]
    apertures = [unpack_seed(seed)[0] for seed in seeds]
    image = []
    clamped = 0
    for line in range(LINES):
        offsets = [seed_offset(line, channel) for channel in range(CHANNELS)]
        row = []
        for pixel in range(PIXELS):
            transmit = transmit_delay(terms, line, pixel)
            partials = [0] * GROUPS
            for channel in range(CHANNELS):
                offset = offsets[channel]
                if pixel < apertures[offset]:
                    continue
                address = sample_address(tracks[offset][pixel], transmit)
                if 0 <= address < SAMPLES:
                    partials[channel // GROUP_CHANNELS] += samples[channel][address]
            for partial in partials:
                assert -(1 << 19) <= partial < 1 << 19
            total = sum(partials)
            value = scale_pixel(total, scale_shift)
            if value != (total + ((1 << scale_shift) >> 1)) >> scale_shift:
                clamped += 1
            row.append(value)
        image.append(row)
    return image, clamped


# Motion compensation

def lag_sums(new, reference):
    return [sum(new[i] * reference[i + lag] for i in range(2, 31))
            for lag in (-1, 0, 1)]


def fit_shift(before, centre, after):
    numerator = before - after
    curvature = before - 2 * centre + after
    if curvature >= 0:
        return 0
    depth = -curvature
    magnitude = min(16, (16 * abs(numerator) + depth) // (2 * depth))
    if numerator > 0:
        return -magnitude
    if numerator < 0:
        return magnitude
    return 0


def estimate_shift(new, reference):
    return fit_shift(*lag_sums(new, reference))


def spread_segment(values, segment, shift):
    """Contributions of one shifted segment, keyed by position."""
    whole = shift >> 4
    fraction = shift & 15
    contributions = {}
    for i, value in enumerate(values):
        position = SEGMENT * segment + i + whole
        for target, weight in ((position, 16 - fraction), (position + 1, fraction)):
            if 0 <= target < PIXELS:
                contributions[target] = (contributions.get(target, 0)
                                         + ((value * weight + 8) >> 4))
    return contributions


def accumulate(row, contributions):
    for position, value in contributions.items():
        row[position] = sat16(row[position] + value)


def compound_line(row, pixels, first, forced=None):
    """Add one formed line into its compound row, segment by segment.

    Returns the four shifts. forced replaces the estimates (for tests).
    """
    shifts = []
    for segment in range(SEGMENTS):
        span = slice(SEGMENT * segment, SEGMENT * (segment + 1))
        values = pixels[span]
        if first:
            row[span] = [sat16(value) for value in values]
            shifts.append(0)
            continue
        shift = estimate_shift(values, row[span]) if forced is None else forced[segment]
        shifts.append(shift)
        accumulate(row, spread_segment(values, segment, shift))
    return shifts


# Frames

class Beamformer:
    """Frame state and compound across transmit events."""

    def __init__(self, scale_shift):
        self.scale_shift = scale_shift
        self.compound = [[0] * PIXELS for _ in range(LINES)]
        self.frame_open = False

    def transmit(self, streams, seeds, terms, first, last):
        samples, group_errors, mismatch = capture(streams)
        image, clamped = form_angle(samples, seeds, terms, self.scale_shift)

        # decide first angle and discard
        discarded = bool(first and self.frame_open)
        is_first = bool(first or not self.frame_open)
        self.frame_open = not last

        shifts = [compound_line(self.compound[line], image[line], is_first)
                  for line in range(LINES)]

        frame = self.frame_words() if last else None
        return {
            "capture_error": any(group_errors) or mismatch,
            "group_errors": group_errors,
            "stream_mismatch": mismatch,
            "frame_discarded": discarded,
            "first": is_first,
            "shifts": shifts,
            "image": image,
            "clamped": clamped,
            "frame": frame,
        }

    def frame_words(self):
        words = []
        for line in range(LINES):
            for word in range(PIXELS // 4):
                words.append(pack_lanes(self.compound[line][4 * word:4 * word + 4]))
        return words
