# ============================================================================
# stimulus.py
# Sample streams for the test cases
# ============================================================================

import numpy as np

SAMPLE_RATE = 50e6


def tone(count, frequency, amplitude, phase=0.0, start=0, length=None):
    # complex exponential switched on for [start, start + length)
    n = np.arange(count)
    wave = amplitude * np.exp(1j * (2 * np.pi * frequency / SAMPLE_RATE * n + phase))
    stop = count if length is None else start + length
    wave[(n < start) | (n >= stop)] = 0
    return wave


def noise(count, sigma, rng):
    return rng.normal(0.0, sigma, count) + 1j * rng.normal(0.0, sigma, count)


def quantize(wave):
    i = np.clip(np.floor(wave.real + 0.5), -2048, 2047).astype(int)
    q = np.clip(np.floor(wave.imag + 0.5), -2048, 2047).astype(int)
    return [(int(a), int(b)) for a, b in zip(i, q)]


def full_scale_uniform(count, rng):
    i = rng.integers(-2048, 2048, count)
    q = rng.integers(-2048, 2048, count)
    return [(int(a), int(b)) for a, b in zip(i, q)]


def constant(count, i, q):
    return [(i, q)] * count
