#!/usr/bin/env python3
# ============================================================================
# handoff_check.py    Pins and views of the integration hand-off
# ============================================================================

import argparse
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASE = ROOT / "tests" / "cases" / "handoff"
FOOTPRINT_CASE = ROOT / "tests" / "cases" / "footprint"
OWN_CASE = ROOT / "tests" / "cases" / "handoff_own"
DESIGN = "stack_test"
CORNERS = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")
MODES = ("func", "shift")
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
SUPPLY_LAYER = "TopMetal1"
TAPS = 6
CLOCK_PORT = "clk"
TIMEOUT_S = 900
# Pin positions of the abstract and the pin list agree to a database unit
POSITION_UM = 0.001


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

def read_ports(netlist, name):
    """Declarations of the top module: name, direction and bit range."""
    if not netlist.is_file():
        raise CannotRun(f"{netlist} is missing")
    text = netlist.read_text()
    module = re.search(rf"\bmodule\s+{re.escape(name)}\b(.*?)\bendmodule\b", text, re.S)
    if not module:
        raise CannotRun(f"{netlist} has no module {name}")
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
            set layer [[$box getTechLayer] getName]
            lappend layers $layer
            incr shapes
            set x [ord::dbu_to_microns [expr {{[$box xMin] + [$box xMax]}}]]
            set y [ord::dbu_to_microns [expr {{[$box yMin] + [$box yMax]}}]]
            puts "shape [$mterm getName] $layer [expr {{$x / 2.0}}] [expr {{$y / 2.0}}]"
        }}
    }}
    puts "pin [$mterm getName] [$mterm getIoType] [$mterm getSigType] $shapes [lsort -unique $layers]"
}}
foreach box [$master getObstructions] {{
    puts "obstruction [[$box getTechLayer] getName]"
}}
"""


def check_abstract(lef, tech, name, bits, failures):
    """Pins and supplies of the macro; returns its size and pin shapes."""
    if not lef.is_file():
        failures.append(f"view missing: {lef.name}")
        return None, []
    output = run(["openroad", "-no_init", "-exit"],
                 LEF_SCRIPT.format(tech=tech, lef=lef, design=name))
    if "nomaster" in output.split():
        failures.append(f"{lef.name}: no macro {name}")
        return None, []
    pins = {}
    obstructions = set()
    drawn = []
    size = None
    for line in output.splitlines():
        words = line.split()
        if words[:1] == ["pin"] and len(words) >= 5:
            pins[words[1]] = (words[2].lower(), words[3], int(words[4]), words[5:])
        elif words[:1] == ["shape"] and len(words) == 5:
            drawn.append((words[1], words[2], float(words[3]), float(words[4])))
        elif words[:1] == ["obstruction"]:
            obstructions.add(words[1])
        elif words[:1] == ["size"]:
            size = (float(words[1]), float(words[2]))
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
    return size, drawn


# ----------------------------------------------------------------------------
# Pin list
# ----------------------------------------------------------------------------

def check_pin_list(path, bits, failures):
    """Every port and tap listed, with the netlist's direction; returns the rows."""
    if not path.is_file():
        failures.append(f"view missing: {path.name}")
        return []
    listed = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if words and not words[0].startswith("#"):
            if len(words) != 7:
                raise CannotRun(f"{path} has a row of {len(words)} columns, not 7: {line}")
            listed.setdefault(words[0], []).append(words)
    for name in bits:
        if name not in listed:
            failures.append(f"{path.name}: pin {name} missing")
        elif any(words[1] != bits[name] for words in listed[name]):
            failures.append(f"{path.name}: pin {name} is {listed[name][0][1]}, not {bits[name]}")
    for name in sorted(set(listed) - set(bits) - set(SUPPLIES)):
        failures.append(f"{path.name}: pin {name} is not a port of the netlist")
    for name in SUPPLIES:
        taps = listed.get(name, [])
        if len(taps) != TAPS or any(words[4] != SUPPLY_LAYER for words in taps):
            failures.append(f"{path.name}: {name} has {len(taps)} taps, not {TAPS} on {SUPPLY_LAYER}")
    return [words for rows in listed.values() for words in rows]


def check_positions(lef, pins, shapes, origin, failures):
    """Each row of the pin list is one shape of the abstract, at its place."""
    def key(name, layer, x, y):
        return name, layer, round(x / POSITION_UM), round(y / POSITION_UM)

    listed = {key(words[0], words[4], float(words[5]) - origin[0], float(words[6]) - origin[1])
              for words in pins}
    drawn = {key(*shape) for shape in shapes}
    for name, layer, x, y in sorted(listed - drawn):
        failures.append(f"{lef.stem}.pins: {name} on {layer} at {x * POSITION_UM:.3f} {y * POSITION_UM:.3f} "
                        f"is no shape of {lef.name}")
    for name, layer, x, y in sorted(drawn - listed):
        failures.append(f"{lef.name}: {name} on {layer} at {x * POSITION_UM:.3f} {y * POSITION_UM:.3f} "
                        f"is not in the pin list")
    figure("positions", f"{len(listed & drawn)} of {len(listed)} listed pins and taps on the abstract's shapes")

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


def wrapper(design, declarations):
    names = [name for name, _, _ in declarations]
    lines = [f"module {design}_top ({', '.join(names)});"]
    for name, direction, range_ in declarations:
        width = "" if range_ is None else f"[{range_[0]}:{range_[1]}] "
        lines.append(f"  {direction} {width}{name};")
    connections = ", ".join(f".{name}({name})" for name in names)
    lines.append(f"  {design} block ({connections});")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def corner_conditions(corner):
    """Voltage and temperature that a corner's name gives, such as fast_1p32V_m40C."""
    match = re.fullmatch(r"\w+?_(\d+)p(\d+)V_(m?)(\d+)C", corner)
    return float(f"{match.group(1)}.{match.group(2)}"), float(f"{'-' if match.group(3) else ''}{match.group(4)}")


def check_header(lib, design, corner, failures):
    """Library and cell names and the nominal conditions of the corner."""
    text = lib.read_text(errors="replace")
    library = re.search(r"^\s*library\s*\(\s*\"?([^\s\")]+)", text, re.M)
    cells = re.findall(r"^\s*cell\s*\(\s*\"?([^\s\")]+)", text, re.M)
    if not library or library.group(1) != f"{design}_{corner}":
        failures.append(f"{lib.name}: library {library.group(1) if library else 'unnamed'}, "
                        f"not {design}_{corner}")
    if cells != [design]:
        failures.append(f"{lib.name}: cells {' '.join(cells) or 'none'}, not {design}")
    voltage, temperature = corner_conditions(corner)
    for key, wanted in (("nom_voltage", voltage), ("nom_temperature", temperature)):
        found = re.search(rf"^\s*{key}\s*:\s*(-?[\d.]+)\s*;", text, re.M)
        if not found:
            failures.append(f"{lib.name}: no {key}")
        elif abs(float(found.group(1)) - wanted) > 1e-6:
            failures.append(f"{lib.name}: {key} {found.group(1)}, not {wanted:g} of {corner}")


def check_liberty(lib, design, corner, bits, declarations, outputs, failures):
    """Ports and their directions, then the latest clock-to-output arrival and its port."""
    if not lib.is_file():
        failures.append(f"view missing: {lib.name}")
        return None
    check_header(lib, design, corner, failures)
    with tempfile.NamedTemporaryFile("w", suffix=".v") as file:
        file.write(wrapper(design, declarations))
        file.flush()
        output = run(["sta", "-no_init", "-exit"],
                     LIBERTY_SCRIPT.format(lib=lib, design=design, wrapper=file.name,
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

def check_gds(gds, design, failures):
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
    if design not in names:
        failures.append(f"{gds.name}: top cells {' '.join(names)}, not {design}")


def read_def(path):
    """Design name, die corners in um and pin count from a DEF's header and PINS line."""
    if not path.is_file():
        raise CannotRun(f"{path} is missing")
    design = units = die = pins = None
    with open(path, errors="replace") as stream:
        for line in stream:
            words = line.split()
            if words[:1] == ["DESIGN"] and len(words) >= 2:
                design = words[1]
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[:1] == ["DIEAREA"]:
                die = [int(value) for value in re.findall(r"-?\d+", line)]
            elif words[:1] == ["PINS"] and len(words) >= 2:
                pins = int(words[1])
                break
    if None in (design, units, die, pins) or len(die) != 4:
        raise CannotRun(f"{path}: no DESIGN, UNITS, rectangular DIEAREA or PINS read")
    return design, [value / units for value in die], pins


def check_def(path, design, size, shapes, failures):
    """The abstract's macro is the DEF's die, with one pin for each of its pins."""
    found, die, pins = read_def(path)
    if found != design:
        failures.append(f"{path.name}: design {found}, not {design}")
    width, height = die[2] - die[0], die[3] - die[1]
    figure("die", f"{width:.3f} x {height:.3f} um in {path}")
    if size is not None and (abs(size[0] - width) > POSITION_UM or abs(size[1] - height) > POSITION_UM):
        failures.append(f"{design}.lef: size {size[0]:.3f} x {size[1]:.3f} um, "
                        f"not the die's {width:.3f} x {height:.3f} um")
    drawn = len({shape[0] for shape in shapes})
    if shapes and drawn != pins:
        failures.append(f"{design}.lef: {drawn} pins, not the DEF's {pins}")
    return die[0], die[1]


# ----------------------------------------------------------------------------
# Footprint
# ----------------------------------------------------------------------------

def read_footprint(folder, design):
    """Outline of the abstract and every pin of the pin list, supply taps too."""
    lef = folder / f"{design}.lef"
    pins = folder / f"{design}.pins"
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


def check_footprint(folder, design, reference, failures):
    """The outline, pins, pin order and supply taps equal the reference's."""
    outline, pins = read_footprint(folder, design)
    names = sorted(path.stem for path in reference.glob("*.lef"))
    if len(names) != 1:
        raise CannotRun(f"{reference} holds {len(names)} abstracts, not one")
    reference_outline, reference_pins = read_footprint(reference, names[0])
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

def check(folder, design, tech, expected_pins, def_path=None):
    failures = []
    netlist = folder / f"{design}.v"
    declarations = read_ports(netlist, design)
    bits = port_bits(declarations)
    figure("netlist", f"{len(bits)} signal ports")
    if expected_pins is not None and len(bits) != expected_pins:
        failures.append(f"{netlist.name}: {len(bits)} signal ports, not {expected_pins}")

    for mode in MODES:
        sdc = folder / f"{design}_{mode}.sdc"
        if not sdc.is_file() or sdc.stat().st_size == 0:
            failures.append(f"view missing: {sdc.name}")
        elif not sdc.read_text().startswith(f"# {design}, mode {mode}:"):
            failures.append(f"{sdc.name}: first line does not name mode {mode}")
    for corner in CORNERS:
        if not (folder / f"{design}_{corner}.spef").is_file():
            failures.append(f"view missing: {design}_{corner}.spef")
    check_gds(folder / f"{design}.gds", design, failures)
    lef = folder / f"{design}.lef"
    size, shapes = check_abstract(lef, tech, design, bits, failures)
    pins = check_pin_list(folder / f"{design}.pins", bits, failures)
    origin = (0.0, 0.0)
    if def_path is not None:
        origin = check_def(def_path, design, size, shapes, failures)
    if shapes and pins:
        check_positions(lef, pins, shapes, origin, failures)

    outputs = [name for name, direction in bits.items() if direction == "output"]
    arrivals = {}
    for corner in CORNERS:
        arrival = check_liberty(folder / f"{design}_{corner}.lib", design, corner, bits, declarations,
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


def expected_findings(case, failures, label):
    """A bad case passes when it fails with every finding of its list."""
    expected = (case / "expected.txt").read_text().splitlines()
    missing = [line for line in expected if line and line not in failures]
    for line in missing:
        print(f"handoff_check  case finding not reported: {line}")
    if not failures or missing:
        return False
    print(f"handoff_check  the {label} fails as expected")
    return True


def run_case(case, design, tech, def_path, label):
    try:
        failures = check(case, design, tech, None, def_path)
    except CannotRun as error:
        print(f"handoff_check  FAIL (cannot run) {error}")
        return False
    for failure in failures:
        print(f"handoff_check  FAIL {failure}")
    return expected_findings(case, failures, label)


def main():
    parser = argparse.ArgumentParser(description="Checks the views of the hand-off.")
    parser.add_argument("--dir", type=Path, help="folder of the hand-off views")
    parser.add_argument("--name", default=os.environ.get("TOP") or DESIGN,
                        help=f"name of the views, the macro and the cell (default: $TOP, else {DESIGN})")
    parser.add_argument("--tech-lef", type=Path, required=True)
    parser.add_argument("--pins", type=int, help="signal pins that the netlist must have")
    parser.add_argument("--def", dest="def_path", type=Path,
                        help="the layout's DEF, whose design, die and pins the views must match")
    parser.add_argument("--case", action="store_true",
                        help="run on the bad cases, which must fail with their listed findings")
    parser.add_argument("--footprint", type=Path,
                        help="views of a layout whose outline, pins and taps these must keep")
    parser.add_argument("--footprint-case", action="store_true",
                        help="run the footprint check on its bad case, which must fail")
    args = parser.parse_args()

    if args.footprint_case:
        failures = []
        try:
            check_footprint(FOOTPRINT_CASE / "moved", DESIGN, FOOTPRINT_CASE / "reference", failures)
        except CannotRun as error:
            print(f"handoff_check  FAIL (cannot run) {error}")
            return 1
        for failure in failures:
            print(f"handoff_check  FAIL {failure}")
        return 0 if expected_findings(FOOTPRINT_CASE, failures, "footprint case") else 1

    # The second case is a block of another name in its own outline.
    if args.case:
        passed = run_case(CASE, DESIGN, args.tech_lef, None, "bad case")
        passed &= run_case(OWN_CASE, "stack_test_e4", args.tech_lef, OWN_CASE / "layout.def", "own-outline case")
        return 0 if passed else 1

    if args.dir is None:
        parser.error("give --dir or --case")
    try:
        failures = check(args.dir, args.name, args.tech_lef, args.pins, args.def_path)
        if args.footprint:
            check_footprint(args.dir, args.name, args.footprint, failures)
    except CannotRun as error:
        print(f"handoff_check  FAIL (cannot run) {error}")
        return 1
    for failure in failures:
        print(f"handoff_check  FAIL {failure}")
    print(f"handoff_check  {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
