#!/usr/bin/env python3
import argparse
import math
import os
import sys
from dataclasses import dataclass, field, replace

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import fsi_model as model  # noqa: E402

# COMMANDS

END = 0x00
WAIT = 0x01
WRITE = 0x02
READ = 0x03
TRIGGER = 0x04
ADC_SEND = 0x05
ADC_STOP = 0x06
ADC_START = 0x07
ADC_WAIT = 0x08
RESULTS = 0x09
MEASURE_START = 0x0A
MEASURE_END = 0x0B
RESET = 0x0C
IDLE_STREAM = 0x0D
START_FRAME = 0x0E
POWER_MARK = 0x0F
ADC_PERIOD = 0x10

ALL_ADCS = 0xFF


def command(op, a=0, b=0, c=0):
    return op << 56 | (a & 0xFF) << 48 | (b & 0xFFFF) << 32 | (c & 0xFFFFFFFF)


# REGISTERS

CHIP_ID = 0x0000
CONTROL = 0x0001
SWEEP_POINTS = 0x0002
CHANNEL_SELECT = 0x0003
LINE_THRESHOLD = 0x0004
LINE_COUNT = 0x0005
LENGTH_SCALE = 0x0006
LINE_FREQ = 0x0008
STATUS = 0x0010
TRIGGERS_REFUSED = 0x0011
SWEEPS = 0x0012
UNPAIRED = 0x0013
RESULT_DATA = 0x0014
RESULT_WORDS = 0x0015
RECORDS_DROPPED = 0x0016
LAST_MASK = 0x0017
REF_LENGTH = 0x0018

COEF = 0x00
SAMPLE_COUNT = 0x10
START_FRAME_REGISTER = 0x11
PART_STATUS = 0x12

CHIP_ID_VALUE = 0xF5100001


def partition_register(partition, address):
    return 0x1000 + 0x100 * partition + address


# TIMING ASSUMPTIONS

# All times are core cycles. A ring access is a request and its fetches at
# 20 MHz, about 36 ring cycles, and a write takes effect once its data nibbles
# are in. A partition access may also wait for its clock.
EXTRA_FRAMES = 4
ADC_PERIOD_PS = 20000
TRIGGER_CYCLES = 12
ACCEPT_DELAY = (6, 10)
ARM_DELAY = (2, 20)
HIT_LATENCY = (0, 30)
SHORT_GAP_MAX = 54
LONG_GAP_MIN = 100
SOFT_RELEASE = 100
TRIGGER_GAP = 100


@dataclass(frozen=True)
class Timing:
    """What a set of cases assumes at one core period, in core cycles."""
    period_ps: int
    slot: float                  # one frame of an ADC at 20 ns
    send_delay: int
    top_access: tuple            # lo, hi, nominal
    partition_access: tuple
    write_effect: tuple          # lo, hi
    capture_latency: tuple
    stop_detect: tuple
    overflow_period_ps: int      # ADC clock of the lines run's overflowing sweep
    wait_floors: tuple = ()      # (command index, cycles) that another period needs

    def frames(self, count):
        return math.floor(count * self.slot), math.ceil(count * self.slot), round(count * self.slot)

    def less_frames(self, count):
        lo, hi, nominal = self.frames(count)
        return -hi, -lo, -nominal

    def boundary(self):
        """From a command to the ADC's next frame boundary."""
        return 0, math.ceil(self.slot), math.floor(self.slot) // 2

    def fast_frame(self, period_ps):
        return 2 * period_ps / self.period_ps


# The timing of the cases of releases 1.0 and 1.1, at a 6.666 ns core clock.
# Release 1.2's cases must keep their outcomes. The first word must reach the
# core within 64 cycles of arming (about 8 cycles after the trigger edge), and
# a frame takes about 19 cycles to get there, so the sends start early enough
# for that.
SHARED = Timing(period_ps=6666, slot=6, send_delay=28, top_access=(240, 420, 285),
                partition_access=(240, 560, 300), write_effect=(60, 220),
                capture_latency=(0, 100), stop_detect=(64, 84), overflow_period_ps=12000)

RELEASE12_FOLDER = os.path.join("tests", "cases")
RELEASE12_PERIODS_PS = (6000, 6666)


def release12(period_ps):
    """Timing of release 1.2's cases at one core period.

    Release 1.2's cases must hold at any core period from 6.0 to 6.666 ns.
    They are built at both ends and must come out the same. What the ring,
    the ADCs and the pins take is fixed in ns and what the chip's logic takes
    is fixed in cycles, so every figure here moves steadily between the ends.

    A send 25 cycles after the TRIGGER command starts its first frame at most
    32.75 cycles and one 40 ns slot after the edge of sweep_trig, which is
    within the 40 cycles that the interface allows at any period down to
    5.5 ns. At 10 ns an ADC sends a frame every 3.0 to 3.33 cycles, against
    the four in which a partition drains a word.
    """
    def cycles(lo_ns, hi_ns, *nominal_ns):
        return (math.floor(lo_ns * 1000 / period_ps), math.ceil(hi_ns * 1000 / period_ps),
                *(round(nominal * 1000 / period_ps) for nominal in nominal_ns))

    return Timing(period_ps=period_ps, slot=2 * ADC_PERIOD_PS / period_ps, send_delay=25,
                  top_access=cycles(1600, 2800, 1900), partition_access=cycles(1600, 3733, 2000),
                  write_effect=cycles(400, 1467), capture_latency=(0, 100 + cycles(0, 67)[1]),
                  stop_detect=(64, 64 + cycles(0, 134)[1]), overflow_period_ps=10000)


# A partition drains one FIFO word every four cycles. An ADC that sends
# faster must fill the 8-word FIFO well before its send ends, so that the
# overflow is certain.
FIFO_WORDS = 8
WORD_CYCLES = 4
OVERFLOW_MARGIN = 4 * FIFO_WORDS

# The bench waits for the chip, so the solve needs only bounds: a calibrated
# sweep takes at least SOLVE_MIN cycles from its solve start to its record,
# and every sweep at most solve_max(P).
SOLVE_MIN = 400


def solve_max(points):
    return 2500 + 4 * points


SPEED_OF_LIGHT = 299_792_458.0


class CaseError(Exception):
    pass


# TIME

@dataclass(frozen=True)
class Time:
    epoch: int
    lo: int
    hi: int
    nominal: int

    def shift(self, lo, hi=None, nominal=None):
        hi = lo if hi is None else hi
        nominal = (lo + hi) // 2 if nominal is None else nominal
        return Time(self.epoch, self.lo + lo, self.hi + hi, self.nominal + nominal)


class Clock:
    """Command time as bounds. Epochs form a tree, so that a wait for an event
    continues from that event's own time and keeps its bounds tight."""

    def __init__(self):
        self.parent = [None]
        self.low = [0]
        self.high = [0]
        self.nominal = [0]
        self.current = 0

    def now(self):
        return Time(self.current, 0, 0, 0)

    def advance(self, lo, hi, nominal, base=None):
        base = self.now() if base is None else base
        self.parent.append(base.epoch)
        self.low.append(self.low[base.epoch] + base.lo + lo)
        self.high.append(self.high[base.epoch] + base.hi + hi)
        self.nominal.append(self.nominal[base.epoch] + base.nominal + nominal)
        self.current = len(self.parent) - 1

    def ancestor(self, first, second):
        seen = set()
        while first is not None:
            seen.add(first)
            first = self.parent[first]
        while second not in seen:
            second = self.parent[second]
        return second

    def difference(self, first, second):
        """Bounds of second - first."""
        root = self.ancestor(first.epoch, second.epoch)
        f_lo = self.low[first.epoch] - self.low[root] + first.lo
        f_hi = self.high[first.epoch] - self.high[root] + first.hi
        f_nom = self.nominal[first.epoch] - self.nominal[root] + first.nominal
        s_lo = self.low[second.epoch] - self.low[root] + second.lo
        s_hi = self.high[second.epoch] - self.high[root] + second.hi
        s_nom = self.nominal[second.epoch] - self.nominal[root] + second.nominal
        return s_lo - f_hi, s_hi - f_lo, s_nom - f_nom

    def rebase(self, time, epoch):
        return Time(epoch, *self.difference(Time(epoch, 0, 0, 0), time))

    def before(self, first, second, margin=0):
        return self.difference(first, second)[0] >= margin

    def gap(self, first, second):
        lo, hi, _ = self.difference(first, second)
        return lo, hi

    def later(self, first, second):
        if self.before(first, second):
            return second
        if self.before(second, first):
            return first
        epoch = max(first.epoch, second.epoch)
        first, second = self.rebase(first, epoch), self.rebase(second, epoch)
        return Time(epoch, max(first.lo, second.lo), max(first.hi, second.hi),
                    max(first.nominal, second.nominal))

    def earlier(self, first, second):
        if self.before(first, second):
            return first
        if self.before(second, first):
            return second
        epoch = max(first.epoch, second.epoch)
        first, second = self.rebase(first, epoch), self.rebase(second, epoch)
        return Time(epoch, min(first.lo, second.lo), min(first.hi, second.hi),
                    min(first.nominal, second.nominal))

    def maximum(self, *times):
        result = times[0]
        for time in times[1:]:
            result = self.later(result, time)
        return result

    def minimum(self, *times):
        result = times[0]
        for time in times[1:]:
            result = self.earlier(result, time)
        return result

    def absolute(self, time):
        return (self.low[time.epoch] + time.lo, self.high[time.epoch] + time.hi,
                self.nominal[time.epoch] + time.nominal)


# STIMULUS

@dataclass
class Channel:
    role: str                    # fringe, gas or dark
    length: float = 0.0          # optical path difference in metres
    amplitude: float = 1500.0
    offset: float = 0.0


@dataclass
class GasLine:
    frequency: float             # MHz
    depth: float = 0.55
    width: float = 8000.0        # half width at half maximum, MHz


@dataclass
class Instrument:
    channels: list
    lines: list
    noise: float = 1.5
    gas_level: float = 1500.0
    power_ramp: float = 0.04


def make_instrument(rng, lengths, gas_channel, lines, dark=()):
    channels = []
    for channel in range(model.CHANNELS):
        amplitude = float(rng.uniform(1350.0, 1650.0))
        offset = float(rng.uniform(-25.0, 25.0))
        if channel == gas_channel:
            channels.append(Channel("gas", offset=offset))
        elif channel in dark:
            channels.append(Channel("dark", offset=offset))
        else:
            channels.append(Channel("fringe", lengths[channel], amplitude, offset))
    return Instrument(channels, lines)


def sweep_samples(instrument, rng, start, stop, points, frames, taps=model.DEFAULT_TAPS):
    """Samples of one sweep: output 0 sees frequency start and output 128 P sees stop."""
    half = model.centre_tap(taps)
    index = np.arange(frames, dtype=np.float64)
    fraction = (index - half) / (model.POINT_OUTPUTS * points)
    offset_mhz = (stop - start) * fraction
    frequency = start + offset_mhz
    power = 1.0 + instrument.power_ramp * (fraction - 0.5) * (1 if stop > start else -1)
    samples = np.zeros((model.CHANNELS, frames))
    for number, channel in enumerate(instrument.channels):
        noise = rng.normal(0.0, instrument.noise, frames)
        if channel.role == "gas":
            transmission = np.ones(frames)
            for line in instrument.lines:
                detuning = (frequency - line.frequency) / line.width
                transmission -= line.depth / (1.0 + detuning * detuning)
            samples[number] = channel.offset + instrument.gas_level * power * transmission + noise
        elif channel.role == "dark":
            samples[number] = channel.offset + noise
        else:
            phase0 = rng.uniform(0.0, 1.0)
            turns = channel.length * offset_mhz * 1e6 / SPEED_OF_LIGHT
            samples[number] = (channel.offset + channel.amplitude * power
                               * np.cos(2 * np.pi * (phase0 + turns)) + noise)
    return np.clip(np.rint(samples), -2048, 2047).astype(np.int64)


def samples_to_frames(samples):
    frames = [[] for _ in range(model.PARTITIONS)]
    for partition in range(model.PARTITIONS):
        block = samples[4 * partition:4 * partition + 4]
        for column in block.T:
            frames[partition].append(model.pack_frame([int(value) for value in column]))
    return frames


def span_for_lines(first, last, first_position, last_position, points):
    """Sweep ends that put the lines at the given point positions."""
    per_point = (last - first) / (last_position - first_position)
    start = first - (first_position + 0.5) * per_point
    return start, start + per_point * points


# CASE

@dataclass
class Registers:
    control: int = 0
    points: int = model.SWEEP_POINTS_RESET
    channel_select: int = model.CHANNEL_SELECT_RESET
    line_threshold: int = 0
    line_count: int = model.LINE_COUNT_RESET
    length_scale: int = model.LENGTH_SCALE_RESET
    line_freq: list = field(default_factory=lambda: [0] * 8)
    coefficients: list = None

    def snapshot(self, taps):
        return model.SweepConfig(self.points, self.channel_select, self.line_threshold,
                                 self.line_count, self.length_scale, list(self.line_freq),
                                 [list(c) for c in self.coefficients], taps)


@dataclass
class Interval:
    partition: int
    kind: str
    start: Time
    end: Time = None


@dataclass
class SweepRun:
    number: int
    direction: int
    half: int
    config: model.SweepConfig
    accept: Time
    quiet: bool = False
    extra: int = EXTRA_FRAMES
    start_index: list = field(default_factory=lambda: [None] * 4)
    first_frame: list = field(default_factory=lambda: [None] * 4)
    finish: list = field(default_factory=lambda: [None] * 4)
    hits: set = field(default_factory=set)
    stops: set = field(default_factory=set)
    overflows: set = field(default_factory=set)
    pending: dict = field(default_factory=dict)
    ended: bool = False
    capture_end: Time = None
    solve_end: Time = None
    result: model.SweepResult = None

    @property
    def points(self):
        return model.effective_points(self.config.points)

    @property
    def determinate(self):
        return not self.quiet and not (self.hits & self.config.key_partitions())


class Adc:
    def __init__(self, timing):
        self.timing = timing
        self.frames = []
        self.end = None              # when the queued frames are all sent
        self.stopped = None          # when the clock stopped
        self.idle = None             # a time by which the queue is certainly empty
        self.reset_base = 0
        self.start_frame = 0
        self.sample_count = 0
        self.released = None         # soft reset release
        self.period_ps = ADC_PERIOD_PS

    @property
    def fast(self):
        return self.period_ps != ADC_PERIOD_PS

    def frame_cycles(self):
        return self.timing.fast_frame(self.period_ps)

    def send_cycles(self, count):
        """Bounds of the time that count frames take."""
        if not self.fast:
            return self.timing.frames(count)[:2]
        exact = count * self.frame_cycles()
        return math.floor(exact), math.ceil(exact) + 1


class Case:
    def __init__(self, name, seed, taps=model.DEFAULT_TAPS, timing=SHARED):
        self.name = name
        self.rng = np.random.default_rng(seed)
        self.taps = taps
        self.timing = timing
        self.clock = Clock()
        self.commands = []
        self.expect = []
        self.adcs = [Adc(timing) for _ in range(model.PARTITIONS)]
        self.registers = Registers(coefficients=[model.reset_coefficients(taps)
                                                 for _ in range(model.PARTITIONS)])
        self.sweeps = []
        self.current = None
        self.control = model.SweepControl()
        self.writer = model.ResultWriter()
        self.records = []
        self.refused = 0
        self.intervals = []
        self.log = []
        self.events = []
        self.instrument = None
        self.derived = {}

    # COMMAND TIME

    def emit(self, op, a=0, b=0, c=0, lo=0, hi=None, nominal=None, base=None):
        hi = lo if hi is None else hi
        nominal = lo if nominal is None else nominal
        self.commands.append(command(op, a, b, c))
        self.clock.advance(lo, hi, nominal, base)

    def now(self):
        return self.clock.now()

    def access_cost(self, address):
        return self.timing.partition_access if address >= 0x1000 else self.timing.top_access

    # PLAIN COMMANDS

    def wait(self, cycles):
        self.emit(WAIT, c=cycles, lo=cycles)

    def write(self, address, value):
        self.check_config_write(address)
        lo, hi, nominal = self.access_cost(address)
        self.emit(WRITE, b=address, c=value, lo=lo, hi=hi, nominal=nominal)
        self.apply_write(address, value)

    def read(self, address, value):
        lo, hi, nominal = self.access_cost(address)
        self.emit(READ, b=address, c=value, lo=lo, hi=hi, nominal=nominal)

    def finish(self):
        self.emit(END)
        self.run_control()

    # REGISTERS

    def apply_write(self, address, value):
        registers = self.registers
        if address == SWEEP_POINTS:
            registers.points = value & 0xFF
        elif address == CHANNEL_SELECT:
            registers.channel_select = value & 0xFF
        elif address == LINE_THRESHOLD:
            registers.line_threshold = value & 0x7FFFFF
        elif address == LINE_COUNT:
            registers.line_count = value & 0xF
        elif address == LENGTH_SCALE:
            registers.length_scale = value & 0xFFFFFFFF
        elif LINE_FREQ <= address < LINE_FREQ + 8:
            registers.line_freq[address - LINE_FREQ] = value & 0xFFFFFFFF
        elif address >= 0x1000:
            partition = (address - 0x1000) >> 8
            local = address & 0xFF
            if local < model.pair_count(self.taps):
                registers.coefficients[partition][local] = model.coefficient_register(value)

    def check_config_write(self, address):
        # Settings change only while no sweep is in flight, so that no rule
        # depends on when the chip takes them.
        for sweep in self.sweeps:
            if not sweep.ended or not self.clock.before(sweep.solve_end, self.now()):
                raise CaseError(f"{self.name}: register {address:#x} written while sweep "
                                f"{sweep.number} may be in flight")

    def set_control(self, enable=True, soft=(), gate=()):
        value = int(enable)
        for partition in soft:
            value |= 1 << (4 + partition)
        for partition in gate:
            value |= 1 << (8 + partition)
        before = self.registers.control
        lo, hi, nominal = self.timing.top_access
        effect = self.now().shift(*self.timing.write_effect)
        self.emit(WRITE, b=CONTROL, c=value, lo=lo, hi=hi, nominal=nominal)
        self.registers.control = value
        for partition in range(model.PARTITIONS):
            for kind, bit in (("soft", 4 + partition), ("gate", 8 + partition)):
                was = before >> bit & 1
                now = value >> bit & 1
                if now and not was:
                    self.open_interval(partition, kind, effect)
                elif was and not now:
                    self.close_interval(partition, kind, effect)

    def open_interval(self, partition, kind, start):
        adc = self.adcs[partition]
        if kind == "soft":
            if adc.stopped is not None:
                raise CaseError(f"{self.name}: soft reset of {partition} with its clock stopped")
            idle = adc.idle is not None and self.clock.before(adc.idle, start)
            if adc.end is not None and not idle and not self.clock.before(adc.end, start):
                raise CaseError(f"{self.name}: soft reset of {partition} while ADC sends")
        self.intervals.append(Interval(partition, kind, start))

    def close_interval(self, partition, kind, end):
        interval = next(i for i in self.intervals
                        if i.partition == partition and i.kind == kind and i.end is None)
        interval.end = end
        if kind == "soft":
            adc = self.adcs[partition]
            adc.reset_base = len(adc.frames)
            adc.start_frame = 0
            adc.sample_count = 0
            adc.released = end
            self.registers.coefficients[partition] = model.reset_coefficients(self.taps)
        for sweep in self.sweeps:
            if sweep.ended:
                self.interval_hits(sweep, interval)

    def active(self):
        return [i for i in self.intervals if i.end is None]

    def interval_hits(self, sweep, interval):
        """A soft reset or forced gate marks every half in capture or replay."""
        key = sweep.config.key_partitions()
        if model.hit_mask(sweep.hits | {interval.partition}, key) == model.hit_mask(sweep.hits, key):
            return
        if sweep.ended and self.clock.before(sweep.solve_end, interval.start):
            return
        if interval.end is not None and self.clock.before(interval.end, sweep.accept):
            return
        if (not sweep.ended and self.clock.before(sweep.accept, interval.start)
                and self.capture_certain(sweep, interval.partition, interval.start)):
            sweep.hits.add(interval.partition)
            sweep.finish[interval.partition] = interval.start.shift(*HIT_LATENCY)
            return
        raise CaseError(f"{self.name}: {interval.kind} of partition {interval.partition} may "
                        f"overlap sweep {sweep.number} outside its capture")

    def capture_certain(self, sweep, partition, moment):
        """The half is still in capture at this moment because of other partitions."""
        for other in range(model.PARTITIONS):
            if other == partition or other in sweep.hits:
                continue
            last = self.expected_finish(sweep, other)
            if last is not None and self.clock.before(moment, last):
                return True
        return False

    def expected_finish(self, sweep, partition):
        first = sweep.first_frame[partition]
        if first is None:
            return None
        needed = model.sweep_frames(sweep.points, self.taps)
        return first.shift(*self.timing.frames(needed))

    # ADCS

    def send(self, partition, frames):
        adc = self.adcs[partition]
        if adc.released is not None and not self.clock.before(adc.released, self.now(),
                                                              SOFT_RELEASE):
            raise CaseError(f"{self.name}: ADC {partition} sends too soon after a soft reset")
        if any(i.partition == partition and i.kind == "soft" for i in self.active()):
            raise CaseError(f"{self.name}: ADC {partition} sends during a soft reset")
        start = self.now().shift(*self.timing.boundary())
        if adc.end is not None and adc.idle is None:
            start = self.clock.maximum(start, adc.end)
        if adc.end is not None:
            self.note_gap(partition, adc.end, start)
        adc.idle = None
        first_index = len(adc.frames)
        adc.frames.extend(frames)
        adc.end = start.shift(*adc.send_cycles(len(frames)))
        self.emit(ADC_SEND, a=partition, c=len(frames))
        return first_index, start

    def note_gap(self, partition, last, resume):
        """Classify a pause in the frames that an armed partition receives."""
        sweep = self.current
        if sweep is None or sweep.quiet or partition in sweep.hits:
            return
        if sweep.first_frame[partition] is None:
            return
        lo, hi = self.clock.gap(last, resume)
        if hi <= SHORT_GAP_MAX:
            return
        if lo >= LONG_GAP_MIN:
            sweep.hits.add(partition)
            sweep.stops.add(partition)
            detect = last.shift(*self.timing.stop_detect)
            sweep.finish[partition] = detect.shift(*HIT_LATENCY)
            return
        raise CaseError(f"{self.name}: pause of {lo}..{hi} cycles on ADC {partition}")

    def adc_stop(self, partition):
        adc = self.adcs[partition]
        if adc.fast:
            raise CaseError(f"{self.name}: ADC {partition} stopped at a clock period of its own")
        moment = self.now().shift(*self.timing.boundary())
        if adc.end is None or not self.clock.before(moment, adc.end, self.timing.boundary()[1]):
            raise CaseError(f"{self.name}: ADC {partition} stopped with nothing queued")
        sweep = self.current
        if sweep is not None and sweep.first_frame[partition] is not None:
            tail = adc.end.shift(*self.timing.less_frames(sweep.extra + 1))
            if not self.clock.before(moment, tail):
                raise CaseError(f"{self.name}: ADC {partition} stopped too late in the sweep")
        adc.stopped = moment
        self.emit(ADC_STOP, a=partition)

    def adc_start(self, partition):
        adc = self.adcs[partition]
        resume = self.now().shift(*self.timing.boundary())
        self.note_gap(partition, adc.stopped, resume)
        lo, hi = self.clock.gap(adc.stopped, resume)
        adc.end = adc.end.shift(lo, hi, (lo + hi) // 2)
        adc.stopped = None
        self.emit(ADC_START, a=partition)

    def adc_period(self, partition, period_ps):
        adc = self.adcs[partition]
        idle = adc.idle is not None or adc.end is None or self.clock.before(adc.end, self.now())
        if not idle or adc.stopped is not None:
            raise CaseError(f"{self.name}: ADC {partition} period changed while it sends")
        adc.period_ps = period_ps
        if adc.fast and adc.frame_cycles() >= WORD_CYCLES:
            raise CaseError(f"{self.name}: ADC {partition} at {period_ps} ps neither keeps "
                            f"the nominal rate nor certainly overflows")
        self.emit(ADC_PERIOD, a=partition, c=period_ps)

    def overflow(self, sweep, partition, frames):
        """A fast ADC fills the FIFO and aborts its partition's capture."""
        adc = self.adcs[partition]
        frame = adc.frame_cycles()
        excess = frames * (1 - frame / WORD_CYCLES)
        if excess < FIFO_WORDS + OVERFLOW_MARGIN:
            raise CaseError(f"{self.name}: ADC {partition} may not overflow in sweep {sweep.number}")
        first = sweep.first_frame[partition]
        likely = (FIFO_WORDS + 2) / (1 - frame / WORD_CYCLES) * frame
        latest = adc.send_cycles(frames)[1] + HIT_LATENCY[1]
        sweep.hits.add(partition)
        sweep.stops.add(partition)
        sweep.overflows.add(partition)
        sweep.finish[partition] = first.shift(math.floor(FIFO_WORDS * frame), latest,
                                              round(likely))

    def adc_wait(self, partition=ALL_ADCS):
        partitions = range(model.PARTITIONS) if partition == ALL_ADCS else [partition]
        now = self.now()
        ends = [self.adcs[p].end for p in partitions if self.adcs[p].end is not None]
        for p in partitions:
            if self.adcs[p].stopped is not None:
                raise CaseError(f"{self.name}: waiting on stopped ADC {p}")
        target = self.clock.maximum(now, *ends) if ends else now
        self.emit(ADC_WAIT, a=partition, base=target)
        for p in partitions:
            self.adcs[p].idle = self.now()

    # SWEEPS

    def trigger(self, direction, accepted=True):
        now = self.now()
        accept = now.shift(*ACCEPT_DELAY)
        for interval in self.active():
            raise CaseError(f"{self.name}: trigger during {interval.kind} of {interval.partition}")
        self.emit(TRIGGER, a=direction, lo=TRIGGER_CYCLES)
        verdict = self.trigger_verdict(accept)
        if verdict is None:
            raise CaseError(f"{self.name}: trigger {len(self.sweeps)} has no certain outcome")
        if verdict != accepted:
            raise CaseError(f"{self.name}: trigger expected {'accepted' if accepted else 'refused'}")
        self.run_control(self.clock.absolute(accept)[2])
        half = self.control.trigger()
        if not accepted:
            self.refused += 1
            if half is not None:
                raise CaseError("model accepted a refused trigger")
            return None
        if half is None:
            raise CaseError("model refused an accepted trigger")
        sweep = SweepRun(len(self.sweeps), direction, half,
                         self.registers.snapshot(self.taps), accept)
        self.sweeps.append(sweep)
        return sweep

    def trigger_verdict(self, accept):
        """True when certainly accepted, False when certainly refused."""
        if not self.sweeps:
            return True
        last = self.sweeps[-1]
        same_half = self.sweeps[-2] if len(self.sweeps) >= 2 else None
        capture_end = last.capture_end if last.ended else None
        if capture_end is None:
            return False
        if self.clock.before(accept, capture_end):
            return False
        if same_half is not None and self.clock.before(accept, same_half.solve_end):
            return False
        if not self.clock.before(capture_end, accept):
            return None
        if same_half is not None and not self.clock.before(same_half.solve_end, accept):
            return None
        return True

    def begin_sweep(self, direction, start=None, stop=None, split=None, quiet=False,
                    extra=EXTRA_FRAMES, samples=None):
        """TRIGGER, WAIT 28 and the four sends of one sweep."""
        sweep = self.trigger(direction)
        sweep.quiet = quiet
        sweep.extra = extra
        self.current = sweep
        self.wait(self.timing.send_delay)
        if quiet:
            self.close_sweep(sweep)
            self.current = None
            return sweep
        points = sweep.points
        needed = model.sweep_frames(points, self.taps)
        if samples is None:
            samples = sweep_samples(self.instrument, self.rng, start, stop, points,
                                    needed + extra, self.taps)
        if samples.shape[1] != needed + extra:
            raise CaseError(f"{self.name}: sweep {sweep.number} has {samples.shape[1]} frames")
        frames = samples_to_frames(samples)
        for partition in range(model.PARTITIONS):
            part = frames[partition]
            if split and partition in split:
                sweep.pending[partition] = part[split[partition]:]
                part = part[:split[partition]]
            index, first = self.send(partition, part)
            sweep.start_index[partition] = index
            sweep.first_frame[partition] = first
            if self.adcs[partition].fast:
                self.overflow(sweep, partition, len(part))
        return sweep

    def send_rest(self, partition):
        sweep = self.current
        self.send(partition, sweep.pending.pop(partition))

    def end_sweep(self, gap=TRIGGER_GAP):
        sweep = self.current
        if sweep.pending:
            raise CaseError(f"{self.name}: frames of sweep {sweep.number} never sent")
        self.adc_wait(ALL_ADCS)
        if gap:
            self.wait(gap)
        self.close_sweep(sweep)
        self.current = None

    def close_sweep(self, sweep):
        needed = model.sweep_frames(sweep.points, self.taps)
        for interval in self.intervals:
            if interval.end is None or self.clock.before(sweep.accept, interval.end):
                self.interval_hits(sweep, interval)
        for partition in range(model.PARTITIONS):
            adc = self.adcs[partition]
            if sweep.quiet:
                sweep.hits.add(partition)
                sweep.stops.add(partition)
                stop_detect = self.timing.stop_detect
                sweep.finish[partition] = sweep.accept.shift(
                    ARM_DELAY[0] + stop_detect[0] + HIT_LATENCY[0],
                    ARM_DELAY[1] + stop_detect[1] + HIT_LATENCY[1])
                adc.start_frame = None
                continue
            reset_inside = adc.reset_base > sweep.start_index[partition]
            if not reset_inside:
                adc.start_frame = sweep.start_index[partition] - adc.reset_base
            if partition in sweep.hits:
                if not reset_inside:
                    adc.sample_count = None
                continue
            tail = adc.end.shift(*self.timing.less_frames(sweep.extra))
            sweep.finish[partition] = tail.shift(*self.timing.capture_latency)
            if adc.sample_count is not None:
                adc.sample_count += 4 * needed
        sweep.capture_end = self.clock.maximum(*sweep.finish)

        previous = self.sweeps[sweep.number - 1] if sweep.number else None
        solve_start = sweep.capture_end
        if previous is not None:
            solve_start = self.clock.maximum(solve_start, previous.solve_end)
        minimum = SOLVE_MIN if sweep.determinate else 0
        sweep.solve_end = solve_start.shift(minimum, solve_max(sweep.points),
                                            (minimum + solve_max(sweep.points)) // 2)
        sweep.ended = True

        if sweep.quiet:
            sweep.result = model.SweepResult(sweep.direction, 0xFFFF, [0] * model.CHANNELS,
                                             0, True, 0)
        else:
            partition_frames = [self.adcs[p].frames[sweep.start_index[p]:
                                                    sweep.start_index[p] + needed]
                                for p in range(model.PARTITIONS)]
            sweep.result = model.run_sweep(partition_frames, sweep.config, sweep.direction,
                                           sorted(sweep.hits))
        self.replay_control(sweep)
        record = self.writer.solved(sweep.result)
        if record is not None:
            self.records.append((record, sweep.solve_end))
        self.log.append(self.describe(sweep))

    def replay_control(self, sweep):
        """Queue the sweep's events for the model's sweep control, in time order."""
        key = sweep.config.key_partitions()
        expected = model.hit_mask(sweep.hits, key)

        def nominal(time):
            return self.clock.absolute(time)[2]

        def solved():
            mask = self.control.solve_done(sweep.half)
            if mask != expected:
                raise CaseError(f"{self.name}: sweep control gives sweep {sweep.number} mask "
                                f"{mask:#06x}, not {expected:#06x}")

        # An ADC stop flags only the capture, while a soft reset or gate also flags a replay.
        for partition in sorted(sweep.hits):
            moment = sweep.finish[partition]
            only = partition in sweep.stops
            self.events.append((nominal(moment), len(self.events),
                                lambda p=partition, o=only: self.control.hit(p, key, o)))
        self.events.append((nominal(sweep.capture_end), len(self.events),
                            lambda: self.control.capture_done(sweep.half)))
        self.events.append((nominal(sweep.capture_end) + 1, len(self.events),
                            lambda: self.control.replay_start(sweep.half)))
        self.events.append((nominal(sweep.solve_end), len(self.events), solved))

    def run_control(self, until=None):
        self.events.sort(key=lambda event: event[:2])
        while self.events and (until is None or self.events[0][0] <= until):
            self.events.pop(0)[2]()

    def describe(self, sweep):
        result = sweep.result
        lines = "-" if sweep.quiet else result.line_count
        return (f"sweep {sweep.number}: {'up' if sweep.direction else 'down'} P={sweep.points} "
                f"half {sweep.half} hits {sorted(sweep.hits)} mask {result.mask:#06x} "
                f"lines {lines} failed {int(result.cal_failed)} L_ref {result.ref_length}")

    # CHECKS

    def last_solved(self, moment_lo, moment_hi):
        """The sweep whose result registers hold certainly over the read."""
        holder = None
        for sweep in self.sweeps:
            if sweep.ended and self.clock.before(sweep.solve_end, moment_lo):
                holder = sweep
                continue
            if sweep.ended:
                if self.clock.before(moment_hi, sweep.solve_end):
                    break
                raise CaseError(f"{self.name}: read races the solve of sweep {sweep.number}")
            if not self.clock.before(moment_hi, self.earliest_solve(sweep)):
                raise CaseError(f"{self.name}: read may follow the solve of sweep {sweep.number}")
            break
        if holder is None:
            raise CaseError(f"{self.name}: no solved sweep to read")
        if not holder.determinate:
            raise CaseError(f"{self.name}: sweep {holder.number} registers are not determinate")
        return holder

    def earliest_solve(self, sweep):
        firsts = [f for p, f in enumerate(sweep.first_frame)
                  if f is not None and p not in sweep.hits]
        if not firsts:
            return sweep.accept
        needed = model.sweep_frames(sweep.points, self.taps)
        return self.clock.minimum(*firsts).shift(self.timing.frames(needed)[0])

    def derived_cycles(self, cycles):
        """A count that the next command takes from the bounds, at least what other periods need."""
        index = len(self.commands)
        cycles = max(cycles, dict(self.timing.wait_floors).get(index, 0))
        self.derived[index] = cycles
        return cycles

    def wait_captured(self):
        """Wait until the last sweep's capture has certainly ended."""
        lo, hi, nominal = self.clock.difference(self.now(), self.sweeps[-1].capture_end)
        hi = self.derived_cycles(max(hi, 0))
        if hi > 0:
            self.wait(hi)

    def wait_solved(self):
        """Wait until the last sweep is certainly solved."""
        sweep = self.sweeps[-1]
        lo, hi, nominal = self.clock.difference(self.now(), sweep.solve_end)
        hi = self.derived_cycles(max(hi, 0))
        if hi > 0:
            self.wait(hi)

    def check_last_mask(self):
        moment_lo = self.now()
        moment_hi = moment_lo.shift(self.timing.top_access[1])
        sweep = self.last_solved(moment_lo, moment_hi)
        self.read(LAST_MASK, sweep.result.last_mask)

    def check_ref_length(self):
        moment_lo = self.now()
        moment_hi = moment_lo.shift(self.timing.top_access[1])
        sweep = self.last_solved(moment_lo, moment_hi)
        self.read(REF_LENGTH, sweep.result.ref_length)

    def check_start_frame(self, partition):
        adc = self.adcs[partition]
        sweep = self.current if self.current is not None else self.sweeps[-1]
        first = sweep.first_frame[partition]
        if first is None or not self.clock.before(first, self.now(), 100):
            raise CaseError(f"{self.name}: START_FRAME read before the first frame")
        if sweep is self.current:
            value = sweep.start_index[partition] - adc.reset_base
            if value < 0:
                value = 0
        else:
            value = adc.start_frame
        if value is None:
            raise CaseError(f"{self.name}: START_FRAME of {partition} not determinate")
        lo, hi, nominal = self.timing.partition_access
        self.emit(START_FRAME, a=partition, c=value, lo=lo, hi=hi, nominal=nominal)

    def check_part_status(self, partition):
        """PART_STATUS after a capture: ready, idle and the flags of its end."""
        sweep = self.sweeps[-1]
        if self.current is not None or not self.clock.before(sweep.finish[partition], self.now()):
            raise CaseError(f"{self.name}: PART_STATUS of {partition} read during a capture")
        if partition in sweep.overflows:
            # The frame that found the FIFO full is lost, so the next word also
            # shows a gap in its tag.
            value = 0x39
        elif partition not in sweep.hits:
            value = 0x01
        else:
            raise CaseError(f"{self.name}: PART_STATUS of {partition} not modelled for this hit")
        self.read(partition_register(partition, PART_STATUS), value)

    def check_sample_count(self, partition):
        adc = self.adcs[partition]
        if adc.sample_count is None or self.current is not None:
            raise CaseError(f"{self.name}: SAMPLE_COUNT of {partition} not determinate")
        for sweep in self.sweeps:
            if not self.clock.before(sweep.finish[partition], self.now()):
                raise CaseError(f"{self.name}: SAMPLE_COUNT read during a capture")
        self.read(partition_register(partition, SAMPLE_COUNT), adc.sample_count)

    def results(self):
        if not self.records:
            raise CaseError(f"{self.name}: RESULTS with no record to come")
        record, ready = self.records.pop(0)
        words = record.words()
        for channel in range(model.CHANNELS):
            if record.mask >> channel & 1:
                words[1 + channel] = 0
        self.expect.extend(words)
        now = self.now()
        timeout = self.derived_cycles(max(self.clock.difference(now, ready)[1], 0) + 10000)
        lo, hi, nominal = self.timing.top_access
        count = model.RECORD_WORDS
        self.emit(RESULTS, c=timeout, lo=count * lo, hi=count * hi, nominal=count * nominal,
                  base=self.clock.maximum(now, ready))

    def measure(self, op):
        sweep = self.current
        if sweep is None or not self.clock.before(max(sweep.first_frame, key=lambda t: t.hi),
                                                  self.now()):
            raise CaseError(f"{self.name}: sample counts measured outside a capture")
        lo, hi, nominal = self.timing.partition_access
        self.emit(op, lo=4 * lo, hi=4 * hi, nominal=4 * nominal)
        for partition in range(model.PARTITIONS):
            if not self.clock.before(self.now(), self.expected_finish(sweep, partition)):
                raise CaseError(f"{self.name}: sample counts read after the capture")

    def counters(self):
        self.read(SWEEPS, len(self.sweeps))
        self.read(TRIGGERS_REFUSED, self.refused)
        self.read(UNPAIRED, self.writer.unpaired)

    # OUTPUT

    def cycles(self):
        return self.clock.absolute(self.now())

    def files(self):
        files = {"cmd.hex": "".join(f"{word:016x}\n" for word in self.commands)}
        for partition, adc in enumerate(self.adcs):
            files[f"adc{partition}.hex"] = "".join(f"{word:012x}\n" for word in adc.frames)
        files["expect.hex"] = "".join(f"{word:08x}\n" for word in self.expect)
        return files

    def write_files(self, folder):
        os.makedirs(folder, exist_ok=True)
        for name, text in self.files().items():
            with open(os.path.join(folder, name), "w") as out:
                out.write(text)


def setup(case, points, channel_select, threshold, line_freq):
    case.set_control(enable=True)
    case.write(SWEEP_POINTS, points)
    case.write(CHANNEL_SELECT, channel_select)
    case.write(LINE_THRESHOLD, threshold)
    for index, frequency in enumerate(line_freq):
        case.write(LINE_FREQ + index, frequency)


def gas_threshold(instrument):
    # Mean point magnitude with no line: 128 outputs of 16 * level * K / 64.
    gain = math.prod(math.sqrt(1 + 4.0 ** -i) for i in range(model.CORDIC_ITERATIONS))
    baseline = model.POINT_OUTPUTS * instrument.gas_level * 16 * gain / 64
    return int(round(0.72 * baseline, -2))


def windowed_coefficients(taps):
    """Hilbert pairs under a Hamming window, for a flatter passband ripple."""
    half = model.centre_tap(taps)
    result = []
    for index in range(model.pair_count(taps)):
        offset = 2 * index + 1
        window = 0.54 + 0.46 * math.cos(math.pi * offset / (half + 1))
        result.append(math.floor(2 / (math.pi * offset) * window * 32768 + 0.5))
    return result


# CASES

def workload(seed, timing=SHARED):
    case = Case("workload", seed, timing=timing)
    rng = case.rng
    lines = [GasLine(195_580_210.0), GasLine(195_739_890.0)]
    lengths = [0.25] + [0.0] + list(np.round(rng.uniform(0.08, 0.55, 14), 4))
    case.instrument = make_instrument(rng, lengths, 1, lines, dark=(15,))
    threshold = gas_threshold(case.instrument)
    freqs = [int(line.frequency) for line in lines]
    points = 16
    setup(case, points, 0x10, threshold, freqs)

    spans = []
    for number in range(4):
        direction = model.UP if number % 2 == 0 else model.DOWN
        first = 2.3 + rng.uniform(-0.3, 0.3)
        last = 13.4 + rng.uniform(-0.3, 0.3)
        start, stop = span_for_lines(freqs[0], freqs[1], first, last, points)
        if direction == model.DOWN:
            start, stop = span_for_lines(freqs[1], freqs[0], first, last, points)
        spans.append((direction, start, stop))

    direction, start, stop = spans[0]
    case.begin_sweep(direction, start, stop)
    case.wait(200)
    case.measure(MEASURE_START)
    case.wait(7000)
    case.measure(MEASURE_END)
    case.end_sweep()

    direction, start, stop = spans[1]
    case.begin_sweep(direction, start, stop)
    case.wait(200)
    for partition in range(model.PARTITIONS):
        case.check_start_frame(partition)
    case.end_sweep()

    direction, start, stop = spans[2]
    case.begin_sweep(direction, start, stop)
    case.results()
    case.check_last_mask()
    case.end_sweep()

    direction, start, stop = spans[3]
    case.begin_sweep(direction, start, stop)
    case.end_sweep(gap=0)
    case.results()
    case.check_last_mask()
    case.check_ref_length()
    case.counters()
    case.finish()
    return case


def restart_spans(case, freqs, points, count):
    spans = []
    for number in range(count):
        jitter = case.rng.uniform(-0.08, 0.08, 2)
        if number % 2 == 0:
            spans.append(span_for_lines(freqs[0], freqs[1], jitter[0], 2 + jitter[1], points))
        else:
            spans.append(span_for_lines(freqs[1], freqs[0], jitter[0], 2 + jitter[1], points))
    return spans


def restart(seed, timing=SHARED, release="1.1"):
    """The restart run. Release 1.2's restarts each ADC before it gates the
    partition, gates partition 2 sooner and for less time, and reads the
    custom coefficient while the second sweep solves, so that it stays under
    50,000 cycles at a 6.0 ns core clock too."""
    case = Case("restart", seed, timing=timing)
    compact = release == "1.2"
    rng = case.rng
    lines = [GasLine(195_580_210.0, 0.7, 3200.0), GasLine(195_605_810.0, 0.7, 3200.0)]
    lengths = list(np.round(rng.uniform(0.10, 0.60, 16), 4))
    lengths[0] = 0.30
    case.instrument = make_instrument(rng, lengths, 4, lines)
    threshold = gas_threshold(case.instrument)
    freqs = [int(line.frequency) for line in lines]
    points = 3
    setup(case, points, 0x40, threshold, freqs)
    custom = 20500
    case.write(partition_register(2, COEF), custom)
    spans = iter(restart_spans(case, freqs, points, 16))

    def sweep(direction, **options):
        start, stop = next(spans)
        return case.begin_sweep(direction, start, stop, **options)

    # gas and reference stops, gates 0 and 1
    sweep(model.UP)
    case.wait(600)
    case.adc_stop(0)
    case.adc_stop(1)
    if compact:
        case.wait(150)
        case.adc_start(0)
        case.adc_start(1)
    case.set_control(gate=[0, 1])
    case.wait(150)
    case.set_control()
    if not compact:
        case.adc_start(0)
        case.adc_start(1)
    case.end_sweep()

    # ADC 2 stop and gate 3, LAST_MASK of this sweep
    sweep(model.DOWN)
    case.wait(600)
    case.adc_stop(2)
    if compact:
        case.wait(200)
        case.adc_start(2)
    case.set_control(gate=[3])
    case.wait(200)
    case.set_control()
    if not compact:
        case.adc_start(2)
    case.end_sweep()
    if compact:
        case.read(partition_register(2, COEF), custom)
    case.wait_solved()
    case.check_last_mask()

    # Gate 2, then ADC 3 stop. The record pairs masks 0x0F00 and 0xF000, so it
    # shows the flags of both sweeps.
    sweep(model.UP)
    case.wait(300 if compact else 700)
    case.set_control(gate=[2])
    case.wait(100 if compact else 200)
    case.set_control()
    case.results()
    case.end_sweep()
    sweep(model.DOWN)
    case.wait(600)
    case.adc_stop(3)
    case.wait(150)
    case.adc_start(3)
    case.end_sweep(gap=40)

    # quiet sweep and a waiting half
    case.begin_sweep(model.UP, quiet=True)
    case.wait(100)
    case.trigger(model.DOWN, accepted=False)
    case.results()

    # frame numbers after every stop, then soft resets of all four
    split = 300
    sweep(model.DOWN, split={partition: split for partition in range(model.PARTITIONS)})
    case.wait(110)
    for partition in range(model.PARTITIONS):
        case.check_start_frame(partition)
    case.adc_wait(ALL_ADCS)
    case.wait(20)
    if not compact:
        case.read(partition_register(2, COEF), custom)
    case.set_control(soft=range(model.PARTITIONS))
    case.wait(50)
    case.set_control()
    case.read(partition_register(2, COEF), model.reset_coefficient(0))
    case.wait(SOFT_RELEASE)
    for partition in range(model.PARTITIONS):
        case.send_rest(partition)
    case.end_sweep()

    # clean pair after every reset
    sweep(model.UP)
    case.wait(300)
    case.trigger(model.DOWN, accepted=False)
    case.results()
    case.end_sweep()
    sweep(model.DOWN)
    case.wait(200)
    for partition in range(model.PARTITIONS):
        case.adc_stop(partition)
    case.wait(20)
    for partition in range(model.PARTITIONS):
        case.adc_start(partition)
    case.end_sweep()
    for partition in range(model.PARTITIONS):
        case.check_start_frame(partition)
    for partition in range(model.PARTITIONS):
        case.check_sample_count(partition)
    case.read(SWEEPS, len(case.sweeps))
    case.read(TRIGGERS_REFUSED, case.refused)
    case.results()
    case.read(UNPAIRED, case.writer.unpaired)
    case.finish()
    return case


def idle(seed, timing=SHARED):
    case = Case("idle", seed, timing=timing)
    rng = case.rng
    frames = 1024
    for partition in range(model.PARTITIONS):
        adc = case.adcs[partition]
        block = np.zeros((4, frames))
        index = np.arange(frames)
        for channel in range(4):
            amplitude = rng.uniform(1350.0, 1650.0)
            drift = rng.uniform(-0.002, 0.002)
            block[channel] = (amplitude * np.cos(2 * np.pi * (rng.uniform() + drift * index))
                              + rng.normal(0.0, 1.5, frames))
        block = np.clip(np.rint(block), -2048, 2047).astype(np.int64)
        adc.frames = [model.pack_frame([int(v) for v in column]) for column in block.T]
    case.set_control(enable=True)
    for partition in range(model.PARTITIONS):
        case.emit(IDLE_STREAM, a=partition)
    case.wait(500)
    case.emit(POWER_MARK, a=0)
    case.wait(3000)
    case.emit(POWER_MARK, a=1)
    case.read(CHIP_ID, CHIP_ID_VALUE)
    case.read(STATUS, 0xF)
    for partition in range(model.PARTITIONS):
        case.read(partition_register(partition, SAMPLE_COUNT), 0)
    case.counters()
    case.finish()
    return case


def lines(seed, timing=SHARED):
    case = Case("lines", seed, timing=timing)
    rng = case.rng
    freqs = [195_561_000, 195_611_000, 195_661_000, 195_723_500]
    per_point = 25_000.0
    gas = [GasLine(frequency, 0.8, 6000.0) for frequency in freqs]
    lengths = list(np.round(rng.uniform(0.05, 0.28, 16), 4))
    lengths[9] = 0.15
    case.instrument = make_instrument(rng, lengths, 14, gas)
    threshold = gas_threshold(case.instrument)
    points = 8
    setup(case, points, 0xE9, threshold, freqs[:2])
    for index, coefficient in enumerate(windowed_coefficients(case.taps)):
        case.write(partition_register(3, COEF + index), model.to_unsigned(coefficient, 16))

    # no line in the sweep
    start = freqs[3] + 4 * per_point
    case.begin_sweep(model.UP, start, start + points * per_point)
    case.end_sweep()

    # one line
    start = freqs[0] + 1.3 * per_point
    case.begin_sweep(model.DOWN, start, start - points * per_point)
    case.wait(3500)
    case.check_last_mask()
    case.end_sweep()
    case.results()
    case.check_last_mask()

    # four lines, ADC 0 stopped
    case.write(LINE_COUNT, 4)
    case.write(LINE_FREQ + 2, freqs[2])
    case.write(LINE_FREQ + 3, freqs[3])
    start, stop = span_for_lines(freqs[0], freqs[3], 0.3, 6.8, points)
    case.begin_sweep(model.UP, start, stop)
    case.end_sweep()
    start, stop = span_for_lines(freqs[3], freqs[0], 0.25, 6.75, points)
    case.begin_sweep(model.DOWN, start, stop)
    case.wait(2000)
    case.adc_stop(0)
    case.wait(300)
    case.adc_start(0)
    case.end_sweep()

    # weak line missed
    case.instrument.lines[2] = GasLine(freqs[2], 0.12, 6000.0)
    start, stop = span_for_lines(freqs[0], freqs[3], 0.2, 6.7, points)
    case.begin_sweep(model.UP, start, stop)
    case.wait(solve_max(points))
    case.check_last_mask()
    case.check_ref_length()
    case.results()
    case.end_sweep(gap=0)
    case.wait_solved()
    case.check_last_mask()

    # lengths over 2^31, ADCs 0 and 1 overrunning their FIFOs
    case.write(LENGTH_SCALE, 1_500_000)
    case.instrument.lines[2] = GasLine(freqs[2], 0.8, 6000.0)
    for partition in (0, 1):
        case.adc_period(partition, case.timing.overflow_period_ps)
    start, stop = span_for_lines(freqs[0], freqs[3], 0.35, 6.85, points)
    case.begin_sweep(model.UP, start, stop)
    case.end_sweep()
    for partition in (0, 1):
        case.adc_period(partition, ADC_PERIOD_PS)
        case.check_part_status(partition)

    # The down-sweep waits for this solve. When its capture overlapped the
    # replay, the chip flagged an ADC stop on partitions 1 and 2 while their
    # ADCs were sending, which the model does not predict.
    case.wait_solved()
    start, stop = span_for_lines(freqs[3], freqs[0], 0.3, 6.8, points)
    case.begin_sweep(model.DOWN, start, stop)
    case.wait(solve_max(points))
    case.check_last_mask()
    case.end_sweep(gap=0)
    case.results()
    case.wait_solved()
    case.check_last_mask()
    case.check_ref_length()
    case.counters()
    case.finish()
    return case


def fringe(seed, long_points, timing=SHARED):
    case = Case("fringe", seed, timing=timing)
    rng = case.rng
    mhz_per_sample = 105.4
    per_point = mhz_per_sample * model.POINT_OUTPUTS
    first = 195_402_300
    last = first + int(round((long_points - 7) * per_point, -2))
    close = first + int(round(2 * per_point, -2))
    lengths = list(np.round(rng.uniform(0.10, 0.60, 16), 4))
    fast = 9
    lengths[0] = 0.24 * SPEED_OF_LIGHT / (mhz_per_sample * 1e6)
    lengths[fast] = 0.246 * SPEED_OF_LIGHT / (mhz_per_sample * 1e6)
    case.instrument = make_instrument(rng, lengths, 1, [GasLine(first, 0.6, 5000.0),
                                                        GasLine(last, 0.6, 5000.0)])
    threshold = gas_threshold(case.instrument)
    setup(case, long_points, 0x10, threshold, [first, last])

    # long up-sweep near fs/4
    start, stop = span_for_lines(first, last, 3.0, long_points - 4.0, long_points)
    case.begin_sweep(model.UP, start, stop)
    case.end_sweep(gap=0)
    case.wait_solved()
    case.check_last_mask()
    case.check_ref_length()

    # short partner down-sweep
    case.instrument.lines = [GasLine(first, 0.7, 3000.0), GasLine(close, 0.7, 3000.0)]
    case.write(SWEEP_POINTS, 3)
    case.write(LINE_FREQ + 1, close)
    start, stop = span_for_lines(close, first, 0.0, 2.0, 3)
    case.begin_sweep(model.DOWN, start, stop)
    case.end_sweep(gap=0)
    case.results()
    case.check_last_mask()
    case.finish()
    return case


def margins(seed, timing=SHARED):
    case = Case("margins", seed, timing=timing)
    rng = case.rng
    freqs = [195_575_000, 195_695_000]
    points = 7
    first_position = 1.0
    last_position = 5.0
    bump_position = 3.0
    reference = 6
    gas = 11
    lines = [GasLine(frequency, 0.8, 5000.0) for frequency in freqs]
    lengths = list(np.round(rng.uniform(0.08, 0.40, 16), 4))
    lengths[reference] = 0.20
    case.instrument = make_instrument(rng, lengths, gas, lines)
    setup(case, points, gas << 4 | reference, gas_threshold(case.instrument), freqs)

    # A weak line puts point 3 just 3 counts above the threshold, with bit 2
    # of its M_k set, so a magnitude 4 lower there makes a third dip and fails
    # the calibration. The line's depth is stepped until bit 2 is set.
    start, stop = span_for_lines(freqs[0], freqs[1], first_position, last_position, points)
    bump = start + (bump_position + 0.5) * (stop - start) / points
    needed = model.sweep_frames(points, case.taps)
    state = rng.bit_generator.state
    for step in range(64):
        rng.bit_generator.state = state
        case.instrument.lines = lines + [GasLine(bump, 0.29 + 0.0005 * step, 5000.0)]
        samples = sweep_samples(case.instrument, rng, start, stop, points, needed, case.taps)
        magnitudes = model.channel_points([int(v) for v in samples[gas]],
                                          case.registers.coefficients[gas // 4],
                                          points, case.taps).magnitudes
        level = magnitudes[int(bump_position)]
        if level & 4:
            break
    else:
        raise CaseError(f"{case.name}: no bump depth gives bit 2 of M_k")
    threshold = level - 3
    others = [m for k, m in enumerate(magnitudes) if k != int(bump_position) and m >= threshold]
    if model.find_lines(magnitudes, threshold).count != 2 or min(others) < threshold + 8:
        raise CaseError(f"{case.name}: the bump is not the only point near the threshold")
    case.write(LINE_THRESHOLD, threshold)

    # Every ADC sends exactly the 128 P + TAPS - 1 frames of a sweep, so the
    # capture ends on the last frame with no frame behind it.
    case.begin_sweep(model.UP, extra=0, samples=samples)
    case.end_sweep(gap=0)
    case.wait_captured()
    for partition in range(model.PARTITIONS):
        case.check_part_status(partition)

    case.instrument.lines = lines
    start, stop = span_for_lines(freqs[1], freqs[0], first_position, last_position, points)
    case.begin_sweep(model.DOWN, start, stop, extra=0)
    case.end_sweep(gap=0)
    case.wait_captured()
    case.results()
    case.check_last_mask()
    case.check_ref_length()
    for partition in range(model.PARTITIONS):
        case.check_part_status(partition)
        case.check_start_frame(partition)
        case.check_sample_count(partition)
    case.counters()
    case.finish()
    return case


def build(name, fringe_points=56, timing=SHARED, release="1.1"):
    builders = {
        "workload": lambda: workload(1, timing),
        "restart": lambda: restart(2, timing, release),
        "idle": lambda: idle(3, timing),
        "lines": lambda: lines(4, timing),
        "fringe": lambda: fringe(5, fringe_points, timing),
        "margins": lambda: margins(6, timing),
    }
    return builders[name]()


def build_release12(name, fringe_points=56):
    """Release 1.2's case, one and the same at both ends of the core period range.

    Waits and time-outs taken from the bounds are raised to the longest that
    either period needs, until both give the same files. Returns the case at
    each period.
    """
    floors = {}
    for _ in range(4):
        cases = {period: build(name, fringe_points,
                               replace(release12(period), wait_floors=tuple(floors.items())), "1.2")
                 for period in RELEASE12_PERIODS_PS}
        files = [case.files() for case in cases.values()]
        if all(other == files[0] for other in files[1:]):
            return cases
        raised = dict(floors)
        for case in cases.values():
            for index, cycles in case.derived.items():
                raised[index] = max(raised.get(index, 0), cycles)
        if raised == floors:
            break
        floors = raised
    raise CaseError(f"{name}: the commands or outcomes depend on the core period")


def main():
    parser = argparse.ArgumentParser()
    root = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
    parser.add_argument("--release", choices=["1.2"], default="1.2",
                        help="the release whose timing the cases follow")
    parser.add_argument("--out")
    parser.add_argument("--fringe-points", type=int, default=56)
    parser.add_argument("cases", nargs="*",
                        default=["workload", "restart", "idle", "lines", "fringe", "margins"])
    args = parser.parse_args()
    out = args.out or os.path.join(root, RELEASE12_FOLDER)
    for name in args.cases:
        cases = build_release12(name, args.fringe_points)
        case = next(iter(cases.values()))
        case.write_files(os.path.join(out, name))
        print(f"{name}: {len(case.commands)} commands, {len(case.sweeps)} sweeps, "
              f"{case.refused} refused, {len(case.expect) // model.RECORD_WORDS} records")
        for period, each in cases.items():
            lo, hi, nominal = each.cycles()
            print(f"  {nominal} cycles ({lo} to {hi}) at {period / 1000:g} ns")
        for line in case.log:
            print("  " + line)


if __name__ == "__main__":
    main()
