#!/usr/bin/env python3
"""Checks that the routed wires of named nets in a DEF form one connected piece."""
import argparse
import re
import sys

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]


def net_text(path, name):
    lines = []
    inside = False
    with open(path) as handle:
        for line in handle:
            if not inside and re.match(rf"\s*- {re.escape(name)} ", line):
                inside = True
            if inside:
                lines.append(line)
                if line.rstrip().endswith(";"):
                    break
    if not lines:
        raise SystemExit(f"net wires: no net {name} in {path}")
    return " ".join(lines)


def shapes(text):
    # Each ROUTED or NEW path: a layer, then points, a '*' repeating the last coordinate,
    # and an optional via name after the last point.
    segments = []
    vias = []
    for path in re.split(r"\+ ROUTED|\bNEW\b", text)[1:]:
        tokens = path.replace("(", " ( ").replace(")", " ) ").split()
        layer = tokens[0]
        if layer not in LAYERS:
            raise SystemExit(f"net wires: unknown layer {layer!r}")
        points = []
        index = 1
        while index < len(tokens):
            if tokens[index] == "(":
                x = tokens[index + 1]
                y = tokens[index + 2]
                last = points[-1] if points else None
                x = last[0] if x == "*" else int(x)
                y = last[1] if y == "*" else int(y)
                points.append((x, y))
                index += 4 if tokens[index + 3] == ")" else 5
            elif re.match(r"Via\w*|TopVia\w*", tokens[index]):
                vias.append((layer, points[-1]))
                index += 1
            else:
                index += 1
        for start, end in zip(points, points[1:]):
            segments.append((layer, start, end))
        if len(points) == 1:
            segments.append((layer, points[0], points[0]))
    return segments, vias


def touches(segment, point):
    _, (x1, y1), (x2, y2) = segment
    return min(x1, x2) <= point[0] <= max(x1, x2) and min(y1, y2) <= point[1] <= max(y1, y2)


def pieces(segments, vias):
    parent = list(range(len(segments)))

    def find(item):
        while parent[item] != item:
            parent[item] = parent[parent[item]]
            item = parent[item]
        return item

    def join(first, second):
        parent[find(first)] = find(second)

    # Wires on one layer that share a point, and a via joining its layer to the next.
    for first, a in enumerate(segments):
        for second, b in enumerate(segments[first + 1:], first + 1):
            if a[0] == b[0] and (touches(a, b[1]) or touches(a, b[2]) or touches(b, a[1]) or touches(b, a[2])):
                join(first, second)
    for layer, point in vias:
        above = LAYERS[LAYERS.index(layer) + 1]
        members = [index for index, segment in enumerate(segments)
                   if segment[0] in (layer, above) and touches(segment, point)]
        for index in members[1:]:
            join(members[0], index)
    return len({find(index) for index in range(len(segments))})


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("nets", nargs="+")
    args = parser.parse_args()
    failed = 0
    for name in args.nets:
        segments, vias = shapes(net_text(args.def_file, name))
        count = pieces(segments, vias)
        verdict = "PASS" if count == 1 else "FAIL"
        failed += count != 1
        print(f"net wires: {name}: {len(segments)} wires, {len(vias)} vias, {count} piece(s), {verdict}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
