#!/usr/bin/env python3
# ============================================================================
# spare_list.py    List, mix and map of the spare cells of a layout
# ============================================================================

"""Reads a final DEF and prints its spare cells (spare_<group>_<kind>_<n>):
each group with its position and cells, the mix over all groups, and a map
of the die with the macros and the groups. Fails on a DEF without spare
cells or with a spare name that it cannot read."""

import collections
import re
import sys

CELL = re.compile(r"^spare_(?P<group>[a-z_]+\d*_\d+)_(?P<kind>[a-z0-9]+_\d+|tielo|tiehi)(?:_(?P<copy>\d+))?$")


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    body = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    spares, macros = [], []
    for match in re.finditer(r"- (\S+) (\S+)[^;]*?(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", body):
        name, master = match.group(1), match.group(2)
        x, y = int(match.group(3)) / units, int(match.group(4)) / units
        if name.startswith("spare_"):
            spares.append((name, master, x, y))
        elif master.startswith("RM_IHPSG13"):
            macros.append((name, master, x, y))
    return die, spares, macros


def main():
    if len(sys.argv) != 2:
        print("usage: spare_list.py FINAL.def")
        return 2
    die, spares, macros = read_def(sys.argv[1])
    if not spares:
        print("spare_list: FAIL no spare cells in %s" % sys.argv[1])
        return 1
    groups = collections.OrderedDict()
    mix = collections.Counter()
    for name, master, x, y in sorted(spares):
        match = CELL.match(name)
        if not match:
            print("spare_list: FAIL spare name not read: %s" % name)
            return 1
        group = groups.setdefault(match.group("group"), {"cells": collections.Counter(), "xy": []})
        kind = master.replace("sg13g2_", "")
        group["cells"][kind] += 1
        group["xy"].append((x, y))
        mix[kind] += 1

    print("Spare cells of %s: %d cells in %d groups" % (sys.argv[1], len(spares), len(groups)))
    print()
    print("%-16s %9s %9s %6s  %s" % ("group", "x um", "y um", "cells", "cells of the group"))
    for name, group in groups.items():
        xs = [p[0] for p in group["xy"]]
        ys = [p[1] for p in group["xy"]]
        cells = ", ".join("%d %s" % (n, k) for k, n in sorted(group["cells"].items()))
        print("%-16s %9.1f %9.1f %6d  %s" % (name, sum(xs) / len(xs), sum(ys) / len(ys), sum(group["cells"].values()),
                                              cells))
    print()
    print("Mix over all groups")
    for kind, count in sorted(mix.items(), key=lambda item: (-item[1], item[0])):
        print("  %-14s %4d" % (kind, count))

    # Map: one character for 100 x 100 um, north up; M a macro origin, digits
    # the number of groups in the square
    columns = int(die[2] // 100) + 1
    rows = int(die[3] // 100) + 1
    grid = [["." for _ in range(columns)] for _ in range(rows)]
    for _, _, x, y in macros:
        grid[int(y // 100)][int(x // 100)] = "M"
    for name, group in groups.items():
        x = sum(p[0] for p in group["xy"]) / len(group["xy"])
        y = sum(p[1] for p in group["xy"]) / len(group["xy"])
        cell = grid[int(y // 100)][int(x // 100)]
        grid[int(y // 100)][int(x // 100)] = str(int(cell) + 1) if cell.isdigit() else "1"
    print()
    print("Map, 100 um a character, north up: M a macro's lower-left corner, a digit the groups in that square")
    for row in reversed(grid):
        print("  " + "".join(row))
    return 0


if __name__ == "__main__":
    sys.exit(main())
