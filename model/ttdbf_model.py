"""Bit-exact reference model of the TTDBF datapath, from element samples to beam words."""

import math

import tables

ELEMENTS = 8
BEAMS = 8
POINTS = 16
TAPS = 64
FRAME_SAMPLES = 8
HISTORY_WORDS = 64
DELAY_LIMIT = 432

PROTOTYPE = tables.prototype()
SYNTHESIS = tables.synthesis()
SINE_QUARTER = tables.sine_quarter()
TWIDDLE_COS = tables.twiddle_cos()
TWIDDLE_SIN = tables.twiddle_sin()


# ARITHMETIC

def rnd(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return high if value > high else low if value < low else value


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def unpack_sample(word):
    return to_signed(word, 16), to_signed(word >> 16, 16)


def pack_sample(real, imag):
    return (real & 0xFFFF) | ((imag & 0xFFFF) << 16)


# STEERING ENTRIES

def pack_entry(delay, carrier, step, reserved=0):
    if not 0 <= delay < 512:
        raise ValueError(f"coarse delay {delay} outside 0 to 511")
    if not 0 <= reserved < 128:
        raise ValueError(f"reserved field {reserved} outside 0 to 127")
    return delay | (reserved << 9) | ((carrier & 0xFFFF) << 16) | ((step & 0xFFFF) << 32)


def unpack_entry(entry):
    return entry & 0x1FF, (entry >> 16) & 0xFFFF, (entry >> 32) & 0xFFFF


def steering_entry(total_delay_samples, carrier_cycles_per_sample):
    coarse = math.floor(total_delay_samples)
    fine = total_delay_samples - coarse
    carrier = tables.round_half_away(-65536.0 * carrier_cycles_per_sample * total_delay_samples)
    step = tables.round_half_away(-65536.0 * fine / POINTS)
    return pack_entry(coarse, carrier, step)


# FFT

def _butterfly(first, second):
    return (
        (sat(rnd(first[0] + second[0], 1), 20), sat(rnd(first[1] + second[1], 1), 20)),
        (sat(rnd(first[0] - second[0], 1), 20), sat(rnd(first[1] - second[1], 1), 20)),
    )


def _minus_j(point):
    return point[1], sat(-point[0], 20)


def _twiddle(point, exponent):
    if exponent == 0:
        return point
    cosine = TWIDDLE_COS[exponent]
    sine = TWIDDLE_SIN[exponent]
    real = sat(rnd(point[0] * cosine + point[1] * sine, 14), 20)
    imag = sat(rnd(point[1] * cosine - point[0] * sine, 14), 20)
    return real, imag


def _forward(points):
    stage1 = [None] * POINTS
    for m in range(8):
        stage1[m], stage1[m + 8] = _butterfly(points[m], points[m + 8])

    stage2 = [None] * POINTS
    for k1 in range(2):
        base = 8 * k1
        for n in range(4):
            upper = stage1[base + n + 4]
            if k1 == 1:
                upper = _minus_j(upper)
            stage2[base + n], stage2[base + 4 + n] = _butterfly(stage1[base + n], upper)

    bins = [None] * POINTS
    for k1 in range(2):
        for k2 in range(2):
            start = 8 * k1 + 4 * k2
            group = [_twiddle(stage2[start + n], n * (k1 + 2 * k2)) for n in range(4)]

            even0, odd0 = _butterfly(group[0], group[2])
            even1, odd1 = _butterfly(group[1], group[3])

            bins[k1 + 2 * k2], bins[k1 + 2 * k2 + 8] = _butterfly(even0, even1)
            bins[k1 + 2 * k2 + 4], bins[k1 + 2 * k2 + 12] = _butterfly(odd0, _minus_j(odd1))
    return bins


def fft16(points, inverse=False):
    points = [(int(real), int(imag)) for real, imag in points]
    if len(points) != POINTS:
        raise ValueError("fft16 takes exactly 16 points")
    for real, imag in points:
        if sat(real, 20) != real or sat(imag, 20) != imag:
            raise ValueError("fft16 input outside 20 bits")

    if not inverse:
        return _forward(points)

    swapped = _forward([(imag, real) for real, imag in points])
    return [(imag, real) for real, imag in swapped]


# ANALYSIS AND ROTATION

def branch_sums(window):
    sums = []
    for branch in range(POINTS):
        real = 0
        imag = 0
        for m in range(4):
            tap = branch + POINTS * m
            real += PROTOTYPE[tap] * window[tap][0]
            imag += PROTOTYPE[tap] * window[tap][1]
        sums.append((sat(rnd(real, 15), 18), sat(rnd(imag, 15), 18)))
    return sums


def sine_cosine(theta):
    index = rnd(theta, 6) % 1024
    quadrant = index >> 8
    j = index % 256
    if quadrant == 0:
        return SINE_QUARTER[j], SINE_QUARTER[256 - j]
    if quadrant == 1:
        return SINE_QUARTER[256 - j], -SINE_QUARTER[j]
    if quadrant == 2:
        return -SINE_QUARTER[j], -SINE_QUARTER[256 - j]
    return -SINE_QUARTER[256 - j], SINE_QUARTER[j]


def signed_subband(index):
    return index if index < 8 else index - 16


def rotate(bins, carrier, step):
    rotated = []
    for index, (real, imag) in enumerate(bins):
        theta = (carrier + signed_subband(index) * step) % 65536
        sine, cosine = sine_cosine(theta)
        rotated.append((
            sat(rnd(real * cosine - imag * sine, 15), 20),
            sat(rnd(real * sine + imag * cosine, 15), 20),
        ))
    return rotated


def analyse_pair(window, carrier, step):
    sums = branch_sums(window)
    bins = fft16([(4 * real, 4 * imag) for real, imag in sums])
    return rotate(bins, carrier, step)


# SYNTHESIS

class SynthesisBank:
    def __init__(self):
        self.history = [[(0, 0)] * HISTORY_WORDS for _ in range(BEAMS)]
        self.base = [0] * BEAMS
        self.written = [False] * BEAMS

    def frame(self, beam, points):
        history = self.history[beam]
        base = self.base[beam]
        outputs = []
        for n in range(TAPS):
            real, imag = points[n % POINTS]
            contribution_real = rnd(SYNTHESIS[n] * real, 15)
            contribution_imag = rnd(SYNTHESIS[n] * imag, 15)

            address = (base + n) % HISTORY_WORDS
            stored = history[address] if self.written[beam] else (0, 0)
            result = (sat(stored[0] + contribution_real, 16), sat(stored[1] + contribution_imag, 16))

            if n < FRAME_SAMPLES:
                outputs.append(result)
                history[address] = (0, 0)
            else:
                history[address] = result

        self.base[beam] = (base + FRAME_SAMPLES) % HISTORY_WORDS
        self.written[beam] = True
        return outputs


# BLOCK

def simulate(samples, pages, frame_pages=None):
    decoded = [[unpack_sample(word) for word in sample_time] for sample_time in samples]
    frames = len(decoded) // FRAME_SAMPLES
    if frame_pages is None:
        frame_pages = [0] * frames
    if len(frame_pages) < frames:
        raise ValueError("frame_pages is shorter than the number of frames")

    synthesis = SynthesisBank()
    beats = []
    clamp = False

    for frame in range(frames):
        page = pages[frame_pages[frame]]
        newest = FRAME_SAMPLES * frame + FRAME_SAMPLES - 1

        for beam in range(BEAMS):
            accumulator = [[0, 0] for _ in range(POINTS)]
            for element in range(ELEMENTS):
                delay, carrier, step = unpack_entry(page[beam * ELEMENTS + element])
                if delay > DELAY_LIMIT:
                    delay = DELAY_LIMIT
                    clamp = True

                oldest = newest - delay - (TAPS - 1)
                window = [decoded[time][element] if time >= 0 else (0, 0) for time in range(oldest, oldest + TAPS)]

                for index, (real, imag) in enumerate(analyse_pair(window, carrier, step)):
                    accumulator[index][0] += real
                    accumulator[index][1] += imag

            inverse_input = [(sat(rnd(real, 1), 20), sat(rnd(imag, 1), 20)) for real, imag in accumulator]
            points = fft16(inverse_input, inverse=True)

            for real, imag in synthesis.frame(beam, points):
                beats.append((beam, pack_sample(real, imag)))

    return beats, {"clamp": clamp}
