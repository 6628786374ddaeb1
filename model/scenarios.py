# ============================================================================
# scenarios.py
# Full-chip stimulus and settings for the top-level cases
# ============================================================================

import copy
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
    # (frame, Config field, value): a register write that applies from that
    # frame's detection on, made by the bench while the stream holds
    writes: list = field(default_factory=list)
    # ring writes to code_ram during replies, as detector.CodeWrite
    code_writes: list = field(default_factory=list)
    # memory images other than the usual coefficients and calibration
    coef: list = None
    cal: list = None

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
        config = copy.copy(self.config)
        coef = ch.coef_ram_image(taps) if self.coef is None else self.coef
        cal = chip.cal_ram_image() if self.cal is None else self.cal
        core = chip.Chip(config, coef, cal, self.code, taps, release=self.release,
                         code_writes=self.code_writes)
        samples = self.samples()
        if not self.writes:
            return core, samples, core.run(samples)
        results = []
        for sample in samples:
            out = core.channelizer.push(sample, config.coef_bank)
            if out is None:
                continue
            for frame, name, value in self.writes:
                if frame == len(results):
                    setattr(config, name, value)
            results.append(core.process_frame(out[1]))
        return core, samples, results

    def register_writes(self):
        # (frame, address, name, value) of each write, in frame order
        config = copy.copy(self.config)
        lines = []
        for frame, name, value in sorted(self.writes):
            before = config.registers()
            setattr(config, name, value)
            for old, new in zip(before, config.registers()):
                if old[2] != new[2]:
                    lines.append((frame, new[0], new[1], new[2]))
        return lines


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


# ----------------------------------------------------------------------------
# Release 1.1: runs of bins that close at the width limit
# ----------------------------------------------------------------------------

def release_1_1(s):
    s.release = "1.1"
    return s


def limit_busy():
    # section 9.2 of the integration notes, then a third radar during the reply
    s = Scenario("limit_busy", 80, base_config(), REPLY_CODE, 201,
                 note="20-frame radars at bins 10 and 11 six frames apart, an 8-frame radar "
                      "at bin 24 during the reply, maximum width 16")
    s.add(10, frame_start(30, 2), 320, 800.0)
    s.add(11, frame_start(36, 2), 320, 800.0, phase=1.0)
    s.add(24, frame_start(52, 2), 128, 800.0, phase=2.0)
    return release_1_1(s)


def limit_pair():
    s = Scenario("limit_pair", 75, base_config(), REPLY_CODE, 202,
                 note="20-frame radar halfway between bins 13 and 14, maximum width 16")
    s.add(13, frame_start(30, 0), 320, 800.0, offset=0.5)
    return release_1_1(s)


def limit_lowered():
    s = Scenario("limit_lowered", 80, base_config(), REPLY_CODE, 203,
                 note="radars at bins 20 and 21 six frames apart, maximum width lowered "
                      "from 16 to 8 before frame 44")
    s.add(20, frame_start(30, 2), 400, 800.0)
    s.add(21, frame_start(36, 2), 320, 800.0, phase=1.0)
    s.writes.append((44, "width_max", 8))
    return release_1_1(s)


def limit_tuned():
    s = Scenario("limit_tuned", 80, base_config(), REPLY_CODE, 204,
                 note="20-frame radar halfway between bins 13 and 14, a weaker radar at "
                      "bin 15 from frame 38, maximum width 16")
    s.add(13, frame_start(30, 0), 320, 800.0, offset=0.5)
    s.add(15, frame_start(38, 0), 320, 600.0, phase=1.0)
    return release_1_1(s)


def limit_reopen():
    s = Scenario("limit_reopen", 80, base_config(floor_k=16), REPLY_CODE, 205,
                 note="26-frame radar at bin 10, 20-frame radar at bin 11 six frames later, "
                      "K = 16, maximum width 16")
    s.add(10, frame_start(30, 2), 416, 800.0)
    s.add(11, frame_start(36, 2), 320, 800.0, phase=1.0)
    return release_1_1(s)


def limit_same_frame():
    s = Scenario("limit_same_frame", 80, base_config(), REPLY_CODE, 206,
                 note="radars at bins 10 and 11 six frames apart, a 6-frame radar at bin 4 "
                      "and a radar at bin 24, three runs in frame 48")
    s.add(10, frame_start(30, 2), 400, 800.0)
    s.add(11, frame_start(36, 2), 400, 800.0, phase=1.0)
    s.add(4, frame_start(38, 8), 96, 800.0, phase=2.5)
    s.add(24, frame_start(30, 0), 400, 800.0, phase=2.0)
    return release_1_1(s)


# The cases that release 1.0 already answers as 1.1 does; every other case of
# the list must come out differently at 1.0
LIMIT_CASES = (limit_busy, limit_pair, limit_lowered, limit_tuned, limit_reopen, limit_same_frame)
SAME_AT_1_0 = ("limit_pair",)


def limit_runs(results, b):
    # accepted or rejected runs at peak bin b as (frame, run)
    return [(r.frame, run) for r in results for run in r.runs if run.peak == b]


def closes_at_limit(result, b, config):
    # b qualifies in this frame and its run has the maximum width or more
    return result.q[b] and any(run.peak == b and run.width >= config.width_max for run in result.runs)


def group_stays_open(result, run):
    # a bin next to the run's bins is still open after the frame
    is_open = [det.unpack_state(word)[1] for word in result.states]
    sides = [run.bins[0] - 1, run.bins[-1] + 1]
    return any(0 <= b < 32 and is_open[b] for b in sides)


def check_limit_intent(scenario, results):
    name = scenario.name
    config = scenario.config
    retunes = retune_list(results)
    require(not any(r.uncertain for r in results), name, "keyer timing uncertain")

    if name == "limit_busy":
        first = limit_runs(results, 10)
        require(len(first) == 1, name, "bin 10 runs {}".format(first))
        frame, run = first[0]
        require(closes_at_limit(results[frame], 10, config) and group_stays_open(results[frame], run),
                name, "bin 10 not closed at the limit beside an open bin")
        require(run.accepted and run.tuned and run.width == config.width_max, name, "first radar not answered")
        require(answered(results) == [10], name, "answered {}".format(answered(results)))
        logged = [run.peak for _, run in accepted_runs(results)]
        require(11 in logged and 24 in logged, name, "radars at 11 and 24 not logged: {}".format(logged))
        require(all(event[2] in (9, 10, 11) for event in retunes), name, "retune for bin 24")
        return "bin 10 answered at frame {}, logged {}".format(frame, logged)

    if name == "limit_pair":
        runs = [(frame, run) for frame, run in accepted_runs(results) if run.peak in (13, 14)]
        require(len(runs) == 1, name, "descriptors {}".format(runs))
        frame, run = runs[0]
        require(results[frame].q[13] and results[frame].q[14] and run.bins == [13, 14], name,
                "bins 13 and 14 not closed together at the limit")
        require(run.tuned and run.width == config.width_max, name, "not answered at the limit")
        return "one descriptor at bin {}, frame {}".format(run.peak, frame)

    if name == "limit_lowered":
        frame = scenario.writes[0][0]
        rejected = [run for run in results[frame].runs if run.peak == 20]
        require(len(rejected) == 1 and not rejected[0].accepted and rejected[0].width > 8, name,
                "bin 20 not rejected in frame {}".format(frame))
        require(group_stays_open(results[frame], rejected[0]), name, "group of bin 20 closed")
        kinds = [event[0] for event in results[frame].retunes]
        require(kinds == ["open"], name, "retune after the rejection: {}".format(results[frame].retunes))
        require(answered(results) == [21], name, "answered {}".format(answered(results)))
        return "bin 20 rejected at width {} in frame {}, bin 21 retuned and answered".format(
            rejected[0].width, frame)

    if name == "limit_tuned":
        tuned_bin = retunes[0][2]
        runs = [(frame, run) for frame, run in accepted_runs(results) if tuned_bin in run.bins]
        require(len(runs) == 1, name, "runs with the tuned bin {}".format(runs))
        frame, run = runs[0]
        require(len(run.bins) == 2 and group_stays_open(results[frame], run), name,
                "not two bins at the limit in an open group")
        require(run.tuned and ("reload", frame) in [(e[1], e[0]) for e in retunes], name,
                "no reload at the acceptance: {}".format(retunes))
        require(len(answered(results)) == 1, name, "answered {}".format(answered(results)))
        return "tuned bin {} in run {} at frame {}, reloaded and answered".format(tuned_bin, run.bins, frame)

    if name == "limit_reopen":
        runs = limit_runs(results, 10)
        require(len(runs) == 2, name, "bin 10 runs {}".format(runs))
        (first_frame, first), (second_frame, second) = runs
        require(closes_at_limit(results[first_frame], 10, config) and first.tuned, name, "first part")
        require(second.onset == first_frame + 1 and second.accepted and not second.tuned, name,
                "bin 10 not reopened in frame {}".format(first_frame + 1))
        return "bin 10 logged at frames {} and {}, onsets {} and {}".format(
            first_frame, second_frame, first.onset, second.onset)

    if name == "limit_same_frame":
        frames = {}
        for frame, run in accepted_runs(results):
            frames.setdefault(frame, []).append(run)
        crowded = [frame for frame, runs in frames.items() if len(runs) == 3]
        require(len(crowded) == 1, name, "no frame with three descriptors")
        runs = frames[crowded[0]]
        require([run.peak for run in runs] == [4, 10, 24], name, "order {}".format([run.peak for run in runs]))
        require(not group_stays_open(results[crowded[0]], runs[0]) and group_stays_open(results[crowded[0]], runs[1])
                and not group_stays_open(results[crowded[0]], runs[2]), name, "groups")
        return "frame {}: a closing group, a run at the limit and a group closing at the limit".format(crowded[0])

    return ""


# ----------------------------------------------------------------------------
# Release 1.2: transmit time-out
# ----------------------------------------------------------------------------

RADAR_BINS = (20, 9, 27, 14, 4, 23, 17, 11)


def random_code_image(seed=311):
    rng = np.random.default_rng(seed)
    return [int(word) for word in rng.integers(0, 1 << 16, 256)]


def reply_frames(config, play_cycles, lock_cycles=8):
    # frames that a reply of this many play cycles keeps the keyer busy
    cycles = config.start_delay * 16 + config.lock_blank + lock_cycles + play_cycles + 3
    return int(np.ceil(cycles / det.FRAME_CYCLES))


def radar_series(s, first, interval, count):
    for index in range(count):
        b = RADAR_BINS[index % len(RADAR_BINS)]
        s.add(b, frame_start(first + interval * index, 2), 128, 800.0, phase=0.9 * index)
    return s


def random_start(image, kind):
    # First CODE_START whose reply ends as the kind says. A time-out must
    # fall with the key high, so that the key shows it as well as the PA.
    for start in range(256):
        elements, _, timed_out = det.play_reply(image, start, "1.2")
        key_at_end = (elements[-1][1] >> 15) & 1
        levels = {(word >> 15) & 1 for _, word, _ in elements}
        if kind == "end" and not timed_out and len(elements) >= 2:
            return start
        if kind == "long" and timed_out and len(elements) == 1 and key_at_end:
            return start
        if kind == "chain" and timed_out and len(elements) >= 3 and key_at_end and len(levels) == 2:
            return start
    raise ValueError("no start address for {} in the random image".format(kind))


def random_code(kind, interval):
    # Radars every interval frames, so that several arrive during each reply
    # and the first after it is answered. The case ends soon after that one.
    image = random_code_image()
    start = random_start(image, kind)
    config = base_config(code_start=start)
    busy = reply_frames(config, det.play_reply(image, start, "1.2")[1])
    frames = 30 + 12 + busy + interval + 40
    s = Scenario("random_code_" + kind, frames, config, image, 311, release="1.2",
                 note="random code_ram from seed 311, CODE_START {}, a radar every {} frames".format(
                     start, interval))
    return radar_series(s, 30, interval, (frames - 40) // interval + 1)


def random_code_end():
    return random_code("end", 200)


def random_code_long():
    return random_code("long", 200)


def random_code_chain():
    return random_code("chain", 200)


def bist_zero():
    # Every memory at zero, as BIST leaves them. With K = 0 every bin passes
    # the floor on m = 0, so all 32 form one group that qualifies in every
    # frame and closes at the maximum width, one run every 16 frames.
    config = base_config(floor_k=0)
    busy = reply_frames(config, det.TRANSMIT_LIMIT)
    frames = 31 + busy + 16 + 16 + 8
    return Scenario("bist_zero", frames, config, [0] * 256, 312, release="1.2", coef=[0] * 64,
                    cal=[0] * 256, note="memories at zero after BIST, K = 0, keyer enabled")


KEPT_CODE = chip.code_image([(1, 37), (0, 11), (1, 5), (0, 23), (1, 61), (0, 7), (1, 19), (0, 3), (1, 44)])


def kept_code():
    s = Scenario("kept_code", 130, base_config(), KEPT_CODE, 313, release="1.2",
                 note="one tone at bin 20, a code of nine elements")
    return s.add(20, frame_start(30, 2), 96, 1000.0)


def rewrite_code_image():
    rng = np.random.default_rng(314)
    elements = [(int(key), int(units)) for key, units in zip(rng.integers(0, 2, 30), rng.integers(20, 61, 30))]
    return chip.code_image(elements)


REWRITE_FIRST = 100
REWRITE_CHANGED = (20, 24)


def code_rewrite():
    # Reply 0 meets a rewrite of the whole image with its own words. Reply 1
    # meets two changed words not yet played: element 20 with the other key
    # and 13 units more, and element 24 made the last. Reply 2 plays the
    # image as changed.
    image = rewrite_code_image()
    config = base_config()
    play = det.play_reply(image, 0, "1.2")
    busy = reply_frames(config, play[1])
    interval = busy + 60
    s = Scenario("code_rewrite", 30 + 3 * interval, config, image, 315, release="1.2",
                 note="three radars, code_ram written during the first two replies")
    radar_series(s, 30, interval, 3)
    for address in range(30):
        s.code_writes.append(det.CodeWrite(0, REWRITE_FIRST, play[1], address, image[address]))
    starts = np.cumsum([0] + [cycles for _, _, cycles in play[0]])
    deadline = int(starts[REWRITE_CHANGED[0] - 1])
    changed = image[REWRITE_CHANGED[0]] ^ 0x8000
    changed = (changed & ~0x3FFF) | ((changed & 0x3FFF) + 13)
    s.code_writes.append(det.CodeWrite(1, REWRITE_FIRST, deadline, REWRITE_CHANGED[0], changed))
    s.code_writes.append(det.CodeWrite(1, REWRITE_FIRST, deadline, REWRITE_CHANGED[1],
                                       image[REWRITE_CHANGED[1]] | 0x4000))
    return s


def transmit_limit(name, last_units):
    # 4000 + 750 + 4000 units are 140,000 core cycles
    code = chip.code_image([(1, 4000), (0, 750), (1, last_units)])
    s = Scenario(name, 60, base_config(), code, 316, release="1.2",
                 note="one tone at bin 20, elements of {} units in all".format(4750 + last_units))
    return s.add(20, frame_start(30, 2), 96, 1000.0)


def limit_exact():
    return transmit_limit("limit_exact", 4000)


def limit_over():
    return transmit_limit("limit_over", 4001)


# ----------------------------------------------------------------------------
# Release 1.2: chip cases of the 1.1 rule that release 1.1 left out
# ----------------------------------------------------------------------------

# Radar A at bin 25 is answered first. Radar B at bin 10 opens during that
# reply, so it is not tuned. Radar T at bin 12 opens once the keyer is idle.
# K = 64 keeps bin 11 off the floor in T's first frame, which makes T a new
# candidate beside B's open bin. Radar C at bin 11 then joins B and T in one
# group, in which B closes at the maximum width of 24 in frame 54.
def tuned_group(name, t_length, note):
    s = Scenario(name, 90, base_config(floor_k=64, peak_fraction=64, width_max=24), REPLY_CODE, 501,
                 release="1.2", note=note)
    s.add(25, frame_start(16, 2), 96, 800.0, phase=0.3)
    s.add(10, frame_start(28, 2), 640, 500.0, phase=1.1)
    s.add(12, frame_start(45, 2), t_length, 500.0, phase=2.0)
    s.add(11, frame_start(46, 2), 640, 900.0, phase=2.9)
    return s


def limit_tuned_ends():
    return tuned_group("limit_tuned_ends", 84,
                       "tuned bin 12 closes without qualifying in the frame in which bin 10 closes at the "
                       "maximum width, bin 11 open")


def limit_beside_tuned():
    return tuned_group("limit_beside_tuned", 480,
                       "bin 10 closes at the maximum width while the tuned bin 12 stays open, bin 11 open")


# Tones at every bin of the pattern start together. Lowering the maximum
# width to 8 before frame 40 closes them all there, rejected, and they open
# again together in frame 41, so every later closing at the limit falls in
# one frame. K = 16 lets a bin that closed qualify again at once.
def crowded(name, bins, late, note):
    s = Scenario(name, 62, base_config(floor_k=16, peak_fraction=32, width_max=31), REPLY_CODE, 601,
                 release="1.2", note=note)
    for index, b in enumerate(bins):
        s.add(b, frame_start(26), 16 * 36, 120.0, phase=0.37 * index * index)
    for index, b in enumerate(late):
        s.add(b, frame_start(50), 16 * 12, 120.0, phase=1.3 + index)
    s.writes.append((40, "width_max", 8))
    return s


def limit_sixteen():
    return crowded("limit_sixteen", [0] + list(range(3, 32, 2)), [1],
                   "16 tones: 16 runs at the limit in frame 48, then with bin 1 open 16 runs in frame 56")


def limit_fifteen():
    return crowded("limit_fifteen", [0, 3, 6] + list(range(9, 32, 2)), [1, 4, 7],
                   "15 tones, bins 1, 4 and 7 open: 15 runs in frame 56, three beside an open bin")


TIMEOUT_CASES = (random_code_end, random_code_long, random_code_chain, bist_zero, kept_code,
                 code_rewrite, limit_exact, limit_over)
GROUP_CASES = (limit_tuned_ends, limit_beside_tuned, limit_sixteen, limit_fifteen)


# ----------------------------------------------------------------------------
# Runs in one frame
# ----------------------------------------------------------------------------

def group_of(active, b):
    low, high = b, b
    while low > 0 and active[low - 1]:
        low -= 1
    while high < 31 and active[high + 1]:
        high += 1
    return set(range(low, high + 1))


# A bin's part in a frame: "." inactive, "L" open and closing at the limit,
# "O" open and staying open, "C" open and closing without qualifying
PATTERN_WIDTH_MAX = 8


def pattern_runs(pattern, release):
    # the detector's runs for one frame set up as the pattern says
    config = det.Config(detect_en=1, floor_k=0, peak_fraction=128, width_min=1,
                        width_max=PATTERN_WIDTH_MAX)
    detector = det.Detector(config, chip.cal_ram_image(), release=release)
    detector.frame = detector.holdoff
    widths = {"L": PATTERN_WIDTH_MAX - 1, "O": 1, "C": 3}
    for b, part in enumerate(pattern):
        if part in widths:
            detector.state_ram[b] = det.state_word(0, 1, widths[part], 40, 4)
    x = [((1000 << 6) if part in "LO" else 0, 0) for part in pattern]
    result = detector.process(x)
    return result


def in_open_group(result, run):
    # the run's group of active bins still has an open bin after the frame
    is_open = [det.unpack_state(word)[1] for word in result.states]
    members = {b for other in result.runs for b in other.bins}
    active = [result.q[b] or is_open[b] or b in result.absorbed or b in members for b in range(32)]
    return any(is_open[b] for b in group_of(active, run.peak))


def limit_rule_runs(result):
    # runs of groups that stay open, which only the 1.1 rule gives
    return [run for run in result.runs if in_open_group(result, run)]


def most_runs(least):
    # Most runs in one frame with at least `least` runs of the 1.1 rule, by
    # dynamic programming over the bins: a group that closes gives one run
    # from one bin, a group with a bin at the limit and one staying open
    # gives one from two, and groups stand one inactive bin apart. Returns
    # the count and a pattern that reaches it.
    best = {}

    def solve(position, needed):
        if position >= 32:
            return (0, "") if needed == 0 else None
        key = (position, needed)
        if key in best:
            return best[key]
        choices = []
        rest = solve(position + 1, needed)
        if rest:
            choices.append((rest[0], "." + rest[1]))
        for size, part, gives in ((1, "L", 0), (2, "LO", 1)):
            if position + size > 32:
                continue
            gap = "." if position + size < 32 else ""
            rest = solve(position + size + len(gap), max(needed - gives, 0))
            if rest:
                choices.append((rest[0] + 1, part + gap + rest[1]))
        best[key] = max(choices) if choices else None
        return best[key]

    return solve(0, least)


# ----------------------------------------------------------------------------
# Release 1.2 intent checks
# ----------------------------------------------------------------------------

def reply_end_frame(config, reply):
    return reply.frame + reply_frames(config, reply.cycles)


def check_retune_after(name, config, results, replies):
    # the first interrogation after each ended reply but the last is answered
    tunes = [r.frame for r in results for event in r.retunes if event[0] == "tune"]
    for reply, following in zip(replies, replies[1:]):
        end = reply_end_frame(config, reply)
        require(any(end <= frame <= following.frame for frame in tunes), name,
                "no retune between the reply ending in frame {} and the next".format(end))


def check_timeout_intent(scenario, core, results):
    name = scenario.name
    config = scenario.config
    replies = core.keyer.replies
    require(not any(r.uncertain for r in results), name, "keyer timing uncertain")
    timed_out = [reply.timed_out for reply in replies]
    shape = "; ".join("reply {}: {}, {} cycles{}".format(
        index, "1 element" if len(reply.elements) == 1 else "{} elements".format(len(reply.elements)),
        reply.cycles, ", timed out" if reply.timed_out else "") for index, reply in enumerate(replies))

    if name.startswith("random_code_"):
        kind = name[len("random_code_"):]
        require(len(replies) >= 2, name, "replies {}".format(shape))
        require(all(timed_out) if kind != "end" else not any(timed_out), name, "time-outs {}".format(timed_out))
        count = len(replies[0].elements)
        require({"end": count >= 2, "long": count == 1, "chain": count >= 3}[kind], name, "elements")
        check_retune_after(name, config, results, replies)

    if name == "bist_zero":
        require(len(replies) == 2 and all(timed_out), name, "replies {}".format(shape))
        require(replies[0].keying() == [(0, det.TRANSMIT_LIMIT)], name, "keying {}".format(replies[0].keying()))
        check_retune_after(name, config, results, replies)

    if name == "kept_code":
        require(len(replies) == 1 and not timed_out[0] and len(replies[0].elements) == 9, name, shape)

    if name == "code_rewrite":
        original = det.play_reply(scenario.code, 0, "1.2")[0]
        require(len(replies) == 3 and not any(timed_out), name, shape)
        require(replies[0].elements == original, name, "the rewrite with the same words changed reply 0")
        played = [word for _, word, _ in replies[1].elements]
        require(len(played) == REWRITE_CHANGED[1] + 1 and played[REWRITE_CHANGED[0]] != scenario.code[
            REWRITE_CHANGED[0]], name, "reply 1 did not play the changed words")
        require(replies[2].elements == replies[1].elements, name, "reply 2 differs from reply 1")

    if name in ("limit_exact", "limit_over"):
        over = name == "limit_over"
        require(len(replies) == 1 and replies[0].cycles == det.TRANSMIT_LIMIT and timed_out[0] == over,
                name, shape)
        require(det.code_cycles(scenario.code, 0) == det.TRANSMIT_LIMIT + 16 * over, name, "code length")

    return shape


def limit_run_at(result, config):
    # runs at the limit of groups that stay open
    return [run for run in result.runs if run.width >= config.width_max and in_open_group(result, run)]


def check_group_intent(scenario, core, results):
    name = scenario.name
    config = scenario.config
    require(not any(r.uncertain for r in results), name, "keyer timing uncertain")
    tunes = [(r.frame, event[1]) for r in results for event in r.retunes if event[0] == "tune"]

    if name in ("limit_tuned_ends", "limit_beside_tuned"):
        tuned = tunes[-1][1]
        frames = []
        for r in results[tunes[-1][0] + 1:]:
            is_open = [det.unpack_state(word)[1] for word in r.states]
            for run in limit_run_at(r, config):
                group = group_of([is_open[b] or r.q[b] or b in run.bins or b in r.absorbed
                                  for b in range(32)], run.peak)
                if tuned not in run.bins and tuned in group and run.accepted and not run.tuned:
                    frames.append((r, run))
            if frames:
                break
        require(frames, name, "no run at the limit in the tuned bin's group")
        r, run = frames[0]
        is_open = [det.unpack_state(word)[1] for word in r.states]
        if name == "limit_tuned_ends":
            require(not r.q[tuned] and r.moves and r.moves[0][0] == tuned, name,
                    "tuned bin {} did not close without qualifying and move".format(tuned))
            target = r.moves[0][1]
        else:
            require(is_open[tuned] and not r.moves, name, "tuned bin {} not open".format(tuned))
            target = tuned
        require(answered(results)[-1] == target, name, "answered {}".format(answered(results)))
        return "frame {}: bin {} closes at the limit, tuned bin {} {}, bin {} answered".format(
            r.frame, run.peak, tuned, "moves" if r.moves else "stays open", target)

    counts = {}
    for r in results:
        if len(r.runs) >= 15:
            counts[r.frame] = (len(r.runs), len(limit_rule_runs(r)), sum(run.accepted for run in r.runs))
    if name == "limit_sixteen":
        require(counts.get(48) == (16, 0, 16), name, "frame 48: {}".format(counts.get(48)))
        require(all(run.width == 8 for run in results[48].runs), name, "widths in frame 48")
        require(counts.get(56) == (16, 1, 16), name, "frame 56: {}".format(counts.get(56)))
    if name == "limit_fifteen":
        require(counts.get(56) == (15, 3, 15), name, "frame 56: {}".format(counts.get(56)))
    return "frames with 15 runs or more (runs, of the 1.1 rule, accepted): {}".format(counts)
