#!/usr/bin/env python3
"""Bit-exact reference model of the Rumilly-PTA acquisition datapath."""

import cmath
import math
import random
from dataclasses import dataclass, field

import numpy as np

# Sizes
POINTS = 512
STAGES = 9
TWIDDLES = 256
LANES = ("xi", "xq", "yi", "yq")
SAMPLES_PER_LANE = 2048
SAMPLES_PER_WORD = 16
WORDS_PER_LANE = SAMPLES_PER_LANE // SAMPLES_PER_WORD
WINDOWS = 8
PEAKS_PER_WINDOW = 8
PILOT_STORE_WORDS = 256

# Fixed-point constants
LOAD_SCALE = 2048
TWIDDLE_ONE = 16384
ROUNDING = 16384
SAMPLE_MIN = -8
SAMPLE_MAX = 7
PART_MIN = -32768
PART_MAX = 32767
PILOT_POWER_LIMIT = 1 << 30

# Window of the peak store -> (lane, first sample)
WINDOW_SOURCES = (
    ("xi", 0), ("xq", 512), ("xi", 1024), ("xq", 1536),
    ("yi", 0), ("yq", 512), ("yi", 1024), ("yq", 1536),
)

# Lane -> its two windows
LANE_WINDOWS = {"xi": (0, 2), "xq": (1, 3), "yi": (4, 6), "yq": (5, 7)}


def round_half_away(value):
    magnitude = math.floor(abs(value) + 0.5)
    return int(magnitude if value >= 0 else -magnitude)


def bit_reverse(value, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


@dataclass
class Saturation:
    """Count of parts outside 16 bits and the largest part seen."""

    clamped: int = 0
    largest: int = 0

    def note(self, values):
        self.clamped += int(np.count_nonzero((values < PART_MIN) | (values > PART_MAX)))
        if values.size:
            self.largest = max(self.largest, int(np.max(np.abs(values))))


def keep16(values, saturation=None):
    # The hardware keeps the low 16 bits. The bound in the plan says no part ever leaves the
    # 16-bit range, so a clamp here means the bound, not the hardware, is wrong.
    if saturation is not None:
        saturation.note(values)
    if np.any((values < PART_MIN) | (values > PART_MAX)):
        raise OverflowError("a part left the 16-bit range")
    return values


# Twiddle table

def twiddle_table():
    cosine = [round_half_away(TWIDDLE_ONE * math.cos(2 * math.pi * e / POINTS)) for e in range(TWIDDLES)]
    sine = [round_half_away(TWIDDLE_ONE * math.sin(2 * math.pi * e / POINTS)) for e in range(TWIDDLES)]
    return np.array(cosine, dtype=np.int64), np.array(sine, dtype=np.int64)


TWIDDLE_COS, TWIDDLE_SIN = twiddle_table()


# Lane words and samples

def samples_from_words(words):
    samples = []
    for word in words:
        for j in range(SAMPLES_PER_WORD):
            samples.append(to_signed(word >> (4 * j), 4))
    return samples


def words_from_samples(samples):
    words = []
    for n in range(len(samples) // SAMPLES_PER_WORD):
        word = 0
        for j in range(SAMPLES_PER_WORD):
            word |= (samples[SAMPLES_PER_WORD * n + j] & 0xF) << (4 * j)
        words.append(word)
    return words


# Window load

def load_window(lane_samples, window):
    """Load window 0 to 7 from the 2,048 samples of the lane that feeds it."""
    lane, first = WINDOW_SOURCES[window]
    values = np.array(lane_samples[first:first + POINTS], dtype=np.int64) * LOAD_SCALE
    zeros = np.zeros(POINTS, dtype=np.int64)
    if lane.endswith("i"):
        return values, zeros
    return zeros, values


def butterfly_pairs(span):
    positions = np.arange(POINTS)
    top = positions[(positions & span) == 0]
    return top, top + span


# Forward transform, DIF

def forward_stage(real, imag, stage, saturation=None):
    span = (POINTS // 2) >> stage
    top, bottom = butterfly_pairs(span)
    exponent = (top % span) << stage
    twiddle_real = TWIDDLE_COS[exponent]
    twiddle_imag = -TWIDDLE_SIN[exponent]

    a_real, a_imag = real[top], imag[top]
    b_real, b_imag = real[bottom], imag[bottom]
    diff_real = a_real - b_real
    diff_imag = a_imag - b_imag
    product_real = diff_real * twiddle_real - diff_imag * twiddle_imag
    product_imag = diff_real * twiddle_imag + diff_imag * twiddle_real

    out_real = real.copy()
    out_imag = imag.copy()
    out_real[top] = (a_real + b_real + 1) >> 1
    out_imag[top] = (a_imag + b_imag + 1) >> 1
    out_real[bottom] = keep16((product_real + ROUNDING) >> 15, saturation)
    out_imag[bottom] = keep16((product_imag + ROUNDING) >> 15, saturation)
    return out_real, out_imag


def forward_transform(real, imag, saturation=None):
    for stage in range(STAGES):
        real, imag = forward_stage(real, imag, stage, saturation)
    return real, imag


# Pilot store and multiply

def pilot_store_from_axi(axi_words):
    """Pack 512 AXI words, bin order, into the 256 words of the pilot store."""
    return [(axi_words[k + 256] << 32) | axi_words[k] for k in range(PILOT_STORE_WORDS)]


def pilot_multiply(real, imag, store_words, saturation=None):
    pilot_real = np.zeros(POINTS, dtype=np.int64)
    pilot_imag = np.zeros(POINTS, dtype=np.int64)

    # positions 2m and 2m+1 hold bins k and k+256 of store word k = bitrev8(m)
    for m in range(POINTS // 2):
        word = store_words[bit_reverse(m, 8)]
        for half, position in enumerate((2 * m, 2 * m + 1)):
            bin_word = word >> (32 * half)
            pilot_real[position] = to_signed(bin_word, 16)
            pilot_imag[position] = to_signed(bin_word >> 16, 16)

    product_real = real * pilot_real - imag * pilot_imag
    product_imag = real * pilot_imag + imag * pilot_real
    out_real = keep16((product_real + ROUNDING) >> 15, saturation)
    out_imag = keep16((product_imag + ROUNDING) >> 15, saturation)
    return out_real, out_imag


# Inverse transform, DIT

def inverse_stage(real, imag, stage, saturation=None):
    span = 1 << stage
    top, bottom = butterfly_pairs(span)
    exponent = (top % span) << (8 - stage)
    twiddle_real = TWIDDLE_COS[exponent]
    twiddle_imag = TWIDDLE_SIN[exponent]

    a_real, a_imag = real[top], imag[top]
    b_real, b_imag = real[bottom], imag[bottom]
    product_real = b_real * twiddle_real - b_imag * twiddle_imag
    product_imag = b_real * twiddle_imag + b_imag * twiddle_real

    out_real = real.copy()
    out_imag = imag.copy()
    out_real[top] = keep16((a_real * TWIDDLE_ONE + product_real + ROUNDING) >> 15, saturation)
    out_imag[top] = keep16((a_imag * TWIDDLE_ONE + product_imag + ROUNDING) >> 15, saturation)
    out_real[bottom] = keep16((a_real * TWIDDLE_ONE - product_real + ROUNDING) >> 15, saturation)
    out_imag[bottom] = keep16((a_imag * TWIDDLE_ONE - product_imag + ROUNDING) >> 15, saturation)
    return out_real, out_imag


def inverse_transform(real, imag, saturation=None):
    for stage in range(STAGES):
        real, imag = inverse_stage(real, imag, stage, saturation)
    return real, imag


def correlate(real, imag, store_words, tallies=None):
    """Forward transform, pilot multiply and inverse transform of one loaded window.

    tallies, when given, maps "forward", "multiply" and "inverse" to a Saturation each."""
    tallies = tallies or {}
    real, imag = forward_transform(real, imag, tallies.get("forward"))
    real, imag = pilot_multiply(real, imag, store_words, tallies.get("multiply"))
    return inverse_transform(real, imag, tallies.get("inverse"))


# Peak search

@dataclass(frozen=True)
class Peak:
    magnitude: int
    lag: int
    real: int
    imag: int


def magnitudes(real, imag):
    return real * real + imag * imag


def rank_peaks(real, imag):
    """Eight highest-ranking lags: larger magnitude first, then smaller lag."""
    magnitude = magnitudes(real, imag)
    order = sorted(range(POINTS), key=lambda lag: (-int(magnitude[lag]), lag))
    return [Peak(int(magnitude[lag]), lag, int(real[lag]), int(imag[lag])) for lag in order[:PEAKS_PER_WINDOW]]


MAGNITUDE_STORED = (1 << 23) - 1


def peak_word(peak):
    if peak.magnitude > MAGNITUDE_STORED:
        raise OverflowError("magnitude above the stored 23 bits")
    return ((peak.real & 0xFFFF)
            | (peak.imag & 0xFFFF) << 16
            | peak.lag << 32
            | (peak.magnitude & MAGNITUDE_STORED) << 41)


def peak_from_word(word):
    return {
        "real": to_signed(word, 16),
        "imag": to_signed(word >> 16, 16),
        "lag": (word >> 32) & 0x1FF,
        "magnitude": word >> 41,
    }


# Estimator record

@dataclass
class Record:
    timing: int
    xy_skew: int
    iq_skew_x: int
    iq_skew_y: int
    agree: int
    level: int
    sequence: int
    lags: dict = field(default_factory=dict)
    levels: dict = field(default_factory=dict)

    def word(self):
        return (self.timing
                | self.xy_skew << 9
                | self.iq_skew_x << 18
                | self.iq_skew_y << 27
                | self.agree << 36
                | self.level << 40
                | self.sequence << 48)


def level_code(magnitude):
    """Leading-one position in bits [7:3] and the next three bits below it in [2:0]."""
    if magnitude == 0:
        return 0
    leading = magnitude.bit_length() - 1
    below = (magnitude << 3) >> leading & 0x7
    return leading << 3 | below


def skew(early_lag, late_lag):
    return (late_lag - early_lag) % POINTS


def estimate(peak_lists, sequence=1):
    """Build the record from the eight windows' ranked lists, window order 0 to 7."""
    lags = {}
    levels = {}
    agree = 0
    for bit, lane in enumerate(LANES):
        first, second = (peak_lists[w][0] for w in LANE_WINDOWS[lane])
        chosen = second if second.magnitude > first.magnitude else first
        lags[lane] = chosen.lag
        levels[lane] = chosen.magnitude
        if first.lag == second.lag:
            agree |= 1 << bit

    return Record(
        timing=lags["xi"],
        xy_skew=skew(lags["xi"], lags["yi"]),
        iq_skew_x=skew(lags["xi"], lags["xq"]),
        iq_skew_y=skew(lags["yi"], lags["yq"]),
        agree=agree,
        level=level_code(min(levels[lane] for lane in LANES)),
        sequence=sequence & 0xFFFF,
        lags=lags,
        levels=levels,
    )


# Full acquisition

@dataclass
class Acquisition:
    correlations: list
    peak_lists: list
    peak_words: list
    record: Record
    tallies: dict


def acquire(lane_samples, pilot_axi_words, sequence=1):
    """One acquisition from four lanes' 2,048 samples and the pilot's 512 AXI words."""
    store_words = pilot_store_from_axi(pilot_axi_words)
    tallies = {step: Saturation() for step in ("forward", "multiply", "inverse")}
    correlations = []
    peak_lists = []

    for window, (lane, _) in enumerate(WINDOW_SOURCES):
        real, imag = load_window(lane_samples[lane], window)
        real, imag = correlate(real, imag, store_words, tallies)
        correlations.append((real, imag))
        peak_lists.append(rank_peaks(real, imag))

    peak_words = [peak_word(peak) for peaks in peak_lists for peak in peaks]
    record = estimate(peak_lists, sequence)
    return Acquisition(correlations, peak_lists, peak_words, record, tallies)


# Pilot

def make_pilot(seed, repeat=POINTS):
    """QPSK pilot of 512 symbols, +-1 on I and Q; a shorter repeat makes it periodic within a period."""
    generator = random.Random(seed)
    symbols = []
    for _ in range(repeat):
        in_phase = 1 if generator.getrandbits(1) else -1
        quadrature = 1 if generator.getrandbits(1) else -1
        symbols.append(complex(in_phase, quadrature))
    return [symbols[m % repeat] for m in range(POINTS)]


def pilot_axi_words(pilot, over_scale=1.0):
    """AXI words of conj(P[k]), bin order, {imag, real}.

    At over_scale 1 the largest bin is scaled as close to magnitude 1.0 (2^15) as the
    power rule allows. Above 1 the rule is broken on purpose and the parts are clamped
    to 16 bits."""
    spectrum = np.fft.fft(np.array(pilot, dtype=complex))
    largest = float(np.max(np.abs(spectrum)))
    gain = (1 << 15) / largest

    while True:
        parts = []
        for value in np.conj(spectrum):
            real = round_half_away(gain * over_scale * value.real)
            imag = round_half_away(gain * over_scale * value.imag)
            parts.append((min(max(real, PART_MIN), PART_MAX), min(max(imag, PART_MIN), PART_MAX)))
        within_rule = all(real * real + imag * imag <= PILOT_POWER_LIMIT for real, imag in parts)
        if over_scale > 1.0 or within_rule:
            break
        gain *= 1.0 - 1e-6

    return [((imag & 0xFFFF) << 16) | (real & 0xFFFF) for real, imag in parts]


def pilot_parts(axi_word):
    return to_signed(axi_word, 16), to_signed(axi_word >> 16, 16)


# Lane samples

def per_period(value):
    if isinstance(value, (list, tuple)):
        return list(value)
    return [value] * (SAMPLES_PER_LANE // POINTS)


def make_lane_samples(pilot, delays, amplitude=5.0, noise=0.0, phase=0.0, frequency=0.0, seed=0):
    """Four lanes' 2,048 samples: the lane's part of the pilot, repeated and cyclically delayed.

    delays and amplitude give one value per lane, or four, one per pilot period. The carrier
    turns the complex pilot by phase + 2 pi frequency t (radians, cycles per symbol) before
    it is split into lanes, so the rotation follows each lane's delay."""
    generator = random.Random(seed)
    lanes = {}
    for lane in LANES:
        lane_delays = per_period(delays[lane])
        lane_amplitudes = per_period(amplitude[lane] if isinstance(amplitude, dict) else amplitude)
        samples = []
        for i in range(SAMPLES_PER_LANE):
            period = i // POINTS
            time = i - lane_delays[period]
            value = pilot[time % POINTS] * cmath.exp(1j * (phase + 2 * math.pi * frequency * time))
            component = value.real if lane.endswith("i") else value.imag
            level = lane_amplitudes[period] * component
            if noise:
                level += generator.gauss(0.0, noise)
            samples.append(min(max(round_half_away(level), SAMPLE_MIN), SAMPLE_MAX))
        lanes[lane] = samples
    return lanes


# Float reference

def float_correlation(real, imag, pilot_words):
    """Ideal correlation with the same scaling as the fixed-point transform chain."""
    points = np.array(real, dtype=float) + 1j * np.array(imag, dtype=float)
    conjugate_pilot = np.array([complex(*pilot_parts(word)) for word in pilot_words]) / (1 << 15)
    return np.fft.ifft(np.fft.fft(points) / POINTS * conjugate_pilot)
