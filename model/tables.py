"""Coefficient tables of the TTDBF filter banks, and the generator of rtl/ttdbf_tables_pkg.sv.

The analysis prototype h[k] is a 64-tap Kaiser-windowed sinc (cutoff 0.035
cycles per sample, beta 6), rounded to 16 bits with its two centre taps at
32767. Its stopband starts at 1/16 cycle per sample, 46 dB down.

The synthesis window g[n] is solved by least squares against the rounded h.
Analysis, zero rotation, inverse FFT and overlap-add reproduce the input
delayed by 56 samples when the sums of h[n] g[n + 16 i] over each residue of
n + 16 i modulo 8 vanish for i = -3 ... 3, i != 0, and are equal for i = 0.
The solve weighs these 56 conditions against the energy of g above 1/16 cycle
per sample, which keeps the aliasing of each subband low when the elements of
a beam are steered differently. g comes out symmetric, with its stopband 41 dB
down. The rounded tables reconstruct with 0.08% ripple and 0.09% aliasing.

A coherent beam comes out at sum(h * g) / 2^33 times the element amplitude,
and g is scaled for a gain of 0.9. The partial sums of the overlap-add overshoot
the final value by up to 7.6% because g has negative lobes, so a gain of 1 would
saturate the 16-bit history on full-scale tones. At 0.9 no stage saturates on a
full-scale single tone, and the inverse transform input peaks at 93% of its
range.
"""

import math
import pathlib
import sys
from functools import lru_cache

import numpy as np

TAPS = 64
POINTS = 16
DECIMATION = 8
COEFFICIENT_MAX = 32767
GAIN_SHIFT = 33  # coherent beam gain is sum(h * g) / 2^GAIN_SHIFT
BEAM_GAIN = 0.9  # below 1 because the overlap-add partial sums overshoot by up to 7.6%

PROTOTYPE_CUTOFF = 0.035
PROTOTYPE_BETA = 6.0
STOPBAND_EDGE = 1.0 / 16
STOPBAND_WEIGHT = 1e-3

PACKAGE_PATH = pathlib.Path(__file__).resolve().parent.parent / "rtl" / "ttdbf_tables_pkg.sv"


def round_half_away(value):
    return int(math.copysign(math.floor(abs(value) + 0.5), value))


def _quantize(values, scale):
    scaled = np.asarray(values, dtype=float) * scale
    fractions = np.abs(scaled - np.floor(scaled) - 0.5)

    # Refuse a value that a different floating-point library could round the other way
    if np.min(fractions) < 1e-6:
        raise ValueError("coefficient too close to a rounding boundary")
    return tuple(round_half_away(float(value)) for value in scaled)


# FILTER DESIGN

def _reconstruction_conditions(analysis):
    rows = []
    targets = []
    for offset in range(-3 * POINTS, 3 * POINTS + 1, POINTS):
        for residue in range(DECIMATION):
            row = np.zeros(TAPS)
            for tap in range(TAPS):
                other = tap + offset
                if 0 <= other < TAPS and other % DECIMATION == residue:
                    row[other] += analysis[tap]
            rows.append(row)
            targets.append(1.0 if offset == 0 else 0.0)
    return np.array(rows), np.array(targets)


def _stopband_rows():
    frequencies = np.linspace(STOPBAND_EDGE, 0.5, 400)
    kernel = np.exp(-2j * np.pi * np.outer(frequencies, np.arange(TAPS)))
    return np.vstack([kernel.real, kernel.imag]) * math.sqrt(STOPBAND_WEIGHT)


def _design_prototype():
    time = np.arange(TAPS) - (TAPS - 1) / 2
    taps = 2 * PROTOTYPE_CUTOFF * np.sinc(2 * PROTOTYPE_CUTOFF * time) * np.kaiser(TAPS, PROTOTYPE_BETA)
    return taps / np.max(taps)


def _design_synthesis(analysis):
    conditions, targets = _reconstruction_conditions(np.asarray(analysis, dtype=float) / COEFFICIENT_MAX)
    stopband = _stopband_rows()
    system = np.vstack([conditions, stopband])
    right = np.concatenate([targets, np.zeros(stopband.shape[0])])
    window, *_ = np.linalg.lstsq(system, right, rcond=None)
    window = (window + window[::-1]) / 2
    return window / np.max(window)


@lru_cache(maxsize=None)
def prototype():
    return _quantize(_design_prototype(), COEFFICIENT_MAX)


@lru_cache(maxsize=None)
def synthesis():
    analysis = prototype()
    shape = _design_synthesis(analysis)

    # Scale for the beam gain
    scale = BEAM_GAIN * 2.0 ** GAIN_SHIFT / float(np.dot(np.asarray(analysis, dtype=float), shape))
    return _quantize(shape, min(scale, COEFFICIENT_MAX))


def bank_gain():
    return sum(h * g for h, g in zip(prototype(), synthesis())) / 2.0 ** GAIN_SHIFT


# SINE AND TWIDDLE TABLES

@lru_cache(maxsize=None)
def sine_quarter():
    return tuple(round_half_away(32767 * math.sin(2 * math.pi * j / 1024)) for j in range(257))


@lru_cache(maxsize=None)
def twiddle_cos():
    return tuple(round_half_away(16384 * math.cos(2 * math.pi * e / 16)) for e in range(10))


@lru_cache(maxsize=None)
def twiddle_sin():
    return tuple(round_half_away(16384 * math.sin(2 * math.pi * e / 16)) for e in range(10))


# PACKAGE OUTPUT

def _literal(value):
    if value < 0:
        return f"-16'sd{-value}"
    return f"16'sd{value}"


def _function(name, index_width, argument, values, default):
    lines = [f"  function automatic logic signed [15:0] {name}(input logic [{index_width - 1}:0] {argument});"]
    lines.append(f"    case ({argument})")
    for position, value in enumerate(values):
        lines.append(f"      {index_width}'d{position}: {name} = {_literal(value)};")
    if default:
        lines.append(f"      default: {name} = 16'sd0;")
    lines.append("    endcase")
    lines.append("  endfunction")
    return lines


def package_text():
    lines = ["// Generated by model/tables.py, do not edit.", "package ttdbf_tables_pkg;", ""]
    lines += _function("prototype_coefficient", 6, "index", prototype(), False)
    lines.append("")
    lines += _function("synthesis_coefficient", 6, "index", synthesis(), False)
    lines.append("")
    lines += _function("sine_quarter", 9, "index", sine_quarter(), True)
    lines.append("")
    lines += _function("twiddle_cos", 4, "exponent", twiddle_cos(), True)
    lines.append("")
    lines += _function("twiddle_sin", 4, "exponent", twiddle_sin(), True)
    lines.append("")
    lines.append("endpackage")
    return "\n".join(lines) + "\n"


def main(arguments):
    text = package_text()
    if arguments == ["--check"]:
        if PACKAGE_PATH.read_text() != text:
            print(f"{PACKAGE_PATH} differs from the generator output")
            return 1
        print(f"{PACKAGE_PATH} is up to date")
        return 0
    if arguments:
        print("usage: tables.py [--check]")
        return 2
    PACKAGE_PATH.write_text(text)
    print(f"wrote {PACKAGE_PATH}, bank gain {bank_gain():.4f}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
