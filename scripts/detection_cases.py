#!/usr/bin/env python3
# ============================================================================
# detection_cases.py
# Reference model cases behind the integration notes
# ============================================================================

import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

from model import scenarios as sc  # noqa: E402


def frame_results(scenario):
    return scenario.run()[2]


def logged(results):
    return [(run.peak, run.width) for result in results for run in result.runs if run.accepted]


def main():
    # Logged width of one pulse at a bin centre
    print("width: pulse frames -> logged width, default thresholds K 32, F 160")
    for amplitude in (200, 500, 1000, 2000):
        widths = []
        for frames in (1, 4, 8):
            scenario = sc.Scenario("width", 70, sc.base_config(width_min=1, width_max=31), sc.REPLY_CODE, 201)
            scenario.add(20, sc.frame_start(30, 0), 16 * frames, float(amplitude))
            widths.append("%d -> %s" % (frames, [width for _, width in logged(frame_results(scenario))]))
        print("  amplitude %4d: %s" % (amplitude, ", ".join(widths)))

    # Two radars, bins apart
    print("two radars at bin 10 and bin 10 + spacing, 6 and 10 frames long")
    for spacing in (1, 2, 3):
        scenario = sc.Scenario("pair", 70, sc.base_config(), sc.REPLY_CODE, 202)
        scenario.add(10, sc.frame_start(30, 0), 96, 800.0)
        scenario.add(10 + spacing, sc.frame_start(30, 0), 160, 800.0, phase=1.0)
        print("  spacing %d: descriptors (bin, width) %s" % (spacing, logged(frame_results(scenario))))

    # Maximum width beside a neighbour that still qualifies
    print("two 20-frame radars six frames apart, maximum width 16")
    for release in ("1.0", "1.1"):
        for spacing in (1, 3):
            scenario = sc.Scenario("limit", 90, sc.base_config(width_max=16), sc.REPLY_CODE, 203, release=release)
            scenario.add(10, sc.frame_start(30, 0), 16 * 20, 800.0)
            scenario.add(10 + spacing, sc.frame_start(36, 0), 16 * 20, 800.0, phase=1.0)
            print("  release %s, spacing %d: descriptors (bin, width) %s"
                  % (release, spacing, logged(frame_results(scenario))))

    # First load against the word of the accepted run, random tone offsets
    rng = np.random.default_rng(7)
    tuned = 0
    distance = {}
    for trial in range(60):
        centre = int(rng.integers(3, 29))
        offset = float(rng.uniform(-0.5, 0.5))
        start = int(rng.integers(0, 16))
        scenario = sc.Scenario("first_load", 60, sc.base_config(), sc.REPLY_CODE, 300 + trial)
        scenario.add(centre, sc.frame_start(30, start), 128, 1000.0, offset=offset)
        retunes = [retune for result in frame_results(scenario) for retune in result.retunes]
        if not retunes or retunes[0][0] != "tune":
            continue
        tuned += 1
        later = [retune for retune in retunes if retune[0] in ("reload", "accepted")]
        bins = abs(later[-1][1] - retunes[0][1]) if later else 0
        distance[bins] = distance.get(bins, 0) + 1
    print("first load: %d tuned 8-frame pulses, bins between first and final word %s"
          % (tuned, dict(sorted(distance.items()))))
    return 0 if tuned else 1


if __name__ == "__main__":
    sys.exit(main())
