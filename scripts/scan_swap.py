#!/usr/bin/env python3
import argparse
import re
import sys

# An escaped name runs to the next white space, so it may hold brackets.
SCAN_DATA = re.compile(r"\.SCD\(\s*(\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?)\s*\)")
INSTANCE = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|\S+)\s*\(", re.M)

parser = argparse.ArgumentParser(description="Copy of a netlist with the scan inputs of two flops swapped.")
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--first", type=int, default=100, help="index of the first scan input, in netlist order")
parser.add_argument("--second", type=int, default=9000, help="index of the second")
args = parser.parse_args()

text = open(args.netlist).read()
pins = list(SCAN_DATA.finditer(text))
if max(args.first, args.second) >= len(pins) or args.first == args.second:
    sys.exit(f"scan: {len(pins)} scan inputs in {args.netlist}, cannot swap {args.first} and {args.second}")

first, second = sorted((pins[args.first], pins[args.second]), key=lambda match: match.start())
if first.group(1).strip() == second.group(1).strip():
    sys.exit("scan: both scan inputs are on one net")


def owner(match):
    instances = list(INSTANCE.finditer(text, 0, match.start()))
    return instances[-1].group(2) if instances else "?"


swapped = (text[:first.start(1)] + second.group(1).strip() + " " + text[first.end(1):second.start(1)]
           + first.group(1).strip() + " " + text[second.end(1):])
open(args.output, "w").write(swapped)
print(f"scan: SCD of {owner(first)} now on {second.group(1).strip()}, SCD of {owner(second)} on {first.group(1).strip()}")
