#!/usr/bin/env python3
"""Bit-exact reference model of the Gifhorn-PDB preamble detector."""

import argparse
import math
import sys
from collections import namedtuple
from dataclasses import dataclass, field, replace

SF_MIN = 5
SF_MAX = 9
SPREADING_FACTORS = tuple(range(SF_MIN, SF_MAX + 1))
PARTITIONS = 4
CHANNELS = 16

REG_SF_ENABLE = 0x00
REG_THRESHOLD = 0x01
REG_CONTROL = 0x02
REG_STATUS_REQUEST = 0x03
REG_CHANNEL_ENABLE = 0x04

SF_ENABLE_RESET = 0x1F
THRESHOLD_RESET = 0x40
CHANNEL_ENABLE_RESET = 0xFFFF

REPORT_PREAMBLE = 0
REPORT_STATUS = 1

COUNTER_LIMIT = 0xFFFF
STATUS_KEY = ("status",)


# Value checks

def _check_signed(values, bits, what):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    for value in values:
        if not low <= value <= high:
            raise OverflowError(f"{what}: {value} does not fit {bits} bits signed")


def _check_unsigned(value, bits, what):
    if not 0 <= value < (1 << bits):
        raise OverflowError(f"{what}: {value} does not fit {bits} bits unsigned")


def signed8(byte):
    byte &= 0xFF
    return byte - 256 if byte & 0x80 else byte


def bit_reverse(value, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


# Sine table and rotation

def _round_half_away(value):
    magnitude = math.floor(abs(value) + 0.5)
    return magnitude if value >= 0 else -magnitude


SINE_TABLE = tuple(_round_half_away(32767 * math.sin(2 * math.pi * index / 1024))
                   for index in range(257))


def sine(phase):
    phase &= 1023
    quadrant = phase >> 8
    offset = phase & 255
    if quadrant == 0:
        return SINE_TABLE[offset]
    if quadrant == 1:
        return SINE_TABLE[256 - offset]
    if quadrant == 2:
        return -SINE_TABLE[offset]
    return -SINE_TABLE[256 - offset]


def cosine(phase):
    return sine(phase + 256)


def rotation(phase):
    return (cosine(phase), sine(phase))


def rotate(value, weight):
    real, imaginary = value
    weight_real, weight_imaginary = weight
    product_real = real * weight_real - imaginary * weight_imaginary
    product_imaginary = real * weight_imaginary + imaginary * weight_real
    result = ((product_real + (1 << 14)) >> 15, (product_imaginary + (1 << 14)) >> 15)
    _check_signed(result, 16, "rotate")
    return result


# Dechirp

def reference_phase(index, sf):
    return (512 * index - index * index * (1 << (9 - sf))) % 1024


def dechirp(samples, sf):
    size = 1 << sf
    if len(samples) != size:
        raise ValueError(f"SF{sf} window needs {size} samples, got {len(samples)}")
    result = []
    for index, (sample_i, sample_q) in enumerate(samples):
        _check_signed((sample_i, sample_q), 8, "sample")
        result.append(rotate((sample_i * 128, sample_q * 128), rotation(reference_phase(index, sf))))
    return result


def work_area(dechirped, sf):
    """Bank contents after the dechirp pass: x[n] sits at address bitrev(n)."""
    area = [None] * len(dechirped)
    for index, value in enumerate(dechirped):
        area[bit_reverse(index, sf)] = value
    return area


# Transform

def stage_butterflies(sf, stage):
    """Yield (lower address, upper address, twiddle phase) for every butterfly of a stage."""
    half = 1 << (stage - 1)
    for lower in range(1 << sf):
        if lower % (2 * half) < half:
            twiddle_index = lower % half
            yield lower, lower + half, (-(twiddle_index << (10 - stage))) % 1024


def butterfly(area, lower, upper, phase):
    product = rotate(area[upper], rotation(phase))
    real, imaginary = area[lower]
    area[lower] = ((real + product[0] + 1) >> 1, (imaginary + product[1] + 1) >> 1)
    area[upper] = ((real - product[0] + 1) >> 1, (imaginary - product[1] + 1) >> 1)
    _check_signed(area[lower] + area[upper], 16, "butterfly")


def transform(area, sf, snapshots=None):
    """Run the s stages in place; with a list given, append a copy of the area after each stage."""
    for stage in range(1, sf + 1):
        for lower, upper, phase in stage_butterflies(sf, stage):
            butterfly(area, lower, upper, phase)
        if snapshots is not None:
            snapshots.append(list(area))
    return area


# Magnitude and statistics

def magnitude(value):
    absolute_real = abs(value[0])
    absolute_imaginary = abs(value[1])
    result = max(absolute_real, absolute_imaginary) + (min(absolute_real, absolute_imaginary) >> 2)
    _check_unsigned(result, 16, "magnitude")
    return result


def window_statistics(magnitudes, sf):
    peak = max(magnitudes)
    peak_bin = magnitudes.index(peak)
    total = sum(magnitudes)
    _check_unsigned(total, 25, "magnitude sum")
    mean = total >> sf
    _check_unsigned(mean, 16, "window mean")
    return peak, peak_bin, total, mean


@dataclass
class WindowResult:
    sf: int
    samples: list
    dechirped: list
    stages: list
    spectrum: list
    magnitudes: list
    peak: int
    peak_bin: int
    total: int
    mean: int


def process_window(samples, sf):
    dechirped = dechirp(samples, sf)
    area = work_area(dechirped, sf)
    stages = [list(area)]
    transform(area, sf, stages)
    magnitudes = [magnitude(value) for value in area]
    peak, peak_bin, total, mean = window_statistics(magnitudes, sf)
    return WindowResult(sf, list(samples), dechirped, stages, area, magnitudes,
                        peak, peak_bin, total, mean)


# Tracker

@dataclass
class TrackerContext:
    last: int = 0
    count: int = 0
    holdoff: int = 0
    miss: int = 0
    noise: int = 0

    def update(self, peak, peak_bin, mean, threshold, sf):
        """Apply one window; return the noise mean to report, or None when no report is due."""
        size = 1 << sf
        noise = self.noise
        qualify = noise != 0 and (peak << 4) > noise * threshold
        agree = (peak_bin - self.last) % size in (0, 1, size - 1)
        report = None

        # A run that holds off bridges one window that would break it (release 2.1)
        bridge = bool(self.holdoff and not self.miss and not (qualify and agree))
        self.miss = int(bridge)

        if bridge:
            pass  # count, hold-off and last bin stay
        elif not qualify:
            self.count = 0
            self.holdoff = 0
        elif self.count == 0 or not agree:
            self.count = 1
            self.holdoff = 0
        elif self.count < 3:
            self.count += 1
        elif not self.holdoff:
            report = noise
            self.holdoff = 1

        if qualify and not bridge:
            self.last = peak_bin
        self.noise = mean if noise == 0 else noise + ((mean - noise) >> 3)
        _check_unsigned(self.noise, 16, "noise mean")
        return report

    def clear_run(self):
        self.count = 0
        self.holdoff = 0
        self.miss = 0


# Reports

def preamble_report(partition, local_channel, sf, peak_bin, peak, noise, window, drops=0):
    _check_unsigned(partition, 2, "partition")
    _check_unsigned(local_channel, 3, "local channel")
    _check_unsigned(peak_bin, 9, "bin")
    _check_unsigned(peak, 16, "peak")
    _check_unsigned(noise, 16, "noise")
    _check_unsigned(drops, 5, "drop count")
    return ((REPORT_PREAMBLE << 62) | (partition << 60) | (local_channel << 57)
            | ((sf - SF_MIN) << 54) | (peak_bin << 45) | (peak << 29) | (noise << 13)
            | ((window & 0xFF) << 5) | drops)


def status_report(unserved, errors, disabled=0):
    _check_unsigned(unserved, 16, "unserved count")
    _check_unsigned(errors, 16, "error count")
    _check_unsigned(disabled, 16, "disabled count")
    return (REPORT_STATUS << 62) | (unserved << 32) | (errors << 16) | disabled


def decode_report(word):
    kind = word >> 62
    if kind == REPORT_STATUS:
        return {"kind": "status", "unserved": (word >> 32) & 0xFFFF, "errors": (word >> 16) & 0xFFFF,
                "disabled": word & 0xFFFF}
    if kind != REPORT_PREAMBLE:
        return {"kind": f"unknown {kind}"}
    return {
        "kind": "preamble",
        "partition": (word >> 60) & 3,
        "local_channel": (word >> 57) & 7,
        "sf": ((word >> 54) & 7) + SF_MIN,
        "bin": (word >> 45) & 0x1FF,
        "peak": (word >> 29) & 0xFFFF,
        "noise": (word >> 13) & 0xFFFF,
        "window": (word >> 5) & 0xFF,
        "drops": word & 0x1F,
    }


def format_report(word, channels_per_partition=4):
    fields = decode_report(word)
    if fields["kind"] == "status":
        return (f"{word:016x} status unserved={fields['unserved']} errors={fields['errors']} "
                f"disabled={fields['disabled']}")
    if fields["kind"] != "preamble":
        return f"{word:016x} {fields['kind']}"
    channel = fields["partition"] * channels_per_partition + fields["local_channel"]
    return (f"{word:016x} channel={channel} partition={fields['partition']} "
            f"local={fields['local_channel']} sf={fields['sf']} bin={fields['bin']} "
            f"peak={fields['peak']} noise={fields['noise']} window={fields['window']}")


# Beats

Beat = namedtuple("Beat", "tuser tlast tid tdata")


def encode_beat(beat):
    return ((beat.tuser & 1) << 21) | ((beat.tlast & 1) << 20) | ((beat.tid & 15) << 16) | (beat.tdata & 0xFFFF)


def decode_beat(word):
    if word >> 22:
        raise ValueError(f"beat {word:06x} has bits above 21 set")
    return Beat((word >> 21) & 1, (word >> 20) & 1, (word >> 16) & 15, word & 0xFFFF)


def sample_beat(channel, sample_i, sample_q):
    _check_signed((sample_i, sample_q), 8, "sample")
    return Beat(0, 0, channel, ((sample_i & 0xFF) << 8) | (sample_q & 0xFF))


def write_beats(writes):
    """Configuration packet of (address, value) writes, tlast on the last data beat."""
    beats = []
    for index, (address, value) in enumerate(writes):
        beats.append(Beat(1, 0, 0, address & 0xFF))
        beats.append(Beat(1, int(index == len(writes) - 1), 0, value & 0xFFFF))
    return beats


def read_hex(path):
    """Read a $readmemh file of one value a line, skipping // comments and blank lines."""
    values = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split("//", 1)[0].strip()
            if not text:
                continue
            try:
                values.append(int(text, 16))
            except ValueError:
                raise ValueError(f"{path}:{number}: cannot parse {line.strip()!r}") from None
    return values


def read_stimulus(path):
    return [decode_beat(word) for word in read_hex(path)]


# Detector

@dataclass
class WindowRecord:
    channel: int
    sf: int
    window: int
    position: int
    threshold: int
    enabled: bool
    statistics: tuple = None


@dataclass
class WriteRecord:
    position: int
    address: int
    old_value: int
    new_value: int


@dataclass
class Job:
    channel: int
    sf: int
    window: int
    threshold: int
    result: WindowResult
    context_before: TrackerContext
    context_after: TrackerContext
    report: int = None


@dataclass
class Detector:
    """Results of the whole block for a stream of beats, in stream order, with no notion of cycles."""

    lanes: int = 2
    sf_enable: int = SF_ENABLE_RESET
    threshold: int = THRESHOLD_RESET
    control: int = 0
    channel_enable: int = CHANNEL_ENABLE_RESET
    job_filter: object = None
    unserved_beats: int = 0
    config_errors: int = 0
    disabled_beats: int = 0
    reports: list = field(default_factory=list)
    jobs: list = field(default_factory=list)
    windows: list = field(default_factory=list)
    writes: list = field(default_factory=list)
    position: int = 0

    def __post_init__(self):
        if self.lanes not in (1, 2, 3):
            raise ValueError("lanes must be 1, 2 or 3")
        self.channels_per_partition = 2 * self.lanes
        self.served_channels = min(CHANNELS, PARTITIONS * self.channels_per_partition)
        self.expect_data = False
        self.address = None
        self.hand_back()

    def hand_back(self):
        """Functional reset after memory BIST: configuration, counters and packet state are kept."""
        self.histories = {channel: [] for channel in range(self.served_channels)}
        self.contexts = {(channel, sf): TrackerContext()
                         for channel in range(self.served_channels) for sf in SPREADING_FACTORS}

    def placement(self, channel):
        """Partition, local channel and lane that serve a channel."""
        partition, local_channel = divmod(channel, self.channels_per_partition)
        return partition, local_channel, local_channel // 2

    def run(self, beats):
        start = len(self.reports)
        for beat in beats:
            self.beat(beat)
        return [word for _, word in self.reports[start:]]

    def beat(self, beat):
        if beat.tuser:
            self._configuration_beat(beat)
        elif beat.tid >= self.served_channels:
            self.unserved_beats = min(self.unserved_beats + 1, COUNTER_LIMIT)
        # The partition never sees the beat, so the channel's ring and window counts stand still
        elif not self.channel_enable >> beat.tid & 1:
            self.disabled_beats = min(self.disabled_beats + 1, COUNTER_LIMIT)
        else:
            self._sample(beat.tid, beat.tdata)
        self.position += 1

    def report_words(self):
        return [word for _, word in self.reports]

    def reports_by_pair(self):
        pairs = {}
        for key, word in self.reports:
            pairs.setdefault(key, []).append(word)
        return pairs

    # configuration

    def _error(self):
        self.config_errors = min(self.config_errors + 1, COUNTER_LIMIT)

    def _configuration_beat(self, beat):
        if self.expect_data:
            self.expect_data = False
            if self.address is not None:
                self.write(self.address, beat.tdata)
            return

        # An address beat with tlast ends the packet on its own, so we count one error and
        # keep expecting an address. A bad upper byte without tlast still takes the next
        # beat as its data, which is discarded.
        if beat.tlast:
            self._error()
            return
        if beat.tdata >> 8:
            self._error()
            self.address = None
        else:
            self.address = beat.tdata & 0xFF
        self.expect_data = True

    def write(self, address, value):
        if address == REG_SF_ENABLE:
            old_value = self.sf_enable
            self.sf_enable = value & 0x1F
            disabled = old_value & ~self.sf_enable
            for (channel, sf), context in self.contexts.items():
                if disabled >> (sf - SF_MIN) & 1:
                    context.clear_run()
        elif address == REG_THRESHOLD:
            old_value = self.threshold
            self.threshold = value & 0xFF
        elif address == REG_CONTROL:
            old_value = self.control
            self.control = value & 1
        elif address == REG_STATUS_REQUEST:
            old_value = None
            self.reports.append((STATUS_KEY, status_report(self.unserved_beats, self.config_errors,
                                                           self.disabled_beats)))
            self.unserved_beats = 0
            self.config_errors = 0
            self.disabled_beats = 0
        elif address == REG_CHANNEL_ENABLE:
            old_value = self.channel_enable
            self.channel_enable = value & 0xFFFF
        else:
            self._error()
            return
        self.writes.append(WriteRecord(self.position, address, old_value, value))

    # samples and jobs

    def _sample(self, channel, data):
        history = self.histories[channel]
        history.append((signed8(data >> 8), signed8(data)))
        count = len(history)
        for sf in SPREADING_FACTORS:
            size = 1 << sf
            if count % size:
                continue
            window = count // size - 1
            enabled = bool(self.sf_enable >> (sf - SF_MIN) & 1)
            record = WindowRecord(channel, sf, window, self.position, self.threshold, enabled)
            self.windows.append(record)
            if enabled:
                self._job(record)

    def window_samples(self, channel, sf, window):
        size = 1 << sf
        samples = self.histories[channel][window * size:(window + 1) * size]
        if len(samples) != size:
            raise ValueError(f"window {window} of channel {channel} at SF{sf} is not complete")
        return samples

    def statistics(self, record):
        if record.statistics is None:
            result = process_window(self.window_samples(record.channel, record.sf, record.window), record.sf)
            record.statistics = (result.peak, result.peak_bin, result.mean)
        return record.statistics

    def _job(self, record):
        channel, sf = record.channel, record.sf
        result = process_window(self.window_samples(channel, sf, record.window), sf)
        record.statistics = (result.peak, result.peak_bin, result.mean)
        context = self.contexts[(channel, sf)]
        before = replace(context)
        noise = context.update(result.peak, result.peak_bin, result.mean, record.threshold, sf)
        word = None
        if noise is not None:
            partition, local_channel, _ = self.placement(channel)
            word = preamble_report(partition, local_channel, sf, result.peak_bin, result.peak,
                                   noise, record.window)
            self.reports.append(((channel, sf), word))
        if self.job_filter is not None and self.job_filter(channel, sf, record.window):
            self.jobs.append(Job(channel, sf, record.window, record.threshold, result,
                                 before, replace(context), word))


# Command line

def _hex16(value):
    return f"{value & 0xFFFF:04x}"


def _complex(value):
    return f"{_hex16(value[0])} {_hex16(value[1])}  ({value[0]:6d} {value[1]:6d})"


def _detector_from_arguments(arguments):
    detector = Detector(lanes=arguments.lanes)
    if arguments.command == "job":
        wanted = (arguments.channel, arguments.sf, arguments.window)
        detector.job_filter = lambda *job: job == wanted
    if arguments.sf_enable is not None:
        detector.sf_enable = arguments.sf_enable
    if arguments.threshold is not None:
        detector.threshold = arguments.threshold
    if arguments.channel_enable is not None:
        detector.channel_enable = arguments.channel_enable
    return detector


def _command_run(arguments):
    detector = _detector_from_arguments(arguments)
    detector.run(read_stimulus(arguments.stimulus))
    for word in detector.report_words():
        print(format_report(word, detector.channels_per_partition))
    print(f"# {len(detector.reports)} reports, {detector.unserved_beats} unserved beats, "
          f"{detector.config_errors} configuration errors and {detector.disabled_beats} beats of "
          f"disabled channels not yet reported")
    return 0


def _command_job(arguments):
    detector = _detector_from_arguments(arguments)
    detector.run(read_stimulus(arguments.stimulus))
    matches = [job for job in detector.jobs
               if job.channel == arguments.channel and job.sf == arguments.sf
               and job.window == arguments.window]
    if not matches:
        print(f"no job for channel {arguments.channel}, SF{arguments.sf}, window {arguments.window}",
              file=sys.stderr)
        return 1
    job = matches[0]
    result = job.result
    partition, local_channel, lane = detector.placement(job.channel)
    print(f"channel {job.channel} (partition {partition}, local channel {local_channel}, lane {lane}) "
          f"SF{job.sf} window {job.window} threshold 0x{job.threshold:02x}")

    print("\n# samples and dechirped x[n]: n, I, Q, reference phase, x[n] (re im)")
    for index, (sample, value) in enumerate(zip(result.samples, result.dechirped)):
        print(f"{index:3d} {sample[0]:4d} {sample[1]:4d} {reference_phase(index, job.sf):4d}  {_complex(value)}")

    stage_count = len(result.stages) - 1
    wanted = range(stage_count + 1) if arguments.stages else (0,)
    for stage in wanted:
        label = "after the dechirp pass" if stage == 0 else f"after stage {stage}"
        print(f"\n# work area {label}: address, value (re im)")
        for address, value in enumerate(result.stages[stage]):
            print(f"{address:3d} {_complex(value)}")

    print("\n# spectrum: bin, X (re im), magnitude")
    for index, (value, mag) in enumerate(zip(result.spectrum, result.magnitudes)):
        print(f"{index:3d} {_complex(value)}  {mag:5d}")

    print(f"\npeak {result.peak} bin {result.peak_bin} sum {result.total} mean {result.mean}")
    print(f"context before {job.context_before}")
    print(f"context after  {job.context_after}")
    if job.report is not None:
        print("report " + format_report(job.report, detector.channels_per_partition))
    return 0


def _command_sine_table(arguments):
    for index, value in enumerate(SINE_TABLE):
        print(f"{index:3d} {value:5d} {value & 0xFFFF:04x}")
    return 0


def main(argv=None):
    parser = argparse.ArgumentParser(description="Gifhorn-PDB reference model")
    commands = parser.add_subparsers(dest="command", required=True)

    run = commands.add_parser("run", help="print the reports for a stimulus file")
    job = commands.add_parser("job", help="print the intermediate values of one job")
    for command in (run, job):
        command.add_argument("stimulus")
        command.add_argument("--lanes", type=int, default=2)
        command.add_argument("--sf-enable", type=lambda text: int(text, 0),
                             help="SF_ENABLE in force at the start (reset value otherwise)")
        command.add_argument("--threshold", type=lambda text: int(text, 0),
                             help="THRESHOLD in force at the start (reset value otherwise)")
        command.add_argument("--channel-enable", type=lambda text: int(text, 0),
                             help="CHANNEL_ENABLE in force at the start (reset value otherwise)")
    run.set_defaults(handler=_command_run)
    job.add_argument("--channel", type=int, required=True)
    job.add_argument("--sf", type=int, required=True, choices=SPREADING_FACTORS)
    job.add_argument("--window", type=int, required=True)
    job.add_argument("--stages", action="store_true", help="also print the work area after every stage")
    job.set_defaults(handler=_command_job)

    table = commands.add_parser("sine-table", help="print the quarter-wave sine table")
    table.set_defaults(handler=_command_sine_table)

    arguments = parser.parse_args(argv)
    return arguments.handler(arguments)


if __name__ == "__main__":
    sys.exit(main())
