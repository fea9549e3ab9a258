#!/usr/bin/env python3
"""Self-test of the reference model (plain unittest, also collected by pytest)."""

import cmath
import math
import os
import random
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gifhorn_model as model  # noqa: E402

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir, "tests", "cases")


def upchirp(sf, peak_bin, amplitude):
    size = 1 << sf
    samples = []
    for index in range(size):
        phase = (index * index * (1 << (9 - sf)) - 512 * index + peak_bin * index * (1 << (10 - sf))) % 1024
        angle = 2 * math.pi * phase / 1024
        samples.append((round(amplitude * math.cos(angle)), round(amplitude * math.sin(angle))))
    return samples


def noise(sf, sigma, generator):
    return [(max(-128, min(127, round(generator.gauss(0, sigma)))),
             max(-128, min(127, round(generator.gauss(0, sigma))))) for _ in range(1 << sf)]


def channel_beats(channel, windows):
    return [model.sample_beat(channel, i, q) for window in windows for i, q in window]


class SineTable(unittest.TestCase):

    def test_fixed_points(self):
        self.assertEqual(len(model.SINE_TABLE), 257)
        self.assertEqual(model.SINE_TABLE[0], 0)
        self.assertEqual(model.SINE_TABLE[128], 23170)
        self.assertEqual(model.SINE_TABLE[256], 32767)

    def test_every_phase_within_half_lsb(self):
        for phase in range(1024):
            angle = 2 * math.pi * phase / 1024
            self.assertLessEqual(abs(model.sine(phase) - 32767 * math.sin(angle)), 0.5)
            self.assertLessEqual(abs(model.cosine(phase) - 32767 * math.cos(angle)), 0.5)


class Arithmetic(unittest.TestCase):

    def test_rotate_rounds_to_nearest(self):
        # w(0) is 32767/32768, so a negative value moves one step toward zero
        self.assertEqual(model.rotate((16384, -16384), model.rotation(0)), (16384, -16383))
        self.assertEqual(model.rotate((16384, 0), model.rotation(256)), (0, 16384))

        # exact halves round toward plus infinity
        self.assertEqual(model.rotate((-1, 0), (16384, 0)), (0, 0))
        self.assertEqual(model.rotate((1, 0), (16384, 0)), (1, 0))
        self.assertEqual(model.rotate((-3, 0), (16384, 0)), (-1, 0))

    def test_full_scale_sample_fits(self):
        for phase in range(1024):
            model.rotate((-128 * 128, -128 * 128), model.rotation(phase))
            model.rotate((127 * 128, -128 * 128), model.rotation(phase))

    def test_magnitude(self):
        self.assertEqual(model.magnitude((-32768, -32768)), 40960)
        self.assertEqual(model.magnitude((3, -100)), 100)
        self.assertEqual(model.magnitude((-7, 8)), 9)

    def test_transform_against_floating_dft(self):
        generator = random.Random(5)
        for sf in model.SPREADING_FACTORS:
            size = 1 << sf
            values = [(generator.randint(-16384, 16383), generator.randint(-16384, 16383))
                      for _ in range(size)]
            spectrum = model.transform(model.work_area(values, sf), sf)
            for peak_bin in range(size):
                exact = sum(complex(*values[index]) * cmath.exp(-2j * math.pi * peak_bin * index / size)
                            for index in range(size)) / size
                self.assertLessEqual(abs(spectrum[peak_bin][0] - exact.real), 4, (sf, peak_bin))
                self.assertLessEqual(abs(spectrum[peak_bin][1] - exact.imag), 4, (sf, peak_bin))

    def test_butterfly_order_within_stage_is_free(self):
        generator = random.Random(9)
        for sf in (5, 7, 9):
            values = [(generator.randint(-16384, 16383), generator.randint(-16384, 16383))
                      for _ in range(1 << sf)]
            natural = model.transform(model.work_area(values, sf), sf)
            shuffled = model.work_area(values, sf)
            for stage in range(1, sf + 1):
                butterflies = list(model.stage_butterflies(sf, stage))
                generator.shuffle(butterflies)
                for lower, upper, phase in butterflies:
                    model.butterfly(shuffled, lower, upper, phase)
            self.assertEqual(natural, shuffled)

    def test_clean_tone_peaks_at_its_bin(self):
        for sf in model.SPREADING_FACTORS:
            size = 1 << sf
            for peak_bin in (0, 1, 3, size // 2, size - 2, size - 1):
                result = model.process_window(upchirp(sf, peak_bin, 100), sf)
                self.assertEqual(result.peak_bin, peak_bin, (sf, peak_bin))
                self.assertGreater(result.peak, 12000)

    def test_window_statistics(self):
        magnitudes = [5] * 32
        magnitudes[7] = 900
        magnitudes[20] = 900
        self.assertEqual(model.window_statistics(magnitudes, 5), (900, 7, 5 * 30 + 1800, (5 * 30 + 1800) >> 5))


class Tracker(unittest.TestCase):

    def run_windows(self, windows, sf=5, threshold=0x40, context=None):
        context = context or model.TrackerContext()
        reports = []
        for index, (peak, peak_bin, mean) in enumerate(windows):
            noise = context.update(peak, peak_bin, mean, threshold, sf)
            if noise is not None:
                reports.append((index, peak_bin, noise))
        return reports, context

    def test_four_windows_report_once_with_the_fourth(self):
        windows = [(300, 3, 100)] * 2 + [(5000, 9, 250)] * 4 + [(300, 3, 100)] * 2
        reports, _ = self.run_windows(windows)
        self.assertEqual([index for index, _, _ in reports], [5])

    def test_twelve_windows_report_once(self):
        windows = [(300, 3, 100)] + [(5000, 9, 250)] * 12
        reports, context = self.run_windows(windows)
        self.assertEqual([index for index, _, _ in reports], [4])
        self.assertEqual((context.count, context.holdoff), (3, 1))

    def test_first_window_only_primes_noise(self):
        reports, context = self.run_windows([(5000, 9, 250)] * 4)
        self.assertEqual(reports, [])
        self.assertEqual(context.count, 3)

    def test_agreement_modulo_n(self):
        windows = [(300, 3, 100), (5000, 31, 250), (5000, 0, 250), (5000, 31, 250), (5000, 30, 250)]
        reports, _ = self.run_windows(windows)
        self.assertEqual(reports, [(4, 30, reports[0][2])])

    def test_bin_jump_restarts_the_run(self):
        windows = [(300, 3, 100)] + [(5000, 9, 250)] * 3 + [(5000, 11, 250)] * 4
        reports, _ = self.run_windows(windows)
        self.assertEqual([index for index, _, _ in reports], [7])

    def test_broken_run_clears_holdoff(self):
        # two failing windows, since from release 2.1 one is bridged
        windows = [(300, 3, 100)] + [(5000, 9, 250)] * 5 + [(300, 3, 100)] * 2 + [(5000, 9, 250)] * 4
        reports, _ = self.run_windows(windows)
        self.assertEqual([index for index, _, _ in reports], [4, 11])

    def test_report_carries_the_old_noise_mean(self):
        windows = [(300, 3, 100), (5000, 9, 260), (5000, 9, 260), (5000, 9, 260), (5000, 9, 260)]
        reports, context = self.run_windows(windows)
        noise = 100
        for _ in range(3):
            noise += (260 - noise) >> 3
        self.assertEqual(reports, [(4, 9, noise)])
        self.assertEqual(context.noise, noise + ((260 - noise) >> 3))

    def test_threshold_compare_is_strict(self):
        context = model.TrackerContext(noise=100)
        context.update(400, 1, 100, 0x40, 5)
        self.assertEqual(context.count, 0)
        context = model.TrackerContext(noise=100)
        context.update(401, 1, 100, 0x40, 5)
        self.assertEqual(context.count, 1)

    def test_noise_update_floors_negative_steps(self):
        context = model.TrackerContext(noise=1)
        context.update(0, 0, 0, 0x40, 5)
        self.assertEqual(context.noise, 0)

    # release 2.1 miss flag

    NOISE = (300, 3, 100)

    @staticmethod
    def tone(peak_bin=100):
        return (5000, peak_bin, 250)

    def example(self, inputs):
        """The specification's example at SF7: noise in windows 0-9, then the given windows from 10 on."""
        windows = [self.NOISE] * 10 + inputs
        context = model.TrackerContext()
        states = []
        reports = []
        for index, (peak, peak_bin, mean) in enumerate(windows):
            if context.update(peak, peak_bin, mean, 0x40, 7) is not None:
                reports.append(index)
            states.append((context.count, context.holdoff, context.miss, context.last))
        return reports, states

    def test_worked_example_one_faded_window(self):
        inputs = [self.tone()] * 6 + [self.NOISE] + [self.tone()] * 5
        reports, states = self.example(inputs)
        self.assertEqual(reports, [13])
        self.assertEqual(states[13], (3, 1, 0, 100))
        self.assertEqual(states[14:16], [(3, 1, 0, 100)] * 2)
        self.assertEqual(states[16], (3, 1, 1, 100))
        self.assertEqual(states[17:22], [(3, 1, 0, 100)] * 5)

    def test_worked_example_two_faded_windows(self):
        inputs = [self.tone()] * 6 + [self.NOISE] * 2 + [self.tone()] * 4
        reports, states = self.example(inputs)
        self.assertEqual(reports, [13, 21])
        self.assertEqual(states[16][:3], (3, 1, 1))
        self.assertEqual(states[17][:3], (0, 0, 0))
        self.assertEqual([state[0] for state in states[18:21]], [1, 2, 3])

    def test_worked_example_bin_that_does_not_agree(self):
        inputs = [self.tone()] * 6 + [self.tone(140)] + [self.tone()] * 5
        reports, states = self.example(inputs)
        self.assertEqual(reports, [13])
        self.assertEqual(states[16], (3, 1, 1, 100))
        self.assertEqual(states[21], (3, 1, 0, 100))

    def test_bridge_after_a_bridge_and_a_good_window(self):
        inputs = [self.tone()] * 6 + [self.NOISE, self.tone(), self.tone(140)] + [self.tone()] * 4
        reports, states = self.example(inputs)
        self.assertEqual(reports, [13])
        self.assertEqual(states[18], (3, 1, 1, 100))

    def test_bin_that_does_not_agree_then_a_faded_window_ends_the_run(self):
        inputs = [self.tone()] * 4 + [self.tone(140), self.NOISE] + [self.tone()] * 4
        reports, states = self.example(inputs)
        self.assertEqual(reports, [13, 19])
        self.assertEqual(states[15], (0, 0, 0, 100))

    def test_no_bridge_before_the_first_report(self):
        inputs = [self.tone(), self.tone(), self.NOISE] + [self.tone()] * 4
        reports, states = self.example(inputs)
        self.assertEqual(reports, [16])
        self.assertEqual(states[12], (0, 0, 0, 100))
        inputs = [self.tone(), self.tone(), self.tone(140)] + [self.tone(140)] * 3
        reports, states = self.example(inputs)
        self.assertEqual(reports, [15])
        self.assertEqual(states[12], (1, 0, 0, 140))

    def test_bridged_window_updates_the_noise_mean(self):
        context = model.TrackerContext(last=100, count=3, holdoff=1, noise=200)
        context.update(300, 3, 120, 0x40, 7)
        self.assertEqual((context.count, context.holdoff, context.miss, context.noise), (3, 1, 1, 190))

    def test_clear_run_clears_the_flag(self):
        context = model.TrackerContext(last=100, count=3, holdoff=1, miss=1, noise=200)
        context.clear_run()
        self.assertEqual((context.count, context.holdoff, context.miss, context.last, context.noise),
                         (0, 0, 0, 100, 200))


class Block(unittest.TestCase):

    def preamble_stream(self, channel, sf, peak_bin, tone_windows, seed=3):
        generator = random.Random(seed)
        windows = [noise(sf, 6, generator) for _ in range(2)]
        windows += [upchirp(sf, peak_bin, 30) for _ in range(tone_windows)]
        windows += [noise(sf, 6, generator)]
        return channel_beats(channel, windows)

    def test_report_fields_and_placement(self):
        detector = model.Detector(lanes=2)
        detector.run(model.write_beats([(model.REG_SF_ENABLE, 0x01)]))
        words = detector.run(self.preamble_stream(6, 5, 11, 4))
        self.assertEqual(len(words), 1)
        fields = model.decode_report(words[0])
        self.assertEqual((fields["partition"], fields["local_channel"], fields["sf"], fields["bin"],
                          fields["window"], fields["drops"]), (1, 2, 5, 11, 5, 0))

    def test_lanes_change_the_mapping_and_drop_unserved_channels(self):
        stream = self.preamble_stream(6, 5, 11, 4) + self.preamble_stream(9, 5, 4, 4)
        stream += model.write_beats([(model.REG_STATUS_REQUEST, 0)])
        detector = model.Detector(lanes=1, sf_enable=0x01)
        words = detector.run(stream)
        fields = [model.decode_report(word) for word in words]
        self.assertEqual((fields[0]["partition"], fields[0]["local_channel"]), (3, 0))
        self.assertEqual(fields[1], {"kind": "status", "unserved": 7 * 32, "errors": 0, "disabled": 0})

        detector = model.Detector(lanes=3, sf_enable=0x01)
        fields = [model.decode_report(word) for word in detector.run(stream)]
        self.assertEqual([(item["partition"], item["local_channel"]) for item in fields[:2]], [(1, 0), (1, 3)])

    def test_sf_disable_clears_count_and_holdoff(self):
        stream = self.preamble_stream(0, 6, 40, 3)[:5 * 64]
        stream += model.write_beats([(model.REG_SF_ENABLE, 0x01), (model.REG_SF_ENABLE, 0x03)])
        stream += channel_beats(0, [upchirp(6, 41, 30)])
        detector = model.Detector(sf_enable=0x03)
        self.assertEqual(detector.run(stream), [])
        context = detector.contexts[(0, 6)]
        self.assertEqual((context.count, context.last), (1, 41))

        kept = model.Detector(sf_enable=0x03)
        kept.run(self.preamble_stream(0, 6, 40, 3)[:5 * 64] + channel_beats(0, [upchirp(6, 41, 30)]))
        self.assertEqual(len(kept.reports), 1)

    def faded_stream(self, channel, sf, peak_bin, plan, seed=4):
        """A channel's windows from a plan of bins, None for a window of noise alone."""
        generator = random.Random(seed)
        windows = [noise(sf, 6, generator) if entry is None else upchirp(sf, peak_bin, 30) for entry in plan]
        return channel_beats(channel, windows)

    def test_faded_window_inside_a_preamble_gives_one_report(self):
        plan = [None] * 10 + [1] * 6 + [None] + [1] * 5
        detector = model.Detector(sf_enable=0x04)
        words = detector.run(self.faded_stream(6, 7, 100, plan))
        self.assertEqual([model.decode_report(word)["window"] for word in words], [13])
        plan = [None] * 10 + [1] * 6 + [None] * 2 + [1] * 4
        detector = model.Detector(sf_enable=0x04)
        words = detector.run(self.faded_stream(6, 7, 100, plan))
        self.assertEqual([model.decode_report(word)["window"] for word in words], [13, 21])

    def test_sf_disable_and_hand_back_clear_the_flag(self):
        stream = self.faded_stream(2, 5, 9, [None] + [1] * 4 + [None])
        detector = model.Detector(sf_enable=0x01)
        detector.run(stream)
        self.assertEqual(detector.contexts[(2, 5)].miss, 1)
        detector.run(model.write_beats([(model.REG_SF_ENABLE, 0x00), (model.REG_SF_ENABLE, 0x01)]))
        context = detector.contexts[(2, 5)]
        self.assertEqual((context.count, context.holdoff, context.miss), (0, 0, 0))
        words = detector.run(self.faded_stream(2, 5, 9, [1] * 4))
        self.assertEqual([model.decode_report(word)["window"] for word in words], [9])

        detector = model.Detector(sf_enable=0x01)
        detector.run(stream)
        detector.hand_back()
        self.assertEqual(detector.contexts[(2, 5)], model.TrackerContext())

    def test_held_run_across_a_channel_disable(self):
        # Design review R49: the context is kept across the gap, so the noise window that spans
        # it is bridged and a new preamble within one bin of the old one continues the run.
        generator = random.Random(6)
        reports = {}
        for new_bin in (10, 11, 25):
            detector = model.Detector(sf_enable=0x01)
            first = channel_beats(3, [noise(5, 6, generator)] + [upchirp(5, 10, 30)] * 5)
            gap = noise(5, 6, generator)
            second = channel_beats(3, [gap[:16]])
            second += model.write_beats([(model.REG_CHANNEL_ENABLE, 0xFFF7)])
            second += channel_beats(3, [upchirp(5, 3, 30)] * 2)
            second += model.write_beats([(model.REG_CHANNEL_ENABLE, 0xFFFF)])
            second += channel_beats(3, [gap[16:]] + [upchirp(5, new_bin, 30)] * 5)
            words = detector.run(first + second)
            reports[new_bin] = [model.decode_report(word)["window"] for word in words]
        self.assertEqual(reports, {10: [4], 11: [4], 25: [4, 10]})

    def test_disabled_sf_is_not_processed(self):
        detector = model.Detector(sf_enable=0x01)
        self.assertEqual(detector.run(self.preamble_stream(2, 6, 20, 6)), [])
        self.assertTrue(all(record.statistics is None for record in detector.windows if record.sf == 6))

    def test_configuration_errors_and_status(self):
        stream = [model.Beat(1, 1, 0, 0x01)]
        stream += model.write_beats([(0x07, 0x55)])
        stream += [model.Beat(1, 0, 0, 0x0101), model.Beat(1, 1, 0, 0x0020)]
        stream += model.write_beats([(model.REG_THRESHOLD, 0x123), (model.REG_STATUS_REQUEST, 1)])
        stream += model.write_beats([(model.REG_STATUS_REQUEST, 1)])
        detector = model.Detector()
        words = detector.run(stream)
        self.assertEqual(detector.threshold, 0x23)
        self.assertEqual([model.decode_report(word)["errors"] for word in words], [3, 0])

    def test_packet_state_survives_sample_beats(self):
        stream = [model.Beat(1, 0, 0, model.REG_THRESHOLD), model.sample_beat(3, 1, 1), model.Beat(1, 1, 0, 0x22)]
        detector = model.Detector()
        detector.run(stream)
        self.assertEqual((detector.threshold, detector.config_errors), (0x22, 0))

    def test_hand_back_keeps_configuration(self):
        detector = model.Detector()
        detector.run(model.write_beats([(model.REG_SF_ENABLE, 0x01), (model.REG_THRESHOLD, 0x30)]))
        detector.run(self.preamble_stream(0, 5, 9, 3)[:5 * 32])
        detector.hand_back()
        self.assertEqual((detector.sf_enable, detector.threshold), (0x01, 0x30))
        self.assertEqual(detector.contexts[(0, 5)], model.TrackerContext())
        self.assertEqual(detector.histories[0], [])

    def test_beat_encoding(self):
        beat = model.Beat(1, 1, 13, 0xBEEF)
        self.assertEqual(model.encode_beat(beat), 0x3DBEEF)
        self.assertEqual(model.decode_beat(0x3DBEEF), beat)
        self.assertEqual(model.encode_beat(model.sample_beat(2, -1, 5)), 0x02FF05)


class ChannelEnable(unittest.TestCase):

    def preamble(self, sf, peak_bin):
        generator = random.Random(11)
        windows = [noise(sf, 6, generator) for _ in range(2)]
        windows += [upchirp(sf, peak_bin, 30) for _ in range(4)]
        return [sample for window in windows for sample in window]

    def status(self, word):
        fields = model.decode_report(word)
        return fields["unserved"], fields["errors"], fields["disabled"]

    def test_disabled_samples_are_counted_and_cleared(self):
        stream = model.write_beats([(model.REG_CHANNEL_ENABLE, 0xFFFF & ~(1 << 3))])
        stream += [model.sample_beat(channel, 1, -1) for channel in (3, 4, 3, 3)]
        stream += model.write_beats([(model.REG_STATUS_REQUEST, 0)])
        stream += [model.sample_beat(3, 2, 2)]
        stream += model.write_beats([(model.REG_STATUS_REQUEST, 0)])
        detector = model.Detector()
        words = detector.run(stream)
        self.assertEqual([self.status(word) for word in words], [(0, 0, 3), (0, 0, 1)])
        self.assertEqual(len(detector.histories[3]), 0)
        self.assertEqual(len(detector.histories[4]), 1)

    def test_write_takes_effect_at_its_data_beat(self):
        address, data = model.write_beats([(model.REG_CHANNEL_ENABLE, 0xFFFE)])
        stream = [model.sample_beat(0, 1, 1), address, model.sample_beat(0, 2, 2), data, model.sample_beat(0, 3, 3)]
        address, data = model.write_beats([(model.REG_CHANNEL_ENABLE, 0xFFFF)])
        stream += [model.sample_beat(0, 4, 4), address, model.sample_beat(0, 5, 5), data, model.sample_beat(0, 6, 6)]
        detector = model.Detector()
        detector.run(stream)
        self.assertEqual(detector.histories[0], [(1, 1), (2, 2), (6, 6)])
        self.assertEqual(detector.disabled_beats, 3)

    def test_windows_continue_across_the_gap(self):
        received = self.preamble(5, 21)
        stream = channel_beats(6, [received[:5 * 32 + 16]])
        stream += model.write_beats([(model.REG_CHANNEL_ENABLE, 0xFFBF)])
        stream += [model.sample_beat(6, 127, -128)] * 40
        stream += model.write_beats([(model.REG_CHANNEL_ENABLE, 0xFFFF)])
        stream += channel_beats(6, [received[5 * 32 + 16:]])
        gap = model.Detector(sf_enable=0x01)
        words = gap.run(stream)
        plain = model.Detector(sf_enable=0x01)
        self.assertEqual(words[:1], plain.run(channel_beats(6, [received])))
        self.assertEqual(model.decode_report(words[0])["window"], 5)

    def test_count_saturates(self):
        detector = model.Detector(channel_enable=0)
        stream = [model.sample_beat(channel % 16, 0, 0) for channel in range(model.COUNTER_LIMIT + 5)]
        stream += model.write_beats([(model.REG_STATUS_REQUEST, 0)] * 2)
        self.assertEqual([self.status(word) for word in detector.run(stream)],
                         [(0, 0, model.COUNTER_LIMIT), (0, 0, 0)])

    def test_saturated_count_then_split_at_the_request(self):
        # the config run's flood after the channels case, whose words the bench checks
        rounds = [model.sample_beat(index % 16, 0, 0) for index in range(model.COUNTER_LIMIT + 17)]
        stream = model.write_beats([(model.REG_CHANNEL_ENABLE, 0)]) + rounds
        stream += model.write_beats([(model.REG_STATUS_REQUEST, 0)]) + rounds[:64]
        stream += model.write_beats([(model.REG_STATUS_REQUEST, 0)]) + rounds[:100]
        stream += model.write_beats([(model.REG_STATUS_REQUEST, 0), (model.REG_CHANNEL_ENABLE, 0xFFFF)])
        detector = model.Detector()
        self.assertEqual([self.status(word) for word in detector.run(stream)],
                         [(0, 0, model.COUNTER_LIMIT), (0, 0, 64), (0, 0, 100)])

    def test_addresses_above_the_register_are_errors(self):
        stream = model.write_beats([(0x05, 0), (0x80, 0), (0xFF, 0)])
        stream += [model.Beat(1, 0, 0, 0x0104), model.Beat(1, 0, 0, 0x0000)]
        stream += [model.Beat(1, 1, 0, 0x0004)]
        stream += model.write_beats([(model.REG_STATUS_REQUEST, 0)])
        detector = model.Detector()
        words = detector.run(stream)
        self.assertEqual(detector.channel_enable, model.CHANNEL_ENABLE_RESET)
        self.assertEqual([self.status(word) for word in words], [(0, 5, 0)])

    def test_unserved_channel_stays_unserved(self):
        detector = model.Detector(lanes=1, channel_enable=0x7FFE)
        stream = [model.sample_beat(channel, 0, 0) for channel in (0, 15, 15, 1)]
        stream += model.write_beats([(model.REG_STATUS_REQUEST, 0)])
        self.assertEqual([self.status(word) for word in detector.run(stream)], [(2, 0, 1)])

    def test_hand_back_keeps_the_register_and_counts(self):
        detector = model.Detector(channel_enable=0xFFFD)
        detector.run([model.sample_beat(1, 0, 0)] * 3)
        detector.hand_back()
        self.assertEqual((detector.channel_enable, detector.disabled_beats), (0xFFFD, 3))


class GeneratedCases(unittest.TestCase):
    """Every committed case must still match the model."""

    def test_expected_files_match_the_model(self):
        if not os.path.isdir(CASES):
            self.fail(f"no case folder at {CASES}")
        names = sorted(name for name in os.listdir(CASES) if os.path.isdir(os.path.join(CASES, name)))
        if not names:
            self.fail("no generated cases")
        for name in names:
            with self.subTest(case=name):
                folder = os.path.join(CASES, name)
                lanes = 1 if name.endswith("lanes1") else 2
                detector = model.Detector(lanes=lanes)
                if os.path.exists(os.path.join(folder, "before_bist.hex")):
                    detector.run(model.read_stimulus(os.path.join(folder, "before_bist.hex")))
                    detector.hand_back()
                    detector.reports.clear()
                detector.run(model.read_stimulus(os.path.join(folder, "stimulus.hex")))
                expected = model.read_hex(os.path.join(folder, "expected.hex"))
                self.assertEqual(detector.report_words(), expected)


if __name__ == "__main__":
    unittest.main()
