#!/usr/bin/env python3
# Gate the ECO's final steps on its timing logs

import argparse
import re
import sys

SCENE = re.compile(r"^Timing (\S+)\s+setup\s+(-?[\d.]+) ps at (\S+)\s+hold\s+(-?[\d.]+) ps at (\S+)")
UNDER = re.compile(r"^Timing: (\d+) hold endpoints under ([\d.]+) ps$")


def check(paths, min_setup, min_hold):
    failures = []
    scenes = {}
    for path in paths:
        unders = []
        with open(path) as source:
            for line in source:
                match = SCENE.match(line)
                if match:
                    scenes[match.group(1)] = (float(match.group(2)), match.group(3), float(match.group(4)),
                                              match.group(5))
                match = UNDER.match(line.strip())
                if match:
                    unders.append(int(match.group(1)))
        if len(unders) != 1:
            failures.append(f"{path}: {len(unders)} hold summaries, not one")
        elif unders[0] > 0:
            failures.append(f"{path}: {unders[0]} hold endpoints under the margin")
    for mode in ("func", "shift"):
        for corner in ("slow", "fast", "typical"):
            if f"{mode}_{corner}" not in scenes:
                failures.append(f"no timing of {mode}_{corner}")
    for scene, (setup, setup_end, hold, hold_end) in sorted(scenes.items()):
        print(f"check_timing: {scene:14s} setup {setup:8.2f} ps ({setup_end}), hold {hold:8.2f} ps ({hold_end})")
        if scene.endswith("_slow") and setup < min_setup:
            failures.append(f"{scene}: setup {setup} ps under {min_setup} ps at {setup_end}")
        if not scene.endswith("_slow") and hold < min_hold:
            failures.append(f"{scene}: hold {hold} ps under {min_hold} ps at {hold_end}")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Check the ECO's timing logs against its margins")
    parser.add_argument("logs", nargs="+")
    parser.add_argument("--min-setup-ps", type=float, required=True)
    parser.add_argument("--min-hold-ps", type=float, required=True)
    arguments = parser.parse_args()
    failures = check(arguments.logs, arguments.min_setup_ps, arguments.min_hold_ps)
    for failure in failures:
        print(f"check_timing: {failure}")
    print(f"check_timing: {'FAIL' if failures else 'PASS'}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
