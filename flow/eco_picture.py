#!/usr/bin/env python3
# ============================================================================
# eco_picture.py    Picture of the ECO layout with its new cells marked
# ============================================================================

"""Draws the die, the macros, R5's cells in grey and the cells that the ECO
added in red, from the two DEFs and the LEFs' cell sizes."""

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay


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


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    sizes = macro_sizes(args.lef)
    before_text = Path(args.before).read_text()
    after_text = Path(args.after).read_text()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", after_text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", after_text).groups()]
    before = placed(before_text)

    layout = db.Layout()
    layout.dbu = 1.0 / dbu
    top = layout.create_cell("eco")
    layers = {name: layout.layer(index, 0) for index, name in enumerate(["die", "macro", "kept", "new"])}
    top.shapes(layers["die"]).insert(db.Box(*die))
    counts = {"new": 0, "kept": 0}
    for name, (master, x, y, orient) in placed(after_text).items():
        if master.startswith("sg13g2_fill") or master not in sizes:
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.Box(x, y, x + int(width * dbu), y + int(height * dbu))
        if master.startswith("RM_"):
            layer = "macro"
        elif name in before and before[name][0] == master:
            layer = "kept"
        else:
            layer = "new"
        counts.setdefault(layer, 0)
        counts[layer] += 1
        top.shapes(layers[layer]).insert(box)

    view = lay.LayoutView()
    view.show_layout(layout, False)
    colors = {"die": 0x000000, "macro": 0x4060C0, "kept": 0xB0B0B0, "new": 0xE01010}
    for name, layer in layers.items():
        properties = lay.LayerProperties()
        properties.source = f"{layout.get_info(layer).layer}/0"
        properties.fill_color = colors[name]
        properties.frame_color = colors[name]
        properties.dither_pattern = 0 if name in ("kept", "new") else (1 if name == "die" else 2)
        properties.width = 2 if name == "new" else 1
        view.insert_layer(view.end_layers(), properties)
    view.set_config("background-color", "#ffffff")
    view.max_hier()
    view.zoom_fit()
    view.save_image(args.output, 1300, 850)
    print(f"eco_picture  {counts['new']} new cells in red, {counts['kept']} kept cells in grey: {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
