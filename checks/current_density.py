#!/usr/bin/env python3
# ============================================================================
# current_density.py    Supply strap and via current density
# ============================================================================

import argparse
import csv
import glob
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "current_density"
POWER_SCALE = 1.25
SHARE = 0.6
HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
TOLERANCE = 0.002
VIA_REACH = 2.0
WIDE_REACH = 5.6
BUCKET = 20.0


class CannotRun(Exception):
    pass


def tokens(text):
    text = re.sub(r"#[^\n]*", " ", text)
    return re.findall(r"\(|\)|;|[^\s();]+", text)


def statements(words):
    """Splits a token list at semicolons."""
    current = []
    for word in words:
        if word == ";":
            yield current
            current = []
        else:
            current.append(word)
    if current:
        yield current


def number(word, where):
    try:
        return float(word)
    except ValueError:
        raise CannotRun(f"{where}: '{word}' is not a number")


# ----------------------------------------------------------------------------
# Technology and cell LEF
# ----------------------------------------------------------------------------

class Technology:
    def __init__(self):
        self.layers = []          # (name, kind) from the bottom up
        self.limits = {}          # layer: mA per um or per cut
        self.vias = {}            # name: [(layer, (x0, y0, x1, y1))] in um
        self.sizes = {}           # macro: (width, height) in um

    def kind(self, layer):
        for name, kind in self.layers:
            if name == layer:
                return kind
        raise CannotRun(f"layer {layer} is not in the technology LEF")

    def cut_between(self, lower, upper):
        names = [name for name, kind in self.layers if kind in ("ROUTING", "CUT")]
        if lower not in names or upper not in names:
            raise CannotRun(f"layers {lower} and {upper} are not both in the technology LEF")
        low, high = sorted((names.index(lower), names.index(upper)))
        if high - low != 2 or self.kind(names[low + 1]) != "CUT":
            raise CannotRun(f"a via row joins {lower} and {upper}, which are not neighbours")
        return names[low + 1]


def read_lef(path, technology):
    text = Path(path).read_text(errors="replace")
    lines = text.splitlines()
    index = 0
    while index < len(lines):
        words = lines[index].split()
        if len(words) >= 2 and words[0] == "LAYER" and not lines[index].strip().endswith(";"):
            name, block = words[1], []
            index += 1
            while index < len(lines) and lines[index].split()[:2] != ["END", name]:
                block.append(lines[index])
                index += 1
            body = " ".join(block)
            kind = re.search(r"\bTYPE\s+(\w+)", body)
            technology.layers.append((name, kind.group(1) if kind else "OTHER"))
            for match in re.finditer(r"\bDCCURRENTDENSITY\s+(\w+)\s+([^;]*);", body):
                if match.group(1) != "AVERAGE" or not re.fullmatch(r"\s*[\d.eE+-]+\s*", match.group(2)):
                    raise CannotRun(f"{path}: DCCURRENTDENSITY of {name} is not a single average value")
                technology.limits[name] = float(match.group(2))
        elif len(words) >= 2 and words[0].upper() == "VIA" and not lines[index].strip().endswith(";"):
            name, shapes, layer = words[1], [], None
            index += 1
            while index < len(lines) and lines[index].split()[:2] != ["END", name]:
                parts = lines[index].replace(";", " ").split()
                if parts[:1] == ["LAYER"]:
                    layer = parts[1]
                elif parts[:1] == ["RECT"]:
                    x0, y0, x1, y1 = (number(value, path) for value in parts[-4:])
                    shapes.append((layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
                elif parts[:1] in (["POLYGON"], ["VIARULE"]):
                    shapes = None
                    break
                index += 1
            if shapes:
                technology.vias[name] = shapes
        elif len(words) >= 2 and words[0] == "MACRO" and not lines[index].strip().endswith(";"):
            name = words[1]
            index += 1
            while index < len(lines) and lines[index].split()[:2] != ["END", name]:
                parts = lines[index].replace(";", " ").split()
                if parts[:1] == ["SIZE"] and len(parts) >= 4:
                    technology.sizes[name] = (number(parts[1], path), number(parts[3], path))
                index += 1
        index += 1


# ----------------------------------------------------------------------------
# DEF: supply wires, vias, pins and instance outlines
# ----------------------------------------------------------------------------

ORIENTS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x), "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def turned(rect, orient, at):
    turn = ORIENTS[orient]
    corners = [turn(rect[0], rect[1]), turn(rect[2], rect[3])]
    xs, ys = [point[0] + at[0] for point in corners], [point[1] + at[1] for point in corners]
    return (min(xs), min(ys), max(xs), max(ys))


class Layout:
    def __init__(self):
        self.units = None
        self.vias = {}                                        # name: shapes in um
        self.wires = defaultdict(lambda: defaultdict(list))   # net: layer: rectangles
        self.arrays = defaultdict(lambda: defaultdict(list))  # net: cut layer: (box, cuts)
        self.outlines = []                                    # (rectangle, master)
        self.supplies = []


def def_sections(path):
    text = Path(path).read_text(errors="replace")
    found = {}
    for name in ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS"):
        match = re.search(rf"^\s*{name}\s+\d+\s*;(.*?)^\s*END\s+{name}\b", text, re.M | re.S)
        found[name] = match.group(1) if match else ""
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise CannotRun(f"{path} has no UNITS line")
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    found["DESIGN"] = design.group(1) if design else None
    if not found["SPECIALNETS"]:
        raise CannotRun(f"{path} has no SPECIALNETS section")
    return float(units.group(1)), found


def read_def_vias(layout, body, technology, path):
    scale = layout.units
    for words in statements(tokens(body)):
        if not words or words[0] != "-":
            continue
        name, options = words[1], {}
        key = None
        for word in words[2:]:
            if word == "+":
                key = None
            elif key is None:
                key = word
                options.setdefault(key, [])
            else:
                options[key].append(word)
        if "RECT" in options or "POLYGON" in options:
            if "POLYGON" in options:
                raise CannotRun(f"{path}: via {name} is a polygon")
            shapes = []
            parts = re.split(r"\+", " ".join(words[2:]))
            for part in parts:
                items = part.replace("(", " ").replace(")", " ").split()
                if items[:1] == ["RECT"]:
                    x0, y0, x1, y1 = (number(value, path) / scale for value in items[-4:])
                    shapes.append((items[1], (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
            layout.vias[name] = shapes
            continue
        if "PATTERN" in options:
            raise CannotRun(f"{path}: via {name} has a cut pattern")
        try:
            cut_x, cut_y = (number(value, path) / scale for value in options["CUTSIZE"])
            bottom, cut, top = options["LAYERS"]
            space_x, space_y = (number(value, path) / scale for value in options["CUTSPACING"])
            enclosure = [number(value, path) / scale for value in options["ENCLOSURE"]]
        except (KeyError, ValueError):
            raise CannotRun(f"{path}: via {name} is neither a rule via nor a set of rectangles")
        rows, columns = (int(value) for value in options.get("ROWCOL", ["1", "1"]))
        origin = [number(value, path) / scale for value in options.get("ORIGIN", ["0", "0"])]
        offset = [number(value, path) / scale for value in options.get("OFFSET", ["0", "0", "0", "0"])]
        width = columns * cut_x + (columns - 1) * space_x
        height = rows * cut_y + (rows - 1) * space_y
        shapes = []
        for row in range(rows):
            for column in range(columns):
                x = -width / 2 + column * (cut_x + space_x) + origin[0]
                y = -height / 2 + row * (cut_y + space_y) + origin[1]
                shapes.append((cut, (x, y, x + cut_x, y + cut_y)))
        for layer, (enclose_x, enclose_y), (shift_x, shift_y) in (
                (bottom, enclosure[0:2], offset[0:2]), (top, enclosure[2:4], offset[2:4])):
            x0 = -width / 2 - enclose_x + origin[0] + shift_x
            y0 = -height / 2 - enclose_y + origin[1] + shift_y
            shapes.append((layer, (x0, y0, x0 + width + 2 * enclose_x, y0 + height + 2 * enclose_y)))
        layout.vias[name] = shapes


def place_via(layout, technology, net, name, at, orient, path):
    shapes = layout.vias.get(name) or technology.vias.get(name)
    if not shapes:
        raise CannotRun(f"{path}: via {name} of {net} is defined nowhere")
    cuts = []
    for layer, rect in shapes:
        box = turned(rect, orient, at)
        if technology.kind(layer) == "CUT":
            cuts.append(((box[0] + box[2]) / 2, (box[1] + box[3]) / 2, layer))
        else:
            layout.wires[net][layer].append(box)
    by_layer = defaultdict(list)
    for x, y, layer in cuts:
        by_layer[layer].append((x, y))
    for layer, centres in by_layer.items():
        xs, ys = [x for x, _ in centres], [y for _, y in centres]
        layout.arrays[net][layer].append(((min(xs), min(ys), max(xs), max(ys)), len(centres)))


def read_special_net(layout, technology, words, path):
    scale = layout.units
    net, use = words[1], None
    layer, width, last = None, 0.0, None
    index = words.index("+") if "+" in words else len(words)
    while index < len(words):
        word = words[index]
        following = words[index + 1] if index + 1 < len(words) else ""
        if word == "+" and following == "USE":
            use = words[index + 2]
            index += 3
        elif word == "+" and following in ("ROUTED", "FIXED", "COVER", "SHIELD"):
            index += 3 if following == "SHIELD" else 2
            layer, width, last = words[index], number(words[index + 1], path) / scale, None
            index += 2
        elif word == "NEW":
            layer, width, last = words[index + 1], number(words[index + 2], path) / scale, None
            index += 3
        elif word == "+" and following in ("SHAPE", "STYLE", "MASK"):
            index += 3
        elif word == "+" and following == "RECT":
            values = [number(value, path) / scale for value in words[index + 3:index + 11] if value not in ("(", ")")]
            x0, y0, x1, y1 = values
            layout.wires[net][words[index + 2]].append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
            index += 11
        elif word == "+" and following in ("POLYGON", "VIA"):
            raise CannotRun(f"{path}: {net} has + {following} wiring, which is not read here")
        elif word == "+":
            index += 2
            while index < len(words) and words[index] not in ("+", "NEW"):
                index += 1
        elif word == "(":
            close = words.index(")", index)
            values = words[index + 1:close]
            x = last[0] if values[0] == "*" else number(values[0], path) / scale
            y = last[1] if values[1] == "*" else number(values[1], path) / scale
            if last is not None:
                half = width / 2
                layout.wires[net][layer].append((min(x, last[0]) - half, min(y, last[1]) - half,
                                                 max(x, last[0]) + half, max(y, last[1]) + half))
            last = (x, y)
            index = close + 1
        else:
            if last is None:
                raise CannotRun(f"{path}: {net} places via {word} before any point")
            orient, step = "N", index + 1
            if step < len(words) and words[step] in ORIENTS:
                orient, step = words[step], step + 1
            if step < len(words) and words[step] == "DO":
                columns, rows = int(words[step + 1]), int(words[step + 3])
                dx, dy = number(words[step + 5], path) / scale, number(words[step + 6], path) / scale
                for row in range(rows):
                    for column in range(columns):
                        place_via(layout, technology, net, word,
                                  (last[0] + column * dx, last[1] + row * dy), orient, path)
                step += 7
            else:
                place_via(layout, technology, net, word, last, orient, path)
            index = step
    return net, use


def read_pins(layout, body, supplies, path):
    scale = layout.units
    for words in statements(tokens(body)):
        if not words or words[0] != "-" or "NET" not in words:
            continue
        net = words[words.index("NET") + 1]
        if net not in supplies:
            continue
        shapes, index = [], 0
        while index < len(words):
            if words[index] == "LAYER":
                layer = words[index + 1]
                start = words.index("(", index)
                values = [number(value, path) / scale for value in words[start:start + 8] if value not in ("(", ")")]
                if len(values) != 4:
                    raise CannotRun(f"{path}: pin shape of {net} is not a rectangle")
                x0, y0, x1, y1 = values
                shapes.append((layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
                index = start + 8
            elif words[index] in ("POLYGON", "VIA") and words[index - 1] == "+":
                raise CannotRun(f"{path}: pin of {net} has a {words[index]}, which is not read here")
            elif words[index] in ("FIXED", "PLACED", "COVER") and words[index - 1] == "+":
                at = (number(words[index + 2], path) / scale, number(words[index + 3], path) / scale)
                orient = words[index + 5]
                for layer, rect in shapes:
                    layout.wires[net][layer].append(turned(rect, orient, at))
                shapes = []
                index += 6
                continue
            index += 1
        if shapes:
            raise CannotRun(f"{path}: pin of {net} is not placed")


def read_components(layout, body, technology, path):
    scale = layout.units
    for words in statements(tokens(body)):
        if not words or words[0] != "-":
            continue
        master = words[2]
        for key in ("PLACED", "FIXED", "COVER"):
            if key in words:
                at = words.index(key)
                x, y = number(words[at + 2], path) / scale, number(words[at + 3], path) / scale
                orient = words[at + 5]
                if master not in technology.sizes:
                    raise CannotRun(f"{path}: no LEF gives the size of {master}")
                width, height = technology.sizes[master]
                if orient in ("E", "W", "FE", "FW"):
                    width, height = height, width
                layout.outlines.append(((x, y, x + width, y + height), master))
                break


def read_def(path, technology, top=None):
    layout = Layout()
    layout.units, sections = def_sections(path)
    if top is not None and sections["DESIGN"] != top:
        raise CannotRun(f"{path} holds design {sections['DESIGN']}, not {top}")
    read_def_vias(layout, sections["VIAS"], technology, path)
    for words in statements(tokens(sections["SPECIALNETS"])):
        if words and words[0] == "-":
            net, use = read_special_net(layout, technology, words, path)
            if use in ("POWER", "GROUND"):
                layout.supplies.append(net)
    read_pins(layout, sections["PINS"], set(layout.supplies), path)
    read_components(layout, sections["COMPONENTS"], technology, path)
    return layout


# ----------------------------------------------------------------------------
# Lookup
# ----------------------------------------------------------------------------

class Grid:
    def __init__(self, items):
        self.cells = defaultdict(list)
        for item in items:
            box = item[0]
            for i in range(int(box[0] // BUCKET), int(box[2] // BUCKET) + 1):
                for j in range(int(box[1] // BUCKET), int(box[3] // BUCKET) + 1):
                    self.cells[i, j].append(item)

    def near(self, x0, y0, x1, y1):
        seen = {}
        for i in range(int(x0 // BUCKET), int(x1 // BUCKET) + 1):
            for j in range(int(y0 // BUCKET), int(y1 // BUCKET) + 1):
                for item in self.cells.get((i, j), ()):
                    seen[id(item)] = item
        return list(seen.values())


def segment_width(grid, x0, y0, x1, y1):
    """The narrowest width of the wires along the segment, or None where no wire covers it."""
    low_x, high_x, low_y, high_y = min(x0, x1), max(x0, x1), min(y0, y1), max(y0, y1)
    rects = [item[0] for item in grid.near(low_x - TOLERANCE, low_y - TOLERANCE, high_x + TOLERANCE, high_y + TOLERANCE)]
    horizontal, vertical = high_y - low_y <= TOLERANCE, high_x - low_x <= TOLERANCE
    if horizontal == vertical:
        # a point or a diagonal: a wire must hold both ends
        holding = [rect for rect in rects
                   if rect[0] - TOLERANCE <= low_x and high_x <= rect[2] + TOLERANCE
                   and rect[1] - TOLERANCE <= low_y and high_y <= rect[3] + TOLERANCE]
        return max((min(rect[2] - rect[0], rect[3] - rect[1]) for rect in holding), default=None)
    if horizontal:
        across, start, end = (low_y + high_y) / 2, low_x, high_x
        spans = [(rect[0], rect[2], rect[3] - rect[1]) for rect in rects
                 if rect[1] - TOLERANCE <= across <= rect[3] + TOLERANCE]
    else:
        across, start, end = (low_x + high_x) / 2, low_y, high_y
        spans = [(rect[1], rect[3], rect[2] - rect[0]) for rect in rects
                 if rect[0] - TOLERANCE <= across <= rect[2] + TOLERANCE]
    marks = sorted({start, end, *(value for span in spans for value in span[:2] if start < value < end)})
    narrowest = None
    for left, right in zip(marks, marks[1:]):
        middle = (left + right) / 2
        widths = [width for first, last, width in spans if first - TOLERANCE <= middle <= last + TOLERANCE]
        if not widths:
            return None
        narrowest = max(widths) if narrowest is None else min(narrowest, max(widths))
    return narrowest


# ----------------------------------------------------------------------------
# Current files
# ----------------------------------------------------------------------------

def read_currents(path):
    rows = []
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header is None or [word.strip() for word in header] != HEADER:
            raise CannotRun(f"{path}: the header is not the solver's current header")
        for line_number, row in enumerate(reader, start=2):
            if len(row) != 7:
                raise CannotRun(f"{path} line {line_number}: {len(row)} fields, not 7")
            try:
                values = [float(row[index]) for index in (1, 2, 4, 5, 6)]
            except ValueError:
                raise CannotRun(f"{path} line {line_number}: unread value in {','.join(row)}")
            if values[4] < 0:
                raise CannotRun(f"{path} line {line_number}: negative current")
            rows.append((row[0].strip(), values[0], values[1], row[3].strip(), values[2], values[3], values[4]))
    if not rows:
        raise CannotRun(f"{path} holds no segment")
    return rows


def measure_net(net, rows, layout, technology, scale, worst, path):
    grids = {layer: Grid([(rect,) for rect in rects]) for layer, rects in layout.wires[net].items()}
    outlines = Grid(layout.outlines)
    counts = defaultdict(int)
    pin_current = {}

    def keep(layer, density, unit, where):
        if layer not in worst or density > worst[layer][0]:
            worst[layer] = (density, unit, f"{net} {where}")

    via_rows = defaultdict(list)
    for layer0, x0, y0, layer1, x1, y1, amps in rows:
        milliamps = amps * 1e3 * scale
        if layer0 != layer1:
            via_rows[technology.cut_between(layer0, layer1)].append(((x0, y0), (x1, y1), milliamps))
            continue
        if technology.kind(layer0) != "ROUTING":
            raise CannotRun(f"{path}: segment on {layer0}, which is not a routing layer")
        width = segment_width(grids[layer0], x0, y0, x1, y1) if layer0 in grids else None
        where = f"({x0:.2f}, {y0:.2f}) to ({x1:.2f}, {y1:.2f})"
        if width is None:
            # A segment into a cell's own pin: each end on a supply wire or inside a cell.
            for x, y in ((x0, y0), (x1, y1)):
                on_wire = layer0 in grids and segment_width(grids[layer0], x, y, x, y) is not None
                in_cell = any(box[0] - TOLERANCE <= x <= box[2] + TOLERANCE and box[1] - TOLERANCE <= y <= box[3] + TOLERANCE
                              for box, _ in outlines.near(x, y, x, y))
                if not (on_wire or in_cell):
                    raise CannotRun(f"{path}: {layer0} segment {where} lies on no supply wire or cell of the layout")
            counts["pin"] += 1
            if milliamps > pin_current.get(layer0, (0.0, ""))[0]:
                pin_current[layer0] = (milliamps, where)
            continue
        if width <= 0:
            raise CannotRun(f"{path}: {layer0} segment {where} has no width")
        counts["segment"] += 1
        keep(layer0, milliamps / width, "mA/um", where)

    # The solver lumps a via array smaller than its node pitch into one
    # resistor, so an array's current is shared evenly among its cuts.
    def reaching(margin, boxes):
        return Grid([((box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin), box, cuts)
                     for box, cuts in boxes])

    def arrays_at(arrays, ends, far_end):
        # The solver may join a via's two nodes at different places on
        # their layers, so either end can be the one over the array.
        near = []
        for x, y in (ends, far_end, ((ends[0] + far_end[0]) / 2, (ends[1] + far_end[1]) / 2)):
            near += [(abs(x - (box[0] + box[2]) / 2) + abs(y - (box[1] + box[3]) / 2), box, cuts)
                     for reach, box, cuts in arrays.near(x, y, x, y)
                     if reach[0] <= x <= reach[2] and reach[1] <= y <= reach[3]]
        return near

    for cut, entries in via_rows.items():
        arrays = reaching(VIA_REACH, layout.arrays[net][cut])
        wide = None
        totals = {}
        for ends, far_end, milliamps in entries:
            near = arrays_at(arrays, ends, far_end)
            # Over an SRAM the solver can join an array to the node where the
            # macro's Metal4 stripe meets the strap beside it, a little past
            # VIA_REACH (2.06 um on R9). Such a via is then looked for within
            # half the stripes' pitch.
            if not near:
                if wide is None:
                    wide = reaching(WIDE_REACH, layout.arrays[net][cut])
                near = arrays_at(wide, ends, far_end)
            if not near:
                raise CannotRun(f"{path}: {cut} current between ({ends[0]:.2f}, {ends[1]:.2f}) and "
                                f"({far_end[0]:.2f}, {far_end[1]:.2f}) meets no via of the layout")
            _, box, cuts = min(near)
            total = totals.setdefault(box, [0.0, cuts])
            total[0] += milliamps
        counts["via"] += len(totals)
        for box, (milliamps, cuts) in totals.items():
            keep(cut, milliamps / cuts, "mA/cut", f"({(box[0] + box[2]) / 2:.2f}, {(box[1] + box[3]) / 2:.2f}) {cuts} cuts")
    return counts, pin_current


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def figure(key, text):
    print(f"current_density  {key:<10} {text}")


def check(ir_folder, def_path, lefs, ratio, nets, top=None):
    technology = Technology()
    for lef in lefs:
        if not Path(lef).is_file():
            raise CannotRun(f"{lef} is missing")
        read_lef(lef, technology)
    if not technology.limits:
        raise CannotRun("no DCCURRENTDENSITY in the LEF files")
    if not Path(def_path).is_file():
        raise CannotRun(f"{def_path} is missing")
    layout = read_def(def_path, technology, top)

    files = {Path(name).name[:-len(".current.csv")]: name for name in glob.glob(f"{ir_folder}/*.current.csv")}
    wanted = nets or layout.supplies
    if not wanted:
        raise CannotRun(f"{def_path} has no supply net")
    missing = [net for net in wanted if net not in files]
    if missing:
        raise CannotRun(f"no {missing[0]}.current.csv in {ir_folder}")

    scale = POWER_SCALE * ratio
    figure("scale", f"{POWER_SCALE:.2f} x {ratio:.3f} on the solver's currents")
    worst = {}
    for net in wanted:
        if net not in layout.wires:
            raise CannotRun(f"{net} has no wires in {def_path}")
        rows = read_currents(files[net])
        counts, pins = measure_net(net, rows, layout, technology, scale, worst, files[net])
        figure(net, f"{counts['segment']} segments, {counts['via']} via arrays, {counts['pin']} segments on cell pins")
        for layer, (milliamps, where) in sorted(pins.items()):
            figure(net, f"{layer} cell pins, not judged: largest {milliamps:.3f} mA at {where}")

    failed = False
    order = [name for name, _ in technology.layers]
    figure("layer", f"{'worst':>9}  {'limit':>9}  {'use':>5}  unit    where")
    for layer in sorted(worst, key=order.index):
        density, unit, where = worst[layer]
        if layer not in technology.limits:
            raise CannotRun(f"the LEF gives no DCCURRENTDENSITY for {layer}")
        limit = SHARE * technology.limits[layer]
        use = 100 * density / limit
        failed |= density > limit
        figure(layer, f"{density:9.4f}  {limit:9.4f}  {use:4.0f}%  {unit:<7} {where}{'  MISS' if density > limit else ''}")
    figure("result", "FAIL" if failed else "PASS")
    return not failed


def main():
    parser = argparse.ArgumentParser(description="Current density of the supply straps and vias.")
    parser.add_argument("--top", default=os.environ.get("TOP") or "stack_test",
                        help="design that the DEF must hold (default: $TOP, else stack_test)")
    parser.add_argument("--ir", help="sign-off's ir folder with NET.current.csv (default: build/signoff/TOP/ir)")
    parser.add_argument("--def", dest="def_path", help="layout (default: build/TOP/final/stack_test.def)")
    parser.add_argument("--lef", nargs="+", help="LEF files (default: the platform's technology, cell and SRAM LEFs)")
    parser.add_argument("--ratio", type=float, default=1.0, help="further scale on the currents")
    parser.add_argument("--nets", nargs="+", help="supply nets (default: every one of the DEF)")
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args()
    try:
        lefs = args.lef
        if not lefs:
            flow = os.environ.get("FLOW_HOME")
            if not flow:
                raise CannotRun("FLOW_HOME is not set")
            folder = Path(flow, "platforms", "ihp-sg13g2", "lef")
            lefs = [folder / "sg13g2_tech.lef", folder / "sg13g2_stdcell.lef", *sorted(folder.glob("RM_IHPSG13_*.lef"))]
        if args.selftest:
            good = check(CASES / "within", CASES / "grid.def", lefs, 1.0, None)
            bad = check(CASES / "over", CASES / "grid.def", lefs, 1.0, None)
            passed = good and not bad
            figure("selftest", "PASS" if passed else "FAIL")
            return 0 if passed else 1
        ir_folder = args.ir or str(ROOT / "build" / "signoff" / args.top / "ir")
        def_path = args.def_path or str(ROOT / "build" / args.top / "final" / "stack_test.def")
        return 0 if check(ir_folder, def_path, lefs, args.ratio, args.nets, args.top) else 1
    except (CannotRun, OSError) as error:
        figure("result", f"ERROR {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
