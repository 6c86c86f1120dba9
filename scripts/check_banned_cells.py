#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
VERILOG_INSTANCE = re.compile(r"^\s*(sg13g2_\w+)\s+(\S+)\s*\(")


def def_masters(text):
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        sys.exit("FAIL  no COMPONENTS section")
    masters = [match[2] for line in section[2].splitlines() if (match := COMPONENT.match(line))]
    if len(masters) != int(section[1]):
        sys.exit(f"FAIL  COMPONENTS declares {section[1]} instances and lists {len(masters)}")
    return masters


def verilog_masters(text):
    return [match[1] for line in text.splitlines() if (match := VERILOG_INSTANCE.match(line))]


def main():
    parser = argparse.ArgumentParser(description="Fail on any instance of a cell that the kit release bans.")
    parser.add_argument("layout", help="DEF or Verilog netlist")
    parser.add_argument("--banned", default="eco/banned_cells.txt", help="banned cells, one a line")
    args = parser.parse_args()

    banned = [line.strip() for line in Path(args.banned).read_text().splitlines() if line.strip()]
    if not banned:
        sys.exit(f"FAIL  {args.banned} lists no cell")
    text = Path(args.layout).read_text()
    masters = def_masters(text) if args.layout.endswith(".def") else verilog_masters(text)
    if not masters:
        sys.exit(f"FAIL  {args.layout} holds no instance")

    counts = Counter(master for master in masters if master in banned)
    for name in banned:
        print(f"{'FAIL' if counts[name] else 'pass'}  {name}: {counts[name]}")
    total = sum(counts.values())
    print(f"banned_instances {total} of {len(masters)}")
    return 1 if total else 0


if __name__ == "__main__":
    sys.exit(main())
