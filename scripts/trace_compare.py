#!/usr/bin/env python3
import argparse
import sys
from itertools import zip_longest
from pathlib import Path


def runs_in(folder):
    names = {path.stem for path in folder.glob("*.log")} | {path.stem for path in folder.glob("*.trace")}
    return {name for name in names if "_" in name and name.rsplit("_", 1)[1].isdigit()}


def sort_key(name):
    run, seed = name.rsplit("_", 1)
    return run, int(seed)


def side_fault(folder, name):
    log = folder / f"{name}.log"
    trace = folder / f"{name}.trace"
    if not log.is_file():
        return f"no log {log}"
    if "BENCH PASS" not in log.read_text(errors="replace").splitlines():
        return f"no BENCH PASS in {log}"
    if not trace.is_file() or trace.stat().st_size == 0:
        return f"no trace or an empty one at {trace}"
    with trace.open() as lines:
        last = ""
        for last in lines:
            pass
    if not last.startswith("end "):
        return f"trace {trace} has no end line"
    return None


def first_difference(reference, revision):
    with reference.open() as left, revision.open() as right:
        for number, (old, new) in enumerate(zip_longest(left, right), start=1):
            if old != new:
                return number, (old or "(end of file)").rstrip("\n"), (new or "(end of file)").rstrip("\n")
    return None


def main():
    parser = argparse.ArgumentParser(description="Compare the port traces of two source trees run by run.")
    parser.add_argument("--runs", nargs="+", help="expected runs, in place of the folders' own")
    parser.add_argument("--seeds", nargs="+", type=int, default=[1], help="expected seeds, with --runs")
    parser.add_argument("reference", type=Path)
    parser.add_argument("revision", type=Path)
    args = parser.parse_args()

    reference_runs = runs_in(args.reference)
    revision_runs = runs_in(args.revision)
    if args.runs:
        expected = {f"{run}_{seed}" for run in args.runs for seed in args.seeds}
    else:
        expected = reference_runs | revision_runs
    if not expected:
        print(f"trace compare: no runs in {args.reference} or {args.revision}")
        return 1

    passed = 0
    failed = 0
    for name in sorted(expected, key=sort_key):
        run, seed = name.rsplit("_", 1)

        # BOTH SIDES PRESENT AND PASSING
        faults = []
        for folder, runs in ((args.reference, reference_runs), (args.revision, revision_runs)):
            fault = side_fault(folder, name) if name in runs else f"no run in {folder}"
            if fault:
                faults.append(fault)

        # LINE BY LINE
        # A failing side is still compared where both traces exist, since the first
        # difference usually tells more than the bench's own error.
        reference_trace = args.reference / f"{name}.trace"
        revision_trace = args.revision / f"{name}.trace"
        if all(path.is_file() and path.stat().st_size > 0 for path in (reference_trace, revision_trace)):
            difference = first_difference(reference_trace, revision_trace)
            if difference:
                number, old, new = difference
                faults.append(f"DIFFER at line {number}, reference '{old}', revision '{new}'")

        if faults:
            print(f"{run} seed {seed}: FAIL, {'; '.join(faults)}")
            failed += 1
        else:
            with reference_trace.open() as lines:
                count = sum(1 for _ in lines)
            print(f"{run} seed {seed}: same, {count} lines")
            passed += 1

    print(f"trace compare: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
