#!/usr/bin/env python3
"""Tabulate the parked ring's loss window from the park_window runs."""

import argparse
import re
import sys
from pathlib import Path

STEP = re.compile(r"^BENCH WINDOW (\d+\.\d+) us: (\d+) lost, request (-?\d+\.\d+) ns after the parked SOF, "
                  r"retire (-?\d+\.\d+) ns after the request, first ring abort (-?\d+\.\d+) ns after the parked SOF$")
HEADER = re.compile(r"^BENCH WINDOW words (\d+) deadline (\d+\.\d+) from (\d+\.\d+) to (\d+\.\d+) "
                    r"step (\d+\.\d+) steps (\d+)$")
NAME = re.compile(r"^(115|133)_(full|header)_(\d+)$")


def constant(path, name):
    found = re.findall(rf"localparam real {name} = (\d+\.\d+);", Path(path).read_text())
    if len(found) != 1:
        sys.exit(f"park_window: {name} not found once in {path}")
    return float(found[0])


def read_log(path):
    header = None
    steps = []
    passed = False
    for line in Path(path).read_text().splitlines():
        if line.startswith("BENCH WINDOW words"):
            match = HEADER.match(line)
            if not match:
                sys.exit(f"park_window: unparsed line in {path}: {line}")
            header = match
        elif line.startswith("BENCH WINDOW"):
            match = STEP.match(line)
            if not match:
                sys.exit(f"park_window: unparsed line in {path}: {line}")
            steps.append(tuple(float(value) for value in match.groups()))
        elif line == "BENCH PASS":
            passed = True
    if header is None or not passed or len(steps) != int(header.group(6)) or not steps:
        sys.exit(f"park_window: {path} is incomplete ({len(steps)} steps, passed {passed})")
    return steps


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--locked", required=True, help="the locked bench_cases.svh (115 MHz deadline)")
    parser.add_argument("--grade", required=True, help="the grade's patched bench_cases.svh")
    parser.add_argument("--certain-full", type=float, help="replaces the patched bench's full-size figure")
    parser.add_argument("logs", nargs="+")
    args = parser.parse_args()

    certain = {"full": constant(args.grade, "CERTAIN_FULL_US"), "header": constant(args.grade, "CERTAIN_HEADER_US")}
    if args.certain_full is not None:
        certain["full"] = args.certain_full
    deadline = {
        ("115", "full"): constant(args.locked, "DEADLINE_FULL_US"),
        ("133", "full"): constant(args.grade, "DEADLINE_FULL_US"),
        ("115", "header"): constant(args.locked, "DEADLINE_HEADER_US"),
        ("133", "header"): constant(args.grade, "DEADLINE_HEADER_US"),
    }

    misses = []
    releases = {}
    fills = {}
    print(f"{'clock':>5} {'frames':>6} {'seed':>4} {'deadline':>8} {'certain':>7} {'first loss':>10} "
          f"{'later all lose':>14} {'all lose from':>13}")
    for path in sorted(args.logs, key=lambda name: NAME.match(Path(name).stem).groups()):
        match = NAME.match(Path(path).stem)
        if not match:
            sys.exit(f"park_window: log name {path} is not CLOCK_SIZE_SEED")
        clock, size, seed = match.groups()
        steps = read_log(path)
        key = (clock, size)
        first = next((delay for delay, lost, *_ in steps if lost > 0), None)
        losing = [lost > 0 for _, lost, *_ in steps]
        from_index = len(losing)
        while from_index > 0 and losing[from_index - 1]:
            from_index -= 1
        all_from = steps[from_index][0] if from_index < len(steps) else None
        later_all = first is not None and all_from == first
        for delay, lost, request, retire, abort in steps:
            releases.setdefault(clock, []).append(retire)
            if abort > 0:
                fills.setdefault(key, []).append(abort)
            if delay <= deadline[key] + 1e-6 and lost > 0:
                misses.append(f"{clock} MHz {size} seed {seed}: {lost} lost at {delay:.1f} us, at or before the deadline")
            if delay >= certain[size] - 1e-6 and lost == 0:
                misses.append(f"{clock} MHz {size} seed {seed}: nothing lost at {delay:.1f} us, at or after the certain-loss delay")
        if first is None:
            misses.append(f"{clock} MHz {size} seed {seed}: no step lost a frame")
        elif not deadline[key] < first <= certain[size] + 1e-6:
            misses.append(f"{clock} MHz {size} seed {seed}: first loss at {first:.1f} us, outside "
                          f"({deadline[key]:.1f}, {certain[size]:.1f}]")
        first_text = "none" if first is None else f"{first:.1f}"
        all_text = "none" if all_from is None else f"{all_from:.1f}"
        print(f"{clock:>5} {size:>6} {seed:>4} {deadline[key]:>8.1f} {certain[size]:>7.1f} {first_text:>10} "
              f"{'yes' if later_all else 'no':>14} {all_text:>13}")

    print()
    for clock, values in sorted(releases.items()):
        print(f"{clock} MHz: release (request taken to retire step) {min(values):.1f} to {max(values):.1f} ns")
    for (clock, size), values in sorted(fills.items()):
        print(f"{clock} MHz {size}: first ring abort {min(values):.1f} to {max(values):.1f} ns after the parked SOF")
    print()
    for miss in misses:
        print(f"MISS {miss}")
    print(f"park_window: {'FAIL' if misses else 'PASS'}, {len(args.logs)} runs, {len(misses)} misses")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
