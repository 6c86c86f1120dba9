#!/usr/bin/env python3
import argparse
import csv
import statistics
import sys

NEAR = 0.3        # ns; endpoints that a repair margin can reach

parser = argparse.ArgumentParser(
    description="Change in hold slack from each flow stage to the sign-off extraction, by mode and corner.")
parser.add_argument("--signoff", nargs="+", required=True, metavar="MODE:CORNER=TSV",
                    help="sign-off's timing facts (sta.tsv) of that mode and corner")
parser.add_argument("--stage", nargs="+", required=True, metavar="NAME=TSV",
                    help="endpoint lists written by the flow's stages")
parser.add_argument("--margin", nargs="*", default=[], metavar="NAME:MODE=NS",
                    help="hold margin that the stage repaired to in that mode")
args = parser.parse_args()


def read_list(path):
    slacks = {}
    try:
        with open(path, newline="") as handle:
            rows = list(csv.reader(handle, delimiter="\t"))
    except OSError as error:
        sys.exit(f"hold margins: cannot read {path} ({error.strerror})")
    if not rows or rows[0] != ["endpoint", "mode", "corner", "slack_ns"]:
        sys.exit(f"hold margins: {path} has no endpoint header")
    for number, row in enumerate(rows[1:], 2):
        if len(row) != 4:
            sys.exit(f"hold margins: {path}:{number} is not endpoint, mode, corner and slack")
        endpoint, mode, corner, slack = row
        try:
            slacks[(mode, corner, endpoint)] = float(slack)
        except ValueError:
            sys.exit(f"hold margins: {path}:{number} has no slack")
    return slacks


# Sign-off's facts hold one line for each endpoint and startpoint, so the least slack of
# an endpoint is kept.
def read_signoff(item):
    scene, _, path = item.partition("=")
    mode, _, corner = scene.partition(":")
    if not path or not corner:
        sys.exit(f"hold margins: '{item}' is not MODE:CORNER=TSV")
    slacks = {}
    try:
        handle = open(path)
    except OSError as error:
        sys.exit(f"hold margins: cannot read {path} ({error.strerror})")
    with handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[:2] != ["slack", "min"]:
                continue
            if len(fields) < 6:
                sys.exit(f"hold margins: {path}:{number} is not a slack line")
            try:
                slack = float(fields[4])
            except ValueError:
                sys.exit(f"hold margins: {path}:{number} has no slack")
            key = (mode, corner, fields[5])
            slacks[key] = min(slack, slacks.get(key, slack))
    if not slacks:
        sys.exit(f"hold margins: {path} holds no hold slack")
    return slacks


def percentile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(share * len(ordered)))]


signoff = {}
for item in args.signoff:
    signoff.update(read_signoff(item))
signoff_scenes = {(mode, corner) for mode, corner, _ in signoff}

margins = {}
for item in args.margin:
    key, _, value = item.partition("=")
    margins[key] = float(value)

print("Loss of hold slack from stage to sign-off (ns, positive is lost)")
print(f"endpoints under {NEAR} ns at the stage")
print(f"{'stage':<12} {'mode':<6} {'corner':<6} {'ends':>6} {'median':>8} {'p95':>8} {'p99':>8} "
      f"{'max':>8} {'margin':>8}  worst endpoint")
failed = False
for item in args.stage:
    name, _, path = item.partition("=")
    stage = read_list(path)
    for mode, corner in sorted({(mode, corner) for mode, corner, _ in stage}):
        if (mode, corner) not in signoff_scenes:
            print(f"{name:<12} {mode:<6} {corner:<6} no sign-off list for this mode and corner")
            failed = True
            continue
        losses = []
        for (stage_mode, stage_corner, endpoint), slack in stage.items():
            if (stage_mode, stage_corner) != (mode, corner) or slack > NEAR:
                continue
            if (mode, corner, endpoint) not in signoff:
                print(f"hold margins: sign-off has no hold slack at {endpoint} ({mode}, {corner})")
                failed = True
                continue
            losses.append((slack - signoff[(mode, corner, endpoint)], endpoint))
        if not losses:
            print(f"{name:<12} {mode:<6} {corner:<6} no endpoint under {NEAR} ns")
            continue
        values = [loss for loss, _ in losses]
        worst, endpoint = max(losses)
        margin = margins.get(f"{name}:{mode}")
        margin = "-" if margin is None else f"{margin:.3f}"
        print(f"{name:<12} {mode:<6} {corner:<6} {len(values):>6} {statistics.median(values):>8.3f} "
              f"{percentile(values, 0.95):>8.3f} {percentile(values, 0.99):>8.3f} {worst:>8.3f} {margin:>8}  "
              f"{endpoint}")

sys.exit(1 if failed else 0)
