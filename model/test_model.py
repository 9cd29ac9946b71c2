import pathlib
import re
import unittest

import numpy as np

import tables
import ttdbf_model as model

PIPELINE_DELAY = 56  # output sample n of frame f is input time 8f + n - 56 - coarse delay
SETTLE_SAMPLES = 120  # from here every contributing window lies after the start


def element_words(signal):
    return [model.pack_sample(int(round(value.real)), int(round(value.imag))) for value in signal]


def build_samples(signals):
    words = [element_words(signal) for signal in signals]
    return [list(sample_time) for sample_time in zip(*words)]


def beam_output(beats, beam):
    return np.array([complex(*model.unpack_sample(word)) for index, word in beats if index == beam])


def uniform_page(entry):
    return [entry] * 64


def tone(frequency, amplitude, times):
    return amplitude * np.exp(2j * np.pi * frequency * np.asarray(times, dtype=float))


class FftTest(unittest.TestCase):

    # The twiddle coefficients are off by up to 0.3 LSB of 2^14, which gives at most
    # 2.4 LSB at inputs of 2^18, and the four roundings add at most 1.5 LSB
    def test_matches_dft_within_rounding(self):
        generator = np.random.default_rng(11)
        worst = 0.0
        for _ in range(400):
            values = generator.integers(-2**18, 2**18, size=(16, 2))
            points = [(int(real), int(imag)) for real, imag in values]
            complex_points = values[:, 0] + 1j * values[:, 1]
            for inverse in (False, True):
                expected = np.fft.ifft(complex_points) if inverse else np.fft.fft(complex_points) / 16
                result = np.array([complex(*point) for point in model.fft16(points, inverse)])
                worst = max(worst, np.max(np.abs(result.real - expected.real)), np.max(np.abs(result.imag - expected.imag)))
        self.assertLessEqual(worst, 4.0)

    def test_bin_order(self):
        for index in range(16):
            wave = tone(index / 16, 2**17, range(16))
            points = [(int(round(value.real)), int(round(value.imag))) for value in wave]
            result = [complex(*point) for point in model.fft16(points)]
            expected = [2**17 if k == index else 0 for k in range(16)]
            self.assertLessEqual(max(abs(a - b) for a, b in zip(result, expected)), 4.0)

    def test_impulse_passes_untwiddled_points_exactly(self):
        for real, imag in ((32767, -32768), (-32768, 32767), (12345, -6789)):
            points = [(16 * real, 16 * imag)] + [(0, 0)] * 15
            self.assertEqual(model.fft16(points), [(real, imag)] * 16)
            self.assertEqual(model.fft16(points, inverse=True), [(real, imag)] * 16)

    def test_constant_input_gives_exact_zero_bin(self):
        points = [(-524288, 524287)] * 16
        self.assertEqual(model.fft16(points), [(-524288, 524287)] + [(0, 0)] * 15)

    # A butterfly difference is never below -2^19 + 1, so the flow graph can not reach this case
    def test_saturated_negation(self):
        self.assertEqual(model._minus_j((-524288, 5)), (5, 524287))
        self.assertEqual(model._minus_j((524287, -524288)), (-524288, -524287))

    def test_full_scale_extremes_stay_in_range(self):
        generator = np.random.default_rng(3)
        for _ in range(200):
            signs = generator.integers(0, 2, size=(16, 2))
            points = [(524287 if a else -524288, 524287 if b else -524288) for a, b in signs]
            for real, imag in model.fft16(points) + model.fft16(points, inverse=True):
                self.assertEqual(model.sat(real, 20), real)
                self.assertEqual(model.sat(imag, 20), imag)

    def test_rejects_wide_input(self):
        with self.assertRaises(ValueError):
            model.fft16([(524288, 0)] + [(0, 0)] * 15)


class TablesTest(unittest.TestCase):

    def test_package_matches_generator(self):
        path = pathlib.Path(__file__).resolve().parent.parent / "rtl" / "ttdbf_tables_pkg.sv"
        text = path.read_text()
        self.assertEqual(text, tables.package_text())

        for name, values in (
            ("prototype_coefficient", tables.prototype()),
            ("synthesis_coefficient", tables.synthesis()),
            ("sine_quarter", tables.sine_quarter()),
            ("twiddle_cos", tables.twiddle_cos()),
            ("twiddle_sin", tables.twiddle_sin()),
        ):
            found = re.findall(rf"'d(\d+): {name} = (-?)16'sd(\d+);", text)
            parsed = [(-1 if sign else 1) * int(value) for _, sign, value in found]
            self.assertEqual([int(index) for index, _, _ in found], list(range(len(values))))
            self.assertEqual(parsed, list(values))

    def test_fixed_values(self):
        self.assertEqual(tables.sine_quarter()[256], 32767)
        self.assertEqual(tables.sine_quarter()[128], 23170)
        self.assertEqual(tables.twiddle_cos()[:3], (16384, 15137, 11585))
        self.assertEqual(tables.twiddle_sin()[9], -6270)

    def test_filters_are_symmetric(self):
        self.assertEqual(tables.prototype(), tables.prototype()[::-1])
        self.assertEqual(tables.synthesis(), tables.synthesis()[::-1])


class SteeringTest(unittest.TestCase):

    def test_entry_fields(self):
        entry = model.pack_entry(300, -1, 0x12345, reserved=5)
        self.assertEqual(entry, 300 | (5 << 9) | (0xFFFF << 16) | (0x2345 << 32))
        with self.assertRaises(ValueError):
            model.pack_entry(512, 0, 0)

    def test_software_rule(self):
        self.assertEqual(model.steering_entry(10.25, 0.02), model.pack_entry(10, 52101, 64512))
        self.assertEqual(model.steering_entry(7.0, 0.0), model.pack_entry(7, 0, 0))

    def test_reserved_bits_unused(self):
        signal = tone(0.07, 9000, range(24))
        samples = build_samples([signal] * 8)
        plain, _ = model.simulate(samples, [uniform_page(model.pack_entry(3, 100, 200)), uniform_page(0)])
        marked, _ = model.simulate(samples, [uniform_page(model.pack_entry(3, 100, 200, reserved=127)), uniform_page(0)])
        self.assertEqual(marked, plain)


class BlockTest(unittest.TestCase):

    def run_beam(self, signals, entries, frames):
        pages = [entries, uniform_page(0)]
        beats, status = model.simulate(build_samples(signals), pages)
        self.assertEqual(len(beats), 64 * frames)
        return beats, status

    # Tolerance: bank ripple and alias of 0.2% of the output, 6 LSB of rounding, and 0.3% more
    # where a phase other than zero goes through the 10-bit sine table
    def assert_delayed(self, output, expected, coarse, relative=0.002):
        start = SETTLE_SAMPLES + coarse
        error = np.max(np.abs(output[start:] - expected[start:]))
        tolerance = relative * np.max(np.abs(expected[start:])) + 6
        self.assertLess(error, tolerance, f"worst error {error:.2f}")

    def test_output_order(self):
        frames = 3
        signal = tone(0.1, 8000, range(8 * frames))
        beats, _ = self.run_beam([signal] * 8, uniform_page(model.pack_entry(0, 0, 0)), frames)
        expected = [beam for _ in range(frames) for beam in range(8) for _ in range(8)]
        self.assertEqual([beam for beam, _ in beats], expected)

    def test_reconstruction_of_noise(self):
        frames = 30
        generator = np.random.default_rng(7)
        signal = (generator.normal(size=8 * frames) + 1j * generator.normal(size=8 * frames)) * 6000
        signal = np.clip(signal.real, -32768, 32767) + 1j * np.clip(signal.imag, -32768, 32767)
        signal = np.round(signal.real) + 1j * np.round(signal.imag)
        coarse = 5
        beats, status = self.run_beam([signal] * 8, uniform_page(model.pack_entry(coarse, 0, 0)), frames)
        self.assertFalse(status["clamp"])

        times = np.arange(8 * frames) - PIPELINE_DELAY - coarse
        expected = np.where(times >= 0, signal[np.clip(times, 0, None)], 0) * tables.bank_gain()
        start = SETTLE_SAMPLES + coarse
        for beam in (0, 7):
            output = beam_output(beats, beam)
            self.assert_delayed(output, expected, coarse)
            rms_error = np.sqrt(np.mean(np.abs(output[start:] - expected[start:]) ** 2))
            rms_signal = np.sqrt(np.mean(np.abs(expected[start:]) ** 2))
            self.assertLess(rms_error / rms_signal, 2e-3)

    def test_reconstruction_of_full_scale_tone(self):
        frames = 30
        for frequency in (0.0, 0.03, -0.21, 0.5):
            signal = tone(frequency, 32767, range(8 * frames))
            beats, _ = self.run_beam([signal] * 8, uniform_page(model.pack_entry(0, 0, 0)), frames)
            expected = tone(frequency, 32767 * tables.bank_gain(), np.arange(8 * frames) - PIPELINE_DELAY)
            self.assert_delayed(beam_output(beats, 3), expected, 0)

    # With the raw bin tag, bins 8 to 15 would be half a turn off at this step
    def test_half_sample_fine_delay(self):
        frames = 30
        frequencies = (1 / 16, 3 / 16, -3 / 16, -1 / 16)
        times = np.arange(8 * frames)

        def waveform(shift):
            return sum(tone(frequency, 7000, times + shift) for frequency in frequencies)

        signals = []
        entries = []
        for element in range(8):
            fine = 0.5 if element >= 4 else 0.0
            signals.append(waveform(fine))
            entries.append(model.steering_entry(3 + fine, 0.0))
        self.assertEqual(entries[4], model.pack_entry(3, 0, -2048))

        beats, _ = self.run_beam(signals, entries * 8, frames)
        expected = waveform(-PIPELINE_DELAY - 3) * tables.bank_gain()
        self.assert_delayed(beam_output(beats, 2), expected, 3, relative=0.005)

    def test_half_sample_fine_delay_single_element(self):
        frames = 30
        times = np.arange(8 * frames)
        for frequency in (-1 / 16, -5 / 16):
            signal = tone(frequency, 20000, times)
            beats, _ = self.run_beam([signal] * 8, uniform_page(model.steering_entry(2.5, 0.0)), frames)
            expected = tone(frequency, 20000 * tables.bank_gain(), times - PIPELINE_DELAY - 2.5)
            self.assert_delayed(beam_output(beats, 0), expected, 2, relative=0.005)

    def test_carrier_phase_of_whole_delay(self):
        frames = 30
        times = np.arange(8 * frames)
        carrier = 0.01
        signal = tone(1 / 16, 20000, times)
        beats, _ = self.run_beam([signal] * 8, uniform_page(model.steering_entry(4.25, carrier)), frames)
        expected = tone(1 / 16, 20000 * tables.bank_gain(), times - PIPELINE_DELAY - 4.25)
        expected *= np.exp(-2j * np.pi * carrier * 4.25)
        self.assert_delayed(beam_output(beats, 0), expected, 4, relative=0.005)

    def test_odd_bin_tone_survives_overlap_add(self):
        frames = 30
        signal = tone(1 / 16, 30000, range(8 * frames))
        beats, _ = self.run_beam([signal] * 8, uniform_page(model.pack_entry(0, 0, 0)), frames)
        amplitude = np.abs(beam_output(beats, 5)[SETTLE_SAMPLES:])
        target = 30000 * tables.bank_gain()
        self.assertLess(np.max(np.abs(amplitude - target)) / target, 0.01)

    def test_delay_above_limit_is_clamped(self):
        frames = 70
        generator = np.random.default_rng(9)
        signal = (generator.normal(size=8 * frames) + 1j * generator.normal(size=8 * frames)) * 3000
        at_limit, status_limit = self.run_beam([signal] * 8, uniform_page(model.pack_entry(432, 0, 0)), frames)
        above, status_above = self.run_beam([signal] * 8, uniform_page(model.pack_entry(511, 0, 0)), frames)
        self.assertEqual(above, at_limit)
        self.assertFalse(status_limit["clamp"])
        self.assertTrue(status_above["clamp"])
        self.assertTrue(any(word for _, word in above))

    def test_clamp_flag_only_from_used_page(self):
        frames = 2
        signal = tone(0.1, 1000, range(8 * frames))
        pages = [uniform_page(model.pack_entry(0, 0, 0)), uniform_page(model.pack_entry(500, 0, 0))]
        _, status = model.simulate(build_samples([signal] * 8), pages)
        self.assertFalse(status["clamp"])
        _, status = model.simulate(build_samples([signal] * 8), pages, frame_pages=[0, 1])
        self.assertTrue(status["clamp"])

    def test_samples_before_start_read_as_zero(self):
        frames = 20
        generator = np.random.default_rng(4)
        signal = (generator.normal(size=8 * frames) + 1j * generator.normal(size=8 * frames)) * 5000
        entries = [model.pack_entry(37 * pair % 61, 9000 * pair, 300 * pair) for pair in range(64)]

        beats, _ = self.run_beam([signal] * 8, entries, frames)
        padded = np.concatenate([np.zeros(8 * 16), signal])
        padded_beats, _ = self.run_beam([padded] * 8, entries, frames + 16)
        self.assertEqual(padded_beats[64 * 16:], beats)

        last = model.pack_sample(-32768, 32767)
        early = [[last] * 8 for _ in range(16)]
        beats, _ = model.simulate(early, [uniform_page(model.pack_entry(200, 0, 0)), uniform_page(0)])
        self.assertTrue(all(word == 0 for _, word in beats))


if __name__ == "__main__":
    unittest.main()
