#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import defaultdict

# TARGETS
UTILIZATION = 0.53
UTILIZATION_TOLERANCE = 0.01          # absolute, so 52% to 54%
KEEPOUT = 250.0
SCAN_CHAINS = 8
SIGNAL_TOP = "Metal5"
GRID_LAYERS = {"Metal1", "Metal5", "TopMetal1"}
SUPPLY_PIN_LAYER = "TopMetal1"
CHIP_LAYERS = {"TopMetal2", "TopVia2"}
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]

WEST = re.compile(r"^(mac[01]_.*|clk_mac|rst_mac_n)$")
EAST = re.compile(r"^fab_.*$")
SOUTH = re.compile(r"^(reg_.*|scan_.*|test_mode|clk_core|rst_core_n|clk_reg|rst_reg_n)$")

# Plan names of the DEF orientations, and whether the south pin edge of the strip ends up north.
ORIENT = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}
PINS_NORTH = {"S", "FS"}
STRIPS = {
    "g_frame[0].u_bank.u_macro": ("frame", 0, "west", "MX"),
    "g_frame[1].u_bank.u_macro": ("frame", 0, "east", "R180"),
    "g_frame[2].u_bank.u_macro": ("frame", 1, "west", "R0"),
    "g_frame[3].u_bank.u_macro": ("frame", 1, "east", "MY"),
    "g_owner[0].u_way.u_macro": ("owner", 0, "west", "MX"),
    "g_owner[1].u_way.u_macro": ("owner", 0, "east", "R180"),
    "g_owner[2].u_way.u_macro": ("owner", 1, "west", "R0"),
    "g_owner[3].u_way.u_macro": ("owner", 1, "east", "MY"),
}
DESCRIPTOR = "u_desc.u_macro"
CHANNELS = {"frame": (200.0, 20.0), "owner": (180.0, 20.0)}   # about, tolerance
COLUMN_CHANNEL = (80.0, 10.0)
ROW_GAP = (20.0, 5.0)

failures = []


def fail(message):
    failures.append(message)
    print("FAIL  " + message)


def passed(message):
    print("pass  " + message)


def plain(name):
    return name.replace("\\", "")


# LEF
def read_lef(paths):
    macros = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            name, body = match.groups()
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            pins = {}
            for pin in re.finditer(r"PIN (\S+)(.*?)END \1", body, re.S):
                direction = re.search(r"DIRECTION (\w+)", pin.group(2))
                rect = re.search(r"RECT ([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", pin.group(2))
                pins[pin.group(1)] = (direction.group(1) if direction else "INPUT",
                                      tuple(map(float, rect.groups())) if rect else None)
            block = re.search(r"CLASS BLOCK", body) is not None
            macros[name] = {"size": tuple(map(float, size.groups())), "pins": pins, "block": block}
    return macros


# DEF
def sections(path):
    """Yields (section, statement) for each statement ending in ';' inside the sections read."""
    wanted = {"COMPONENTS", "PINS", "NETS", "SPECIALNETS", "VIAS", "BLOCKAGES"}
    section = None
    buffer = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in wanted:
                    section = words[0]
                elif words[0] in ("DIEAREA", "UNITS"):
                    yield words[0], line
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            buffer.append(line)
            if line.rstrip().endswith(";"):
                yield section, " ".join(buffer)
                buffer = []


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "special": [], "vias": {}, "routed": set(), "blockages": []}
    for section, text in sections(path):
        words = text.split()
        if section == "UNITS":
            design["dbu"] = float(words[3])
        elif section == "DIEAREA":
            numbers = [float(value) for value in re.findall(r"-?\d+", text)]
            design["die"] = numbers[:4]
        elif section == "COMPONENTS":
            placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
            design["components"][plain(words[1])] = {
                "master": words[2],
                "place": (int(placed.group(2)), int(placed.group(3)), placed.group(4)) if placed else None,
            }
        elif section == "PINS":
            placed = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
            rects = re.findall(r"\+ LAYER (\S+) (?:MASK \d+ )?\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
            use = re.search(r"\+ USE (\w+)", text)
            design["pins"][plain(words[1])] = {
                "net": plain(words[4]),
                "use": use.group(1) if use else "SIGNAL",
                "place": (int(placed.group(2)), int(placed.group(3))) if placed else None,
                "rects": [(layer, *map(int, box)) for layer, *box in rects],
            }
        elif section == "NETS":
            name = plain(words[1])
            terms = re.findall(r"\( (\S+) (\S+) \)", text.split("+")[0])
            design["nets"][name] = [(plain(inst), pin) for inst, pin in terms]
            for layer in re.findall(r"(?:ROUTED|NEW) (\S+)", text):
                design["routed"].add(layer)
        elif section == "BLOCKAGES":
            layer = re.search(r"- LAYER (\S+)", text)
            kind = layer.group(1) if layer else "PLACEMENT" if "SOFT" not in text else "SOFT"
            for box in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text):
                design["blockages"].append((kind, *map(int, box)))
        elif section == "SPECIALNETS":
            design["special"].append(text)
        elif section == "VIAS":
            layers = set(re.findall(r"\+ RECT (\S+)", text))
            for triple in re.findall(r"\+ LAYERS (\S+) (\S+) (\S+)", text):
                layers |= set(triple)
            design["vias"][words[1]] = layers
    return design


def settings(path):
    values = {}
    for line in open(path):
        match = re.match(r"\s*set (\w+) (.+?)\s*(;#.*)?$", line)
        if match:
            values[match.group(1)] = match.group(2).strip("{}\" ")
    return values


def box_of(component, macros, dbu):
    x, y, orient = component["place"]
    width, height = macros[component["master"]]["size"]
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x / dbu, y / dbu, x / dbu + width, y / dbu + height)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


# CHECKS
def check_settings(values):
    required = {"utilization": UTILIZATION, "keepout_size": KEEPOUT, "scan_chains": SCAN_CHAINS}
    for name, target in required.items():
        if name not in values:
            fail(f"settings: {name} is not set")
        elif abs(float(values[name]) - target) > 1e-9:
            fail(f"settings: {name} is {values[name]}, the target is {target}")
        else:
            passed(f"settings: {name} {values[name]}")
    layers = values.get("signal_layers", "")
    if layers.split("-")[-1] != SIGNAL_TOP:
        fail(f"settings: signal layers {layers!r} do not end at {SIGNAL_TOP}")
    else:
        passed(f"settings: signal layers {layers}")


def check_utilization(floorplan, macros, values):
    dbu = floorplan["dbu"]
    die = [value / dbu for value in floorplan["die"]]
    margin_x, margin_y = (float(value) for value in values["core_margin"].split())
    core = (die[0] + margin_x, die[1] + margin_y, die[2] - margin_x, die[3] - margin_y)
    keepout = (die[2] - KEEPOUT, die[3] - KEEPOUT, die[2], die[3])
    inside = (max(0.0, min(core[2], keepout[2]) - max(core[0], keepout[0]))
              * max(0.0, min(core[3], keepout[3]) - max(core[1], keepout[1])))
    area = (core[2] - core[0]) * (core[3] - core[1]) - inside
    cells = sum(macros[c["master"]]["size"][0] * macros[c["master"]]["size"][1]
                for c in floorplan["components"].values())
    utilization = cells / area
    text = f"utilization {100 * utilization:.2f}% ({cells:.0f} um2 of cells and macros over {area:.0f} um2)"
    if abs(utilization - UTILIZATION) > UTILIZATION_TOLERANCE:
        fail(text + f", target {100 * UTILIZATION:.0f} +- {100 * UTILIZATION_TOLERANCE:.0f}%")
    else:
        passed(text)
    aspect = (die[2] - die[0]) / (die[3] - die[1])
    if abs(aspect - 1.6) > 0.05:
        fail(f"outline {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um is {aspect:.2f}:1, not about 1.6:1")
    else:
        passed(f"outline {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, {aspect:.2f}:1")


def check_keepout(design, macros):
    dbu = design["dbu"]
    die = [value / dbu for value in design["die"]]
    keepout = (die[2] - KEEPOUT, die[3] - KEEPOUT, die[2], die[3])
    cells = [name for name, c in design["components"].items()
             if c["place"] and overlaps(box_of(c, macros, dbu), keepout)]
    pins = []
    for name, pin in design["pins"].items():
        if not pin["place"]:
            continue
        x, y = pin["place"]
        for layer, x0, y0, x1, y1 in pin["rects"]:
            if overlaps(((x + x0) / dbu, (y + y0) / dbu, (x + x1) / dbu, (y + y1) / dbu), keepout):
                pins.append(name)
                break
    wires = 0
    point = r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)"
    for text in design["special"]:
        for layer, width, rest in re.findall(r"(?:ROUTED|NEW) (\S+) (\d+) (.*?)(?= NEW |;)", text):
            points = []
            for x, y in re.findall(point, rest):
                last = points[-1] if points else (0, 0)
                points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
            half = int(width) / 2
            xs = [p[0] for p in points]
            ys = [p[1] for p in points]
            if points and overlaps(((min(xs) - half) / dbu, (min(ys) - half) / dbu,
                                    (max(xs) + half) / dbu, (max(ys) + half) / dbu), keepout):
                wires += 1
    covered = {kind for kind, *box in design["blockages"]
               if all(abs(a / dbu - b) < 1e-3 for a, b in zip(box, keepout))}
    layers = {"PLACEMENT"} | set(SIGNAL_LAYERS) | {"TopMetal1", "TopMetal2"}
    if covered != layers:
        fail(f"keep-out: no blockage on {sorted(layers - covered)}")
    if cells or pins or wires:
        fail(f"keep-out: {len(cells)} cells {cells[:3]}, {len(pins)} pins {pins[:3]}, {wires} supply wires inside")
    else:
        passed(f"keep-out {KEEPOUT:.0f} x {KEEPOUT:.0f} um at the northeast corner is empty")


def check_pins(design):
    dbu = design["dbu"]
    x0, y0, x1, y1 = design["die"]
    wrong = []
    count = 0
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            layers = {rect[0] for rect in pin["rects"]}
            if layers != {SUPPLY_PIN_LAYER}:
                wrong.append(f"{name} on {sorted(layers)}")
            continue
        expected = "west" if WEST.match(name) else "east" if EAST.match(name) else "south" if SOUTH.match(name) else None
        if pin["place"] is None:
            wrong.append(f"{name} unplaced")
            continue
        x, y = pin["place"]
        left = min(x + rect[1] for rect in pin["rects"])
        right = max(x + rect[3] for rect in pin["rects"])
        low = min(y + rect[2] for rect in pin["rects"])
        high = max(y + rect[4] for rect in pin["rects"])
        side = "west" if left <= x0 else "east" if right >= x1 else "south" if low <= y0 else "north" if high >= y1 else "inside"
        if expected is None or side != expected:
            wrong.append(f"{name} {side}, not {expected}")
        count += 1
    if wrong:
        fail(f"pins: {len(wrong)} on the wrong side or layer: {wrong[:6]}")
    else:
        passed(f"pins: {count} signal pins on their edges, supply pins on {SUPPLY_PIN_LAYER}")


def pin_edge(component, macros, dbu):
    """The y of the strip's pin edge once placed."""
    box = box_of(component, macros, dbu)
    return box[3] if component["place"][2] in PINS_NORTH else box[1]


def check_macros(design, macros):
    dbu = design["dbu"]
    components = design["components"]
    for name in list(STRIPS) + [DESCRIPTOR]:
        if name not in components or components[name]["place"] is None:
            fail(f"macros: {name} is missing or unplaced")
            return
    for master in {components[name]["master"] for name in list(STRIPS) + [DESCRIPTOR]}:
        signal = [rect for name, (direction, rect) in macros[master]["pins"].items() if rect and not name.endswith("!")]
        if any(rect[3] > 1.0 for rect in signal):
            fail(f"macros: the signal pins of {master} are not all on its south edge, so the pin edges below are wrong")
    boxes = {name: box_of(components[name], macros, dbu) for name in list(STRIPS) + [DESCRIPTOR]}

    # Orientation by DEF name
    turned = []
    for name, (kind, row, column, orient) in STRIPS.items():
        actual = ORIENT[components[name]["place"][2]]
        if actual != orient:
            turned.append(f"{name} {actual}, not {orient}")
    actual = ORIENT[components[DESCRIPTOR]["place"][2]]
    if actual != "MX":
        turned.append(f"{DESCRIPTOR} {actual}, not MX, so its supply pins would not cross the Metal5 straps")
    if turned:
        fail(f"macros: orientations {turned}")
    else:
        passed("macros: MX and R0 in the west column, R180 and MY in the east, the descriptor RAM MX")

    # Pin edges facing their channels
    for kind, (about, tolerance) in CHANNELS.items():
        lower = [n for n, s in STRIPS.items() if s[0] == kind and s[1] == 0]
        upper = [n for n, s in STRIPS.items() if s[0] == kind and s[1] == 1]
        bottom = max(boxes[n][3] for n in lower)
        top = min(boxes[n][1] for n in upper)
        edges = {round(pin_edge(components[n], macros, dbu), 3) for n in lower} | {
            round(pin_edge(components[n], macros, dbu), 3) for n in upper}
        if edges != {round(bottom, 3), round(top, 3)}:
            fail(f"macros: the {kind} strips do not all face the {kind} channel ({sorted(edges)})")
        elif abs(top - bottom - about) > tolerance:
            fail(f"macros: the {kind} channel is {top - bottom:.1f} um, about {about:.0f} is planned")
        else:
            passed(f"macros: {kind} strips face a {top - bottom:.1f} um channel")
    gap = boxes["g_owner[0].u_way.u_macro"][1] - boxes["g_frame[2].u_bank.u_macro"][3]
    column = boxes["g_frame[1].u_bank.u_macro"][0] - boxes["g_frame[0].u_bank.u_macro"][2]
    for label, value, (about, tolerance) in (("row gap", gap, ROW_GAP), ("column channel", column, COLUMN_CHANNEL)):
        if abs(value - about) > tolerance:
            fail(f"macros: the {label} is {value:.1f} um, about {about:.0f} is planned")
        else:
            passed(f"macros: {label} {value:.1f} um")
    west = [boxes[name] for name, strip in STRIPS.items() if strip[2] == "west"]
    east = [boxes[name] for name, strip in STRIPS.items() if strip[2] == "east"]
    if max(box[2] for box in west) > min(box[0] for box in east):
        fail("macros: the west and east columns overlap")
    bank = boxes["g_frame[1].u_bank.u_macro"]
    descriptor = boxes[DESCRIPTOR]
    edge = pin_edge(components[DESCRIPTOR], macros, dbu)
    if descriptor[0] < bank[2] or abs(descriptor[1] - bank[1]) > 1e-3 or abs(edge - bank[3]) > 1e-3:
        fail(f"macros: {DESCRIPTOR} is not east of bank 1 with its pin edge on the frame channel's south side")
    else:
        passed(f"macros: {DESCRIPTOR} east of bank 1, pins facing the frame-store channel")


def check_layers(design, values):
    above = set(SIGNAL_LAYERS[SIGNAL_LAYERS.index(SIGNAL_TOP) + 1:]) | {"TopMetal1", "TopMetal2"}
    signal = design["routed"] & above
    supply = set()
    for text in design["special"]:
        supply |= {layer for layer, width in re.findall(r"(?:ROUTED|NEW) (\S+) (\d+)", text) if int(width) > 0}
    vias = set()
    for text in design["special"]:
        vias |= set(re.findall(r"\) (\S+)\s*(?=NEW|;|$)", text))
    chip = {layer for via in vias for layer in design["vias"].get(via, set())} & CHIP_LAYERS
    pins = {rect[0] for pin in design["pins"].values() for rect in pin["rects"]} & CHIP_LAYERS
    if signal:
        fail(f"layers: signal wires on {sorted(signal)}")
    if not supply <= GRID_LAYERS:
        fail(f"layers: supply wires on {sorted(supply - GRID_LAYERS)}, the grid uses {sorted(GRID_LAYERS)}")
    if not {"Metal5", "TopMetal1"} <= supply:
        fail(f"layers: the grid has no straps on {sorted({'Metal5', 'TopMetal1'} - supply)}")
    if chip or pins or "TopMetal2" in supply:
        fail("layers: TopMetal2 is used, but it belongs to the chip")
    if not signal and supply <= GRID_LAYERS and {"Metal5", "TopMetal1"} <= supply and not chip and not pins:
        passed(f"layers: signals up to {SIGNAL_TOP}, grid on {sorted(supply)}, nothing on TopMetal2")


def check_chains(design, macros):
    nets = design["nets"]
    pin_net = {}
    for net, terms in nets.items():
        for inst, pin in terms:
            pin_net[(inst, pin)] = net
    components = design["components"]
    port_net = {name: pin["net"] for name, pin in design["pins"].items()}
    net_ports = defaultdict(list)
    for name, net in port_net.items():
        net_ports[net].append(name)

    def direction(inst, pin):
        master = macros.get(components[inst]["master"], {"pins": {}})
        return master["pins"].get(pin, ("INPUT", None))[0]

    def driver(net):
        for inst, pin in nets.get(net, []):
            if inst != "PIN" and direction(inst, pin) == "OUTPUT":
                return inst
        return None

    def clock_port(inst):
        net = pin_net.get((inst, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            for port in net_ports.get(net, []):
                return port
            source = driver(net)
            if source is None:
                return None
            net = pin_net.get((source, "CLK")) or pin_net.get((source, "A"))
        return None

    def passes(inst):
        master = components[inst]["master"]
        return re.match(r"sg13g2_(buf|inv|dlygate)", master) is not None

    def next_stop(net):
        """The next scan flop or scan output behind a net, through buffers and inverters."""
        seen = set()
        todo = [net]
        while todo:
            current = todo.pop()
            if current in seen:
                continue
            seen.add(current)
            for port in net_ports.get(current, []):
                if port.startswith("scan_out["):
                    return ("port", port)
            for inst, pin in nets.get(current, []):
                if inst == "PIN":
                    continue
                if pin == "SCD":
                    return ("flop", inst)
                if passes(inst) and direction(inst, pin) != "OUTPUT":
                    for out in ("X", "Y"):
                        if (inst, out) in pin_net:
                            todo.append(pin_net[(inst, out)])
        return (None, None)

    scan_flops = {name for name, c in components.items() if "SCD" in macros.get(c["master"], {"pins": {}})["pins"]}
    chained = set()
    lengths = defaultdict(list)
    ok = True
    for chain in range(SCAN_CHAINS):
        start = port_net.get(f"scan_in[{chain}]")
        kind, stop = next_stop(start) if start else (None, None)
        flops = []
        while kind == "flop" and stop not in chained and len(flops) <= len(scan_flops):
            flops.append(stop)
            chained.add(stop)
            kind, stop = next_stop(pin_net.get((stop, "Q")))
        if kind != "port" or stop != f"scan_out[{chain}]":
            fail(f"scan: chain {chain} from scan_in[{chain}] does not end at scan_out[{chain}] ({len(flops)} flops)")
            ok = False
            continue
        clocks = {clock_port(flop) for flop in flops}
        if len(clocks) != 1:
            fail(f"scan: chain {chain} spans clocks {sorted(map(str, clocks))}")
            ok = False
            continue
        if re.search(r"\.stage1\b|\.stage1\[", flops[-1]):
            fail(f"scan: chain {chain} ends on the synchronizer stage {flops[-1]}")
            ok = False
        lengths[clocks.pop()].append((chain, len(flops)))
    missing = scan_flops - chained
    if missing:
        fail(f"scan: {len(missing)} scan flops are in no chain, such as {sorted(missing)[:3]}")
        ok = False
    for clock, chains in lengths.items():
        sizes = [size for _, size in chains]
        if max(sizes) - min(sizes) > max(2, 0.01 * max(sizes)):
            fail(f"scan: chains on {clock} are not balanced: {chains}")
            ok = False
    if ok:
        summary = ", ".join(f"{clock}: " + " ".join(str(size) for _, size in chains) for clock, chains in sorted(lengths.items()))
        passed(f"scan: {SCAN_CHAINS} chains, each inside one clock domain and balanced ({summary})")


def main():
    parser = argparse.ArgumentParser(description="Holds a placed layout and the flow's settings to the floorplan and scan targets.")
    parser.add_argument("--def", dest="placed", required=True, help="placed layout")
    parser.add_argument("--floorplan", help="floorplan layout for utilization; default 2_floorplan.def beside --def")
    parser.add_argument("--settings", required=True, help="the flow's settings (setup.tcl)")
    parser.add_argument("--lef", action="append", default=[], help="further LEF files")
    args = parser.parse_args()

    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
    lefs = [os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")]
    lefs += [os.path.join(kit, "sg13g2_sram", "lef", f"RM_IHPSG13_1P_{size}_c2_bm_bist.lef") for size in ("512x64", "512x32")]
    macros = read_lef(lefs + args.lef)
    floorplan_path = args.floorplan or os.path.join(os.path.dirname(args.placed), "2_floorplan.def")
    for path in (args.placed, floorplan_path, args.settings):
        if not os.path.exists(path):
            print(f"FAIL  {path} does not exist")
            return 1

    values = settings(args.settings)
    placed = read_def(args.placed)
    floorplan = placed if os.path.samefile(floorplan_path, args.placed) else read_def(floorplan_path)
    unknown = {c["master"] for c in placed["components"].values()} - set(macros)
    if unknown:
        fail(f"cells without a LEF: {sorted(unknown)[:5]}")
        return 1

    check_settings(values)
    check_utilization(floorplan, macros, values)
    check_keepout(placed, macros)
    check_pins(placed)
    check_macros(placed, macros)
    check_layers(placed, values)
    check_chains(placed, macros)
    print(f"{len(failures)} failed" if failures else "floorplan and scan targets met")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
