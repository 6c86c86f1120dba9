#!/usr/bin/env python3
"""Where a database's power goes, from a sign-off run's own power files.

Reads the sign-off folder's report.json (power figures), power/instances.tsv (power of
every leaf instance on the workload), activity/activity.tcl (each pin's toggle rate and
duty on the workload) and the routed netlist, and writes one reStructuredText table set:

* the power figures and the workload energy;
* power per unit (first hierarchy level), per SRAM instance and per SRAM group;
* power per clock domain, with the clock tree's buffers and gates apart from the flops;
* clock gating: flops behind a gate per unit, each gate's enable duty, and the flops
  that no gate holds although their output toggles in under 1% of cycles;
* SRAM enables: accesses per cycle per macro beside the specification's line-rate
  access counts scaled to the workload's words per cycle;
* the twenty cells and the twenty nets that draw most.

Every input must be present and every line of it parsed; anything else fails.
"""
import argparse
import collections
import csv
import json
import re
import sys

# The specification (Budgets at line rate; IR budget) gives accesses per core cycle at
# line rate with full-size frames: 3.64 bank, 1.32 owner-table and 0.69 descriptor
# accesses, at 2 x 106.25/115 x 267/271 = 1.820 words per cycle.
LINE_RATE_WORDS = 2 * 106.25 / 115 * 267 / 271
LINE_RATE_ACCESSES = {"frame store": 3.64, "owner table": 1.32, "descriptors": 0.69}
SRAM_GROUPS = {"g_frame": "frame store", "g_owner": "owner table", "u_desc": "descriptors"}

CLOCK_PORTS = ("clk_core", "clk_mac", "clk_reg")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
FLOP_PREFIXES = ("sg13g2_sdf", "sg13g2_df", "sg13g2_dl", "sg13g2_sdl")
INSTANCE_START = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\($")


def fail(message):
    sys.exit(f"power_table: {message}")


def unescape(name):
    return name.replace("\\", "").strip()


def parse_netlist(path):
    """Leaf instances as name -> (cell, {pin: net or [nets]})."""
    instances = {}
    text = open(path).read()
    body = text.split(";")
    for statement in body:
        statement = statement.strip()
        if not statement or "(" not in statement:
            continue
        head = statement.split("(", 1)[0].split()
        if len(head) != 2 or head[0] in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        cell, name = head
        if not cell.startswith(("sg13g2_", "RM_IHPSG13")):
            continue
        pins = {}
        for match in re.finditer(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", statement):
            pin, net = match.group(1), match.group(2)
            if net.startswith("{"):
                pins[pin] = [unescape(part) for part in net[1:-1].split(",")]
            else:
                pins[pin] = unescape(net)
        instances[unescape(name)] = (cell, pins)
    if not instances:
        fail(f"no instance parsed in {path}")
    return instances


def parse_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    lines = open(path).read().split("\n")
    # The data lines come first; the file ends with the loop that applies them.
    end = next((k for k, line in enumerate(lines) if line.startswith("foreach ")), None)
    if end is None:
        fail(f"{path}: no closing loop")
    for number, line in enumerate(lines[:end], 1):
        match = pattern.match(line)
        if not match:
            fail(f"{path}:{number}: unparsed line")
        activity[unescape(match.group(1))] = (float(match.group(2)), float(match.group(3)))
    return activity


def parse_instances(path):
    power = {}
    with open(path) as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader)
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}: unexpected header {header}")
        for number, row in enumerate(reader, 2):
            if len(row) != 6:
                fail(f"{path}:{number}: unparsed line")
            power[row[0]] = (row[1], *[float(value) for value in row[2:]])
    return power


def unit_of(name):
    if "." not in name:
        return "(top level)"
    return name.split(".", 1)[0]


def group_of(name):
    unit = unit_of(name)
    for prefix, group in SRAM_GROUPS.items():
        if unit.startswith(prefix):
            return group
    return None


def is_flop(cell):
    return cell.startswith(FLOP_PREFIXES)


def is_macro(cell):
    return cell.startswith("RM_IHPSG13")


def trace_clocks(instances):
    """Each clock sink's domain and the gates above it; the tree's own cells."""
    loads = collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if isinstance(net, str) and pin not in OUTPUT_PINS:
                loads[net].append((name, pin))
    tree = {}
    sinks = {}
    for port in CLOCK_PORTS:
        stack = [(port, ())]
        seen = set()
        while stack:
            net, gates = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, pin in loads.get(net, []):
                cell, pins = instances[name]
                if is_flop(cell) or is_macro(cell):
                    if pin in ("CLK", "GATE_N", "GATE", "A_CLK"):
                        sinks[name] = (port, gates)
                    continue
                if "slgcp" in cell or "lgcp" in cell:
                    if pin != "CLK":
                        continue
                    tree[name] = port
                    stack.append((pins["GCLK"], gates + (name,)))
                    continue
                outputs = [pins[out] for out in OUTPUT_PINS if out in pins]
                if len(outputs) != 1:
                    fail(f"clock net {net} reaches {name} ({cell}) with {len(outputs)} outputs")
                tree[name] = port
                stack.append((outputs[0], gates))
    return tree, sinks


def table(title, header, rows, out):
    out.append(title)
    out.append("~" * len(title))
    out.append("")
    out.append(".. list-table::")
    out.append("   :header-rows: 1")
    out.append("")
    for row in [header] + rows:
        out.append("   * - " + str(row[0]))
        for cell in row[1:]:
            out.append("     - " + str(cell))
    out.append("")


def mw(watts):
    return f"{watts * 1e3:.3f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("signoff", help="a sign-off run's --out folder")
    parser.add_argument("--netlist", help="routed netlist (default: the run's layout/final.v)")
    parser.add_argument("--words-per-cycle", type=float, required=True,
                        help="the workload's words per core cycle (both ports)")
    parser.add_argument("--label", required=True, help="name of the database in the titles")
    parser.add_argument("--out", required=True, help="reStructuredText file to write")
    parser.add_argument("--tsv", help="also write the flops' gating per unit as TSV")
    parser.add_argument("--near", type=float,
                        help="also count setup endpoints within this slack (ns) at the slow corner, per mode")
    args = parser.parse_args()

    report = json.load(open(f"{args.signoff}/report.json"))
    figures = report.get("figures", {})
    names = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
             "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "workload_energy_nj",
             "workload_ns"]
    missing = [name for name in names if not isinstance(figures.get(name), (int, float))]
    if missing:
        fail(f"report.json lacks {', '.join(missing)}")
    power = parse_instances(f"{args.signoff}/power/instances.tsv")
    activity = parse_activity(f"{args.signoff}/activity/activity.tcl")
    instances = parse_netlist(args.netlist or f"{args.signoff}/layout/final.v")
    clock_rate = {port: activity[port][0] for port in CLOCK_PORTS if port in activity}
    if set(clock_rate) != set(CLOCK_PORTS):
        fail("activity lacks a clock port")
    total = sum(value[4] for value in power.values())
    if abs(total * 1e3 - figures["power_mw"]) > 0.01 * figures["power_mw"]:
        fail(f"instances sum to {total * 1e3:.3f} mW, report gives {figures['power_mw']:.3f}")
    unmatched = [name for name in power if name not in instances]
    if len(unmatched) > 0:
        # Only cells without logic (fill, decap, tap) may lack a netlist line.
        logic = [name for name in unmatched if not power[name][0].startswith(("sg13g2_fill", "sg13g2_decap"))]
        if logic:
            fail(f"{len(logic)} powered instances missing from the netlist, e.g. {logic[:3]}")

    tree, sinks = trace_clocks(instances)
    out = [f"Power of {args.label}", "-" * (9 + len(args.label)), "",
           f"Written by scripts/power_table.py from the sign-off folder {args.signoff}.", ""]

    rows = [[name, f"{figures[name]:.3f}"] for name in names]
    table("Sign-off figures", ["figure", "value"], rows, out)

    # Units
    by_unit = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for name, (cell, internal, switching, leakage, total_w) in power.items():
        if name in tree:
            unit = "(clock tree)"
        elif name.startswith("spare_"):
            unit = "(spare cells)"
        else:
            unit = unit_of(name)
        entry = by_unit[unit]
        entry[0] += 1
        entry[1] += internal
        entry[2] += switching
        entry[3] += leakage
        entry[4] += total_w
    rows = [[unit, count, mw(i), mw(s), mw(l), mw(t), f"{100 * t / total:.1f}"]
            for unit, (count, i, s, l, t) in sorted(by_unit.items(), key=lambda item: -item[1][4])]
    table("Power per unit (clock tree and spare cells apart)",
          ["unit", "instances", "internal mW", "switching mW", "leakage mW", "total mW", "%"], rows, out)

    # SRAMs
    rows = []
    group_power = collections.defaultdict(float)
    group_accesses = collections.defaultdict(float)
    for name, (cell, pins) in sorted(instances.items()):
        if not is_macro(cell):
            continue
        group = group_of(name)
        if group is None:
            fail(f"SRAM {name} in no group")
        enable = activity.get(f"{name}.A_MEN")
        if enable is None:
            fail(f"no activity for {name}.A_MEN")
        accesses = enable[1]
        group_power[group] += power[name][4]
        group_accesses[group] += accesses
        write = activity.get(f"{name}.A_WEN", (0.0, float("nan")))[1]
        rows.append([name, group, mw(power[name][4]), f"{accesses:.3f}", f"{write:.3f}"])
    table("SRAM instances", ["instance", "group", "total mW", "enable duty (accesses per cycle)",
                             "write-enable duty"], rows, out)
    scale = args.words_per_cycle / LINE_RATE_WORDS
    rows = []
    for group in ("frame store", "owner table", "descriptors"):
        needed = LINE_RATE_ACCESSES[group] * scale
        rows.append([group, mw(group_power[group]), f"{group_accesses[group]:.3f}", f"{needed:.3f}",
                     f"{group_accesses[group] / needed:.2f}"])
    table(f"SRAM groups against the traffic ({args.words_per_cycle} words per cycle, "
          f"line-rate counts x {scale:.3f})",
          ["group", "total mW", "accesses per cycle", "scaled line-rate accesses", "ratio"], rows, out)

    # Clock domains
    rows = []
    for port in CLOCK_PORTS:
        flops = [name for name, (domain, _) in sinks.items() if domain == port and is_flop(power[name][0])]
        macros = [name for name, (domain, _) in sinks.items() if domain == port and is_macro(power[name][0])]
        cells = [name for name, domain in tree.items() if domain == port]
        gates = [name for name in cells if "lgcp" in power[name][0]]
        rows.append([port, f"{clock_rate[port] / 2e6:.2f}", len(cells), len(gates),
                     mw(sum(power[name][4] for name in cells)), len(flops),
                     mw(sum(power[name][4] for name in flops)), len(macros),
                     mw(sum(power[name][4] for name in macros))])
    others = [name for name, value in power.items() if is_flop(value[0]) and name not in sinks]
    rows.append(["(no clock traced)", "", "", "", "", len(others),
                 mw(sum(power[name][4] for name in others)), "", ""])
    table("Clock domains (tree cells: buffers, inverters and gates between the port and the sinks)",
          ["clock", "MHz", "tree cells", "gates", "tree mW", "flops", "flops mW", "SRAMs", "SRAMs mW"],
          rows, out)

    # Clock gating per unit
    per_unit = collections.defaultdict(lambda: [0, 0, 0.0, 0.0, 0, 0.0])
    gate_flops = collections.Counter()
    for name, (domain, gates) in sinks.items():
        cell = power[name][0]
        if not is_flop(cell):
            continue
        entry = per_unit[unit_of(name)]
        entry[0] += 1
        if gates:
            entry[1] += 1
            entry[3] += power[name][4]
            gate_flops[gates[-1]] += 1
        else:
            entry[2] += power[name][4]
            q = activity.get(f"{name}.Q")
            if q is None:
                fail(f"no activity for {name}.Q")
            if q[0] < 0.01 * clock_rate[domain] / 2:
                entry[4] += 1
                entry[5] += power[name][4]
    rows = [[unit, flops, gated, f"{100 * gated / flops:.1f}", mw(free_w), mw(gated_w), quiet, mw(quiet_w)]
            for unit, (flops, gated, free_w, gated_w, quiet, quiet_w)
            in sorted(per_unit.items(), key=lambda item: -item[1][2])]
    totals = [sum(entry[k] for entry in per_unit.values()) for k in range(6)]
    rows.append(["all", totals[0], totals[1], f"{100 * totals[1] / totals[0]:.1f}", mw(totals[2]), mw(totals[3]),
                 totals[4], mw(totals[5])])
    table("Clock gating per unit (flops whose clock passes a gate; quiet: ungated, output toggles in "
          "under 1% of cycles)",
          ["unit", "flops", "gated", "gated %", "ungated flops mW", "gated flops mW", "quiet ungated",
           "quiet ungated mW"], rows, out)
    if args.tsv:
        with open(args.tsv, "w") as handle:
            handle.write("unit\tflops\tgated\tungated_w\tgated_w\tquiet\tquiet_w\n")
            for unit, entry in sorted(per_unit.items()):
                handle.write("\t".join([unit] + [str(value) for value in entry]) + "\n")

    rows = []
    for name in sorted(name for name in tree if "lgcp" in power[name][0]):
        cell, pins = instances[name]
        domain = tree[name]
        enable = activity.get(f"{name}.GATE")
        gclk = activity.get(f"{name}.GCLK")
        if enable is None or gclk is None:
            fail(f"no activity for {name}")
        rows.append([name, domain, gate_flops.get(name, 0), f"{enable[1]:.3f}",
                     f"{gclk[0] / clock_rate[domain]:.3f}"])
    table("Clock gates (enable duty: the GATE pin's high time; pulses: gated edges per clock edge)",
          ["gate", "clock", "flops directly below", "enable duty", "pulses"], rows, out)

    # Top cells and nets
    ranked = sorted(power.items(), key=lambda item: -item[1][4])[:20]
    rows = [[name, cell, mw(i), mw(s), mw(t)] for name, (cell, i, s, l, t) in ranked]
    table("The twenty cells that draw most", ["instance", "cell", "internal mW", "switching mW", "total mW"],
          rows, out)
    nets = []
    for name, (cell, i, s, l, t) in power.items():
        if name not in instances or is_macro(cell):
            continue
        outputs = [net for pin, net in instances[name][1].items() if pin in OUTPUT_PINS]
        if len(outputs) == 1 and isinstance(outputs[0], str):
            nets.append((s, outputs[0], name, cell))
    nets.sort(reverse=True)
    rows = [[net, f"{name} ({cell})", mw(s)] for s, net, name, cell in nets[:20]]
    table("The twenty nets that draw most (switching power of the driver's output)",
          ["net", "driver", "switching mW"], rows, out)

    if args.near is not None:
        rows = []
        for mode in ("func", "shift"):
            path = f"{args.signoff}/timing/{mode}/slow_1p08V_125C/sta.tsv"
            try:
                lines = open(path).read().split("\n")
            except OSError:
                fail(f"no timing table {path}")
            setup = {}
            for line in lines:
                fields = line.split("\t")
                if fields[0] == "slack" and fields[1] == "max" and fields[2] in ("setup", "output"):
                    slack = float(fields[4])
                    setup[fields[5]] = min(slack, setup.get(fields[5], slack))
            if not setup:
                fail(f"no setup slack in {path}")
            near = sum(1 for slack in setup.values() if slack < args.near)
            rows.append([mode, len(setup), f"{min(setup.values()):.3f}", near])
        table(f"Setup endpoints within {args.near} ns at the slow corner",
              ["mode", "endpoints", "worst slack ns", f"within {args.near} ns"], rows, out)

    open(args.out, "w").write("\n".join(out))
    print("\n".join(out))


if __name__ == "__main__":
    main()
