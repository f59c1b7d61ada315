#!/usr/bin/env python3
# ============================================================================
# seq_equiv.py    Sequential equivalence of two RTL copies from reset
# ============================================================================

import argparse
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CELLS = ROOT / "checks" / "seq_equiv_cells.v"
MACROS = ("RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_1024x64_c2_bm_bist",
          "RM_IHPSG13_1P_256x64_c2_bm_bist")
MADE = {"clk", "s_axi_aclk"}
HELD = {"rst_n", "s_axi_aresetn", "trst_n"}


class CannotRun(Exception):
    pass


def run(command, log, timeout):
    with open(log, "w") as stream:
        try:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT,
                                    timeout=timeout, env=dict(os.environ, TMPDIR="/tmp"))
        except subprocess.TimeoutExpired:
            return None
    return result.returncode


def escaped(name):
    return "\\" + name + " "


# ----------------------------------------------------------------------------
# One copy of the design, flat, with the macros turned into ports
# ----------------------------------------------------------------------------

def read_side(side, folder, files, top, watched, out):
    kit = os.environ.get("PDK_ROOT")
    if not kit:
        raise CannotRun("PDK_ROOT is not set")
    libs = [f"{kit}/ihp-sg13g2/libs.ref/sg13g2_sram/lib/{name}_slow_1p08V_125C.lib" for name in MACROS]
    sources = []
    for name in files:
        path = Path(folder, name)
        if not path.is_file():
            raise CannotRun(f"{path} is missing")
        sources.append(str(path))
    exposed = " ".join(f"w:{name}" for name in watched)
    script = "; ".join([
        "read_liberty -lib " + " ".join(libs),
        f"read_verilog {CELLS}",
        "read_verilog " + " ".join(sources),
        f"hierarchy -top {top}",
        "proc", "flatten", "opt_clean",
        f"select -module {top} " + " ".join(f"t:{name}" for name in MACROS),
        "expose -evert",
        "select -clear",
        *([f"cd {top}", f"expose {exposed}", "cd"] if watched else []),
        f"rename {top} {side}",
        f"write_rtlil {out}/{side}.il",
        f"write_json {out}/{side}.json",
    ])
    if run(["yosys", "-q", "-p", script], out / f"{side}.log", 600) != 0:
        raise CannotRun(f"yosys could not read the {side} copy, see {out}/{side}.log")
    ports = json.load(open(out / f"{side}.json"))["modules"][side]["ports"]
    missing = [name for name in watched if name not in ports]
    if missing:
        raise CannotRun(f"no signal {missing[0]} in the {side} copy")
    return ports


# ----------------------------------------------------------------------------
# Miter with clocks, reset and the auxiliary invariant
# ----------------------------------------------------------------------------

def miter(ports, watched, source_range, steps, kind):
    inputs = [(name, port) for name, port in ports.items() if port["direction"] == "input"]
    outputs = [(name, port) for name, port in ports.items() if port["direction"] == "output"]
    width = lambda port: len(port["bits"]) - 1

    lines = ["module proof ("]
    lines.append(",\n".join(f"    input wire [{width(port)}:0] {escaped('in.' + name)}"
                            for name, port in inputs if name not in MADE))
    lines.append(");")

    # The clock period is two steps. The AXI clock runs at half the core
    # clock with its rising edges on the core clock's. The reset inputs are
    # held low for the first steps and are free after them.
    lines.append(f"""
reg [1:0] phase = 2'd0;
reg [7:0] count = 8'd0;
wire in_reset = count != 8'd{steps};

always @($global_clock) begin
    phase <= phase + 2'd1;
    if (in_reset)
        count <= count + 8'd1;
end

wire clk        = phase[0];
wire s_axi_aclk = phase[0] ^ phase[1];
""")
    for name in sorted(HELD):
        lines.append(f"wire {name} = {escaped('in.' + name)} & ~in_reset;")

    for side in ("golden", "mutant"):
        for name, port in outputs:
            lines.append(f"wire [{width(port)}:0] {escaped(side + '.' + name)};")
        connections = []
        for name, port in ports.items():
            if port["direction"] == "input":
                driver = name if name in MADE | HELD else escaped("in." + name)
            else:
                driver = escaped(side + "." + name)
            connections.append(f"    .{escaped(name)}({driver})")
        lines.append(f"{side} {side}_copy (\n" + ",\n".join(connections) + "\n);")
        if not watched:
            continue
        running, busy, held, source = watched
        lines.append(f"wire {side}_held = (~{escaped(side + '.' + running)} | {escaped(side + '.' + busy)}) &\n"
                     f"    (~{escaped(side + '.' + busy)} | "
                     f"({escaped(side + '.' + held)} == {escaped(side + '.' + source)}{source_range}));")

    compared = [name for name, port in outputs if name not in watched]
    lines.append("wire differ =\n    " + " |\n    ".join(
        f"({escaped('golden.' + name)} != {escaped('mutant.' + name)})" for name in compared) + ";")

    lines.append("\nalways @* begin")
    if kind == "invariant":
        lines.append("    assert (golden_held & mutant_held);")
    elif watched:
        lines.append("    assume (golden_held & mutant_held);")
        lines.append("    assert (!differ);")
    else:
        lines.append("    assert (!differ);")
    lines.append("end\n\nendmodule")
    return "\n".join(lines) + "\n", len(compared)


# ----------------------------------------------------------------------------
# AIGER and ABC
# ----------------------------------------------------------------------------

def build(out, kind):
    script = "; ".join([
        f"read_rtlil {out}/golden.il", f"read_rtlil {out}/mutant.il",
        f"read_verilog -formal {out}/{kind}.v",
        "hierarchy -top proof", "proc", "flatten", "opt_clean",
        "clk2fflogic", "setundef -zero -init", "opt -fast",
        "techmap", "opt -fast", "setundef -zero", "aigmap", "opt_clean",
        f"write_aiger -zinit -map {out}/{kind}.map {out}/{kind}.aig",
    ])
    if run(["yosys", "-q", "-p", script], out / f"{kind}.yosys.log", 1200) != 0:
        raise CannotRun(f"yosys could not build the {kind} model, see {out}/{kind}.yosys.log")


def abc(out, kind, step, script, timeout):
    log = out / f"{kind}.{step}.log"
    if run(["yosys-abc", "-c", script], log, timeout + 120) is None:
        return "undecided (time-out)", ""
    text = open(log).read()
    status = re.findall(r"Status = (-?\d+)", text)
    if not status:
        return "undecided (no status)", text
    return {"1": "proved", "0": "failed"}.get(status[-1], "undecided"), text


def prove(out, kind, timeout):
    model = f"read_aiger {out}/{kind}.aig; strash; " + ("" if kind == "invariant" else "fold; ")

    # A bounded search first, for a short difference
    verdict, _ = abc(out, kind, "bmc", model + f"bmc3 -F 80 -T {timeout // 4}; print_status; "
                     f"write_cex -a {out}/{kind}.cex", timeout // 4)
    if verdict == "failed":
        return verdict

    # Signal correspondence merges the registers that the two copies share,
    # which no engine finds alone in a model of this size. The constraint
    # takes part in it, so it is folded in only after.
    reduce = "scorr" if kind == "invariant" else "scorr -c; fold"
    script = (f"read_aiger {out}/{kind}.aig; strash; {reduce}; print_stats; "
              f"dprove -A 120 -T {timeout}; print_status; write_cex -a {out}/{kind}.cex")
    verdict, _ = abc(out, kind, "prove", script, timeout * 2)
    return verdict


def trace(out, kind):
    names = {}
    for line in open(out / f"{kind}.map"):
        field = line.split()
        if field[0] == "input":
            names[int(field[1])] = (field[3], int(field[2]))
    frames = [line.strip() for line in open(out / f"{kind}.cex")
              if re.fullmatch(r"[01x]+", line.strip()) and len(line.strip()) == len(names)]
    rows = []
    last = {}
    for number, frame in enumerate(frames):
        values = {}
        for index, bit in enumerate(frame):
            name, position = names[index]
            values.setdefault(name, {})[position] = bit
        changed = []
        for name in sorted(values):
            bits = values[name]
            text = "".join(bits.get(i, "0") for i in reversed(range(max(bits) + 1)))
            word = text if len(text) == 1 else f"{int(text.replace('x', '0'), 2):#x}"
            if last.get(name) != word:
                changed.append(f"{name.removeprefix('in.')}={word}")
                last[name] = word
        rows.append(f"step {number:3d}  clk {number % 2}  " + "  ".join(changed))
    return rows


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", default="stack_test")
    parser.add_argument("--golden", required=True)
    parser.add_argument("--mutant", required=True)
    parser.add_argument("--files", nargs="+", required=True)
    # The auxiliary invariant, for a mutant whose registers differ in
    # reachable states: all four names, or none
    parser.add_argument("--running")
    parser.add_argument("--busy")
    parser.add_argument("--held")
    parser.add_argument("--source", help="NAME[HI:LO]")
    parser.add_argument("--reset-steps", type=int, default=32)
    parser.add_argument("--timeout", type=int, default=1200)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    names = (args.running, args.busy, args.held, args.source)
    if any(names) and not all(names):
        print("seq_equiv CANNOT RUN: give --running, --busy, --held and --source together, or none")
        return 2
    watched = ()
    source_range = ""
    if all(names):
        match = re.fullmatch(r"(.+?)(\[\d+:\d+\])", args.source)
        if not match:
            print(f"seq_equiv CANNOT RUN: --source {args.source} needs a bit range")
            return 2
        watched = (args.running, args.busy, args.held, match.group(1))
        source_range = match.group(2)
    kinds = ("invariant", "equivalence") if watched else ("equivalence",)
    start = time.time()

    try:
        ports = read_side("golden", args.golden, args.files, args.top, watched, out)
        mutant_ports = read_side("mutant", args.mutant, args.files, args.top, watched, out)
        if {n: len(p["bits"]) for n, p in ports.items()} != {n: len(p["bits"]) for n, p in mutant_ports.items()}:
            raise CannotRun("the two copies have different ports")
        for kind in kinds:
            text, compared = miter(ports, watched, source_range, args.reset_steps, kind)
            (out / f"{kind}.v").write_text(text)
            build(out, kind)
    except CannotRun as error:
        print(f"seq_equiv CANNOT RUN: {error}")
        return 2

    invariant = prove(out, "invariant", args.timeout) if watched else "not needed"
    equivalence = prove(out, "equivalence", args.timeout)
    seconds = time.time() - start
    if watched:
        print(f"seq_equiv auxiliary invariant ({args.running} -> {args.busy} -> "
              f"{args.held} == {args.source}): {invariant}")
    print(f"seq_equiv equivalence at {compared} output and macro pins: {equivalence}")

    if equivalence == "failed":
        rows = trace(out, "equivalence")
        (out / "trace.txt").write_text("\n".join(rows) + "\n")
        print(f"seq_equiv NOT EQUIVALENT: a difference after {len(rows)} steps, trace in {out}/trace.txt "
              f"({seconds:.0f} s)")
        return 1
    if invariant in ("proved", "not needed") and equivalence == "proved":
        print(f"seq_equiv PROVED from reset ({seconds:.0f} s)")
        return 0
    print(f"seq_equiv UNDECIDED ({seconds:.0f} s)")
    return 2


if __name__ == "__main__":
    sys.exit(main())
