#!/usr/bin/env python3
# ============================================================================
# eco_changes.py    Cells, nets and layers that an ECO changed
# ============================================================================

"""Compares the DEF of a layout with the DEF of an ECO on it: cells added,
removed, resized and moved by kind, nets routed again, and the routed
length of those nets by layer before and after."""

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
    if not match:
        raise ValueError(f"no {name} section")
    return match.group(1)


def components(text):
    cells = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section(text, "COMPONENTS"), re.M | re.S):
        name, master, rest = match.groups()
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        cells[name] = (master, place.groups() if place else None)
    return cells


def nets(text):
    routed = {}
    for match in re.finditer(r"^\s*- (\S+)(.*?);", section(text, "NETS"), re.M | re.S):
        name, body = match.groups()
        wiring = body[body.find("+ ROUTED"):] if "+ ROUTED" in body else ""
        routed[name] = wiring
    return routed


def layer_lengths(wiring, dbu):
    lengths = Counter()
    for match in re.finditer(r"(?:ROUTED|NEW) (\w+)(?: \d+)? \( (-?\d+) (-?\d+)(?: -?\d+)? \) \( (\*|-?\d+) (\*|-?\d+)", wiring):
        layer, x0, y0, x1, y1 = match.groups()
        x1 = x0 if x1 == "*" else x1
        y1 = y0 if y1 == "*" else y1
        lengths[layer] += (abs(int(x1) - int(x0)) + abs(int(y1) - int(y0))) / dbu
    return lengths


def kind(name, master):
    if master.startswith("sg13g2_fill"):
        return "filler"
    for prefix, label in (("eco1_isolate", "isolation buffer"), ("eco1_tie", "tie cell"),
                          ("eco1_input", "input buffer"), ("eco1_", "cone gate"),
                          ("hold", "hold buffer"), ("ANTENNA", "antenna diode")):
        if name.startswith(prefix):
            return label
    if "sdf" in master:
        return "register"
    if "antenna" in master:
        return "antenna diode"
    return "repair buffer or gate"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    args = parser.parse_args()

    before_text = Path(args.before).read_text()
    after_text = Path(args.after).read_text()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", before_text).group(1))
    before_cells, after_cells = components(before_text), components(after_text)
    before_nets, after_nets = nets(before_text), nets(after_text)

    added = Counter(kind(name, cell[0]) for name, cell in after_cells.items()
                    if name not in before_cells or (kind(name, cell[0]) == "filler" and before_cells[name] != cell))
    removed = Counter(kind(name, cell[0]) for name, cell in before_cells.items()
                      if name not in after_cells or (kind(name, cell[0]) == "filler" and after_cells[name] != cell))
    # Fillers are placed anew under names that can repeat, so they count as
    # added and removed only.
    kept = [name for name, cell in after_cells.items()
            if name in before_cells and kind(name, cell[0]) != "filler" and kind(name, before_cells[name][0]) != "filler"]
    resized = sum(1 for name in kept if before_cells[name][0] != after_cells[name][0])
    moved = sum(1 for name in kept
                if before_cells[name][0] == after_cells[name][0] and before_cells[name][1] != after_cells[name][1])

    changed = [name for name, wiring in after_nets.items() if before_nets.get(name) != wiring]
    new_nets = [name for name in changed if name not in before_nets]
    gone = [name for name in before_nets if name not in after_nets]
    before_layers, after_layers = defaultdict(float), defaultdict(float)
    for name in changed:
        for layer, length in layer_lengths(before_nets.get(name, ""), dbu).items():
            before_layers[layer] += length
        for layer, length in layer_lengths(after_nets[name], dbu).items():
            after_layers[layer] += length
    for name in gone:
        for layer, length in layer_lengths(before_nets[name], dbu).items():
            before_layers[layer] += length

    print(f"eco_changes  cells added    {sum(added.values())}: " + ", ".join(f"{n} {k}" for k, n in added.most_common()))
    print(f"eco_changes  cells removed  {sum(removed.values())}: " + ", ".join(f"{n} {k}" for k, n in removed.most_common()))
    print(f"eco_changes  cells resized  {resized}")
    print(f"eco_changes  cells moved    {moved}")
    print(f"eco_changes  nets routed    {len(changed)} ({len(new_nets)} new), {len(gone)} removed")
    for layer in sorted(set(before_layers) | set(after_layers)):
        print(f"eco_changes  layer {layer:<9} {before_layers[layer]:10.1f} um before  {after_layers[layer]:10.1f} um after")
    return 0


if __name__ == "__main__":
    sys.exit(main())
