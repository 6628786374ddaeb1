# ============================================================================
# scenarios.py
# Full-chip stimulus and settings for the top-level cases
# ============================================================================

from dataclasses import dataclass, field

import numpy as np

from . import channelizer as ch
from . import chip
from . import detector as det
from . import stimulus

NOISE_SIGMA = 20.0
BIN_HZ = 1.5625e6


@dataclass
class Scenario:
    name: str
    frames: int
    config: det.Config
    code: list
    seed: int
    bursts: list = field(default_factory=list)
    virus: bool = False
    note: str = ""
    sigma: float = NOISE_SIGMA
    release: str = "1.0"

    def add(self, b, start, length, amplitude, offset=0.0, phase=0.0):
        # offset in bins, towards higher bin numbers
        self.bursts.append((ch.bin_frequency_hz(b) - offset * BIN_HZ, start, length, amplitude, phase))
        return self

    def samples(self):
        rng = np.random.default_rng(self.seed)
        count = self.frames * ch.FRAME_SAMPLES
        if self.virus:
            return stimulus.full_scale_uniform(count, rng)
        wave = stimulus.noise(count, self.sigma, rng)
        for frequency, start, length, amplitude, phase in self.bursts:
            wave = wave + stimulus.tone(count, frequency, amplitude, phase, start, length)
        return stimulus.quantize(wave)

    def run(self, taps=ch.DEFAULT_TAPS):
        core = chip.Chip(self.config, ch.coef_ram_image(taps), chip.cal_ram_image(),
                         self.code, taps, release=self.release)
        samples = self.samples()
        return core, samples, core.run(samples)


def frame_start(frame, offset=0):
    return frame * ch.FRAME_SAMPLES + offset


def base_config(**changes):
    values = dict(detect_en=1, keyer_en=1, floor_k=32, peak_fraction=160,
                  width_min=3, width_max=16, start_delay=0, lock_timeout=0x100,
                  lock_blank=0x20, code_start=0)
    values.update(changes)
    return det.Config(**values)


REPLY_CODE = chip.code_image([(1, 20), (0, 10), (1, 20)])
CONTINUOUS_CODE = chip.code_image([(1, 0x3FFF)])


def all_bins():
    s = Scenario("all_bins", 344, base_config(keyer_en=0), REPLY_CODE, 101,
                 note="one tone burst at each bin in turn, keyer disabled")
    # alternate halves of the band, so a burst's splatter has left the
    # neighbour's history before the neighbour's own burst
    for index in range(32):
        b = index // 2 + 16 * (index % 2)
        s.add(b, frame_start(16 + 10 * index, 5), 48, 800.0, phase=0.7 * index)
    return s


def latency():
    s = Scenario("latency", 60, base_config(), REPLY_CODE, 102,
                 note="one tone, no contention, start delay 0")
    s.add(20, frame_start(30, 2), 96, 1000.0)
    return s


def virus():
    return Scenario("virus", 200, base_config(floor_k=0, peak_fraction=0, width_min=1, width_max=1),
                    CONTINUOUS_CODE, 103, virus=True,
                    note="full-scale uniform noise, thresholds at zero, one-frame pulses, continuous key")


def strong_tones():
    s = Scenario("strong_tones", 150, base_config(peak_fraction=64), REPLY_CODE, 104,
                 note="one strong tone, then two pairs of unequal tones starting together")
    s.add(6, frame_start(24, 4), 96, 1800.0)
    s.add(4, frame_start(64, 4), 96, 300.0)
    s.add(25, frame_start(64, 4), 96, 1500.0, phase=1.0)
    s.add(9, frame_start(104, 4), 96, 1500.0)
    s.add(24, frame_start(104, 4), 96, 300.0, phase=2.0)
    return s


def spike_stronger():
    s = Scenario("spike_stronger", 48, base_config(peak_fraction=64, width_min=2), REPLY_CODE, 105,
                 note="one-frame spike stronger than a valid pulse in the frame where both start")
    s.add(4, frame_start(24, 12), 16, 86.0)
    s.add(21, frame_start(26, 0), 128, 400.0, phase=0.4)
    return s


def pulse_stronger():
    s = Scenario("pulse_stronger", 48, base_config(peak_fraction=64, width_min=2), REPLY_CODE, 105,
                 note="valid pulse stronger than a one-frame spike in the frame where both start")
    s.add(4, frame_start(24, 0), 8, 150.0)
    s.add(21, frame_start(24, 0), 128, 200.0, phase=0.4)
    return s


def spike_offset():
    s = Scenario("spike_offset", 48, base_config(peak_fraction=64, width_min=2), REPLY_CODE, 105,
                 note="spike retuned and rejected while a pulse 0.4 bins off bin 21 is open")
    s.add(4, frame_start(24, 12), 16, 100.0)
    s.add(21, frame_start(26, 0), 128, 400.0, offset=-0.4, phase=0.4)
    return s


def same_end():
    s = Scenario("same_end", 70, base_config(peak_fraction=64), REPLY_CODE, 106,
                 note="two pulses of different length ending in the same frame")
    s.add(7, frame_start(24, 6), 160, 800.0)
    s.add(26, frame_start(28, 8), 96, 800.0, phase=0.5)
    return s


def late_start():
    s = Scenario("late_start", 60, base_config(peak_fraction=64), REPLY_CODE, 107,
                 note="pulse starting three samples before a frame ends, between bins 13 and 14")
    s.add(13, frame_start(30, 13), 128, 1000.0, offset=0.4)
    return s


def true_width():
    s = Scenario("true_width", 70, base_config(floor_k=16, width_max=31), REPLY_CODE, 108,
                 note="strong pulse of eight frames with the threshold at four times the average")
    s.add(11, frame_start(30, 0), 128, 1800.0)
    return s


def low_noise():
    # m stays below 16, so each peak code resolves m to one or two LSBs and
    # the floor test, the peak test and the fraction turn on single LSBs
    return Scenario("low_noise", 90,
                    base_config(keyer_en=0, floor_k=6, peak_fraction=136, width_min=1, width_max=1),
                    REPLY_CODE, 109, sigma=4.0,
                    note="noise of 4 LSB alone, K = 6, F = 136, one-frame pulses, keyer disabled")


ALL = (all_bins, latency, virus, strong_tones, spike_stronger, pulse_stronger,
       spike_offset, same_end, late_start, true_width, low_noise)


# Release 1.0 absorbs bin 10 when it closes at the width limit of 16 beside
# bin 11, which opened ten frames later, so only the second radar is logged.
def limit_neighbour(release="1.1"):
    s = Scenario("limit_neighbour", 100, base_config(), REPLY_CODE, 203, release=release,
                 note="20-frame radars at bins 10 and 11, ten frames apart, maximum width 16")
    s.add(10, frame_start(30, 0), 320, 800.0)
    s.add(11, frame_start(40, 0), 320, 800.0, phase=1.0)
    return s


# ----------------------------------------------------------------------------
# Intent checks
# ----------------------------------------------------------------------------

def retune_list(results):
    return [(r.frame,) + event for r in results for event in r.retunes]


def accepted_runs(results):
    return [(r.frame, run) for r in results for run in r.runs if run.accepted]


def answered(results):
    return [run.peak for _, run in accepted_runs(results) if run.tuned]


def require(condition, name, text):
    if not condition:
        raise AssertionError("scenario {}: {}".format(name, text))


def check_intent(name, results):
    retunes = retune_list(results)
    accepted = accepted_runs(results)
    require(not any(r.uncertain for r in results) or name == "virus", name, "keyer timing uncertain")

    if name == "all_bins":
        peaks = sorted(run.peak for _, run in accepted)
        require(set(peaks) == set(range(32)), name, "not every bin accepted")
        require(not retunes, name, "retune with the keyer disabled")
        return "{} descriptors, every bin once or more".format(len(peaks))

    if name == "latency":
        require(retunes and retunes[0][1] == "tune", name, "no retune")
        require(answered(results) == [20], name, "answered {}".format(answered(results)))
        frame = retunes[0][0]
        return "first retune in frame {} (crossing sample {}), bin {} word {:03x}, answered bin 20".format(
            frame, 16 * frame + 15, retunes[0][2], retunes[0][4])

    if name == "virus":
        holdoff = det.holdoff_frames(ch.DEFAULT_TAPS)
        require(not any(any(r.q) or r.descriptors for r in results[:holdoff]), name, "hold-off")
        for r in results[holdoff:]:
            require(sum(r.q) == 32 and len(r.descriptors) == 1, name, "frame {} counts".format(r.frame))
        require(len(retunes) >= 1 and retunes[0][0] == holdoff, name, "first retune")
        require(not any(r.uncertain for r in results), name, "keyer timing uncertain")
        return "{} frames of 32 qualifying bins and one descriptor".format(len(results) - holdoff)

    if name == "strong_tones":
        tunes = [event for event in retunes if event[1] == "tune"]
        near = lambda frame, b: any(abs(e[0] - frame) <= 6 and abs(e[2] - b) <= 1 for e in tunes)
        require(near(66, 25) and near(106, 9), name, "weaker tone of a pair retuned")
        require(answered(results) == [6, 25, 9], name, "answered {}".format(answered(results)))
        return "pairs retune to bins {}, answered {}".format([e[2] for e in tunes], answered(results))

    if name in ("spike_stronger", "pulse_stronger"):
        first = retunes[0]
        spike_side = 2 <= first[2] <= 6
        require(spike_side == (name == "spike_stronger"), name, "first retune {}".format(first))
        frame = results[first[0]]
        require(any(frame.q[2:7]) and any(frame.q[19:24]), name, "spike and pulse not qualifying together")
        require(not any(any(r.q[2:7]) or any(r.q[19:24]) for r in results[:first[0]]), name, "earlier start")
        spike_stronger = max(frame.m[2:7]) > max(frame.m[19:24])
        require(spike_stronger == (name == "spike_stronger"), name, "order of strength")
        require(not any(2 <= run.peak <= 6 for _, run in accepted), name, "spike accepted")
        require(any(19 <= run.peak <= 23 and run.tuned for _, run in accepted), name, "pulse not answered")
        return "retunes {}".format([e[:3] for e in retunes])

    if name == "spike_offset":
        kinds = [event[1:4] for event in retunes]
        require(len(kinds) == 2 and kinds[0][0] == "tune" and 2 <= kinds[0][1] <= 6, name, "spike not tuned")
        require(kinds[1][:2] == ("open", 21) and kinds[1][2] != 4, name, "no open retune off the centre")
        require(any(run.peak == 21 and run.tuned for _, run in accepted), name, "pulse not answered")
        return "retunes {}".format(kinds)

    if name == "same_end":
        frames = {}
        for frame, run in accepted:
            frames.setdefault(frame, []).append(run.peak)
        require(any(len(peaks) == 2 for peaks in frames.values()), name, "no frame with two descriptors")
        return "descriptors per frame {}".format(frames)

    if name == "late_start":
        kinds = [event[1] for event in retunes]
        require(kinds[:2] == ["tune", "reload"], name, "no reload: {}".format(retunes))
        return "tune {} then reload {}".format(retunes[0][2:], retunes[1][2:])

    if name == "low_noise":
        holdoff = det.holdoff_frames(ch.DEFAULT_TAPS)
        counts = [len(r.descriptors) for r in results[holdoff:]]
        runs = [run for _, run in accepted]
        require(not retunes, name, "retune with the keyer disabled")
        require(max(max(r.m) for r in results) < 16, name, "m reaches 16")
        require(min(counts) >= 1 and sum(counts) >= 4 * len(counts), name, "too few descriptors")
        require(all(run.width == 1 and run.onset == frame for frame, run in accepted), name, "width")
        require(len({run.frac for run in runs}) >= 5, name, "too few fractions logged")
        return "{} descriptors in {} frames, {} to {} a frame".format(sum(counts), len(counts),
                                                                    min(counts), max(counts))

    if name == "true_width":
        runs = [run for _, run in accepted if run.peak == 11 and run.tuned]
        require(runs and runs[0].width >= 8, name, "width")
        run = runs[0]
        floors = [r.states[11] & 0x1FFFF for r in results[run.onset:run.onset + run.width - 1]]
        require(len(set(floors)) == 1, name, "floor moved while open")
        return "width {} for an eight-frame burst, floor held at {}".format(run.width, floors[0])

    return ""
