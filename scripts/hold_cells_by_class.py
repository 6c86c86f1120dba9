#!/usr/bin/env python3
import argparse
import collections
import glob
import os
import re
import sys

HOLD_NAME = re.compile(r"hold\d+")
DELAY_CELL = re.compile(r"sg13g2_dlygate\w*")
CLOCK_PINS = {"CLK", "GATE", "GATE_N", "A_CLK"}
PRIORITY = ["sync", "output", "sram", "flop", "chain", "other"]   # most specific first
CONE_LIMIT = 1000


def fail(message):
    sys.exit(f"hold classes: {message}")


def plain(name):
    return name.replace("\\", "")


# KIT VIEWS
def read_lef(paths):
    masters = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            fail(f"cannot read LEF {path} ({error.strerror})")
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1\b", text, re.S | re.M):
            name, body = match.groups()
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+([^;]+);", body)
            kind = kind.group(1).split() if kind else ["CORE"]
            pins = {}
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
                direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
                pins[pin] = direction.group(1) if direction else "INPUT"
            block = kind[0] == "BLOCK"
            masters[name] = {
                "area": float(size.group(1)) * float(size.group(2)),
                "counted": kind[0] == "CORE" and kind[1:2] != ["SPACER"],
                "block": block,
                "sequential": block or bool(CLOCK_PINS & pins.keys()),
                "pins": pins,
            }
    if not masters:
        fail("no MACRO in the LEF files")
    return masters


# LAYOUT
def read_def(label, path):
    components = {}
    nets = []
    declared = {}
    ended = set()
    section = None
    connections = None
    try:
        handle = open(path, errors="replace")
    except OSError as error:
        fail(f"{label}: cannot read {path} ({error.strerror})")

    with handle:
        for line in handle:
            if section is None:
                words = line.split()
                if words[:2] == ["END", "DESIGN"]:
                    ended.add("DESIGN")
                if words[:1] in (["COMPONENTS"], ["NETS"]) and len(words) > 1 and words[1].isdigit():
                    section = words[0]
                    declared[section] = int(words[1])
                continue
            stripped = line.lstrip()
            if stripped.startswith("END "):
                if stripped.split()[1] == section:
                    ended.add(section)
                    section = None
                    connections = None
                continue

            if section == "COMPONENTS":
                if stripped.startswith("- "):
                    words = stripped.split()
                    if len(words) < 3:
                        fail(f"{label}: unparsable component line in {path}")
                    components[words[1]] = words[2]
                continue

            if stripped.startswith("- "):
                words = stripped.split()[2:]
                connections = []
                nets.append(connections)
            elif connections is not None:
                words = stripped.split()
            else:
                continue
            index = 0
            while index < len(words):
                word = words[index]
                if word == "(" and index + 3 < len(words) and words[index + 3] == ")":
                    connections.append((words[index + 1], plain(words[index + 2])))
                    index += 4
                elif word in ("+", ";"):
                    connections = None
                    break
                else:
                    index += 1
            if stripped.rstrip().endswith(";"):
                connections = None

    for name, count in (("COMPONENTS", len(components)), ("NETS", len(nets))):
        if name not in declared:
            fail(f"{label}: no {name} section in {path}")
        if name not in ended:
            fail(f"{label}: {name} section of {path} has no END, the file may be truncated")
        if count != declared[name]:
            fail(f"{label}: {path} declares {declared[name]} {name.lower()} and lists {count}")
    if "DESIGN" not in ended:
        fail(f"{label}: {path} has no END DESIGN, the file may be truncated")
    return components, nets


# AREA CHECK
# The standard-cell and hold areas are counted again the way check_hold_area.py does it,
# statement by statement, so that this table and the area check agree to the cell.
def area_check(path, masters):
    hold_name = re.compile(HOLD_NAME.pattern + "$")
    delay_cell = re.compile(DELAY_CELL.pattern + "$")
    total = 0.0
    hold = 0.0
    hold_count = 0
    statement = ""
    inside = False
    with open(path, errors="replace") as handle:
        for line in handle:
            words = line.split()
            if not inside:
                if words[:1] == ["COMPONENTS"]:
                    inside = True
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
            if master not in masters or not masters[master]["counted"]:
                continue
            total += masters[master]["area"]
            if hold_name.match(name) or delay_cell.match(master):
                hold_count += 1
                hold += masters[master]["area"]
    return hold_count, hold, total


# CLASSIFICATION
def pin_class(instance, pin, masters, components):
    if instance == "PIN":
        return "output"
    if masters[components[instance]]["block"]:
        return "sram"
    if pin == "D" and "_sync.stage1" in plain(instance):
        return "sync"
    if pin == "SCD":
        return "chain"
    if pin == "D":
        return "flop"
    return "other"


def classify(label, path, masters):
    components, nets = read_def(label, path)

    unknown = sorted({master for master in components.values() if master not in masters})
    if unknown:
        fail(f"{label}: no LEF view of {', '.join(unknown[:5])}" + (" and others" if len(unknown) > 5 else ""))

    # Drivers and loads
    outputs = collections.defaultdict(list)
    loads = []
    for net, connections in enumerate(nets):
        net_loads = []
        for instance, pin in connections:
            if instance == "PIN":
                net_loads.append((instance, pin))
                continue
            if instance not in components:
                fail(f"{label}: net connects to {instance}, which is not a component")
            direction = masters[components[instance]]["pins"].get(pin)
            if direction is None:
                fail(f"{label}: {components[instance]} has no pin {pin}")
            if direction == "OUTPUT":
                outputs[instance].append(net)
            else:
                net_loads.append((instance, pin))
        loads.append(net_loads)

    rows = []
    cell_area = 0.0
    for instance, master in components.items():
        view = masters[master]
        if not view["counted"]:
            continue
        cell_area += view["area"]
        if not (HOLD_NAME.fullmatch(plain(instance)) or DELAY_CELL.fullmatch(master)):
            continue

        # Fanout cone
        # The cone is cut at CONE_LIMIT endpoints, which only a cell ahead of a wide fanout reaches.
        endpoints = []
        seen = set()
        queue = collections.deque(outputs.get(instance, ()))
        while queue and len(endpoints) < CONE_LIMIT:
            net = queue.popleft()
            if net in seen:
                continue
            seen.add(net)
            for load, pin in loads[net]:
                if load != "PIN" and not masters[components[load]]["sequential"]:
                    queue.extend(outputs.get(load, ()))
                    continue
                endpoints.append((load, pin))

        reached = {pin_class(load, pin, masters, components) for load, pin in endpoints}
        reached = [name for name in PRIORITY if name in reached]
        if endpoints:
            load, pin = endpoints[0]
            first = pin if load == "PIN" else f"{plain(load)}/{pin}"
        else:
            first = "-"
        rows.append({
            "cell": plain(instance),
            "master": master,
            "area": view["area"],
            "class": reached[0] if reached else "other",   # a dangling output counts as other
            "reached": reached,
            "first": first,
            "capped": len(endpoints) >= CONE_LIMIT,
        })
    return rows, cell_area


def main():
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
    parser = argparse.ArgumentParser(description="Hold cells of routed layouts by the class of endpoint they serve.")
    parser.add_argument("layouts", nargs="+", metavar="LABEL=DEF")
    parser.add_argument("--lef", nargs="+", default=[os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")]
                        + sorted(glob.glob(os.path.join(kit, "sg13g2_sram", "lef", "*.lef"))))
    parser.add_argument("--tsv", metavar="DIR", help="write the cells of each layout to DIR/hold_cells_LABEL.tsv")
    args = parser.parse_args()

    layouts = []
    for argument in args.layouts:
        label, _, path = argument.partition("=")
        if not label or not path:
            fail(f"expected LABEL=DEF, got {argument}")
        if label in [known for known, _ in layouts]:
            fail(f"label {label} is given twice")
        layouts.append((label, path))

    masters = read_lef(args.lef)

    # LAYOUTS
    results = []
    for label, path in layouts:
        rows, cell_area = classify(label, path, masters)
        if cell_area == 0.0:
            fail(f"{label}: no standard cells in {path}")
        hold_area = sum(row["area"] for row in rows)
        check_count, check_hold, check_total = area_check(path, masters)
        if (check_count != len(rows) or abs(check_hold - hold_area) > 1e-6 * check_total
                or abs(check_total - cell_area) > 1e-6 * check_total):
            print(f"hold classes: {label}: {len(rows)} cells, {hold_area:.1f} um2 of {cell_area:.1f} um2, but the area check "
                  f"counts {check_count} cells, {check_hold:.1f} um2 of {check_total:.1f} um2", file=sys.stderr)
            sys.exit(1)
        results.append((label, rows, hold_area, cell_area))

        if args.tsv:
            os.makedirs(args.tsv, exist_ok=True)
            with open(os.path.join(args.tsv, f"hold_cells_{label}.tsv"), "w") as tsv:
                tsv.write("cell\tmaster\tarea_um2\tclass\tclasses_reached\tfirst_endpoint\n")
                for row in rows:
                    tsv.write(f"{row['cell']}\t{row['master']}\t{row['area']:.2f}\t{row['class']}\t"
                              f"{','.join(row['reached']) or '-'}\t{row['first']}\n")

    # TABLE
    print("Hold cells by endpoint class")
    print(f"{'':8}" + "".join(f"{label:>29}" for label, *_ in results))
    print(f"{'class':8}" + f"{'cells':>8}{'area_um2':>12}{'share_%':>9}" * len(results))
    for name in PRIORITY + ["total"]:
        line = f"{name:8}"
        for label, rows, hold_area, cell_area in results:
            chosen = [row for row in rows if name == "total" or row["class"] == name]
            area = sum(row["area"] for row in chosen)
            line += f"{len(chosen):8d}{area:12.1f}{100.0 * area / hold_area if hold_area else 0.0:9.1f}"
        print(line)
    print()
    print(f"A cell whose cone reaches several classes is charged to the first of {', '.join(PRIORITY)}.")
    for label, rows, hold_area, cell_area in results:
        print(f"{label}: {len(rows)} hold cells, {hold_area:.1f} um2 of {cell_area:.1f} um2 standard-cell area, "
              f"{100.0 * hold_area / cell_area:.2f}%")
    for label, rows, *_ in results:
        mixed = sum(1 for row in rows if len(row["reached"]) > 1)
        capped = sum(1 for row in rows if row["capped"])
        empty = sum(1 for row in rows if not row["reached"])
        print(f"{label}: {mixed} cells reach more than one class, {capped} stop at the {CONE_LIMIT}-load limit, "
              f"{empty} reach no endpoint")


if __name__ == "__main__":
    main()
