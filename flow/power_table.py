#!/usr/bin/env python3
# ============================================================================
# power_table.py    Power of a sign-off power run, by unit of the block
# ============================================================================

"""Breaks a sign-off power run down by unit of the block.

Reads the run's power/instances.tsv (power of each instance), its
report.json (the totals and the check's own breakdown) and the final
netlist, and prints a table of power by unit: each engine, log writer, bank
port, the request port, BIST control, the AXI slave, the TAP with its
registers, the reset synchronizers, the clock tree, the clock gates, the
bank and log macros, the hold cells and the repair buffers.

Cells that synthesis left without a hierarchical name, and the buffers that
the layout added on data nets, are given to the unit whose registers,
macros or ports they drive, found by following their outputs forward
through the logic. Hold cells and repair buffers stay lines of their own,
with the units that they feed given beside.

Fails on a line that it cannot read, an instance that the netlist lacks, a
missing column, figure or file, and a sum that differs from the run's
power_mw by more than 0.1%.

    power_table.py --run build/power/r6_typ_1p20V_25C \
        --netlist build/stack_test_130/final/stack_test.v --title "R6, typical"
    power_table.py --case     the bad inputs of tests/cases/power_table
"""

import argparse
import collections
import json
import os
import re
import sys

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
           "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw",
           "workload_ns"]

# Output pins of the kit's cells and macros
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "A_DOUT"}

SEQUENTIAL = re.compile(r"^sg13g2_(s?dfr|dfrbp|sdfbbp|dllr|dlh|dll|sdfr|dfrbpq|sdfrbp)")
CLOCK_GATE = re.compile(r"^sg13g2_(s?lgcp)")
LAYOUT_ONLY = re.compile(r"^sg13g2_(fill|decap|antennanp)|^FILLER|^ANTENNA|^TAP|^PHY")


class TableError(Exception):
    pass


# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------

# Units by the hierarchical name that synthesis kept, first match wins
NAMED_UNITS = [
    (re.compile(r"^g_bank\[(\d)\]\.u_bank_port\.u_ram\.(?:g_macro\.)?u_macro$"), "bank macro {0}"),
    (re.compile(r"^g_log\[(\d)\]\.u_log_writer\.u_ram\.u_macro$"), "log macro {0}"),
    (re.compile(r"^g_engine\[(\d)\]\.g_present\.u_march_engine\."), "engine {0}"),
    (re.compile(r"^g_bank\[(\d)\]\.u_bank_port\."), "bank port {0}"),
    (re.compile(r"^g_log\[(\d)\]\.u_log_writer\."), "log writer {0}"),
    (re.compile(r"^g_engine\[(\d)\]\."), "engine {0}"),
    (re.compile(r"^u_request_port\."), "request port"),
    (re.compile(r"^u_bist_control\."), "BIST control (hub)"),
    (re.compile(r"^u_axi_slave\.|^u_axi_reset_sync\."), "AXI slave"),
    (re.compile(r"^u_tap_controller\.|^g_engine_register\[|^u_log_read_register\.|^u_die_access_unit\.|"
                r"^u_log_read_sib\.|^u_core_reset_tck_sync\."), "TAP and registers"),
    (re.compile(r"^u_core_reset_sync\.|^u_tap_reset_core_sync\.|^core_reset_delayed"), "reset synchronizers"),
]

# Units of the ports, for logic that only drives ports
PORT_UNITS = [
    (re.compile(r"^(req_|rsp_)"), "request port"),
    (re.compile(r"^s_axi_"), "AXI slave"),
    (re.compile(r"^(tap_|tck|trst_n|up_)"), "TAP and registers"),
    (re.compile(r"^scan_"), "scan ports"),
]

# Cells that the layout added, by name
CLOCK_TREE = re.compile(r"^(clkbuf_|clk_trunk_buf_|clkload|sram_clock_)")
HOLD = re.compile(r"^hold\d+$")
REPAIR = re.compile(r"^(rebuffer|fanout|load_slew|max_cap|input|output|split|wire|place|gate_)\d+$")
SPARE = re.compile(r"^spare_")

ORDER = (["engine %d" % k for k in range(8)] + ["log writer %d" % k for k in range(4)]
         + ["bank port %d" % k for k in range(8)]
         + ["request port", "BIST control (hub)", "AXI slave", "TAP and registers", "reset synchronizers",
            "scan ports", "tie cells", "clock tree", "clock gates", "hold cells", "repair buffers", "spare cells",
            "fill, tap and antenna cells"]
         + ["bank macro %d" % k for k in range(8)] + ["log macro %d" % k for k in range(4)])


def named_unit(name):
    for pattern, unit in NAMED_UNITS:
        match = pattern.search(name)
        if match:
            return unit.format(*match.groups())
    return None


def owner(unit):
    """Logic that drives a macro belongs to the unit that holds the macro."""
    match = re.match(r"^(bank|log) macro (\d)$", unit)
    if match:
        return ("bank port %s" if match.group(1) == "bank" else "log writer %s") % match.group(2)
    return unit


def port_unit(name):
    for pattern, unit in PORT_UNITS:
        if pattern.search(name):
            return unit
    return None


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

def read_netlist(path):
    """Instances with their cell, output nets and input nets, and each net's loads."""
    if not os.path.isfile(path):
        raise TableError("no netlist %s" % path)
    text = open(path).read()
    body = text[text.find(";", text.find("module ")) + 1:]
    statements = body.split(";")
    cells = {}
    loads = collections.defaultdict(list)
    port_nets = {}
    for statement in statements:
        statement = statement.strip()
        if not statement or statement.startswith(("wire", "input", "output", "endmodule", "assign")):
            if statement.startswith("assign"):
                match = re.match(r"assign\s+(\S+)\s*=\s*(\S+)", statement)
                if match:
                    port_nets[match.group(2)] = match.group(1)
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise TableError("netlist line not read: %s" % statement[:120])
        cell, name, pins = match.group(1), match.group(2), match.group(3)
        name = name.lstrip("\\")
        outputs, inputs = [], []
        for pin, nets in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", pins, re.S):
            net_list = [n.strip().lstrip("\\") for n in nets.strip("{}").split(",") if n.strip()]
            (outputs if pin in OUTPUT_PINS else inputs).extend(net_list)
        cells[name] = (cell, outputs, inputs)
        for net in inputs:
            loads[net].append(name)
    return cells, loads, port_nets


def forward_units(name, cells, loads, port_nets, units, memo, limit=400):
    """Units of the registers, macros and ports that a cell's outputs reach."""
    if name in memo:
        return memo[name]
    found = collections.Counter()
    seen = {name}
    frontier = [name]
    steps = 0
    while frontier and steps < limit:
        current = frontier.pop()
        steps += 1
        for net in cells[current][1]:
            if net in port_nets:
                unit = port_unit(port_nets[net])
                if unit:
                    found[unit] += 1
            unit = port_unit(net)
            if unit and net not in loads:
                found[unit] += 1
            for load in loads.get(net, []):
                if load in seen:
                    continue
                seen.add(load)
                unit = units.get(load)
                if unit:
                    found[unit] += 1
                else:
                    frontier.append(load)
    memo[name] = found
    return found


# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

def read_instances(path):
    if not os.path.isfile(path):
        raise TableError("no instance power %s" % path)
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            raise TableError("instances.tsv columns %s, expected %s" % (header, COLUMNS))
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS):
                raise TableError("instances.tsv line %d not read: %r" % (number, line[:120]))
            try:
                values = [float(v) for v in fields[2:]]
            except ValueError:
                raise TableError("instances.tsv line %d not read: %r" % (number, line[:120]))
            rows.append((fields[0], fields[1], values))
    if not rows:
        raise TableError("instances.tsv has no instance")
    return rows


def read_figures(path):
    if not os.path.isfile(path):
        raise TableError("no report %s" % path)
    report = json.load(open(path))
    figures = report.get("figures", {})
    missing = [f for f in FIGURES if not isinstance(figures.get(f), (int, float))]
    if missing:
        raise TableError("report.json lacks %s" % ", ".join(missing))
    return figures


def classify(rows, cells, loads, port_nets):
    """Unit of each instance; hold cells and repair buffers with the units that they feed."""
    units = {}
    for name, cell, _ in rows:
        if name not in cells and not LAYOUT_ONLY.search(name) and not LAYOUT_ONLY.search(cell):
            raise TableError("instance %s (%s) is not in the netlist" % (name, cell))
    for name, (cell, _, _) in cells.items():
        unit = named_unit(name)
        if unit:
            units[name] = unit
    result = {}
    feeds = {}
    memo = {}
    for name, cell, _ in rows:
        if LAYOUT_ONLY.search(name) or LAYOUT_ONLY.search(cell):
            result[name] = "fill, tap and antenna cells"
        elif SPARE.search(name):
            result[name] = "spare cells"
        elif cell.startswith("sg13g2_tie"):
            result[name] = "tie cells"
        elif CLOCK_TREE.search(name):
            result[name] = "clock tree"
            reached = forward_units(name, cells, loads, port_nets, units, memo)
            if reached:
                feeds[name] = reached.most_common(1)[0][0]
        elif name in units and CLOCK_GATE.search(cell):
            result[name] = "clock gates"
        elif name in units:
            result[name] = units[name]
        else:
            reached = forward_units(name, cells, loads, port_nets, units, memo)
            if HOLD.search(name):
                result[name] = "hold cells"
            elif REPAIR.search(name):
                result[name] = "repair buffers"
            elif reached:
                result[name] = owner(reached.most_common(1)[0][0])
            else:
                raise TableError("instance %s (%s) reaches no register, macro or port" % (name, cells[name][0]))
            if result[name] in ("hold cells", "repair buffers") and reached:
                feeds[name] = reached.most_common(1)[0][0]
    return result, feeds


def table(run, netlist, title):
    rows = read_instances(os.path.join(run, "power", "instances.tsv"))
    figures = read_figures(os.path.join(run, "report.json"))
    cells, loads, port_nets = read_netlist(netlist)
    result, feeds = classify(rows, cells, loads, port_nets)

    total = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    fed = collections.defaultdict(lambda: collections.defaultdict(float))
    for name, cell, (internal, switching, leakage, whole) in rows:
        unit = result[name]
        entry = total[unit]
        entry[0] += 1
        if SEQUENTIAL.search(cell):
            entry[1] += whole
        else:
            entry[2] += whole
        entry[3] += leakage
        entry[4] += whole
        if name in feeds:
            fed[unit][feeds[name]] += whole

    sum_mw = sum(entry[4] for entry in total.values()) * 1e3
    if abs(sum_mw - figures["power_mw"]) > 1e-3 * figures["power_mw"]:
        raise TableError("instances add up to %.3f mW, the run gives power_mw %.3f" % (sum_mw, figures["power_mw"]))

    out = []
    out.append(title)
    out.append("")
    out.append("Run %s, %d instances, window %.0f ns" % (run, len(rows), figures["workload_ns"]))
    out.append("")
    out.append("Sign-off's breakdown (mW): total %.3f; clock %.3f, sequential %.3f, combinational %.3f, "
               "macro %.3f; internal %.3f, switching %.3f, leakage %.4f"
               % tuple(figures[f] for f in ["power_mw", "clock_power_mw", "sequential_power_mw",
                                             "combinational_power_mw", "macro_power_mw", "internal_power_mw",
                                             "switching_power_mw", "leakage_power_mw"]))
    out.append("")
    header = "%-28s %9s %12s %12s %12s %12s %7s" % ("unit", "instances", "registers mW", "other mW",
                                                  "leakage mW", "total mW", "share")
    out.append(header)
    out.append("-" * len(header))
    names = [u for u in ORDER if u in total] + sorted(u for u in total if u not in ORDER)
    groups = collections.OrderedDict()
    for unit in names:
        count, registers, other, leakage, whole = total[unit]
        out.append("%-28s %9d %12.3f %12.3f %12.4f %12.3f %6.1f%%"
                   % (unit, count, registers * 1e3, other * 1e3, leakage * 1e3, whole * 1e3,
                      100.0 * whole * 1e3 / figures["power_mw"]))
        group = re.sub(r" \d$", "s", unit)
        groups.setdefault(group, 0.0)
        groups[group] += whole
    out.append("-" * len(header))
    out.append("%-28s %9d %12s %12s %12s %12.3f" % ("sum", len(rows), "", "", "", sum_mw))
    out.append("")
    out.append("By kind of unit (mW and share)")
    for group, whole in groups.items():
        out.append("  %-30s %8.3f %6.1f%%" % (group, whole * 1e3, 100.0 * whole * 1e3 / figures["power_mw"]))
    for unit in ("clock tree", "hold cells", "repair buffers"):
        if unit in fed:
            out.append("")
            out.append("%s, by the unit that they feed (mW)" % unit.capitalize())
            for target, whole in sorted(fed[unit].items(), key=lambda item: -item[1]):
                if whole < 5e-6:
                    continue
                out.append("  %-30s %8.3f" % (target, whole * 1e3))
    return "\n".join(out) + "\n"


def run_cases(case_dir):
    """Each bad case must fail, and the good case must pass."""
    failures = 0
    for case in sorted(os.listdir(case_dir)):
        path = os.path.join(case_dir, case)
        if not os.path.isdir(path):
            continue
        try:
            table(path, os.path.join(path, "netlist.v"), case)
            passed = True
            reason = ""
        except TableError as error:
            passed = False
            reason = str(error)
        expect_pass = case.startswith("good")
        status = "ok" if passed == expect_pass else "WRONG"
        if passed != expect_pass:
            failures += 1
        print("power_table case %-24s %s  %s" % (case, "passes" if passed else "fails", reason))
        print("power_table case %-24s %s" % (case, status))
    if failures:
        print("power_table cases: FAIL (%d)" % failures)
        return 1
    print("power_table cases: PASS")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--run", help="sign-off output folder of a power run")
    parser.add_argument("--netlist", help="final netlist of the layout")
    parser.add_argument("--title", default="Power by unit")
    parser.add_argument("--case", action="store_true", help="run the cases in tests/cases/power_table")
    args = parser.parse_args()
    if args.case:
        here = os.path.dirname(os.path.abspath(__file__))
        return run_cases(os.path.join(here, "..", "tests", "cases", "power_table"))
    if not args.run or not args.netlist:
        parser.error("--run and --netlist are needed")
    try:
        sys.stdout.write(table(args.run, args.netlist, args.title))
    except TableError as error:
        print("power_table: FAIL %s" % error)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
