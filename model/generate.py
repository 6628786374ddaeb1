# ============================================================================
# generate.py
# Writes every file under tests/cases
# ============================================================================

import os
import sys
import tempfile

import numpy as np

from . import channelizer as ch
from . import chip
from . import detector as det
from . import hexfile
from . import outputs
from . import scenarios
from . import stimulus
from . import synthetic

CASES = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")


# ----------------------------------------------------------------------------
# Capture pairing
# ----------------------------------------------------------------------------

def unit_capture():
    rng = np.random.default_rng(7)
    words = []
    for index in range(40):
        i, q = (int(v) for v in rng.integers(-2048, 2048, 2))
        words += [(1, i & 0xFFF), (0, q & 0xFFF)]
        if index % 9 == 3:
            words.append((1, 0x5A5))
        if index % 11 == 5:
            words.append((0, 0x3C3))
    words = [(0, 0x111)] + words + [(1, 0x222)]
    samples = ch.pair_capture(words)
    folder = os.path.join(CASES, "unit_capture")
    hexfile.write_lines(os.path.join(folder, "adc_words.hex"),
                        ["{} {}".format(iq, hexfile.hex_field(data, 12)) for iq, data in words])
    hexfile.write_lines(os.path.join(folder, "samples.hex"), [hexfile.sample_word(s) for s in samples])


# ----------------------------------------------------------------------------
# Filter and FFT
# ----------------------------------------------------------------------------

def filter_stimulus():
    rng = np.random.default_rng(1)
    frame = ch.FRAME_SAMPLES
    segment = 12 * frame
    samples = stimulus.full_scale_uniform(segment, rng)
    two_tones = (stimulus.tone(segment, ch.bin_frequency_hz(5), 1000.0, 0.4)
                 + stimulus.tone(segment, ch.bin_frequency_hz(20) + 0.3 * 1.5625e6, 900.0, 1.1))
    samples += stimulus.quantize(two_tones)
    samples += stimulus.quantize(stimulus.tone(segment, ch.bin_frequency_hz(17), 2040.0, 2.0))
    samples += stimulus.constant(segment, -2048, -2048)
    impulse = stimulus.noise(segment, 30.0, rng)
    impulse[5 * frame + 3] += 2000 - 1500j
    samples += stimulus.quantize(impulse)
    samples += stimulus.constant(segment, 2047, -2048)
    return samples


def fft_only_stimulus():
    rng = np.random.default_rng(2)
    limit = 81920
    frames = []
    for k in range(0, 32, 3):
        angle = -2 * np.pi * k * np.arange(32) / 32 + np.pi / 8
        re = np.where(np.cos(angle) >= 0, limit, -limit)
        im = np.where(np.sin(angle) >= 0, -limit, limit)
        frames.append([(int(a), int(b)) for a, b in zip(re, im)])
    frames.append([(limit, limit)] * 32)
    frames.append([(-limit, -limit)] * 32)
    for _ in range(8):
        frames.append([(int(a), int(b)) for a, b in rng.integers(-limit, limit + 1, (32, 2))])
    return frames


def unit_filter_fft():
    samples = filter_stimulus()
    for taps in ch.TAP_RANGE:
        folder = os.path.join(CASES, "unit_filter_fft", "taps{}".format(taps))
        image = ch.coef_ram_image(taps)
        hexfile.write_lines(os.path.join(folder, "samples.hex"), [hexfile.sample_word(s) for s in samples])
        hexfile.write_lines(os.path.join(folder, "coef_ram.hex"), [hexfile.hex_field(w, 64) for w in image])
        for bank in (0, 1):
            frames = ch.channelize(samples, image, taps, bank)
            u_lines, x_lines = [], []
            for index, (y0, x) in enumerate(frames):
                u_lines.append("// frame {}".format(index))
                x_lines.append("// frame {}".format(index))
                u_lines += [hexfile.complex_line(v, ch.U_BITS) for v in y0]
                x_lines += [hexfile.complex_line(v, ch.X_BITS) for v in x]
            hexfile.write_lines(os.path.join(folder, "u_bank{}.hex".format(bank)), u_lines)
            hexfile.write_lines(os.path.join(folder, "x_bank{}.hex".format(bank)), x_lines)

    folder = os.path.join(CASES, "unit_filter_fft")
    in_lines, out_lines = [], []
    for index, u in enumerate(fft_only_stimulus()):
        y0 = ch.fft_input_order(u)
        in_lines.append("// frame {}".format(index))
        out_lines.append("// frame {}".format(index))
        in_lines += [hexfile.complex_line(v, ch.U_BITS) for v in y0]
        out_lines += [hexfile.complex_line(v, ch.X_BITS) for v in ch.slot_order(ch.fft32(y0))]
    hexfile.write_lines(os.path.join(folder, "fft_in.hex"), in_lines)
    hexfile.write_lines(os.path.join(folder, "fft_out.hex"), out_lines)


# ----------------------------------------------------------------------------
# Detector
# ----------------------------------------------------------------------------

def detector_pulses():
    rng = np.random.default_rng(21)
    spectrum = synthetic.Spectrum(160, rng)

    # ignored in the last hold-off frames
    spectrum.burst(12, 12, [5000] * 3)

    # plain pulse, then a spike while the keyer waits
    spectrum.burst(5, 18, [400, 3000, 3200, 3000, 500])
    spectrum.burst(20, 20, [4000])

    # strong spike retuned and rejected, valid pulse awaited instead
    spectrum.burst(3, 38, [6000])
    spectrum.burst(21, 38, [900, 3000, 3500, 3000, 3000, 900])

    # two pulses ending in one frame
    spectrum.burst(8, 58, [2000] * 4)
    spectrum.burst(25, 59, [2500] * 3)

    # weak lopsided first frame, so the accepted word differs
    spectrum.level[78, 9] = 30
    spectrum.level[78, 10] = 500
    spectrum.level[78, 11] = 420
    spectrum.burst(10, 79, [3000, 4000, 3000], neighbour=0.2)

    # tuned spike rejected while an accepted pulse closes
    spectrum.burst(27, 90, [3000] * 7)
    spectrum.burst(10, 96, [8000])

    # first frame peaks beside the pulse, so the tuned bin moves
    spectrum.level[111, 13] = 30
    spectrum.level[111, 14] = 500
    spectrum.level[111, 15] = 420
    spectrum.burst(15, 112, [3000, 4000, 3000], neighbour=0.2)

    # band edges, then a long pulse closed by the maximum width
    spectrum.burst(0, 129, [3000] * 2)
    spectrum.burst(31, 129, [2500] * 4)
    spectrum.burst(16, 145, [16000] * 14)

    config = det.Config(detect_en=1, keyer_en=1, floor_k=24, peak_fraction=64,
                        width_min=2, width_max=12)
    return config, spectrum.x(), chip.code_image([(1, 30)])


SILENCE_START = 100


def detector_limits():
    rng = np.random.default_rng(22)
    spectrum = synthetic.Spectrum(120, rng)

    # sixteen runs closing in one frame
    for b in range(0, 32, 2):
        spectrum.level[20, b] = 3000 + 50 * b
        spectrum.level[20, b + 1] = 5

    # saturated magnitude and a tie of equal codes
    spectrum.burst(9, 28, [1.0e6] * 2, neighbour=1.0)

    # a pulse longer than the maximum width
    spectrum.burst(22, 48, [2500] * 40, neighbour=0.0)

    # silence long enough to empty the history
    spectrum.level[SILENCE_START:] = 0.0
    frames = spectrum.x()

    # equal magnitudes in one candidate run
    frames[38][14] = frames[38][15] = (100000, -60000)
    return det.Config(detect_en=1, keyer_en=0, floor_k=24, peak_fraction=0,
                      width_min=1, width_max=31), frames, chip.code_image([(1, 1)])


def detector_virus():
    rng = np.random.default_rng(23)
    config = det.Config(detect_en=1, keyer_en=1, floor_k=0, peak_fraction=0,
                        width_min=1, width_max=1, lock_blank=4)
    return config, synthetic.full_scale(60, rng), chip.code_image([(1, 40)])


def unit_intent(name, results):
    holdoff = det.holdoff_frames(ch.DEFAULT_TAPS)
    kinds = {event[0] for r in results for event in r.retunes}
    checks = [not any(any(r.q) for r in results[:holdoff])]
    if name == "pulses":
        checks += [not any(r.uncertain for r in results), kinds == {"tune", "open", "reload", "accepted"},
                   any(r.moves for r in results),
                   any(len([run for run in r.runs if run.accepted]) == 2 for r in results)]
    if name == "limits":
        checks += [any(len(r.runs) == 16 for r in results), any(run.width == 31 for r in results for run in r.runs),
                   not any(any(r.q) for r in results[SILENCE_START:])]
    if name == "virus":
        checks += [all(sum(r.q) == 32 and len(r.descriptors) == 1 for r in results[holdoff:])]
    if not all(checks):
        raise AssertionError("detector case {}: coverage lost {}".format(name, checks))


def unit_detector():
    cal = chip.cal_ram_image()
    for name, build in (("pulses", detector_pulses), ("limits", detector_limits), ("virus", detector_virus)):
        config, frames, code = build()
        core = chip.Chip(config, [0] * 64, cal, code)
        results = [core.process_frame(x) for x in frames]
        unit_intent(name, results)
        folder = os.path.join(CASES, "unit_detector", name)
        outputs.write_config(os.path.join(folder, "config.txt"), config,
                             [("reply_cycles", core.keyer.reply_cycles),
                              ("guard_cycles", int(core.keyer.guard))])
        outputs.write_image(os.path.join(folder, "cal_ram.hex"), cal, 32)
        outputs.write_x(os.path.join(folder, "x.hex"), frames)
        outputs.write_detector_detail(folder, results)
        outputs.write_events(folder, results)


# ----------------------------------------------------------------------------
# Full chip
# ----------------------------------------------------------------------------

LOCK_NOTE = ("keyer model: synth_lock held high by the testbench, reply_cycles from acceptance "
             "to idle, guard_cycles of doubt around the end of a reply")


def chip_case(scenario, group="chip"):
    core, samples, results = scenario.run()
    folder = os.path.join(CASES, group, scenario.name)
    hexfile.write_lines(os.path.join(folder, "samples.hex"), [hexfile.sample_word(s) for s in samples],
                        [scenario.note, "{} samples, {} frames".format(len(samples), len(results))])
    outputs.write_config(os.path.join(folder, "config.txt"), scenario.config,
                         [("reply_cycles", core.keyer.reply_cycles),
                          ("guard_cycles", int(core.keyer.guard))])
    outputs.write_image(os.path.join(folder, "coef_ram.hex"), core.channelizer.coef_image, 64)
    outputs.write_image(os.path.join(folder, "cal_ram.hex"), core.detector.cal_ram, 32)
    outputs.write_image(os.path.join(folder, "code_ram.hex"), scenario.code, 16)
    outputs.write_events(folder, results, LOCK_NOTE)
    return core, results


def full_chip():
    summary = {}
    for build in scenarios.ALL:
        scenario = build()
        results = chip_case(scenario)[1]
        summary[scenario.name] = scenarios.check_intent(scenario.name, results)
    return summary


# ----------------------------------------------------------------------------
# Full chip at release 1.1
# ----------------------------------------------------------------------------

RELEASE_GROUP = "chip_1_1"
EVENT_FILES = ("retunes.txt", "descriptors.txt", "counts.txt")


def write_register_writes(folder, scenario):
    lines = ["{} {} 0x{:02x} 0x{:08x}".format(frame, name, address, value)
             for frame, address, name, value in scenario.register_writes()]
    hexfile.write_lines(os.path.join(folder, "writes.txt"), lines,
                        ["register writes made while the stream holds before the frame",
                         "frame register address value"])


def event_differences(results, other):
    # names of the expected-result files that two runs would write differently
    with tempfile.TemporaryDirectory() as first, tempfile.TemporaryDirectory() as second:
        outputs.write_events(first, results, LOCK_NOTE)
        outputs.write_events(second, other, LOCK_NOTE)
        return [name for name in EVENT_FILES
                if open(os.path.join(first, name)).read() != open(os.path.join(second, name)).read()]


def compare_text(differences, release="1.0"):
    if not differences:
        return "same as " + release
    return "differs from {} in {}".format(release, ", ".join(differences))


def release_case(scenario):
    results = chip_case(scenario, RELEASE_GROUP)[1]
    write_register_writes(os.path.join(CASES, RELEASE_GROUP, scenario.name), scenario)
    earlier = scenarios.Scenario(**{**scenario.__dict__, "release": "1.0"})
    return results, event_differences(results, earlier.run()[2])


def release_chip():
    summary = {}
    for build in scenarios.ALL:
        scenario = build()
        scenario.release = "1.1"
        results, differences = release_case(scenario)
        scenarios.check_intent(scenario.name, results)
        summary[scenario.name] = compare_text(differences)
    for build in scenarios.LIMIT_CASES:
        scenario = build()
        results, differences = release_case(scenario)
        text = scenarios.check_limit_intent(scenario, results)
        same = scenario.name in scenarios.SAME_AT_1_0
        if same != (not differences):
            raise AssertionError("scenario {}: expected {} at 1.0, found {}".format(
                scenario.name, "the same results" if same else "other results", compare_text(differences)))
        summary[scenario.name] = "{}; {}".format(compare_text(differences), text)
    return summary


def release_detector():
    summary = {}
    cal = chip.cal_ram_image()
    for name, build in (("pulses", detector_pulses), ("limits", detector_limits), ("virus", detector_virus)):
        config, frames, code = build()
        runs = {}
        for release in det.RELEASES:
            core = chip.Chip(config, [0] * 64, cal, code, release=release)
            runs[release] = [core.process_frame(x) for x in frames]
        summary["unit_detector/" + name] = compare_text(event_differences(runs["1.1"], runs["1.0"]))
    return summary


# ----------------------------------------------------------------------------
# Full chip at release 1.2
# ----------------------------------------------------------------------------

NEW_GROUP = "chip_1_2"


def at_release(scenario, release):
    return scenarios.Scenario(**{**scenario.__dict__, "release": release})


def reply_text(replies):
    return [(reply.elements, reply.cycles, reply.timed_out) for reply in replies]


def compare_release(scenario, results, replies, release):
    # what the same case gives at an earlier release, in words
    try:
        core, _, other = at_release(scenario, release).run()
    except ValueError as error:
        return "at {} {}".format(release, error)
    differences = event_differences(results, other)
    if reply_text(replies) != reply_text(core.keyer.replies):
        differences.append("replies")
    if not differences:
        return "same as {}".format(release)
    return "differs from {} in {}".format(release, ", ".join(differences))


def new_case(scenario):
    core, results = chip_case(scenario, NEW_GROUP)
    folder = os.path.join(CASES, NEW_GROUP, scenario.name)
    write_register_writes(folder, scenario)
    outputs.write_replies(folder, core.keyer.replies)
    outputs.write_code_writes(folder, scenario.code_writes)
    return core, results


def new_chip():
    summary = {}
    for build in scenarios.TIMEOUT_CASES:
        scenario = build()
        core, results = new_case(scenario)
        text = scenarios.check_timeout_intent(scenario, core, results)
        summary[scenario.name] = "{}; {}".format(
            text, compare_release(scenario, results, core.keyer.replies, "1.1"))
    for build in scenarios.GROUP_CASES:
        scenario = build()
        core, results = new_case(scenario)
        text = scenarios.check_group_intent(scenario, core, results)
        earlier = [compare_release(scenario, results, core.keyer.replies, release) for release in ("1.1", "1.0")]
        if earlier[0] != "same as 1.1" or not earlier[1].startswith("differs"):
            raise AssertionError("scenario {}: {}".format(scenario.name, "; ".join(earlier)))
        summary[scenario.name] = "{}; {}".format(text, "; ".join(earlier))
    return summary


def release_1_1_cases_at_1_2():
    # every release 1.1 case again at 1.2, compared and not written
    summary = {}
    for build in scenarios.ALL + scenarios.LIMIT_CASES:
        scenario = at_release(build(), "1.2")
        core, _, results = scenario.run()
        text = compare_release(scenario, results, core.keyer.replies, "1.1")
        cycles = at_release(scenario, "1.1").run()[0].keyer.reply_cycles
        if core.keyer.reply_cycles != cycles:
            text += ", reply_cycles {} where 1.1 has {}".format(core.keyer.reply_cycles, cycles)
        summary[scenario.name] = text
    for name, build in (("pulses", detector_pulses), ("limits", detector_limits), ("virus", detector_virus)):
        config, frames, code = build()
        runs = {}
        for release in ("1.1", "1.2"):
            core = chip.Chip(config, [0] * 64, chip.cal_ram_image(), code, release=release)
            runs[release] = [core.process_frame(x) for x in frames]
        summary["unit_detector/" + name] = compare_text(event_differences(runs["1.2"], runs["1.1"]), "1.1")
    return summary


def run_bound():
    # most runs in one frame that holds runs of the 1.1 rule, confirmed by
    # running the detector on the pattern found
    lines = []
    for least in (1, 2, 3):
        count, pattern = scenarios.most_runs(least)
        result = scenarios.pattern_runs(pattern, "1.2")
        rule = len(scenarios.limit_rule_runs(result))
        if len(result.runs) != count or rule < least:
            raise AssertionError("pattern {}: {} runs, {} of the 1.1 rule".format(pattern, len(result.runs), rule))
        lines.append("at least {} of the 1.1 rule: {} runs ({} of the rule) from {}".format(
            least, count, rule, pattern))
    return lines


def main():
    unit_capture()
    unit_filter_fft()
    unit_detector()
    for name, text in full_chip().items():
        print("{:<16} {}".format(name, text))
    print("release 1.1, written to {}:".format(RELEASE_GROUP))
    for name, text in release_chip().items():
        print("  {:<16} {}".format(name, text))
    print("release 1.1, unit cases not written:")
    for name, text in release_detector().items():
        print("  {:<22} {}".format(name, text))
    print("release 1.2, written to {}:".format(NEW_GROUP))
    for name, text in new_chip().items():
        print("  {:<18} {}".format(name, text))
    print("release 1.2, cases of release 1.1 not written:")
    for name, text in release_1_1_cases_at_1_2().items():
        print("  {:<22} {}".format(name, text))
    print("release 1.2, most runs in one frame:")
    for line in run_bound():
        print("  " + line)
    return 0


if __name__ == "__main__":
    sys.exit(main())
