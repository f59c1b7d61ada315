#!/usr/bin/env python3
# ============================================================================
# eco2_picture.py    Picture of the metal ECO's region over R7
# ============================================================================

"""Draws the region of a metal-only ECO: the start layout's cells in grey,
the macros in blue, the spare cells that the ECO used in red, the changed
nets' new wires by layer and the wire pieces that they lost in orange."""

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

LAYER_COLORS = {"Metal1": 0x20A020, "Metal2": 0x2060E0, "Metal3": 0xC020C0}
REMOVED_COLOR = 0xF08000


def macro_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def placed(text):
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    cells = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", section, re.M):
        name, master, x, y, orient = match.groups()
        cells[name] = (master, int(x), int(y), orient)
    return cells


def nets(text):
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)
    result = {}
    for block in re.split(r"\n\s*- ", "\n" + section)[1:]:
        name = block.split(None, 1)[0]
        result[name] = block
    return result


# Wire segments of a net as (layer, x0, y0, x1, y1)
def segments(block):
    found = []
    for statement in re.findall(r"(?:ROUTED|NEW)\s+(\w+)([^\n;]*?)(?=\s+NEW\s|\s*;|\s*\+|$)", block, re.S):
        layer, body = statement
        points = []
        for x, y in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", body):
            last = points[-1] if points else (0, 0)
            points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
        for start, end in zip(points, points[1:]):
            found.append((layer, *start, *end))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--margin", type=float, default=60.0)
    args = parser.parse_args()

    sizes = macro_sizes(args.lef)
    before_text = Path(args.before).read_text()
    after_text = Path(args.after).read_text()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", after_text).group(1))
    before_cells = placed(before_text)
    after_cells = placed(after_text)
    before_nets = nets(before_text)
    after_nets = nets(after_text)

    # Used spare cells: those whose nets are new
    changed = [name for name in after_nets if after_nets[name] != before_nets.get(name)]
    used = set()
    for name in changed:
        for cell in re.findall(r"\(\s*(spare_\S+)\s+\S+\s*\)", after_nets[name]):
            if "_tie" not in cell and "low" not in name:
                used.add(cell)
    if not changed or not used:
        print("eco2_picture  FAIL: no changed net or used spare cell")
        return 1

    added = [segment for name in changed for segment in segments(after_nets[name])]
    removed = [segment for name in changed if name in before_nets for segment in segments(before_nets[name])
               if segment[0] not in LAYER_COLORS]
    xs = [value for segment in added for value in (segment[1], segment[3])]
    ys = [value for segment in added for value in (segment[2], segment[4])]
    margin = int(args.margin * dbu)
    window = db.Box(min(xs) - margin, min(ys) - margin, max(xs) + margin, max(ys) + margin)

    layout = db.Layout()
    layout.dbu = 1.0 / dbu
    top = layout.create_cell("eco2")
    names = ["macro", "kept", "used", "removed"] + list(LAYER_COLORS)
    layers = {name: layout.layer(index, 0) for index, name in enumerate(names)}

    for name, (master, x, y, orient) in after_cells.items():
        if master.startswith("sg13g2_fill") or master not in sizes:
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.Box(x, y, x + int(width * dbu), y + int(height * dbu))
        if not box.overlaps(window):
            continue
        if master.startswith("RM_"):
            layer = "macro"
        elif name in used:
            layer = "used"
            box = box.enlarged(int(4 * dbu), int(4 * dbu))
        else:
            layer = "kept"
        top.shapes(layers[layer]).insert(box)

    half = int(0.6 * dbu)
    for layer, x0, y0, x1, y1 in added:
        if layer in LAYER_COLORS:
            top.shapes(layers[layer]).insert(db.Box(min(x0, x1) - half, min(y0, y1) - half,
                                                    max(x0, x1) + half, max(y0, y1) + half))
    for layer, x0, y0, x1, y1 in removed:
        top.shapes(layers["removed"]).insert(db.Box(min(x0, x1) - half, min(y0, y1) - half,
                                                    max(x0, x1) + half, max(y0, y1) + half))

    view = lay.LayoutView()
    view.show_layout(layout, False)
    colors = {"macro": 0x4060C0, "kept": 0xC8C8C8, "used": 0xE01010, "removed": REMOVED_COLOR, **LAYER_COLORS}
    for name, layer in layers.items():
        properties = lay.LayerProperties()
        properties.source = f"{layout.get_info(layer).layer}/0"
        properties.fill_color = colors[name]
        properties.frame_color = colors[name]
        properties.dither_pattern = 0 if name != "macro" else 2
        properties.width = 3 if name == "used" else 1
        view.insert_layer(view.end_layers(), properties)
    view.set_config("background-color", "#ffffff")
    view.max_hier()
    view.zoom_box(db.DBox(window.left / dbu, window.bottom / dbu, window.right / dbu, window.top / dbu))
    view.save_image(args.output, 1100, 900)
    print(f"eco2_picture  {len(used)} spare cells in red, {len(changed)} changed nets "
          f"(Metal1 green, Metal2 blue, Metal3 purple, removed upper pieces orange): {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
