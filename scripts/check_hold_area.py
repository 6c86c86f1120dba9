#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

LIMIT_PCT = 8.0
HOLD_NAME = r"hold\d+"                # instances that hold repair inserts
DELAY_CELL = r"sg13g2_dlygate\w*"     # delay cells serve hold alone, whoever placed them

kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
parser = argparse.ArgumentParser(description="Area of the hold cells over the standard-cell area of a DEF.")
parser.add_argument("def_file", metavar="DEF")
parser.add_argument("--lef", nargs="*", default=[os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")]
                    + sorted(glob.glob(os.path.join(kit, "sg13g2_sram", "lef", "*.lef"))))
parser.add_argument("--limit", type=float, default=LIMIT_PCT, help="percent of the standard-cell area")
parser.add_argument("--pattern", default=HOLD_NAME, help="instance names of hold cells")
args = parser.parse_args()

# CELL SIZES
# Fill and decap cells (class CORE SPACER) and macros (class BLOCK) are not counted.
sizes = {}
counted = {}
for path in args.lef:
    text = open(path).read()
    for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1\b", text, re.S | re.M):
        name, body = match.groups()
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
        kind = re.search(r"CLASS\s+([^;]+);", body)
        kind = kind.group(1).split() if kind else ["CORE"]
        sizes[name] = float(size.group(1)) * float(size.group(2))
        counted[name] = kind[0] == "CORE" and kind[1:2] != ["SPACER"]

# COMPONENTS
hold_name = re.compile(args.pattern + "$")
delay_cell = re.compile(DELAY_CELL + "$")
total = 0.0
hold = 0.0
hold_count = 0
cell_count = 0
masters = {}
unknown = set()
statement = ""
inside = False
found = False
for line in open(args.def_file):
    words = line.split()
    if not inside:
        if words[:1] == ["COMPONENTS"]:
            inside = True
            found = True
        continue
    if words[:2] == ["END", "COMPONENTS"]:
        break
    statement += " " + line.strip()
    if not statement.rstrip().endswith(";"):
        continue
    fields = statement.split()
    statement = ""
    if fields[0] != "-":
        continue
    name, master = fields[1].replace("\\", ""), fields[2]
    if master not in sizes:
        unknown.add(master)
        continue
    if not counted[master]:
        continue
    cell_count += 1
    total += sizes[master]
    if hold_name.match(name) or delay_cell.match(master):
        hold_count += 1
        hold += sizes[master]
        masters[master] = masters.get(master, 0) + 1

if not found or cell_count == 0:
    sys.exit(f"hold area: no standard cells in {args.def_file}")
if unknown:
    sys.exit(f"hold area: no LEF size for {', '.join(sorted(unknown))}")

# RESULT
share = 100.0 * hold / total
print(f"hold area: {args.def_file}")
print(f"hold area: {hold_count} hold cells of {cell_count}, {hold:.1f} um2 of {total:.1f} um2")
for master, count in sorted(masters.items()):
    print(f"hold area:   {master} {count}")
print(f"FIGURE hold_buffer_area_pct {share:.2f}")
if share > args.limit:
    print(f"hold area: FAIL, {share:.2f}% is over {args.limit:g}%")
    sys.exit(1)
print(f"hold area: PASS, {share:.2f}% is within {args.limit:g}%")
