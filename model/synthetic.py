# ============================================================================
# synthetic.py
# Scripted FFT outputs for the detector unit cases
# ============================================================================

import numpy as np

BINS = 32
X_LIMIT = (1 << 22) - 1


class Spectrum:
    # target magnitude per frame and bin, turned into X with random phase
    def __init__(self, frames, rng, noise_mean=12.0):
        self.rng = rng
        self.level = rng.rayleigh(noise_mean / np.sqrt(np.pi / 2), (frames, BINS))

    def burst(self, b, start, levels, neighbour=0.25):
        for offset, level in enumerate(levels):
            row = self.level[start + offset]
            row[b] = max(row[b], level)
            for side in (b - 1, b + 1):
                if 0 <= side < BINS:
                    row[side] = max(row[side], level * neighbour)

    def x(self):
        frames = []
        for row in self.level:
            values = []
            for level in row:
                angle = self.rng.uniform(0, 2 * np.pi)
                radius = level * 64 / 1.1
                re = int(np.clip(np.floor(radius * np.cos(angle) + 0.5), -X_LIMIT - 1, X_LIMIT))
                im = int(np.clip(np.floor(radius * np.sin(angle) + 0.5), -X_LIMIT - 1, X_LIMIT))
                values.append((re, im))
            frames.append(values)
        return frames


def full_scale(frames, rng, limit=1 << 20):
    return [[(int(a), int(b)) for a, b in rng.integers(-limit, limit, (BINS, 2))] for _ in range(frames)]
