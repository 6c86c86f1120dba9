#!/usr/bin/env python3
import argparse
import re
import sys

CHAINS = 8
LINE = re.compile(r"^scan: chain (\d+) on (\S+), (\d+) flops$")

parser = argparse.ArgumentParser(description="Chain lengths from the stitching log, as simulator plusargs.")
parser.add_argument("log", help="log of the stage that stitched the chains")
args = parser.parse_args()

lengths = {}
for line in open(args.log):
    match = LINE.match(line.strip())
    if match:
        chain, clock, flops = int(match.group(1)), match.group(2), int(match.group(3))
        if chain in lengths:
            sys.exit(f"scan: chain {chain} is stitched twice in {args.log}")
        lengths[chain] = flops

missing = [chain for chain in range(CHAINS) if chain not in lengths]
if missing or len(lengths) != CHAINS:
    sys.exit(f"scan: {args.log} gives no length for chains {missing or sorted(set(lengths) - set(range(CHAINS)))}")

print(" ".join(f"+chain_length{chain}={lengths[chain]}" for chain in range(CHAINS)))
