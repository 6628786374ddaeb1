# ============================================================================
# channelizer.py
# Capture, delay line, polyphase filter and FFT
# ============================================================================

import math

import numpy as np

BINS = 32
FRAME_SAMPLES = 16
DEFAULT_TAPS = 4
TAP_RANGE = (3, 4, 5)

U_BITS = 18
X_BITS = 23


# ----------------------------------------------------------------------------
# Integer helpers
# ----------------------------------------------------------------------------

def bitrev5(j):
    return int("{:05b}".format(j)[::-1], 2)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def fits(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


# ----------------------------------------------------------------------------
# Capture pairing
# ----------------------------------------------------------------------------

def pair_capture(words):
    # words: (iq, data) per adc_clk edge, data as 12-bit two's complement
    samples = []
    pending = None
    for iq, data in words:
        data = to_signed(data, 12)
        if iq:
            pending = data
        elif pending is not None:
            samples.append((pending, data))
            pending = None
    return samples


# ----------------------------------------------------------------------------
# Delay line
# ----------------------------------------------------------------------------

class DelayLine:
    DEPTH = 256

    def __init__(self, taps=DEFAULT_TAPS):
        self.taps = taps
        self.clear()

    def clear(self):
        self.memory = [[0] * self.DEPTH for _ in range(self.taps)]
        self.pointer = 0
        self.count = 0

    def write(self, sample):
        i, q = sample
        word = ((q & 0xFFF) << 12) | (i & 0xFFF)
        for bank in self.memory:
            bank[self.pointer] = word
        self.last = self.pointer
        self.pointer = (self.pointer + 1) & 0xFF
        self.count += 1

    def read(self, tap, delay):
        word = self.memory[tap][(self.last - delay) & 0xFF]
        return to_signed(word, 12), to_signed(word >> 12, 12)


# ----------------------------------------------------------------------------
# Prototype filter and coefficient image
# ----------------------------------------------------------------------------

KAISER_BETA = {3: 4.5, 4: 6.0, 5: 7.0}


def design_prototype(taps=DEFAULT_TAPS, bank=0):
    # Kaiser-windowed sinc with its -6 dB point at half the bin spacing.
    # The beta per tap count keeps every branch sum within a few counts
    # of 2048; bank 1 takes a larger beta, so it differs from bank 0.
    length = BINS * taps
    beta = KAISER_BETA[taps] + (2.0 if bank else 0.0)
    n = np.arange(length) - (length - 1) / 2
    ideal = np.sinc(n / BINS) * np.kaiser(length, beta)
    scaled = np.floor(ideal / ideal.max() * 2047 + 0.5).astype(int)
    return [int(v) for v in scaled]


def branch_coefficients(prototype, taps):
    # c[k][m] is prototype tap 32k + m
    return [[prototype[BINS * k + m] for m in range(BINS)] for k in range(taps)]


def coefficient_word(coefs, m):
    word = 0
    for k, row in enumerate(coefs):
        word |= (row[m] & 0xFFF) << (12 * k)
    return word


def coef_ram_image(taps=DEFAULT_TAPS, bank1_same=False):
    bank0 = branch_coefficients(design_prototype(taps, 0), taps)
    bank1 = bank0 if bank1_same else branch_coefficients(design_prototype(taps, 1), taps)
    image = [coefficient_word(bank0, m) for m in range(BINS)]
    image += [coefficient_word(bank1, m) for m in range(BINS)]
    return image


def coefficients_from_image(image, bank, taps):
    words = image[BINS * bank:BINS * (bank + 1)]
    return [[to_signed(w >> (12 * k), 12) for w in words] for k in range(taps)]


# ----------------------------------------------------------------------------
# Polyphase filter
# ----------------------------------------------------------------------------

def polyphase(delay_line, coefs):
    # returns u[m], m = 0..31, as (re, im)
    taps = len(coefs)
    u = []
    for m in range(BINS):
        re = im = 0
        for k in range(taps):
            i, q = delay_line.read(k, BINS * k + m)
            re += coefs[k][m] * i
            im += coefs[k][m] * q
        u.append((re >> 8, im >> 8))
    return u


# ----------------------------------------------------------------------------
# FFT
# ----------------------------------------------------------------------------

def twiddle(k):
    wr = math.floor(1024 * math.cos(2 * math.pi * k / 32) + 0.5)
    wi = math.floor(-1024 * math.sin(2 * math.pi * k / 32) + 0.5)
    return wr, wi


TWIDDLES = [twiddle(k) for k in range(16)]


def cmul(a, w):
    re = (a[0] * w[0] - a[1] * w[1] + 512) >> 10
    im = (a[0] * w[1] + a[1] * w[0] + 512) >> 10
    return re, im


def fft_stages(y0, twiddles=TWIDDLES):
    # y0 in FFT input order; returns [y0, y1, .., y5]
    stages = [list(y0)]
    y = list(y0)
    for s in range(1, 6):
        span = 1 << (s - 1)
        out = [None] * BINS
        for base in range(0, BINS, 2 * span):
            for i in range(span):
                a = y[base + i]
                t = cmul(y[base + span + i], twiddles[i * 16 // span])
                out[base + i] = (a[0] + t[0], a[1] + t[1])
                out[base + span + i] = (a[0] - t[0], a[1] - t[1])
        stages.append(out)
        y = out
    return stages


def fft_input_order(u):
    return [u[bitrev5(j)] for j in range(BINS)]


def slot_order(x):
    # output slot p carries X[(p + 16) mod 32]
    return [x[(p + 16) % BINS] for p in range(BINS)]


def fft32(y0, twiddles=TWIDDLES):
    return fft_stages(y0, twiddles)[-1]


def bin_frequency_hz(b):
    return (16 - b) * 1.5625e6


# ----------------------------------------------------------------------------
# Frame processing
# ----------------------------------------------------------------------------

class Channelizer:
    def __init__(self, coef_image, taps=DEFAULT_TAPS, twiddles=TWIDDLES):
        self.taps = taps
        self.coef_image = list(coef_image)
        self.twiddles = twiddles
        self.delay_line = DelayLine(taps)
        self.frame = 0

    def clear(self):
        self.delay_line.clear()
        self.frame = 0

    def push(self, sample, bank=0):
        # returns None, or (u in FFT input order, X in slot order) at a frame end
        self.delay_line.write(sample)
        if self.delay_line.count % FRAME_SAMPLES:
            return None
        coefs = coefficients_from_image(self.coef_image, bank, self.taps)
        y0 = fft_input_order(polyphase(self.delay_line, coefs))
        stages = fft_stages(y0, self.twiddles)
        for s, values in enumerate(stages):
            for re, im in values:
                if not (fits(re, U_BITS + s) and fits(im, U_BITS + s)):
                    raise OverflowError("stage {} value exceeds {} bits".format(s, U_BITS + s))
        self.frame += 1
        return y0, slot_order(stages[-1])


def channelize(samples, coef_image, taps=DEFAULT_TAPS, bank=0, twiddles=TWIDDLES):
    unit = Channelizer(coef_image, taps, twiddles)
    frames = []
    for sample in samples:
        result = unit.push(sample, bank)
        if result is not None:
            frames.append(result)
    return frames
