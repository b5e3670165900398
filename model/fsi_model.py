import math
from dataclasses import dataclass, field

# PARAMETERS

DEFAULT_TAPS = 11
CHANNELS = 16
PARTITIONS = 4
POINT_OUTPUTS = 128
MAX_POINTS = 128
KEPT_CENTRES = 8
MAX_LINE_COUNT = 15

LENGTH_SCALE_RESET = 142952
CHANNEL_SELECT_RESET = 0x10
LINE_COUNT_RESET = 2
SWEEP_POINTS_RESET = 128

PHASE_BITS = 14
UNWRAP_BITS = 28
SUM_BITS = 35
DIFF_BITS = 32
FIT_Y_BITS = 42
FIT_XY_BITS = 77
RATIO_LIMIT = 1 << 47
LENGTH_LIMIT = 1 << 31
REF_LENGTH_LIMIT = 1 << 32

UP = 1
DOWN = 0


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def sign(value):
    return (value > 0) - (value < 0)


def check_taps(taps):
    if taps % 4 != 3 or not 11 <= taps <= 39:
        raise ValueError(f"TAPS must be 4k + 3 within 11 to 39, got {taps}")


def pair_count(taps):
    return (taps + 1) // 4


def centre_tap(taps):
    return (taps - 1) // 2


def sweep_frames(points, taps=DEFAULT_TAPS):
    return POINT_OUTPUTS * points + taps - 1


def effective_points(register_value):
    # 0 and values above 128 act as 128
    if register_value == 0 or register_value > MAX_POINTS:
        return MAX_POINTS
    return register_value


# FRAMES

def unpack_frame(word):
    return [to_signed(word >> (12 * channel), 12) for channel in range(4)]


def pack_frame(samples):
    word = 0
    for channel, sample in enumerate(samples):
        if not -2048 <= sample <= 2047:
            raise ValueError(f"sample {sample} does not fit 12 bits")
        word |= to_unsigned(sample, 12) << (12 * channel)
    return word


def frames_to_channels(frames):
    channels = [[], [], [], []]
    for word in frames:
        for channel, sample in enumerate(unpack_frame(word)):
            channels[channel].append(sample)
    return channels


# FILTER

def reset_coefficient(index):
    return math.floor(2 / (math.pi * (2 * index + 1)) * 32768 + 0.5)


def reset_coefficients(taps=DEFAULT_TAPS):
    return [reset_coefficient(index) for index in range(pair_count(taps))]


def coefficient_register(value):
    # The register keeps 16 bits, read as two's complement.
    return to_signed(value, 16)


def fir(samples, coefficients, taps=DEFAULT_TAPS):
    """All outputs of one channel, the first centred on sample HALF."""
    check_taps(taps)
    if len(coefficients) != pair_count(taps):
        raise ValueError("one coefficient per nonzero pair")
    half = centre_tap(taps)
    outputs = []
    for centre in range(half, len(samples) - half):
        in_phase = samples[centre]
        acc = 0
        for index, coefficient in enumerate(coefficients):
            offset = 2 * index + 1
            acc += coefficient * (samples[centre - offset] - samples[centre + offset])
        outputs.append((in_phase * 16, (acc + 1024) >> 11))
    return outputs


# CORDIC

CORDIC_ITERATIONS = 16
CORDIC_ANGLES = [math.floor(math.atan(2.0 ** -i) / (2 * math.pi) * (1 << 18) + 0.5)
                 for i in range(CORDIC_ITERATIONS)]


def round_phase(z):
    return ((to_unsigned(z, 18) + 8) >> 4) & ((1 << PHASE_BITS) - 1)


def round_magnitude(x):
    return (x + 32) >> 6


def cordic(x0, y0):
    if x0 < 0:
        x, y, z = -x0, -y0, 1 << 17
    else:
        x, y, z = x0, y0, 0
    for i, angle in enumerate(CORDIC_ANGLES):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + angle
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - angle
    return round_phase(z), round_magnitude(x)


# UNWRAP AND DECIMATION

def phase_step(phase, previous):
    return to_signed(phase - previous, PHASE_BITS)


def unwrap(phases):
    values = []
    u = 0
    previous = 0
    for n, phase in enumerate(phases):
        if n == 0:
            u = phase
        else:
            u = to_signed(u + phase_step(phase, previous), UNWRAP_BITS)
        previous = phase
        values.append(u)
    return values


def decimate(values, magnitudes):
    """Point sums S_k of the unwrapped phase and M_k of the magnitude."""
    sums = []
    magnitude_sums = []
    for start in range(0, len(values) - POINT_OUTPUTS + 1, POINT_OUTPUTS):
        sums.append(sum(values[start:start + POINT_OUTPUTS]))
        magnitude_sums.append(sum(magnitudes[start:start + POINT_OUTPUTS]))
    return sums, magnitude_sums


def point_differences(sums):
    differences = []
    previous = 0
    for total in sums:
        differences.append(to_signed(total - previous, DIFF_BITS))
        previous = total
    return differences


def rebuild_sums(differences):
    sums = []
    total = 0
    for difference in differences:
        total = to_signed(total + difference, SUM_BITS)
        sums.append(total)
    return sums


@dataclass
class ChannelPoints:
    differences: list
    magnitudes: list
    sums: list
    phases: list = field(default_factory=list, repr=False)
    unwrapped: list = field(default_factory=list, repr=False)


def channel_points(samples, coefficients, points, taps=DEFAULT_TAPS):
    needed = sweep_frames(points, taps)
    if len(samples) < needed:
        raise ValueError(f"{points} points need {needed} samples, got {len(samples)}")
    outputs = fir(samples[:needed], coefficients, taps)
    phases = []
    magnitudes = []
    for x0, y0 in outputs:
        phase, magnitude = cordic(x0, y0)
        phases.append(phase)
        magnitudes.append(magnitude)
    values = unwrap(phases)
    sums, magnitude_sums = decimate(values, magnitudes)
    return ChannelPoints(point_differences(sums), magnitude_sums, sums, phases, values)


# LINE FINDER

def line_centre(weight_sum, moment):
    return (moment * 256 + weight_sum // 2) // weight_sum


@dataclass
class Lines:
    count: int
    centres: list


def find_lines(magnitudes, threshold):
    centres = []
    found = 0
    weight_sum = 0
    moment = 0
    for k, magnitude in enumerate(magnitudes + [None]):
        weight = threshold - magnitude if magnitude is not None and magnitude < threshold else 0
        if weight > 0:
            weight_sum += weight
            moment += k * weight
        elif weight_sum > 0:
            if len(centres) < KEPT_CENTRES:
                centres.append(line_centre(weight_sum, moment))
            found = min(found + 1, MAX_LINE_COUNT)
            weight_sum = 0
            moment = 0
    return Lines(found, centres)


# CALIBRATION

def interpolate(x, centre):
    index = centre >> 8
    fraction = centre & 255
    if fraction == 0:
        return x[index]
    return x[index] + (((x[index + 1] - x[index]) * fraction + 128) >> 8)


@dataclass
class Calibration:
    ok: bool
    reason: str = ""
    first: int = 0
    last: int = 0
    k_lo: int = 0
    k_hi: int = 0
    points: int = 0
    phase_span: int = 0
    frequency_span: int = 0
    ref_length: int = 0


def calibrate(x, lines, line_count, line_freq, length_scale):
    if lines.count != line_count or line_count < 2:
        return Calibration(False, "line count")
    if line_count > KEPT_CENTRES:
        # Only eight centres are kept, so the last line is unknown.
        return Calibration(False, "line count")
    first = lines.centres[0]
    last = lines.centres[line_count - 1]
    frequency_span = abs(line_freq[line_count - 1] - line_freq[0])
    k_lo = (first + 255) >> 8
    k_hi = last >> 8
    points = k_hi - k_lo + 1
    result = Calibration(False, "", first, last, k_lo, k_hi, points, 0, frequency_span)
    if points < 2:
        result.reason = "window"
        return result
    phase_span = abs(interpolate(x, last) - interpolate(x, first))
    result.phase_span = phase_span
    if frequency_span == 0 or phase_span == 0:
        result.reason = "zero span"
        return result
    ref_length = (phase_span * length_scale + frequency_span // 2) // frequency_span
    if ref_length >= REF_LENGTH_LIMIT:
        result.reason = "reference length"
        return result
    result.ok = True
    result.ref_length = ref_length
    return result


# BROADCAST, FIT AND SOLVER

def reference_sums(x, k_lo, k_hi):
    window = x[k_lo:k_hi + 1]
    return len(window), sum(window), sum(value * value for value in window)


def fit_sums(y, x, k_lo, k_hi):
    sum_y = 0
    sum_xy = 0
    for k in range(k_lo, k_hi + 1):
        sum_y += y[k]
        sum_xy += x[k] * y[k]
    return to_signed(sum_y, FIT_Y_BITS), to_signed(sum_xy, FIT_XY_BITS)


def divide_rounded(numerator, denominator):
    return (numerator + denominator // 2) // denominator


@dataclass
class Solution:
    ratio: int
    length: int
    overflow: bool
    den_zero: bool = False


def solve(points, sum_x, sum_xx, sum_y, sum_xy, ref_length):
    num = points * sum_xy - sum_x * sum_y
    den = points * sum_xx - sum_x * sum_x
    if den == 0:
        return Solution(0, 0, False, True)
    q = divide_rounded(abs(num) << 24, den)
    if q >= RATIO_LIMIT:
        return Solution(sign(num) * q, 0, True)
    magnitude = (q * ref_length + (1 << 23)) >> 24
    if magnitude >= LENGTH_LIMIT:
        return Solution(sign(num) * q, 0, True)
    return Solution(sign(num) * q, sign(num) * magnitude, False)


# UP AND DOWN AVERAGE

def average(length_a, length_b):
    return (length_a + length_b + 1) >> 1


# SWEEP

def partition_of(channel):
    return channel // 4


@dataclass
class SweepConfig:
    points: int = SWEEP_POINTS_RESET
    channel_select: int = CHANNEL_SELECT_RESET
    line_threshold: int = 0
    line_count: int = LINE_COUNT_RESET
    length_scale: int = LENGTH_SCALE_RESET
    line_freq: list = field(default_factory=lambda: [0] * 8)
    coefficients: list = None
    taps: int = DEFAULT_TAPS

    def __post_init__(self):
        if self.coefficients is None:
            self.coefficients = [reset_coefficients(self.taps) for _ in range(PARTITIONS)]

    @property
    def reference_channel(self):
        return self.channel_select & 0xF

    @property
    def gas_channel(self):
        return (self.channel_select >> 4) & 0xF

    def key_partitions(self):
        return {partition_of(self.reference_channel), partition_of(self.gas_channel)}


@dataclass
class SweepResult:
    direction: int
    mask: int
    lengths: list
    line_count: int
    cal_failed: bool
    ref_length: int
    lines: Lines = None
    calibration: Calibration = None
    solutions: list = None
    points: list = None

    @property
    def last_mask(self):
        return (self.mask
                | min(self.line_count, MAX_LINE_COUNT) << 16
                | int(self.cal_failed) << 20
                | (self.direction & 1) << 21)


def partition_mask(partition):
    return 0xF << (4 * partition)


def hit_mask(partitions, key_partitions):
    mask = 0
    for partition in partitions:
        mask |= partition_mask(partition)
        if partition in key_partitions:
            mask = 0xFFFF
    return mask


def sweep_points(partition_samples, config):
    """Decimated points of all 16 channels from the samples partition_samples[p][c]."""
    points = effective_points(config.points)
    result = []
    for channel in range(CHANNELS):
        partition = partition_of(channel)
        samples = partition_samples[partition][channel % 4]
        result.append(channel_points(samples, config.coefficients[partition], points, config.taps))
    return result


def solve_sweep(points, config, direction, hits=()):
    """Calibration, broadcast and solve of one sweep from its decimated points."""
    reference = points[config.reference_channel]
    gas = points[config.gas_channel]
    lines = find_lines(gas.magnitudes, config.line_threshold)
    x = rebuild_sums(reference.differences)
    calibration = calibrate(x, lines, config.line_count, config.line_freq, config.length_scale)
    mask = hit_mask(hits, config.key_partitions())
    lengths = [0] * CHANNELS
    solutions = []
    failed = not calibration.ok
    if calibration.ok:
        count, sum_x, sum_xx = reference_sums(x, calibration.k_lo, calibration.k_hi)
        for channel in range(CHANNELS):
            y = rebuild_sums(points[channel].differences)
            sum_y, sum_xy = fit_sums(y, x, calibration.k_lo, calibration.k_hi)
            solution = solve(count, sum_x, sum_xx, sum_y, sum_xy, calibration.ref_length)
            solutions.append(solution)
            if solution.den_zero:
                failed = True
                break
            if solution.overflow:
                mask |= 1 << channel
            lengths[channel] = solution.length
    if failed:
        mask = 0xFFFF
        lengths = [0] * CHANNELS
    ref_length = calibration.ref_length if calibration.ok else 0
    return SweepResult(direction, mask, lengths, lines.count, failed, ref_length,
                       lines, calibration, solutions, points)


def run_sweep(partition_frames, config, direction, hits=()):
    """One sweep from the frames that each partition took (128 P + TAPS - 1 each)."""
    samples = [frames_to_channels(frames) for frames in partition_frames]
    return solve_sweep(sweep_points(samples, config), config, direction, hits)


# RESULT RECORDS

RECORD_WORDS = 17
RESULT_BUFFER_WORDS = 256


@dataclass
class Record:
    pair: int
    mask: int
    lengths: list

    def words(self):
        return [(self.pair & 0xFFFF) << 16 | self.mask] + [to_unsigned(length, 32)
                                                         for length in self.lengths]


class ResultWriter:
    def __init__(self):
        self.held = None
        self.pair = 0
        self.unpaired = 0
        self.dropped = 0
        self.buffer = []

    def solved(self, result):
        """Take one solved sweep and return the record it completes, if any."""
        if self.held is None or self.held.direction == result.direction:
            if self.held is not None:
                self.unpaired += 1
            self.held = result
            return None
        mask = self.held.mask | result.mask
        lengths = [to_signed(average(a, b), 32)
                   for a, b in zip(self.held.lengths, result.lengths)]
        record = Record(self.pair, mask, lengths)
        self.pair = (self.pair + 1) & 0xFFFF
        self.held = None
        # A record that would take the buffer past 255 words is dropped whole.
        if len(self.buffer) + RECORD_WORDS > RESULT_BUFFER_WORDS - 1:
            self.dropped += 1
        else:
            self.buffer.extend(record.words())
        return record

    def result_ready(self):
        return len(self.buffer) >= RECORD_WORDS

    def pop_word(self):
        if not self.result_ready():
            return 0
        return self.buffer.pop(0)


# SWEEP CONTROL

IDLE = "idle"
CAPTURE = "capture"
WAITING = "waiting"
REPLAY = "replay"


@dataclass
class Half:
    state: str = IDLE
    mask: int = 0
    sweep: object = None


class SweepControl:
    """Trigger acceptance, half parity and the interrupted masks."""

    def __init__(self):
        self.halves = [Half(), Half()]
        self.next_half = 0
        self.triggers_refused = 0
        self.sweeps = 0

    def capture_running(self):
        return any(half.state == CAPTURE for half in self.halves)

    def trigger(self, enable=True, sweep=None):
        """Returns the half of the accepted sweep, or None when refused."""
        target = self.halves[self.next_half]
        if not enable:
            return None
        if self.capture_running() or target.state in (WAITING, REPLAY):
            self.triggers_refused = (self.triggers_refused + 1) & 0xFFFF
            return None
        half = self.next_half
        target.state = CAPTURE
        target.mask = 0
        target.sweep = sweep
        self.next_half ^= 1
        self.sweeps = (self.sweeps + 1) & 0xFFFF
        return half

    def hit(self, partition, key_partitions, capture_only=False):
        """A partition hit. A soft reset or forced gate also reaches a half in replay."""
        states = (CAPTURE,) if capture_only else (CAPTURE, REPLAY)
        for half in self.halves:
            if half.state in states:
                half.mask |= hit_mask([partition], key_partitions)

    def capture_done(self, half):
        self.halves[half].state = WAITING

    def replay_start(self, half):
        self.halves[half].state = REPLAY

    def solve_done(self, half):
        self.halves[half].state = IDLE
        return self.halves[half].mask
