#!/usr/bin/env python3
# ============================================================================
# scan_shift.py    Shift simulation through every scan chain
# ============================================================================

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "scan_shift"
CLOCK_GATES = ROOT / "checks" / "scan_cells.v"
DEFAULT_TOP = "stack_test"
CHAINS = 8
PERIOD_NS = 40
DRIVE_NS = 30
STROBE_NS = 38
CLOCKS = ("clk", "s_axi_aclk", "tck")
RESETS = ("rst_n", "s_axi_aresetn", "trst_n")
BUILD_TIMEOUT_S = 1800
RUN_TIMEOUT_S = 600


class CannotRun(Exception):
    pass


def figure(key, text):
    print(f"scan_shift  {key:<10} {text}")


def plain(name):
    """An instance name without Verilog escapes."""
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "")


# ----------------------------------------------------------------------------
# Chain file
# ----------------------------------------------------------------------------

def read_chains(path):
    """The layout's chain listing: chain, position from scan_in, clock, edge, instance."""
    path = Path(path)
    if not path.is_file():
        raise CannotRun(f"{path} is missing")
    chains = {}
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) != 5 or not words[0].isdigit() or not words[1].isdigit() or words[3] not in ("rise", "fall"):
            raise CannotRun(f"{path} line {number}: expected 'CHAIN POSITION CLOCK EDGE INSTANCE'")
        chain = chains.setdefault(int(words[0]), {"clock": words[2], "flops": []})
        if int(words[1]) != len(chain["flops"]):
            raise CannotRun(f"{path} line {number}: position {words[1]} out of order")
        if words[2] != chain["clock"]:
            raise CannotRun(f"{path} line {number}: chain {words[0]} changes clock to {words[2]}")
        chain["flops"].append((plain(words[4]), words[3]))
    if sorted(chains) != list(range(CHAINS)):
        raise CannotRun(f"{path} gives chains {sorted(chains)}, not 0 to {CHAINS - 1}")
    for chain in chains.values():
        chain["length"] = len(chain["flops"])
    return chains


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1",
            "tri", "parameter", "localparam", "always", "initial", "specify", "endspecify", "function"}


def read_netlist(path, top):
    path = Path(path)
    if not path.is_file():
        raise CannotRun(f"{path} is missing")
    text = path.read_text(errors="replace")
    tops = re.findall(r"^\s*module\s+(\w+)", text, re.M)
    if top not in tops:
        raise CannotRun(f"{path} has no module {top}")
    body = re.search(rf"^\s*module\s+{re.escape(top)}\b(.*?)^\s*endmodule", text, re.M | re.S).group(1)
    ports = {}
    for direction, bus, names in re.findall(r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[\s*\d+\s*:\s*\d+\s*\])?([^;]+);",
                                            body, re.M):
        width = 1
        if bus:
            high, low = (int(value) for value in re.findall(r"\d+", bus))
            width = abs(high - low) + 1
        for name in names.split(","):
            ports[name.strip()] = (direction, width)
    if not ports:
        raise CannotRun(f"{path}: no port declarations read in {top}")
    instances = set()
    masters = set()
    for master, name in re.findall(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.M):
        if master not in KEYWORDS:
            masters.add(master)
            instances.add(plain(name))
    return ports, masters - set(tops), instances


# ----------------------------------------------------------------------------
# Models and bench
# ----------------------------------------------------------------------------

def cell_models(liberty, work):
    models = work / "cells.v"
    stamp = work / "cells.source"
    source = f"{liberty} {Path(liberty).stat().st_mtime}"
    if not (models.is_file() and stamp.is_file() and stamp.read_text() == source):
        command = ["yosys", "-q", "-p",
                   f"read_liberty -ignore_miss_func -ignore_miss_dir {liberty}; write_verilog -noattr {models}"]
        run = subprocess.run(command, capture_output=True, text=True, timeout=600, env={**os.environ, "TMPDIR": "/tmp"})
        if run.returncode != 0 or not models.is_file():
            raise CannotRun(f"yosys could not read {liberty}: {run.stderr.strip()[-300:]}")
        stamp.write_text(source)
    return models


def defined_modules(path):
    text = Path(path).read_text()
    found = {}
    for name, body in re.findall(r"^module\s+(\w+)\s*\((.*?)^endmodule", text, re.M | re.S):
        outputs = re.findall(r"^\s*output\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?(\w+)", body, re.M)
        found[name] = all(re.search(rf"^\s*assign\s+{output}\s*=", body, re.M) for output in outputs)
    return found


def macro_stubs(names, work):
    """Macros tied to zero: shifting never reads them."""
    folder = Path(os.environ.get("PDK_ROOT", "/nonexistent"), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "verilog")
    lines = []
    for name in sorted(names):
        model = folder / f"{name}.v"
        if not model.is_file():
            raise CannotRun(f"no model for {name}: {model} is missing")
        text = model.read_text(errors="replace")
        header = re.search(rf"module\s+{name}\s*\((.*?)\);", text, re.S)
        if not header:
            raise CannotRun(f"{model} has no port list")
        lines.append(f"module {name} ({header.group(1).strip()});")
        for direction, bus, port in re.findall(r"^\s*(input|output)\s+(\[[^\]]*\])?\s*(\w+)\s*;", text, re.M):
            lines.append(f"    {direction} {bus or ''} {port};")
            if direction == "output":
                lines.append(f"    assign {port} = 0;")
        lines.append("endmodule")
    path = work / "macros.v"
    path.write_text("\n".join(lines) + "\n")
    return path


def write_bench(top, ports, cycles, work):
    missing = [name for name in (*CLOCKS, *RESETS, "scan_en", "test_mode", "scan_in", "scan_out") if name not in ports]
    if missing:
        raise CannotRun(f"the netlist's top has no port {missing[0]}")
    if ports["scan_in"] != ("input", CHAINS) or ports["scan_out"] != ("output", CHAINS):
        raise CannotRun("scan_in and scan_out are not both eight bits wide")
    connections = []
    for name, (direction, width) in sorted(ports.items()):
        if name in CLOCKS:
            value = "shift_clock"
        elif name in RESETS or name in ("scan_en", "test_mode"):
            value = "1'b1"
        elif name == "scan_in":
            value = "scan_in"
        elif name == "scan_out":
            value = "scan_out"
        elif direction == "input":
            value = f"{width}'d0"
        else:
            value = ""
        connections.append(f"        .{name} ({value})")
    text = f"""`timescale 1ns/1ps

module scan_shift_tb;

    reg        shift_clock = 1'b0;
    reg  [7:0] scan_in     = 8'd0;
    wire [7:0] scan_out;
    integer    cycle;

    {top} dut (
{(","+chr(10)).join(connections)}
    );

    initial begin
        for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
            shift_clock = 1'b1;
            #{PERIOD_NS // 2};
            shift_clock = 1'b0;
            #{DRIVE_NS - PERIOD_NS // 2};
            scan_in = $urandom;
            #{STROBE_NS - DRIVE_NS};
            $display("SHIFT %0d %b %b", cycle, scan_in, scan_out);
            #{PERIOD_NS - STROBE_NS};
        end
        $display("SHIFT DONE");
        $finish;
    end

endmodule
"""
    path = work / "scan_shift_tb.v"
    path.write_text(text)
    return path


# ----------------------------------------------------------------------------
# Simulation and reading
# ----------------------------------------------------------------------------

def simulate(files, work, seed):
    objects = work / "obj"
    command = ["verilator", "--binary", "--timing", "-j", "4", "--top-module", "scan_shift_tb",
               "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
               "-Wno-TIMESCALEMOD", "--x-assign", "unique", "--x-initial", "unique",
               "-Mdir", str(objects), *[str(path) for path in files]]
    (work / "build.cmd").write_text(" ".join(command) + "\n")
    try:
        build = subprocess.run(command, cwd=work, capture_output=True, text=True, timeout=BUILD_TIMEOUT_S)
    except FileNotFoundError:
        raise CannotRun("verilator is not on PATH")
    except subprocess.TimeoutExpired:
        raise CannotRun(f"the build ran over {BUILD_TIMEOUT_S} s")
    (work / "build.log").write_text(build.stdout + build.stderr)
    if build.returncode != 0:
        raise CannotRun(f"the build failed; see {work / 'build.log'}")
    try:
        run = subprocess.run([str(objects / "Vscan_shift_tb"), "+verilator+rand+reset+2", f"+verilator+seed+{seed}"],
                             cwd=work, capture_output=True, text=True, timeout=RUN_TIMEOUT_S)
    except subprocess.TimeoutExpired:
        raise CannotRun(f"the simulation ran over {RUN_TIMEOUT_S} s")
    (work / "sim.log").write_text(run.stdout + run.stderr)
    if run.returncode != 0:
        raise CannotRun(f"the simulation stopped with exit {run.returncode}; see {work / 'sim.log'}")
    return run.stdout


def read_streams(log, cycles, work):
    inputs, outputs, done = [], [], False
    for line in log.splitlines():
        if not line.startswith("SHIFT"):
            continue
        words = line.split()
        if words == ["SHIFT", "DONE"]:
            done = True
        elif (len(words) == 4 and words[1] == str(len(inputs))
              and re.fullmatch(r"[01]{8}", words[2]) and re.fullmatch(r"[01]{8}", words[3])):
            inputs.append(words[2][::-1])
            outputs.append(words[3][::-1])
        else:
            raise CannotRun(f"unread line in {work / 'sim.log'}: {line}")
    if not done or len(inputs) != cycles:
        raise CannotRun(f"the simulation printed {len(inputs)} of {cycles} cycles; see {work / 'sim.log'}")
    return inputs, outputs


def shift_length(inputs, outputs, chain, longest):
    """Every delay at which the chain's output repeats its input."""
    sent = [cycle[chain] for cycle in inputs]
    seen = [cycle[chain] for cycle in outputs]
    return [delay for delay in range(1, longest + 1)
            if all(seen[cycle + delay] == sent[cycle] for cycle in range(len(sent) - delay))]


def check(netlist, top, chain_file, liberty, work, seed):
    work.mkdir(parents=True, exist_ok=True)
    chains = read_chains(chain_file)
    ports, masters, instances = read_netlist(netlist, top)
    absent = [name for chain in chains.values() for name, _ in chain["flops"] if name not in instances]
    if absent:
        raise CannotRun(f"{len(absent)} flops of the chain file are not in the netlist, such as {absent[0]}")

    cells = cell_models(liberty, work)
    models = defined_modules(cells)
    gates = defined_modules(CLOCK_GATES)
    incomplete = sorted(name for name in masters if name in models and not models[name] and name not in gates)
    if incomplete:
        raise CannotRun(f"the Liberty gives no function for {', '.join(incomplete)}")
    macros = {name for name in masters if name not in models and name not in gates}
    unknown = sorted(name for name in macros if not name.startswith("RM_IHPSG13_"))
    if unknown:
        raise CannotRun(f"no model for {', '.join(unknown)}")

    longest = max(chain["length"] for chain in chains.values())
    search = longest + 32
    cycles = search + longest + 64
    bench = write_bench(top, ports, cycles, work)
    # The read_liberty models come first, so the clock gates below take their place.
    files = [cells, CLOCK_GATES, macro_stubs(macros, work), Path(netlist).resolve(), bench]
    if not macros:
        files.remove(work / "macros.v")
    log = simulate(files, work, seed)
    inputs, outputs = read_streams(log, cycles, work)

    figure("netlist", str(netlist))
    if top != DEFAULT_TOP:
        figure("top", top)
    figure("chains", str(chain_file))
    figure("timing", f"{PERIOD_NS} ns period, scan_in set {DRIVE_NS} ns and scan_out read {STROBE_NS} ns after the rising edge")
    figure("cycles", f"{cycles}, macros tied off: {len(macros)} kinds")
    failed = False
    for index in range(CHAINS):
        chain = chains[index]
        found = shift_length(inputs, outputs, index, search)
        falling = sum(1 for _, edge in chain["flops"] if edge == "fall")
        ok = found == [chain["length"]]
        failed |= not ok
        seen = ",".join(str(value) for value in found) or "none"
        note = f"  {falling} falling-edge flops first" if falling else ""
        figure(f"chain {index}", f"{chain['clock']:<9} length {chain['length']:>5}  shifted {seen:>5}  "
                                 f"{'ok' if ok else 'MISS'}{note}")
    figure("result", "FAIL" if failed else "PASS")
    return not failed


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of the netlist.")
    parser.add_argument("--netlist", default=str(ROOT / "build" / "stack_test" / "place" / "stack_test.v"))
    parser.add_argument("--chains", default=str(ROOT / "build" / "stack_test" / "scan" / "stack_test.chains"))
    parser.add_argument("--top", default=os.environ.get("TOP") or DEFAULT_TOP,
                        help=f"top module of the netlist (default: $TOP, else {DEFAULT_TOP})")
    parser.add_argument("--liberty", help="Liberty for the cell models (default: the kit's typical)")
    parser.add_argument("--work", default=str(ROOT / "build" / "checks" / "scan_shift"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--selftest", action="store_true", help="a stitched and a broken small netlist")
    args = parser.parse_args()
    try:
        liberty = args.liberty
        if not liberty:
            pdk = os.environ.get("PDK_ROOT")
            if not pdk:
                raise CannotRun("PDK_ROOT is not set")
            liberty = str(Path(pdk, "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib"))
        if not Path(liberty).is_file():
            raise CannotRun(f"{liberty} is missing")
        work = Path(args.work)
        if args.selftest:
            good = check(CASES / "stitched.v", DEFAULT_TOP, CASES / "stack_test.chains", liberty, work / "selftest" / "stitched", args.seed)
            bad = check(CASES / "broken.v", DEFAULT_TOP, CASES / "stack_test.chains", liberty, work / "selftest" / "broken", args.seed)
            passed = good and not bad
            figure("selftest", "PASS" if passed else "FAIL")
            return 0 if passed else 1
        return 0 if check(args.netlist, args.top, args.chains, liberty, work / "run", args.seed) else 1
    except (CannotRun, OSError) as error:
        figure("result", f"ERROR {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
