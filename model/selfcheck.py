# ============================================================================
# selfcheck.py
# Internal consistency checks of the reference model
# ============================================================================

import sys

import numpy as np

from . import channelizer as ch
from . import chip
from . import detector as det
from . import scenarios
from . import stimulus


def check_fft_against_numpy(failures):
    rng = np.random.default_rng(11)
    limit = 65536
    worst = 0.0
    for trial in range(200):
        u = [(int(a), int(b)) for a, b in rng.integers(-limit, limit, (32, 2))]
        fixed = ch.fft32(ch.fft_input_order(u))
        exact = np.fft.fft(np.array([a + 1j * b for a, b in u]))
        # twiddles carry 10 bits, so allow their error besides rounding
        scale = sum(abs(a) + abs(b) for a, b in u)
        for k in range(32):
            error = abs(complex(*fixed[k]) - exact[k])
            allowed = 8 + scale * 1.0e-3
            worst = max(worst, error / allowed)
            if error > allowed:
                failures.append("fft trial {} bin {}: error {:.1f} > {:.1f}".format(trial, k, error, allowed))
                return
    print("fft against numpy: 200 random frames, worst error {:.2f} of allowance".format(worst))


def reference_fft(u):
    # second, vectorized form of the integer transform, twiddles recomputed
    k = np.arange(16)
    wr = np.round(1024 * np.cos(2 * np.pi * k / 32)).astype(np.int64)
    wi = np.round(-1024 * np.sin(2 * np.pi * k / 32)).astype(np.int64)
    order = [int("{:05b}".format(j)[::-1], 2) for j in range(32)]
    re = np.array([u[m][0] for m in order], dtype=np.int64)
    im = np.array([u[m][1] for m in order], dtype=np.int64)
    for s in range(5):
        span = 1 << s
        re = re.reshape(-1, 2, span)
        im = im.reshape(-1, 2, span)
        index = np.arange(span) * 16 // span
        tr = (re[:, 1] * wr[index] - im[:, 1] * wi[index] + 512) >> 10
        ti = (re[:, 1] * wi[index] + im[:, 1] * wr[index] + 512) >> 10
        re = np.concatenate([re[:, 0] + tr, re[:, 0] - tr], axis=1).reshape(-1)
        im = np.concatenate([im[:, 0] + ti, im[:, 0] - ti], axis=1).reshape(-1)
    return [(int(a), int(b)) for a, b in zip(re, im)]


def check_fft_exact(failures):
    rng = np.random.default_rng(12)
    for trial in range(100):
        u = [(int(a), int(b)) for a, b in rng.integers(-81920, 81921, (32, 2))]
        if ch.fft32(ch.fft_input_order(u)) != reference_fft(u):
            failures.append("fft differs from the vectorized reference in trial {}".format(trial))
            return
    print("fft against a second integer implementation: 100 frames bit-exact")


def check_fft_word_growth(failures):
    # inputs at the filter output's extremes, aimed at each output
    limit = 81920
    for k in range(32):
        phase = -2 * np.pi * k * np.arange(32) / 32
        for rotation in (0.0, np.pi / 4, np.pi / 8):
            angle = phase + rotation
            re = np.where(np.cos(angle) >= 0, limit, -limit)
            im = np.where(np.sin(angle) >= 0, -limit, limit)
            u = [(int(a), int(b)) for a, b in zip(re, im)]
            stages = ch.fft_stages(ch.fft_input_order(u))
            for s, values in enumerate(stages):
                for value in values:
                    if not (ch.fits(value[0], 18 + s) and ch.fits(value[1], 18 + s)):
                        failures.append("stage {} exceeds {} bits for bin {}".format(s, 18 + s, k))
                        return
    print("fft word growth: extreme inputs stay within 18 + s bits")


def check_bin_frequencies(failures, taps=ch.DEFAULT_TAPS):
    image = ch.coef_ram_image(taps)
    frames = 12
    for b in range(32):
        wave = stimulus.tone(frames * 16, ch.bin_frequency_hz(b), 1800.0, phase=0.3 * b)
        result = ch.channelize(stimulus.quantize(wave), image, taps)
        for index in range(2 * taps, frames):
            magnitude = [abs(complex(*x)) for x in result[index][1]]
            peak = int(np.argmax(magnitude))
            ordered = sorted(magnitude)
            if peak != b or ordered[-2] > 0.5 * ordered[-1]:
                failures.append("taps {} tone for bin {} peaks at slot {} in frame {}".format(taps, b, peak, index))
                return
    print("bin frequencies, taps {}: a tone at f(b) peaks at slot b for all 32 bins".format(taps))


def check_prototype(failures):
    for taps in ch.TAP_RANGE:
        for bank in (0, 1):
            prototype = ch.design_prototype(taps, bank)
            coefs = ch.branch_coefficients(prototype, taps)
            sums = [sum(coefs[k][m] for k in range(taps)) for m in range(32)]
            if max(prototype) > 2047 or min(prototype) < -2048 or max(prototype) < 2000:
                failures.append("taps {} bank {}: coefficient range".format(taps, bank))
            if bank == 0 and (min(sums) < 2000 or max(sums) > 2100):
                failures.append("taps {} bank 0: branch sums {}..{}".format(taps, min(sums), max(sums)))
    print("prototype: coefficient range and branch sums")


def check_detector(failures):
    codes = [det.peak_code(m) for m in range(16384)]
    if any(b < a for a, b in zip(codes, codes[1:])) or codes[16383] > 63:
        failures.append("peak code decreases or exceeds six bits")
    if [det.fraction(0, 10, 0), det.fraction(0, 10, 30), det.fraction(30, 10, 0)] != [4, 7, 1]:
        failures.append("interpolation end points")

    # the floor sum must equal the history it summarizes, every frame
    scenario = scenarios.late_start()
    core = chip.Chip(scenario.config, ch.coef_ram_image(), chip.cal_ram_image(), scenario.code)
    detector = core.detector
    results = []
    for sample in scenario.samples():
        out = core.channelizer.push(sample)
        if out is None:
            continue
        results.append(core.process_frame(out[1]))
        for b in range(32):
            history = sum(detector.hist_ram[(slot << 5) | b] for slot in range(8))
            if det.unpack_state(detector.state_ram[b])[0] != history:
                failures.append("frame {} bin {}: floor sum differs from its history".format(len(results), b))
                return
    if not any(r.retunes for r in results):
        failures.append("late-start scenario made no retune")
    print("detector: peak code, interpolation ends, floor sum against history")


def check_holdoff(failures):
    # thresholds at zero: the first qualifying frame ends the hold-off
    config = det.Config(detect_en=1, floor_k=0, peak_fraction=0, width_min=1, width_max=1)
    rng = np.random.default_rng(13)
    samples = stimulus.full_scale_uniform(24 * ch.FRAME_SAMPLES, rng)
    for taps in ch.TAP_RANGE:
        core = chip.Chip(config, ch.coef_ram_image(taps), chip.cal_ram_image(), chip.code_image([(1, 1)]), taps)
        first = next((r.frame for r in core.run(samples) if any(r.q)), None)
        if first != 2 * taps + 7:
            failures.append("taps {}: first qualifying frame {}, not {}".format(taps, first, 2 * taps + 7))
            return
    print("hold-off: 2 * TAPS + 7 frames for taps 3 to 5")


def check_silence(failures):
    # an empty history must not let a zero magnitude pass the floor
    config = det.Config(detect_en=1, floor_k=1, peak_fraction=0)
    detector = det.Detector(config, chip.cal_ram_image())
    silent = [(0, 0)] * 32
    if any(any(detector.process(silent).q) for _ in range(40)):
        failures.append("silence qualifies")
        return
    print("floor test: forty silent frames, nothing qualifies")


def group_of(active, b):
    low, high = b, b
    while low > 0 and active[low - 1]:
        low -= 1
    while high < 31 and active[high + 1]:
        high += 1
    return set(range(low, high + 1))


def run_fits_group(run, active, closing, q, release):
    # a whole closed group, or from release 1.1 the bins of an open group
    # that closed at the width limit
    group = group_of(active, run.peak)
    if group <= closing:
        return set(run.bins) == group
    limit = {b for b in group & closing if q[b]}
    return release != "1.0" and set(run.bins) == limit


def check_groups(failures, release="1.0"):
    # every closing bin ends in exactly one run or is absorbed
    for build in scenarios.ALL:
        scenario = build()
        scenario.release = release
        was_open = [0] * 32
        for r in scenario.run()[2]:
            is_open = [det.unpack_state(word)[1] for word in r.states]
            active = [was_open[b] or r.q[b] for b in range(32)]
            closing = {b for b in range(32) if active[b] and not is_open[b]}
            members = [b for run in r.runs for b in run.bins]
            groups_ok = len(r.runs) <= 16 and all(
                run.peak in run.bins and set(run.bins) <= closing
                and run_fits_group(run, active, closing, r.q, release)
                for run in r.runs)
            absorbed_ok = all(is_open[target] for target in r.absorbed.values())
            if (not groups_ok or not absorbed_ok or len(set(members)) != len(members)
                    or set(members) | set(r.absorbed) != closing or set(members) & set(r.absorbed)):
                failures.append("release {} {} frame {}: runs and absorbed bins do not match the groups".format(
                    release, scenario.name, r.frame))
                return
            was_open = is_open
    print("groups, release {}: closing bins split into runs and absorbed bins, all scenarios".format(release))


def check_limit_neighbour(failures):
    # the first radar closes at the width limit in frame 47 beside the second
    logged = {}
    for release in det.RELEASES:
        results = scenarios.limit_neighbour(release).run()[2]
        logged[release] = [(r.frame, run.peak, run.width, run.tuned) for r in results
                           for run in r.runs if run.accepted]
        if not any(10 in r.absorbed or any(10 in run.bins for run in r.runs)
                   for r in results if r.frame == 47):
            failures.append("release {}: bin 10 does not close in frame 47 beside an open bin".format(release))
            return
    first = [(47, 10, 16, True)]
    if [entry for entry in logged["1.0"] if entry[1] == 10]:
        failures.append("release 1.0 logs the first radar: {}".format(logged["1.0"]))
    if [entry for entry in logged["1.1"] if entry[1] == 10] != first:
        failures.append("release 1.1 does not log and answer the first radar: {}".format(logged["1.1"]))
    if [entry for entry in logged["1.1"] if entry[1] == 11 and entry[3]]:
        failures.append("release 1.1 answers the second radar: {}".format(logged["1.1"]))
    print("width limit beside an open bin: (frame, bin, width, answered) {} at release 1.0, {} at 1.1".format(
        logged["1.0"], logged["1.1"]))


def scripted_frames(release, config, levels, frames, change=None):
    # m of each bin set exactly, the keyer busy long after its first reply
    core = chip.Chip(config, [0] * 64, chip.cal_ram_image(), chip.code_image([(1, 400)]), release=release)
    results = []
    for frame in range(frames):
        if change:
            change(frame, config)
        m = levels(frame)
        results.append(core.process_frame([(m.get(b, 0) << 6, 0) for b in range(32)]))
    return results


def limit_pair_levels(third_start):
    # bin 10 leads in the first frame, bin 11 is the stronger pulse
    def levels(frame):
        m = {}
        if 20 <= frame < 45:
            m[10] = 1300 if frame == 20 else 1100
            m[11] = 1200 if frame == 20 else 2000
        if third_start <= frame < 45:
            m[12] = 1100
        return m
    return levels


def check_limit_pair(failures):
    # bins 10 and 11 close at the limit together while bin 12 stays open,
    # with the tuned bin 10 the weaker of the two
    seen = {}
    for release in det.RELEASES:
        config = det.Config(detect_en=1, keyer_en=1, floor_k=1, peak_fraction=128, width_min=3, width_max=16)
        results = scripted_frames(release, config, limit_pair_levels(25), 50)
        tune = results[20].retunes
        frame = results[35]
        seen[release] = ([(run.bins, run.peak, run.width, run.tuned) for run in frame.runs],
                         [event[:2] for event in frame.retunes], frame.moves)
        if not tune or tune[0][:2] != ("tune", 10):
            failures.append("release {} limit pair: first retune {}".format(release, tune))
            return
    expected = {"1.0": ([], [], [(10, 12)]),
                "1.1": ([([10, 11], 11, 16, True)], [("reload", 11)], [])}
    expected["1.2"] = expected["1.1"]
    if seen != expected:
        failures.append("limit pair, frame 35: {}".format(seen))
        return
    print("two bins at the limit beside an open bin, tuned bin the weaker: moved at 1.0, "
          "one run at the stronger, reloaded and answered at 1.1")


def check_limit_lowered(failures):
    # WIDTH_LIMITS maximum lowered from 16 to 4 with bins 10 and 11 open at
    # width 10 and bin 12 just opened
    seen = {}
    for release in det.RELEASES:
        config = det.Config(detect_en=1, keyer_en=1, floor_k=1, peak_fraction=128, width_min=3, width_max=16)
        lower = lambda frame, cfg: setattr(cfg, "width_max", 4 if frame >= 30 else 16)
        results = scripted_frames(release, config, limit_pair_levels(29), 50, lower)
        frame = results[30]
        seen[release] = ([(run.peak, run.width, run.accepted) for run in frame.runs],
                         len(frame.descriptors), [event[:2] for event in frame.retunes], frame.moves)
    expected = {"1.0": ([], 0, [], [(10, 12)]),
                "1.1": ([(11, 11, False)], 0, [("open", 12)], [])}
    expected["1.2"] = expected["1.1"]
    if seen != expected:
        failures.append("limit lowered, frame 30: {}".format(seen))
        return
    print("maximum width lowered below open widths: moved at 1.0, run of width 11 rejected and "
          "retuned to the open bin at 1.1")


def check_virus_release(failures):
    # every bin closes at the limit in every frame, as one group
    scenario = scenarios.virus()
    scenario.release = "1.1"
    results = scenario.run()[2]
    holdoff = det.holdoff_frames(ch.DEFAULT_TAPS)
    counts = [len(r.descriptors) for r in results[holdoff:]]
    if set(counts) != {1} or any(sum(r.q) != 32 for r in results[holdoff:]):
        failures.append("release 1.1 virus: descriptors a frame {}".format(sorted(set(counts))))
        return
    print("virus, release 1.1: {} frames of 32 qualifying bins, one descriptor each".format(len(counts)))


def check_transmit_limit(failures):
    # 4000 + 750 + 4000 units fill the limit exactly, one unit more times out
    exact = chip.code_image([(1, 4000), (0, 750), (1, 4000)])
    over = chip.code_image([(1, 4000), (0, 750), (1, 4001)])
    try:
        seen = {
            "exact": det.play_reply(exact, 0, "1.2"),
            "over": det.play_reply(over, 0, "1.2"),
            "zero": det.play_reply([0] * 256, 7, "1.2"),
            "wrap": det.play_reply(chip.code_image([(1, 2)] * 3, start=254), 254, "1.2"),
        }
    except ValueError as error:
        failures.append("transmit limit: {}".format(error))
        return
    expected = {
        "exact": ([(0, 0x8000 | 4000, 64000), (1, 750, 12000), (2, 0xC000 | 4000, 64000)], 140000, False),
        "over": ([(0, 0x8000 | 4000, 64000), (1, 750, 12000), (2, 0xC000 | 4001, 64000)], 140000, True),
    }
    for name, want in expected.items():
        if seen[name] != want:
            failures.append("transmit limit, {} code: {}".format(name, seen[name][1:]))
    zero, cycles, timed_out = seen["zero"]
    if len(zero) != 8750 or cycles != 140000 or not timed_out or zero[-1][0] != (7 + 8749) % 256:
        failures.append("transmit limit, zero code: {} elements, {} cycles".format(len(zero), cycles))
    if [element[0] for element in seen["wrap"][0]] != [254, 255, 0] or seen["wrap"][1] != 96:
        failures.append("transmit limit, code across address 0: {}".format(seen["wrap"]))
    if det.play_reply(over, 0, "1.1")[1:] != (140016, False):
        failures.append("release 1.1 cuts the reply")
    try:
        det.play_reply([0] * 256, 0, "1.1")
        failures.append("release 1.1 ends a reply without a last element")
    except ValueError:
        pass
    print("transmit limit: 140,000 cycles complete, one unit more and zero code_ram cut at 140,000 at 1.2 only")


def check_timeout_retune(failures):
    # Every frame has a new one-frame interrogation, so the keyer retunes in
    # the first frame after each reply. The code is one element of 9000 units.
    config = det.Config(detect_en=1, keyer_en=1, floor_k=0, peak_fraction=0, width_min=1, width_max=1)
    code = chip.code_image([(1, 9000)])
    tunes = {}
    for release in ("1.1", "1.2"):
        core = chip.Chip(config, [0] * 64, chip.cal_ram_image(), code, release=release)
        frames = [core.process_frame([(1000 << 6, 0)] * 32) for _ in range(7000)]
        tunes[release] = [r.frame for r in frames if any(event[0] == "tune" for event in r.retunes)]
        play = min(9000 * 16, det.TRANSMIT_LIMIT) if release == "1.2" else 9000 * 16
        busy = config.lock_blank + 8 + play + 3
        first = tunes[release][0]
        want = next(f for f in range(first, 7000) if (f + 1) * det.FRAME_CYCLES >= (first + 1) * det.FRAME_CYCLES + busy)
        if tunes[release][1] != want:
            failures.append("release {}: second retune in frame {}, not {}".format(release, tunes[release][1], want))
            return
        timed_out = [reply.timed_out for reply in core.keyer.replies]
        if timed_out != [release == "1.2"] * len(timed_out):
            failures.append("release {}: time-outs {}".format(release, timed_out))
            return
    print("retune after a reply: frames {} at 1.1, {} at 1.2 (the time-out ends the first)".format(
        tunes["1.1"][:2], tunes["1.2"][:2]))


def check_code_writes(failures):
    # elements of 100 units, each 1600 cycles; the word at address 5 starts
    # at cycle 8000 and is fetched after element 4 starts at 6400
    image = chip.code_image([(index % 2, 100) for index in range(10)])
    changed = image[5] ^ 0x8000

    def played(first, deadline):
        write = det.CodeWrite(0, first, deadline, 5, changed)
        return det.play_reply(image, 0, "1.2", [write])[0][5][1]

    if played(100, 6400) != changed or played(8001, 9000) != image[5]:
        failures.append("code_ram write before or after the fetch window")
    try:
        played(100, 6401)
        failures.append("a write that may land in the fetch window gave a word")
    except ValueError:
        pass
    same = det.CodeWrite(0, 100, 20000, 5, image[5])
    if det.play_reply(image, 0, "1.2", [same])[0] != det.play_reply(image, 0, "1.2")[0]:
        failures.append("a write of the same word changed the reply")
    print("code_ram writes in a reply: seen before the fetch window, not after, undecided within it")


def check_most_runs(failures):
    # the frame's runs against the group rule, for random patterns, and the
    # largest frames that hold runs of the 1.1 rule
    rng = np.random.default_rng(14)
    for trial in range(400):
        pattern = "".join(rng.choice(list(".LOC"), 32, p=[0.4, 0.3, 0.15, 0.15]))
        for release in ("1.0", "1.2"):
            result = scenarios.pattern_runs(pattern, release)
            groups = [group for group in pattern.split(".") if group]
            closing = sum(1 for group in groups if "O" not in group)
            rule = sum(1 for group in groups if "O" in group and "L" in group) if release != "1.0" else 0
            held = len(scenarios.limit_rule_runs(result))
            if len(result.runs) != closing + rule or held != rule:
                failures.append("pattern {} at {}: {} runs, {} of the 1.1 rule".format(
                    pattern, release, len(result.runs), held))
                return
            if rule and len(result.runs) > scenarios.most_runs(rule)[0]:
                failures.append("pattern {} beats the bound".format(pattern))
                return
    counts = [scenarios.most_runs(least)[0] for least in (1, 2, 3, 4)]
    if counts != [16, 15, 15, 14]:
        failures.append("most runs with 1 to 4 runs of the 1.1 rule: {}".format(counts))
        return
    print("runs in one frame: 400 random patterns follow the group rule; most runs with one run of the "
          "1.1 rule 16, with two or three 15")


def main():
    failures = []
    check_prototype(failures)
    check_fft_against_numpy(failures)
    check_fft_exact(failures)
    check_fft_word_growth(failures)
    for taps in ch.TAP_RANGE:
        check_bin_frequencies(failures, taps)
    check_detector(failures)
    check_holdoff(failures)
    check_silence(failures)
    for release in det.RELEASES:
        check_groups(failures, release)
    check_limit_neighbour(failures)
    check_limit_pair(failures)
    check_limit_lowered(failures)
    check_virus_release(failures)
    check_transmit_limit(failures)
    check_timeout_retune(failures)
    check_code_writes(failures)
    check_most_runs(failures)
    for failure in failures:
        print("FAIL", failure)
    print("selfcheck", "failed" if failures else "passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
