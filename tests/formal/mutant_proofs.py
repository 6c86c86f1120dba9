#!/usr/bin/env python3
"""Mutant proofs: a miter per surviving mutant of the general draw.

For each case the script builds, in its own folder under --out:
  orig/   the RTL as it is
  mut/    a copy with the case's patch from tests/cases applied and every module
          renamed with the suffix _mut, so that both copies elaborate side by side
  fcrx_miter.sv
          the miter: the level's unchanged module (instance a) and its mutant copy
          (instance b), driven by the same free inputs, clock and reset, with an
          assertion per output that the two copies give the same value in every cycle
  proof.sby
          the SymbiYosys task, with the case's mode, engine, depth and time limit
and runs SymbiYosys on it. A run ends PASS (proved), FAIL (a counterexample, kept as a
VCD trace), UNDECIDED (time limit, engine without an answer, or a bounded search that
found nothing) or ERROR (the harness or a tool broke). Only PASS is a proof. The
summary goes to <out>/summary.csv and <out>/summary.txt.

Both copies start from one state, the reset state: the reset is low in the first
cycle, and every register with an asynchronous reset starts at zero, which the reset
hides in that cycle. A register without a reset (only the mutant's, in these levels)
starts at a free value. After the first cycle the reset is a free input. An undefined
value of the RTL is zero in both copies alike.

Proofs by k-induction (smtbmc) carry lemmas, which are asserted and proven with the
outputs, never assumed: every register of the level equal in the two copies, except
the case's divergent registers, for which the case states when they may differ. A
case may carry an assumption at the level's inputs; the record says that it is not
proven. The RTL's own assertions are removed from the miter.

The cell-level clock gates are read through a behavioral model (icg_model.sv), and
formalff -declockgate turns each gated clock into a clock enable; the task stops if
any latch or any clock other than the level's clock is left. SRAM macros lie outside
every level except the descriptor pair, whose macro is cut out (sram_cut.sv): its read
data is a free input shared by both copies.

The bad runs (NAME_bad) apply a mutant that the bench catches, in place of the
survivor, to the miter without lemmas, and must end FAIL: they show that the harness
can fail.
"""

import argparse
import concurrent.futures
import csv
import glob
import json
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
HERE = os.path.join(ROOT, "tests", "formal")
CASES_DIR = os.path.join(ROOT, "tests", "cases")

RTL = [
    "rtl/fcrx_pkg.sv",
    "rtl/fcrx_sync.sv",
    "rtl/fcrx_reset_sync.sv",
    "rtl/fcrx_clock_gate.sv",
    "rtl/fcrx_sram_512x32.sv",
    "rtl/fcrx_migrate.sv",
    "rtl/fcrx_xlookup.sv",
    "rtl/fcrx_sched.sv",
    "rtl/fcrx_rob.sv",
]

# Assumption for the lookup-level variant of the acknowledge-check survivor: the RTL
# assertion marker_for_busy_slot of fcrx_migrate, taken at the lookup's marker inputs.
MARKER_ASSUMPTION = """
  // Assumed at the marker inputs (RTL assertion marker_for_busy_slot of fcrx_migrate):
  // a marker names a busy slot, and it is internal exactly when the slot is not a
  // migration. Not proven at the level that drives these inputs.
  always_comb begin
    if (rst_n && marker_valid) begin
      assume (a.u_migrate.busy[marker_slot]
              && marker_internal == (a.u_migrate.kind[marker_slot] != fcrx_pkg::STATE_MIGRATING));
    end
  end
"""

# Search hints for the bounded searches at the lookup level (never in a proof): the
# lookup sweeps its table for 512 cycles after a reset and takes no command meanwhile,
# so the search keeps the reset high after the first cycle, sends no header, retire or
# test traffic, takes every link and reads an empty owner table. A trace found under
# the hints is a trace at the level's inputs all the same.
SEARCH_HINTS = """
  always_comb begin
    if (!first) begin
      assume (rst_n);
      assume (!test_mode);
      assume (hdr_valid == '0);
      assume (!retire_valid);
      assume (link_ready);
      assume (owner_read_data == '0);
    end
  end
"""

# Lemmas: assertions proven with the outputs, which make the induction go through. Each
# case names the registers where the two copies may differ (divergent); every other
# register of the level is asserted equal in the two copies.
MIGRATE_LEMMAS = "\n  // A slot whose marker has left is a migration.\n  always_comb begin\n" + "".join(
    f"    lemma_marker_left_{s}: assert (!(a.u_migrate.busy[{s}] && a.u_migrate.marker_left[{s}])\n"
    f"                                 || a.u_migrate.kind[{s}] == fcrx_pkg::STATE_MIGRATING);\n"
    for s in range(4)) + "  end\n"

DESC_LEMMAS = """
  // The two read registers differ only in a reset cycle or the cycle after one.
  logic reset_before = 1'b1;
  always_ff @(posedge clk) reset_before <= !rst_n;
  always_comb begin
    lemma_read_data: assert (a.u_desc.read_data == b.u_desc.read_data || !rst_n || reset_before);
  end
"""

SCHED_LEMMAS = """
  // The two word counts are equal while a fetch is under way.
  always_comb begin
    lemma_fetch_remaining: assert (!a.fetch_busy || a.fetch_remaining == b.fetch_remaining);
  end
"""

ROB381_LEMMAS = """
  // Port 0's write queue holds at most two words; its entries below the count are equal,
  // and the entries above it differ at most in the aborted bit. Port 1's are equal.
  localparam logic [89:0] ABORTED = 90'(1) << 87;
  always_comb begin
    lemma_count: assert (a.write_count[0] <= 3'd2);
    lemma_port1: assert (a.write_queue[1] == b.write_queue[1]);
""" + "".join(
    f"    lemma_entry_{e}: assert (((a.write_queue[0][{e}] ^ b.write_queue[0][{e}]) & ~ABORTED) == '0\n"
    f"                           && (3'd{e} >= a.write_count[0] || a.write_queue[0][{e}] == b.write_queue[0][{e}]));\n"
    for e in range(4)) + """
    // The finish word taken from the queue's head each cycle: its aborted bit differs only
    // in a cycle without a frame end, where nothing reads it.
""" + "".join(
    f"    lemma_emit_{p}: assert (a.emit_finish[{p}].crc_bad == b.emit_finish[{p}].crc_bad\n"
    f"                         && a.emit_finish[{p}].length == b.emit_finish[{p}].length\n"
    f"                         && (!a.emit[{p}] || a.emit_finish[{p}].aborted == b.emit_finish[{p}].aborted));\n"
    for p in range(2)) + "  end\n"

PROOF_ENGINE = "abc pdr"
BAD_ENGINE = "abc &get -n; &scorr -c; &put; pdr"

CASES = {
    # level: the module that holds the change and every reader of it
    # engine, depth: the SymbiYosys engine and k-induction depth of the proof
    # lemmas: assertions proven with the outputs; divergent: registers not asserted equal
    "migrate_68": dict(
        level="fcrx_xlookup",
        mutant="rtl/fcrx_migrate.sv:68: 'kind[ack_slot] == STATE_MIGRATING' stuck at 1 in ack_accept",
        patch="mutant_migrate_68.patch",
        bad="bad_migrate_110.patch",
        bad_mutant="rtl/fcrx_migrate.sv:110: ack_accept stuck at 1 in g_slot[2].ack_here (control draw, caught by the registers run)",
        engine="abc bmc3", depth=530, state_lemmas=False, mode="bmc", hints=SEARCH_HINTS,
        bad_engine="abc bmc3", bad_depth=530, bad_mode="bmc",
        # free marker inputs give a non-internal marker to any slot: a difference is expected
        expected="FAIL",
    ),
    "migrate_68_assumed": dict(
        level="fcrx_xlookup",
        mutant="as migrate_68, with the marker assumption at the lookup's inputs",
        patch="mutant_migrate_68.patch",
        assume=MARKER_ASSUMPTION,
        engine="smtbmc yices", depth=2, state_lemmas=True, divergent=[], lemmas=MIGRATE_LEMMAS,
    ),
    "sram32_37": dict(
        level="fcrx_desc_rob",
        extra=["tests/formal/fcrx_desc_rob.sv", "tests/formal/sram_cut.sv"],
        mutant="rtl/fcrx_sram_512x32.sv:37: u_desc.read_data is never reset",
        patch="mutant_sram32_37.patch",
        bad="bad_rob_732.patch",
        bad_mutant="rtl/fcrx_rob.sv:732: link_go stuck at 0 in link_splice (general draw, caught by the migrate run)",
        macro_read_data=32,
        engine=PROOF_ENGINE, depth=None, state_lemmas=True, divergent=["u_desc.read_data"], lemmas=DESC_LEMMAS, single=True,
    ),
    "sram32_37_scorr": dict(
        # The read registers differ at most in a reset cycle and the cycle after it, so
        # signal correspondence with a 2-cycle induction may merge the rest.
        level="fcrx_desc_rob",
        extra=["tests/formal/fcrx_desc_rob.sv", "tests/formal/sram_cut.sv"],
        mutant="as sram32_37, outputs only, signal correspondence by 2-cycle induction",
        patch="mutant_sram32_37.patch",
        macro_read_data=32,
        engine="abc &get -n; &scorr -c -F 2; &put; pdr", depth=None, state_lemmas=False,
    ),
    "sched_586": dict(
        level="fcrx_sched",
        mutant="rtl/fcrx_sched.sv:586: u_rob.u_sched.fetch_remaining is never reset",
        patch="mutant_sched_586.patch",
        bad="bad_sched_337.patch",
        bad_mutant="rtl/fcrx_sched.sv:337: fetch_word[0] stuck at 1 in the logic of step (general draw, caught by the park run)",
        engine=PROOF_ENGINE, depth=None, state_lemmas=True, divergent=["fetch_remaining"], lemmas=SCHED_LEMMAS, single=True,
    ),
    "rob_381": dict(
        level="fcrx_rob",
        mutant="rtl/fcrx_rob.sv:381: u_rob.write_queue[357] inverted (port 0, entry 3, aborted)",
        patch="mutant_rob_381.patch",
        bad="bad_rob_381.patch",
        bad_mutant="rtl/fcrx_rob.sv:381: u_rob.alloc[11] inverted (control draw, caught by the registers run)",
        engine=PROOF_ENGINE, depth=None, state_lemmas=True, divergent=["write_queue", "emit_finish"], lemmas=ROB381_LEMMAS, single=True,
    ),
    "rob_268": dict(
        level="fcrx_rob",
        mutant="rtl/fcrx_rob.sv:268: 'beat_valid[p] && in_frame[p]' stuck at 1 in the logic of abort_ring",
        patch="mutant_rob_268.patch",
        bad="bad_rob_262.patch",
        bad_mutant="rtl/fcrx_rob.sv:262: bit 0 of a constant inverted in 'alloc[p] + 9'd1' (general draw, caught by the migrate run)",
        engine="abc &get -n; &scorr -c; &put; pdr", depth=None, state_lemmas=False,
    ),
}

FF_TYPES = "t:$adff t:$adffe t:$aldff t:$aldffe t:$dffsr t:$dffsre"


def run(cmd, cwd=None, log=None):
    with open(log, "w") if log else open(os.devnull, "w") as out:
        r = subprocess.run(cmd, cwd=cwd, stdout=out, stderr=subprocess.STDOUT)
    if r.returncode != 0:
        raise RuntimeError(f"{' '.join(cmd)} failed (exit {r.returncode}), see {log}")


def module_names(text):
    return re.findall(r"^\s*module\s+(\w+)", text, flags=re.M)


def make_copies(case, work, patch):
    """RTL copy and patched, renamed copy. Returns (orig files, mutant files)."""
    files = RTL + case.get("extra", [])
    orig = os.path.join(work, "orig")
    mut = os.path.join(work, "mut")
    for d in (orig, mut):
        shutil.rmtree(d, ignore_errors=True)
        for f in files:
            os.makedirs(os.path.join(d, os.path.dirname(f)), exist_ok=True)
            shutil.copy(os.path.join(ROOT, f), os.path.join(d, f))
    run(["patch", "-p1", "--no-backup-if-mismatch", "-d", mut, "-i", os.path.join(CASES_DIR, patch)],
        log=os.path.join(work, "patch.log"))
    # rename every design module (not the package, not the cut macro)
    names = set()
    for f in files:
        if f.endswith("sram_cut.sv"):
            continue
        names.update(module_names(open(os.path.join(mut, f)).read()))
    pattern = re.compile(r"\b(" + "|".join(sorted(names, key=len, reverse=True)) + r")\b")
    mut_files = []
    for f in files:
        path = os.path.join(mut, f)
        if f.endswith("sram_cut.sv") or f.endswith("fcrx_pkg.sv"):
            continue
        text = open(path).read()
        open(path, "w").write(pattern.sub(lambda m: m.group(1) + "_mut", text))
        mut_files.append(path)
    orig_files = [os.path.join(orig, f) for f in files]
    return orig_files, mut_files


def level_info(case, work, orig_files):
    """Ports and registers of the level module, from Yosys's JSON of the unchanged level.

    The registers are the variables whose every bit is the output of a flip-flop; each
    flip-flop bit must lie in at least one of them. The clock-gate model's latches are
    not registers of the design and are left out."""
    js = os.path.join(work, "level.json")
    files = []
    for f in orig_files:
        if f.endswith("sram_cut.sv"):
            # the cut macro reads the miter's input; alone, it drives zero
            stub = os.path.join(work, "sram_cut_ports.sv")
            text = open(f).read().replace("fcrx_miter.macro_read_data", "'0")
            open(stub, "w").write(text)
            f = stub
        files.append(f)
    script = (f"read_slang {' '.join(files)} {os.path.join(HERE, 'icg_model.sv')} "
              f"--top {case['level']}; hierarchy -top {case['level']}; proc; flatten; opt_clean; "
              f"write_json {js}")
    run(["yosys", "-q", "-p", script], log=os.path.join(work, "level.log"))
    mod = json.load(open(js))["modules"][case["level"]]
    ports = []
    for name, p in mod["ports"].items():
        ports.append((name, p["direction"], len(p["bits"])))
    ff_bits = set()
    for cell in mod["cells"].values():
        if "dff" in cell["type"]:
            ff_bits.update(b for b in cell["connections"]["Q"] if isinstance(b, int))
        elif "latch" in cell["type"]:
            names = [n for n, v in mod["netnames"].items()
                     if any(b in v["bits"] for b in cell["connections"]["Q"])]
            if not all(n.endswith("u_cell.enable_latched") for n in names):
                raise RuntimeError(f"latch outside the clock-gate model: {names}")
        elif cell["type"].startswith("$") and ("ff" in cell["type"] or "sr" == cell["type"][1:]):
            raise RuntimeError(f"unexpected state cell {cell['type']}")
    registers = {}
    for name, v in mod["netnames"].items():
        if name.startswith("$") or not v["bits"]:
            continue
        bits = v["bits"]
        if all(isinstance(b, int) and b in ff_bits for b in bits):
            registers[name] = set(bits)
    covered = set().union(*registers.values()) if registers else set()
    if covered != ff_bits:
        raise RuntimeError(f"{len(ff_bits - covered)} flip-flop bits lie in no register variable")
    return ports, registers


def write_miter(case, work, ports, registers, variant):
    lines = ["// Generated by tests/formal/mutant_proofs.py; do not edit.",
             f"// Miter for: {case['mutant']}",
             "module fcrx_miter ("]
    decl = []
    for name, direction, width in ports:
        if direction == "input":
            decl.append(f"  input  logic [{width - 1}:0] {name}")
    if case.get("macro_read_data"):
        decl.append(f"  input  logic [{case['macro_read_data'] - 1}:0] macro_read_data")
    lines.append(",\n".join(decl))
    lines.append(");")
    lines.append("")
    for name, direction, width in ports:
        if direction == "output":
            lines.append(f"  logic [{width - 1}:0] {name}_a, {name}_b;")
    lines.append("")
    for inst, mod, suffix in (("a", case["level"], "_a"), ("b", case["level"] + "_mut", "_b")):
        conns = []
        for name, direction, width in ports:
            conns.append(f"    .{name} ({name + suffix if direction == 'output' else name})")
        lines.append(f"  {mod} {inst} (")
        lines.append(",\n".join(conns))
        lines.append("  );")
        lines.append("")
    lines.append("  // Both copies start in the reset state.")
    lines.append("  logic first = 1'b1;")
    lines.append("  always_ff @(posedge clk) first <= 1'b0;")
    lines.append("  always_comb begin")
    lines.append("    if (first) begin")
    lines.append("      assume (!rst_n);")
    lines.append("    end")
    lines.append("  end")
    if case.get("assume"):
        lines.append(case["assume"])
    if case.get("hints"):
        lines.append("  // Hints for a bounded search, not part of a proof.")
        lines.append(case["hints"])
    if variant == "proof" and case.get("state_lemmas"):
        divergent = set()
        for name in case["divergent"]:
            divergent |= registers[name]
        lines.append("")
        lines.append("  // Lemmas: every register equal in the two copies, but those where the change")
        lines.append("  // may leave them apart: " + (", ".join(case["divergent"]) or "none") + ".")
        lines.append("  always_comb begin")
        for i, name in enumerate(sorted(registers)):
            if registers[name] & divergent:
                continue
            lines.append(f"    lemma_register_{i}: assert (a.{name} == b.{name});")
        lines.append("  end")
    if variant == "proof" and case.get("lemmas"):
        lines.append(case["lemmas"])
    lines.append("")
    lines.append("  // Every output equal in every cycle, valid or not.")
    lines.append("  always_comb begin")
    for name, direction, width in ports:
        if direction == "output":
            lines.append(f"    {name}_equal: assert ({name}_a == {name}_b);")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    text = "\n".join(lines) + "\n"
    if variant == "proof" and case.get("single"):
        # One assertion, the conjunction of every output equality and every lemma, so
        # that the engine checks the whole claim for induction at once.
        names = []

        def term(m):
            names.append(m.group(1))
            return f"{m.group(1)} = ({m.group(2)});"
        text = re.sub(r"(\w+): assert \((.*?)\);", term, text, flags=re.S)
        head, rest = text.split(");\n", 1)
        decl = "".join(f"  logic {n};\n" for n in names)
        tail = ("  // The claim: every output equal and every lemma true, in every cycle.\n"
                "  always_comb begin\n    miter_equal: assert (" +
                "\n                         && ".join(names) + ");\n  end\n\nendmodule\n")
        rest = rest[:rest.rindex("endmodule")] + tail
        text = head + ");\n\n" + decl + rest
    path = os.path.join(work, "fcrx_miter.sv")
    open(path, "w").write(text)
    return path


def write_sby(case, work, files, timeout, engine, depth, mode):
    sby = os.path.join(work, "proof.sby")
    names = [os.path.abspath(f) for f in files]
    depth_line = f"depth {depth}\n" if depth else ""
    text = f"""# Generated by tests/formal/mutant_proofs.py; do not edit.
[options]
mode {mode}
{depth_line}timeout {timeout}
vcd on

[engines]
{engine}

[script]
read_slang --top fcrx_miter {' '.join(os.path.basename(n) for n in names)}
prep -flatten -top fcrx_miter
# The RTL's own assertions are bench checks, not part of the miter: only the miter's
# assertions and assumptions are kept.
chformal -assert -remove c:a.* c:b.* %u
select -assert-none t:$assert t:$check %u c:a.* c:b.* %u %i
formalff -declockgate
opt_clean
select -assert-none t:$dlatch t:$adlatch t:$dlatchsr t:$sr
select -assert-none t:$*dff* %ci1:+[CLK] w:* %i w:clk %d
setundef -zero -init {FF_TYPES}
# An undefined value of the RTL (a select out of range, a don't-care default) is zero in
# both copies alike, as one synthesis of both would make it the same; left undefined,
# each copy would get an independent free value.
memory_map -formal
techmap
opt -fast
setundef -zero
opt -fast
select -assert-none t:$dlatch t:$_DLATCH_*
stat

[files]
""" + "\n".join(names) + "\n"
    open(sby, "w").write(text)
    return sby


def read_status(sbydir):
    """PASS, FAIL, UNDECIDED (time-out or engine without answer) or ERROR."""
    status = os.path.join(sbydir, "status")
    if not os.path.exists(status):
        return "ERROR", "no status file"
    text = open(status).read().strip()
    word = text.split()[0] if text else ""
    if word in ("PASS", "FAIL"):
        return word, text
    if word in ("TIMEOUT", "UNKNOWN"):
        return "UNDECIDED", text
    return "ERROR", text


def failed_assertions(sbydir):
    """Failed assertions, with their step where the summary gives it, and the length of
    the counterexample trace in clock cycles."""
    out = []
    log = os.path.join(sbydir, "logfile.txt")
    if os.path.exists(log):
        for line in open(log):
            m = re.search(r"failed assertion fcrx_miter\.\\?(\S+) at \S+(?: step (\d+))?", line)
            if m:
                out.append(m.group(1) + (f"@{m.group(2)}" if m.group(2) else ""))
    cycles = ""
    for vcd in sorted(glob.glob(os.path.join(sbydir, "engine_*", "trace*.vcd"))):
        stamps = [int(l[1:]) for l in open(vcd) if re.match(r"#\d+\s*$", l)]
        if stamps:
            cycles = f"trace {len(stamps) // 2} cycles"
    return " ".join(sorted(set(out)) + ([cycles] if cycles else []))


def one(name, variant, args):
    case = CASES[name]
    tag = name if variant == "proof" else name + "_bad"
    work = os.path.join(args.out, tag)
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)
    patch = case["patch"] if variant == "proof" else case["bad"]
    engine = case["engine"] if variant == "proof" else case.get("bad_engine", BAD_ENGINE)
    depth = case["depth"] if variant == "proof" else case.get("bad_depth")
    if args.engine:
        engine = args.engine
    row = dict(case=tag, level=case["level"], patch="tests/cases/" + patch,
               change=case["mutant"] if variant == "proof" else case["bad_mutant"],
               engine=engine + (f", depth {depth}" if depth else ""), limit_s=args.timeout)
    start = time.time()
    try:
        orig_files, mut_files = make_copies(case, work, patch)
        ports, registers = level_info(case, work, orig_files)
        miter = write_miter(case, work, ports, registers, variant)
        files = ([f for f in orig_files] + mut_files + [os.path.join(HERE, "icg_model.sv"), miter])
        # sby copies [files] into its folder by base name, so the mutant copies keep the
        # suffix _mut in their file names
        staged = []
        for f in files:
            base = os.path.basename(f)
            if f in mut_files:
                base = base.replace(".sv", "_mut.sv")
            dst = os.path.join(work, "src", base)
            os.makedirs(os.path.dirname(dst), exist_ok=True)
            if not os.path.exists(dst):
                shutil.copy(f, dst)
            staged.append(dst)
        mode = case.get("mode", "prove") if variant == "proof" else case.get("bad_mode", "prove")
        row["mode"] = mode
        sby = write_sby(case, work, staged, args.timeout, engine, depth, mode)
        cpu_file = os.path.join(work, "cpu.txt")
        r = subprocess.run(["/usr/bin/time", "-f", "%U %S", "-o", cpu_file,
                            "sby", "-f", "-d", os.path.join(work, "sby"), sby],
                           stdout=open(os.path.join(work, "sby.log"), "w"), stderr=subprocess.STDOUT)
        user, system = open(cpu_file).read().split()[-2:]
        row["cpu_s"] = round(float(user) + float(system))
        result, detail = read_status(os.path.join(work, "sby"))
        if result == "FAIL" and r.returncode != 2:
            result, detail = "ERROR", f"sby exit {r.returncode} with status FAIL"
        if result == "PASS" and r.returncode != 0:
            result, detail = "UNDECIDED", f"sby exit {r.returncode} with status PASS"
        if result == "PASS" and mode == "bmc":
            result, detail = "UNDECIDED", f"no counterexample to depth {depth}; a bounded search is no proof"
    except Exception as e:  # any failure to build or run is no answer
        result, detail = "ERROR", f"error: {e}"
    row["wall_s"] = round(time.time() - start)
    row["result"] = result
    row["detail"] = detail.replace("\n", " ")
    row["failed"] = failed_assertions(os.path.join(work, "sby")) if result == "FAIL" else ""
    row["expected"] = case.get("expected", "PASS") if variant == "proof" else "FAIL"
    return row


def main():
    ap = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    ap.add_argument("--out", required=True)
    ap.add_argument("--only", nargs="*", default=None, help="case names, with _bad for a bad run")
    ap.add_argument("-j", "--jobs", type=int, default=4)
    ap.add_argument("--timeout", type=int, default=3600, help="wall-clock limit per proof, seconds")
    ap.add_argument("--engine", default=None, help="override every case's engine")
    args = ap.parse_args()
    os.makedirs(args.out, exist_ok=True)
    jobs = []
    for variant in ("proof", "bad"):
        for name in CASES:
            tag = name if variant == "proof" else name + "_bad"
            if variant == "bad" and "bad" not in CASES[name]:
                continue
            if args.only is None or tag in args.only:
                jobs.append((name, variant))
    if not jobs:
        sys.exit("no case selected")
    rows = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {pool.submit(one, n, v, args): (n, v) for n, v in jobs}
        for fut in concurrent.futures.as_completed(futures):
            row = fut.result()
            rows.append(row)
            print(f"{row['case']:22s} {row['result']:9s} {row['wall_s']:6d} s  {row['failed']}  {row['detail'][:80]}",
                  flush=True)
    # a partial run keeps the other cases' rows of an earlier summary
    summary_csv = os.path.join(args.out, "summary.csv")
    if args.only is not None and os.path.exists(summary_csv):
        done = {r["case"] for r in rows}
        with open(summary_csv) as f:
            rows += [r for r in csv.DictReader(f) if r["case"] not in done]
    rows.sort(key=lambda r: r["case"])
    fields = ["case", "level", "change", "patch", "mode", "engine", "limit_s", "result", "expected", "cpu_s", "wall_s",
              "failed", "detail"]
    with open(summary_csv, "w", newline="") as f:
        w = csv.DictWriter(f, fieldnames=fields)
        w.writeheader()
        for r in rows:
            w.writerow({k: r.get(k, "") for k in fields})
    with open(os.path.join(args.out, "summary.txt"), "w") as f:
        for r in rows:
            f.write(f"{r['case']:22s} {r['result']:9s} expected {r['expected']:4s} cpu {r.get('cpu_s', '-')!s:>6} s  wall {r['wall_s']!s:>6} s  {r['failed']}\n")
    # Exit status: 0 only when no run ended in an error and every bad run failed. The
    # survivors' results are reported, not judged: each may end in any of the three ways.
    bad_ok = all(r["result"] == "FAIL" for r in rows if r["case"].endswith("_bad"))
    no_error = all(r["result"] != "ERROR" for r in rows)
    if not bad_ok:
        print("a bad run did not fail: its harness cannot be trusted", file=sys.stderr)
    if not no_error:
        print("a run ended in an error", file=sys.stderr)
    sys.exit(0 if bad_ok and no_error else 1)


if __name__ == "__main__":
    main()
