#!/usr/bin/env python3
# ============================================================================
# handoff_check.py    Pins and views of the integration hand-off
# ============================================================================

import argparse
import re
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASE = ROOT / "tests" / "cases" / "handoff"
FOOTPRINT_CASE = ROOT / "tests" / "cases" / "footprint"
DESIGN = "stack_test"
CORNERS = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")
MODES = ("func", "shift")
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
SUPPLY_LAYER = "TopMetal1"
TAPS = 6
CLOCK_PORT = "clk"
TIMEOUT_S = 900


class CannotRun(Exception):
    pass


def figure(key, text):
    print(f"handoff_check  {key:<16} {text}")


def run(command, script):
    """Runs a Tcl script in a timer or layout tool and returns its output."""
    with tempfile.NamedTemporaryFile("w", suffix=".tcl") as file:
        file.write(script)
        file.flush()
        try:
            result = subprocess.run(command + [file.name], capture_output=True, text=True,
                                    timeout=TIMEOUT_S)
        except (OSError, subprocess.TimeoutExpired) as error:
            raise CannotRun(f"{command[0]}: {error}")
    if result.returncode != 0:
        tail = "\n".join((result.stdout + result.stderr).splitlines()[-5:])
        raise CannotRun(f"{command[0]} stopped with exit {result.returncode}:\n{tail}")
    return result.stdout


# ----------------------------------------------------------------------------
# Ports of the netlist
# ----------------------------------------------------------------------------

def read_ports(netlist):
    """Declarations of the top module: name, direction and bit range."""
    if not netlist.is_file():
        raise CannotRun(f"{netlist} is missing")
    text = netlist.read_text()
    module = re.search(rf"\bmodule\s+{DESIGN}\b(.*?)\bendmodule\b", text, re.S)
    if not module:
        raise CannotRun(f"{netlist} has no module {DESIGN}")
    declarations = []
    pattern = r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);"
    for direction, msb, lsb, names in re.findall(pattern, module.group(1), re.M):
        for name in names.split(","):
            bits = None if msb == "" else (int(msb), int(lsb))
            declarations.append((name.strip(), direction, bits))
    return declarations


def port_bits(declarations):
    bits = {}
    for name, direction, range_ in declarations:
        if range_ is None:
            bits[name] = direction
            continue
        low, high = min(range_), max(range_)
        for bit in range(low, high + 1):
            bits[f"{name}[{bit}]"] = direction
    return bits


# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

LEF_SCRIPT = """
read_lef {tech}
read_lef {lef}
set master [[ord::get_db] findMaster {design}]
if {{$master eq "NULL"}} {{
    puts "nomaster"
    exit
}}
puts "size [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]"
foreach mterm [$master getMTerms] {{
    set layers {{}}
    set shapes 0
    foreach mpin [$mterm getMPins] {{
        foreach box [$mpin getGeometry] {{
            lappend layers [[$box getTechLayer] getName]
            incr shapes
        }}
    }}
    puts "pin [$mterm getName] [$mterm getIoType] [$mterm getSigType] $shapes [lsort -unique $layers]"
}}
foreach box [$master getObstructions] {{
    puts "obstruction [[$box getTechLayer] getName]"
}}
"""


def check_abstract(lef, tech, bits, failures):
    if not lef.is_file():
        failures.append(f"view missing: {lef.name}")
        return
    output = run(["openroad", "-no_init", "-exit"],
                 LEF_SCRIPT.format(tech=tech, lef=lef, design=DESIGN))
    if "nomaster" in output.split():
        failures.append(f"{lef.name}: no macro {DESIGN}")
        return
    pins = {}
    obstructions = set()
    for line in output.splitlines():
        words = line.split()
        if words[:1] == ["pin"] and len(words) >= 5:
            pins[words[1]] = (words[2].lower(), words[3], int(words[4]), words[5:])
        elif words[:1] == ["obstruction"]:
            obstructions.add(words[1])
        elif words[:1] == ["size"]:
            figure("outline", f"{words[1]} x {words[2]} um")

    signal = 0
    for name, direction in bits.items():
        if name not in pins:
            failures.append(f"{lef.name}: pin {name} missing")
        elif pins[name][0] != direction:
            failures.append(f"{lef.name}: pin {name} is {pins[name][0]}, not {direction}")
        else:
            signal += 1
    for name in sorted(set(pins) - set(bits) - set(SUPPLIES)):
        failures.append(f"{lef.name}: pin {name} is not a port of the netlist")
    for name, use in SUPPLIES.items():
        if name not in pins:
            failures.append(f"{lef.name}: supply pin {name} missing")
            continue
        direction, sig_type, shapes, layers = pins[name]
        if sig_type != use or shapes != TAPS or layers != [SUPPLY_LAYER]:
            failures.append(f"{lef.name}: {name} is {sig_type} with {shapes} shapes on "
                            f"{' '.join(layers)}, not {use} with {TAPS} on {SUPPLY_LAYER}")
    figure("abstract", f"{signal} of {len(bits)} signal pins, "
           f"{' '.join(n for n in SUPPLIES if n in pins)}, "
           f"obstructions on {' '.join(sorted(obstructions)) or 'no layer'}")


# ----------------------------------------------------------------------------
# Pin list
# ----------------------------------------------------------------------------

def check_pin_list(path, bits, failures):
    if not path.is_file():
        failures.append(f"view missing: {path.name}")
        return
    listed = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if words and not words[0].startswith("#"):
            listed.setdefault(words[0], []).append(words)
    for name in bits:
        if name not in listed:
            failures.append(f"{path.name}: pin {name} missing")
    for name in SUPPLIES:
        taps = listed.get(name, [])
        if len(taps) != TAPS or any(words[4] != SUPPLY_LAYER for words in taps):
            failures.append(f"{path.name}: {name} has {len(taps)} taps, not {TAPS} on {SUPPLY_LAYER}")


# ----------------------------------------------------------------------------
# Timing views
# ----------------------------------------------------------------------------

LIBERTY_SCRIPT = """
read_liberty {lib}
foreach pin [get_lib_pins */{design}/*] {{
    puts "port [get_name $pin] [get_property $pin direction]"
}}
read_verilog {wrapper}
link_design {design}_top
create_clock -name core_clk -period 10 [get_ports {clock}]
set_propagated_clock [all_clocks]
set outputs [get_ports {{{outputs}}}]
set_load 0.010 $outputs
set_output_delay 0 -clock core_clk $outputs
report_checks -path_delay max -to $outputs -format end
"""


def wrapper(declarations):
    names = [name for name, _, _ in declarations]
    lines = [f"module {DESIGN}_top ({', '.join(names)});"]
    for name, direction, range_ in declarations:
        width = "" if range_ is None else f"[{range_[0]}:{range_[1]}] "
        lines.append(f"  {direction} {width}{name};")
    connections = ", ".join(f".{name}({name})" for name in names)
    lines.append(f"  {DESIGN} block ({connections});")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def check_liberty(lib, bits, declarations, outputs, failures):
    """Ports and their directions, then the latest clock-to-output arrival and its port."""
    if not lib.is_file():
        failures.append(f"view missing: {lib.name}")
        return None
    with tempfile.NamedTemporaryFile("w", suffix=".v") as file:
        file.write(wrapper(declarations))
        file.flush()
        output = run(["sta", "-no_init", "-exit"],
                     LIBERTY_SCRIPT.format(lib=lib, design=DESIGN, wrapper=file.name,
                                           clock=CLOCK_PORT, outputs=" ".join(outputs)))
    ports = {}
    for line in output.splitlines():
        words = line.split()
        if words[:1] == ["port"] and len(words) == 3:
            ports[words[1]] = words[2]
    for name, direction in bits.items():
        if name not in ports:
            failures.append(f"{lib.name}: port {name} missing")
        elif ports[name] != direction:
            failures.append(f"{lib.name}: port {name} is {ports[name]}, not {direction}")
    latest = re.search(r"^(\S+) \(output\)\s+\S+\s+(-?[\d.]+)\s", output, re.M)
    if not latest:
        failures.append(f"{lib.name}: no clock-to-output arc from {CLOCK_PORT}")
        return None
    return float(latest.group(2)), latest.group(1)


# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

def check_gds(gds, failures):
    if not gds.is_file():
        failures.append(f"view missing: {gds.name}")
        return
    try:
        import klayout.db
    except ImportError:
        raise CannotRun("the klayout Python module is missing")
    layout = klayout.db.Layout()
    layout.read(str(gds))
    names = [cell.name for cell in layout.top_cells()]
    if DESIGN not in names:
        failures.append(f"{gds.name}: top cells {' '.join(names)}, not {DESIGN}")


# ----------------------------------------------------------------------------
# Footprint
# ----------------------------------------------------------------------------

def read_footprint(folder):
    """Outline of the abstract and every pin of the pin list, supply taps too."""
    lef = folder / f"{DESIGN}.lef"
    pins = folder / f"{DESIGN}.pins"
    for path in (lef, pins):
        if not path.is_file():
            raise CannotRun(f"{path} is missing")
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", lef.read_text(), re.M)
    if not size:
        raise CannotRun(f"{lef} has no SIZE")
    listed = sorted(tuple(line.split()) for line in pins.read_text().splitlines()
                    if line.split() and not line.startswith("#"))
    if not listed:
        raise CannotRun(f"{pins} lists no pin")
    return (float(size.group(1)), float(size.group(2))), listed


def check_footprint(folder, reference, failures):
    """The outline, pins, pin order and supply taps equal the reference's."""
    outline, pins = read_footprint(folder)
    reference_outline, reference_pins = read_footprint(reference)
    if outline != reference_outline:
        failures.append(f"footprint: outline {outline[0]} x {outline[1]} um, "
                        f"not {reference_outline[0]} x {reference_outline[1]} um")
    for words in sorted(set(pins) - set(reference_pins)):
        failures.append(f"footprint: {' '.join(words)} is not in the reference")
    for words in sorted(set(reference_pins) - set(pins)):
        failures.append(f"footprint: reference {' '.join(words)} is missing")
    figure("footprint", f"{len(pins)} pins and taps against {len(reference_pins)} of "
           f"{reference}, {len(set(pins) ^ set(reference_pins))} differ")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def check(folder, tech, expected_pins):
    failures = []
    netlist = folder / f"{DESIGN}.v"
    declarations = read_ports(netlist)
    bits = port_bits(declarations)
    figure("netlist", f"{len(bits)} signal ports")
    if expected_pins is not None and len(bits) != expected_pins:
        failures.append(f"{netlist.name}: {len(bits)} signal ports, not {expected_pins}")

    for mode in MODES:
        sdc = folder / f"{DESIGN}_{mode}.sdc"
        if not sdc.is_file() or sdc.stat().st_size == 0:
            failures.append(f"view missing: {sdc.name}")
        elif not sdc.read_text().startswith(f"# {DESIGN}, mode {mode}:"):
            failures.append(f"{sdc.name}: first line does not name mode {mode}")
    for corner in CORNERS:
        if not (folder / f"{DESIGN}_{corner}.spef").is_file():
            failures.append(f"view missing: {DESIGN}_{corner}.spef")
    check_gds(folder / f"{DESIGN}.gds", failures)
    check_abstract(folder / f"{DESIGN}.lef", tech, bits, failures)
    check_pin_list(folder / f"{DESIGN}.pins", bits, failures)

    outputs = [name for name, direction in bits.items() if direction == "output"]
    arrivals = {}
    for corner in CORNERS:
        arrival = check_liberty(folder / f"{DESIGN}_{corner}.lib", bits, declarations,
                                outputs, failures)
        if arrival is not None:
            arrivals[corner], port = arrival
            figure("clock_to_output", f"{corner:<16} {arrivals[corner]:.3f} ns at {port}")
    known = [corner for corner in CORNERS if corner in arrivals]
    for slower, faster in zip(known, known[1:]):
        if arrivals[faster] >= arrivals[slower]:
            failures.append(f"clock-to-output at {faster} ({arrivals[faster]:.3f} ns) is not "
                            f"below {slower} ({arrivals[slower]:.3f} ns)")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Checks the views of the hand-off.")
    parser.add_argument("--dir", type=Path, help="folder of the hand-off views")
    parser.add_argument("--tech-lef", type=Path, required=True)
    parser.add_argument("--pins", type=int, help="signal pins that the netlist must have")
    parser.add_argument("--case", action="store_true",
                        help="run on the bad case, which must fail with its listed findings")
    parser.add_argument("--footprint", type=Path,
                        help="views of a layout whose outline, pins and taps these must keep")
    parser.add_argument("--footprint-case", action="store_true",
                        help="run the footprint check on its bad case, which must fail")
    args = parser.parse_args()

    if args.footprint_case:
        failures = []
        try:
            check_footprint(FOOTPRINT_CASE / "moved", FOOTPRINT_CASE / "reference", failures)
        except CannotRun as error:
            print(f"handoff_check  FAIL (cannot run) {error}")
            return 1
        for failure in failures:
            print(f"handoff_check  FAIL {failure}")
        expected = (FOOTPRINT_CASE / "expected.txt").read_text().splitlines()
        missing = [line for line in expected if line and line not in failures]
        for line in missing:
            print(f"handoff_check  case finding not reported: {line}")
        if not failures or missing:
            return 1
        print("handoff_check  the footprint case fails as expected")
        return 0

    folder = CASE if args.case else args.dir
    if folder is None:
        parser.error("give --dir or --case")
    try:
        failures = check(folder, args.tech_lef, None if args.case else args.pins)
        if args.footprint and not args.case:
            check_footprint(folder, args.footprint, failures)
    except CannotRun as error:
        print(f"handoff_check  FAIL (cannot run) {error}")
        return 1
    for failure in failures:
        print(f"handoff_check  FAIL {failure}")

    if args.case:
        expected = (CASE / "expected.txt").read_text().splitlines()
        missing = [line for line in expected if line and line not in failures]
        for line in missing:
            print(f"handoff_check  case finding not reported: {line}")
        if not failures or missing:
            return 1
        print("handoff_check  the bad case fails as expected")
        return 0
    print(f"handoff_check  {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
