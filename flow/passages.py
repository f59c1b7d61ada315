#!/usr/bin/env python3
# ============================================================================
# passages.py    Upright routes through the passages of a routed layout
# ============================================================================

"""Count, for each passage (an x range) and each band of its height, the
signal nets with an upright wire on Metal2 or Metal4 inside it, against the
tracks there after the global router's layer adjustments.

    flow/passages.py --def FINAL.def --passage gap:1441.6:1601.76 ...
"""

import argparse
import re
import sys
from collections import defaultdict

PITCH = {"Metal2": 0.48, "Metal4": 0.48}
ADJUST = {"Metal2": 0.2, "Metal4": 0.15}


def read_nets(path):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not units or not nets:
        sys.exit(f"passages: {path} has no UNITS or NETS section")
    scale = float(units.group(1))
    wires = defaultdict(list)
    for block in nets.group(1).split("\n    - ")[1:]:
        name = block.split()[0]
        if "+ USE POWER" in block or "+ USE GROUND" in block:
            continue
        for layer, x0, y0, rest in re.findall(
                r"(?:ROUTED|NEW) (Metal[24])(?: TAPER)? \( (\d+) (\d+)(?: \d+)? \) \(([^)]*)\)", block):
            parts = rest.split()
            if len(parts) < 2:
                continue
            x1 = x0 if parts[0] == "*" else parts[0]
            y1 = y0 if parts[1] == "*" else parts[1]
            if x1 != x0 or y1 == y0:
                continue
            low, high = sorted((int(y0), int(y1)))
            wires[name].append((layer, int(x0) / scale, low / scale, high / scale))
    if not wires:
        sys.exit(f"passages: no upright Metal2 or Metal4 wire read in {path}")
    return wires


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--passage", action="append", required=True, help="NAME:X0:X1 in um")
    parser.add_argument("--band", type=float, default=50.0)
    parser.add_argument("--height", type=float, required=True, help="die height in um")
    args = parser.parse_args()

    wires = read_nets(args.def_path)
    for passage in args.passage:
        try:
            name, x0, x1 = passage.split(":")
            x0, x1 = float(x0), float(x1)
        except ValueError:
            sys.exit(f"passages: cannot read passage '{passage}'")
        tracks = sum(int((x1 - x0) / PITCH[layer]) for layer in PITCH)
        usable = sum(int((x1 - x0) / PITCH[layer] * (1.0 - ADJUST[layer])) for layer in PITCH)
        best = (0, 0.0)
        bands = int(args.height // args.band) + 1
        for band in range(bands):
            y0, y1 = band * args.band, (band + 1) * args.band
            count = 0
            for segments in wires.values():
                if any(x0 <= x <= x1 and low < y1 and high > y0 for _, x, low, high in segments):
                    count += 1
            if count > best[0]:
                best = (count, y0)
        print(f"passages  {name:<10} x {x0:.1f} to {x1:.1f} um  most nets {best[0]:4d} "
              f"(y {best[1]:.0f} to {best[1] + args.band:.0f})  tracks {tracks} ({usable} after adjustment)")


if __name__ == "__main__":
    main()
