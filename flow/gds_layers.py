#!/usr/bin/env python3
# ============================================================================
# gds_layers.py    Layers and placements that differ between two GDS files
# ============================================================================

"""Area by layer that differs between two GDS files, and placement changes."""

import argparse
import collections
import concurrent.futures
import multiprocessing
import os
import re
import sys
import tempfile
import xml.etree.ElementTree as ElementTree

import klayout.db as db

THREADS       = 4
NAME_PROPERTY = 1
EXAMPLES      = 10
LAYER_MAP     = ("ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp")
ROUTING       = re.compile(r"^(Metal\d|TopMetal\d|Via\d|TopVia\d)(\.|$)")
CUTS          = re.compile(r"^(Via\d|TopVia\d)(\.|$)")

# Both layouts, for the forked workers
PAIR = None


class LayerError(Exception):
    pass


def figure(key, text):
    return f"gds_layers  {key} {text}"


# ----------------------------------------------------------------------------
# Layer map
# ----------------------------------------------------------------------------

def layer_names():
    """Names of the kit's layer properties by (layer, datatype)."""
    root = os.environ.get("PDK_ROOT")
    if not root:
        raise LayerError("PDK_ROOT is not set, no layer map")
    path = os.path.join(root, *LAYER_MAP)
    try:
        tree = ElementTree.parse(path)
    except (OSError, ElementTree.ParseError) as error:
        raise LayerError(f"layer map {path} not read: {error}")
    names = {}
    for entry in tree.getroot().iter("properties"):
        name = (entry.findtext("name") or "").strip()
        match = re.search(r"(\d+)/(\d+)", entry.findtext("source") or "")
        if name and match:
            names.setdefault((int(match.group(1)), int(match.group(2))), name)
    if not names:
        raise LayerError(f"layer map {path} names no layer")
    return names


def label(key, names):
    return names.get(key, "%d/%d" % key)


def resolve_allowed(text, names, keys):
    """Layers that --allowed gives: kit names (Metal2, Metal2.pin) or numbers (10, 10/2)."""
    by_name = collections.defaultdict(set)
    for key, name in names.items():
        by_name[name.lower()].add(key)
        by_name[name.split(".")[0].lower()].add(key)
    allowed = set()
    for item in filter(None, (part.strip() for part in text.split(","))):
        number = re.fullmatch(r"(\d+)(?:/(\d+))?", item)
        if number and number.group(2) is not None:
            allowed.add((int(number.group(1)), int(number.group(2))))
        elif number:
            layer = int(number.group(1))
            allowed |= {key for key in set(names) | set(keys) if key[0] == layer}
        elif item.lower() in by_name:
            # A bare name takes every datatype of its layer number, so Metal2 covers its pins and labels
            layers = {key[0] for key in by_name[item.lower()]}
            allowed |= {key for key in set(names) | set(keys) if key[0] in layers}
        else:
            raise LayerError(f"--allowed names {item}, which the layer map lacks")
    return allowed


# ----------------------------------------------------------------------------
# Layouts
# ----------------------------------------------------------------------------

def read_layout(path):
    if not os.path.isfile(path):
        raise LayerError(f"no file {path}")
    if os.path.getsize(path) == 0:
        raise LayerError(f"empty file {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise LayerError(f"{path} not read: {error}")
    return layout


def top_cells(before, after, paths, name):
    tops = []
    for layout, path in zip((before, after), paths):
        if name:
            if not layout.has_cell(name):
                raise LayerError(f"{path} has no cell {name}")
            tops.append(layout.cell(name))
            continue
        found = layout.top_cells()
        if not found:
            raise LayerError(f"{path} has no top cell")
        if len(found) > 1:
            raise LayerError(f"{path} has top cells {', '.join(c.name for c in found)}, give --top")
        tops.append(found[0])
    if tops[0].name != tops[1].name:
        raise LayerError(f"top cells differ: {tops[0].name} in {paths[0]}, {tops[1].name} in {paths[1]}")
    for top, path in zip(tops, paths):
        if top.bbox().empty():
            raise LayerError(f"top cell {top.name} of {path} is empty")
    return tops


def routing_vias(layout, names):
    """Leaf cells holding only metal and via shapes, with a via among them."""
    routing, cuts = set(), set()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        name = names.get((info.layer, info.datatype), "")
        if ROUTING.search(name):
            routing.add(index)
        if CUTS.search(name):
            cuts.add(index)
    vias = set()
    for cell in layout.each_cell():
        if cell.child_cells():
            continue
        used = {index for index in layout.layer_indexes() if not cell.shapes(index).is_empty()}
        if used and used <= routing and used & cuts:
            vias.add(cell.cell_index())
    return vias


# ----------------------------------------------------------------------------
# Placements
# ----------------------------------------------------------------------------

def placements(layout, top, vias):
    """Placements of the top cell's instances other than routing vias, by instance name."""
    named = collections.defaultdict(list)
    for instance in top.each_inst():
        if instance.cell_index in vias:
            continue
        name = instance.property(NAME_PROPERTY)
        transforms = list(instance.dcell_inst.each_cplx_trans())
        for k, trans in enumerate(transforms):
            key = None if name is None else (str(name) if len(transforms) == 1 else f"{name}[{k}]")
            named[key].append((key, instance.cell.name, str(trans)))
    return named


def compare_placements(first, second):
    """Moved, swapped, removed, added and renamed instances, each as (before, after)."""
    changes = collections.defaultdict(list)
    loose_first, loose_second = [], []
    for name in set(first) | set(second):
        one, other = first.get(name, []), second.get(name, [])
        if name is None or len(one) != 1 or len(other) != 1:
            loose_first += one
            loose_second += other
        elif one[0][1] != other[0][1]:
            changes["swapped"].append((one[0], other[0]))
        elif one[0][2] != other[0][2]:
            changes["moved"].append((one[0], other[0]))

    # Same cell at the same spot under another name or none
    waiting = collections.defaultdict(list)
    for place in loose_second:
        waiting[place[1:]].append(place)
    for place in loose_first:
        if waiting[place[1:]]:
            new = waiting[place[1:]].pop()
            if new[0] != place[0]:
                changes["renamed"].append((place, new))
        else:
            changes["removed"].append((place, None))
    for left in waiting.values():
        changes["added"] += [(None, place) for place in left]
    return changes


def placement_text(place, other):
    if place is None:
        return "-"
    if other is not None and other[0] == place[0]:
        return f"{place[1]} {place[2]}"
    return f"{place[0] or '(no name)'} {place[1]} {place[2]}"


# ----------------------------------------------------------------------------
# Texts
# ----------------------------------------------------------------------------

def texts(layout, top):
    """Labels of the top cell and each cell below it, by layer."""
    found = collections.defaultdict(collections.Counter)
    for index in [top.cell_index()] + list(top.called_cells()):
        cell = layout.cell(index)
        for layer in layout.layer_indexes():
            info = layout.get_info(layer)
            for shape in cell.shapes(layer).each(db.Shapes.STexts):
                found[(info.layer, info.datatype)][(cell.name, shape.text_string, str(shape.text_trans))] += 1
    return found


# ----------------------------------------------------------------------------
# Areas
# ----------------------------------------------------------------------------

def layer_difference(job):
    """Area only in the first and only in the second layout on one layer, flattened."""
    key, first_layer, second_layer = job
    (first, first_top), (second, second_top) = PAIR
    store = db.DeepShapeStore()
    one = db.Region(first.cell(first_top).begin_shapes_rec(first_layer), store)
    other = db.Region(second.cell(second_top).begin_shapes_rec(second_layer), store)
    return key, (one - other).area(), (other - one).area()


def layer_areas(before, after, tops, keys):
    global PAIR
    jobs = [(key, before.layer(*key), after.layer(*key)) for key in keys]
    PAIR = ((before, tops[0].cell_index()), (after, tops[1].cell_index()))

    # Fork after the layouts are read so that each worker shares them instead of reading its own.
    # A worker that dies breaks the pool with an error, where multiprocessing.Pool would wait forever.
    context = multiprocessing.get_context("fork")
    with concurrent.futures.ProcessPoolExecutor(THREADS, mp_context=context) as pool:
        results = list(pool.map(layer_difference, jobs))
    PAIR = None
    return {key: (removed, added) for key, removed, added in results}


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

def compare(before_path, after_path, top_name=None, allowed_text=None, shrink_text=None):
    """The report's lines and the reasons that fail it."""
    names = layer_names()
    before, after = read_layout(before_path), read_layout(after_path)
    if abs(before.dbu - after.dbu) > 1e-12:
        raise LayerError(f"database units differ: {before.dbu} and {after.dbu} um")
    tops = top_cells(before, after, (before_path, after_path), top_name)

    keys = sorted({(info.layer, info.datatype) for layout in (before, after)
                   for info in (layout.get_info(index) for index in layout.layer_indexes())})
    if not keys:
        raise LayerError("neither file has a layer")
    allowed = resolve_allowed(allowed_text, names, keys) if allowed_text is not None else None
    shrinking = resolve_allowed(shrink_text, names, keys) if shrink_text is not None else set()

    before_vias, after_vias = routing_vias(before, names), routing_vias(after, names)
    before_places = placements(before, tops[0], before_vias)
    after_places = placements(after, tops[1], after_vias)
    changes = compare_placements(before_places, after_places)
    before_texts, after_texts = texts(before, tops[0]), texts(after, tops[1])
    areas = layer_areas(before, after, tops, keys)
    square = before.dbu ** 2

    # Layer table
    lines = [f"Before {before_path}", f"After  {after_path}", f"Top    {tops[0].name}", ""]
    header = "%-20s %-7s %14s %14s %9s %9s  %s" % ("layer", "number", "removed um2", "added um2",
                                                   "texts -", "texts +", "changed")
    lines += [header, "-" * len(header)]
    changed = []
    for key in keys:
        removed, added = areas[key]
        text_removed = sum((before_texts[key] - after_texts[key]).values())
        text_added = sum((after_texts[key] - before_texts[key]).values())
        differs = bool(removed or added or text_removed or text_added)
        mark = "no"
        if differs:
            changed.append(key)
            mark = "yes" if allowed is None or key in allowed else "yes, not allowed"
        lines.append("%-20s %-7s %14.3f %14.3f %9d %9d  %s" % (label(key, names), "%d/%d" % key, removed * square,
                                                               added * square, text_removed, text_added, mark))
    lines.append("-" * len(header))
    lines.append(f"{len(changed)} of {len(keys)} layers changed")

    # Instance table
    lines += ["", "Instances of the top cell, routing vias left out: %d before, %d after"
              % (sum(map(len, before_places.values())), sum(map(len, after_places.values()))),
              "Routing vias, compared as layers: %d cells before, %d after" % (len(before_vias), len(after_vias))]
    for kind in ("moved", "swapped", "removed", "added", "renamed"):
        lines.append("  %-8s %7d" % (kind, len(changes[kind])))
    for kind in ("moved", "swapped", "removed", "added", "renamed"):
        for old, new in sorted(changes[kind], key=lambda change: str(change[0] or change[1]))[:EXAMPLES]:
            lines.append("  %-8s %-60s %s" % (kind, placement_text(old, None), placement_text(new, old)))

    # Verdict
    reasons = []
    if allowed is not None:
        outside = [label(key, names) for key in changed if key not in allowed]
        if outside:
            reasons.append("changed outside --allowed: " + ", ".join(outside))
        grown = [label(key, names) for key in changed if key in shrinking and areas[key][1]]
        if grown:
            reasons.append("shapes added on a layer that may only lose shapes: " + ", ".join(grown))
        moves = {kind: len(changes[kind]) for kind in ("moved", "swapped", "removed", "added") if changes[kind]}
        if moves:
            reasons.append("instances changed: " + ", ".join(f"{n} {kind}" for kind, n in moves.items()))
    return lines, reasons, changed, changes


# ----------------------------------------------------------------------------
# Selftest
# ----------------------------------------------------------------------------

def build(path, top_name="stack_test", extra_metal2=False, moved_cell=False, moved_via=False):
    """A small routed layout: three inverters, a via and two wires."""
    layout = db.Layout()
    layout.dbu = 0.001
    activ, poly, metal1 = layout.layer(1, 0), layout.layer(5, 0), layout.layer(8, 0)
    via1, metal2, metal2_text = layout.layer(19, 0), layout.layer(10, 0), layout.layer(10, 25)

    inverter = layout.create_cell("sg13g2_inv_1")
    inverter.shapes(activ).insert(db.Box(200, 300, 1700, 3400))
    inverter.shapes(poly).insert(db.Box(900, 100, 1030, 3600))
    inverter.shapes(metal1).insert(db.Box(0, -150, 1920, 150))
    inverter.shapes(metal1).insert(db.Box(0, 3630, 1920, 3930))
    inverter.shapes(metal1).insert(db.Box(1300, 600, 1500, 3000))

    via = layout.create_cell("VIA_Via1_XY")
    via.shapes(metal1).insert(db.Box(-145, -100, 145, 100))
    via.shapes(via1).insert(db.Box(-95, -95, 95, 95))
    via.shapes(metal2).insert(db.Box(-100, -145, 100, 145))

    top = layout.create_cell(top_name)
    for k in range(3):
        x = 5000 * k + (960 if moved_cell and k == 1 else 0)
        name = layout.properties_id([[NAME_PROPERTY, f"u_inverter_{k}"]])
        top.insert(db.CellInstArray(inverter.cell_index(), db.Trans(db.Vector(x, 0))), name)
    top.insert(db.CellInstArray(via.cell_index(), db.Trans(db.Vector(1400 + (5000 if moved_via else 0), 2000))))
    top.shapes(metal2).insert(db.Box(1300, 1855, 12000, 2145))
    top.shapes(metal2_text).insert(db.Text("net_a", db.Trans(db.Vector(12000, 2000))))
    if extra_metal2:
        top.shapes(metal2).insert(db.Box(2000, 5000, 9000, 5290))
    layout.write(path)
    return path


def selftest():
    metals = "Metal1,Via1,Metal2,Via2,Metal3"

    # Allow every layer of the moved cell so that only the placement check can fail the case
    cell_layers = "Activ,GatPoly," + metals
    with tempfile.TemporaryDirectory() as folder:
        def place(name):
            return os.path.join(folder, name)

        reference = build(place("reference.gds"))
        empty = place("empty.gds")
        open(empty, "w").close()
        cases = [
            ("(a) identical files",      reference, build(place("same.gds")), metals, True),
            ("(b) Metal2 shape added",   reference, build(place("metal2.gds"), extra_metal2=True), "Metal1", False),
            ("(c) instance moved",       reference, build(place("moved.gds"), moved_cell=True), cell_layers, False),
            ("(d) missing file",         reference, place("missing.gds"), None, False),
            ("(e) top cells differ",     reference, build(place("other.gds"), top_name="stack_other"), None, False),
            ("(f) routing via moved",    reference, build(place("via.gds"), moved_via=True), metals, True),
            ("(g) empty file",           empty, reference, None, False),
            ("(h) Metal2 may only shrink", reference, build(place("grown.gds"), extra_metal2=True), metals, False),
            ("(i) Metal2 shrinks",         build(place("shrunk.gds"), extra_metal2=True), reference, metals, True),
        ]
        wrong = 0
        for title, before, after, allowed, expect_pass in cases:
            try:
                shrink = "Metal2" if title[:3] in ("(h)", "(i)") else None
                _, reasons, changed, changes = compare(before, after, None, allowed, shrink)
                if title.startswith("(a)") and changed:
                    reasons.append("identical files show changed layers")
                if title.startswith("(b)") and (10, 0) not in changed:
                    reasons.append("the added Metal2 shape is not found")
                if title.startswith("(c)") and len(changes["moved"]) != 1:
                    reasons.append("the moved instance is not found")
            except Exception as error:
                reasons = [str(error)]
            passed = not reasons
            right = passed == expect_pass
            wrong += not right
            print(figure("case", "%-26s %-4s %-5s %s" % (title, "PASS" if passed else "FAIL",
                                                         "ok" if right else "WRONG", "; ".join(reasons))))
    print(figure("selftest", "FAIL" if wrong else "PASS"))
    return 1 if wrong else 0


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--before", help="GDS file before the ECO")
    parser.add_argument("--after", help="GDS file after the ECO")
    parser.add_argument("--top", help="top cell (default: the only top cell of each file)")
    parser.add_argument("--allowed", help="layers that may change, by kit name or number, comma separated")
    parser.add_argument("--shrink-only", help="layers among --allowed that may lose shapes but gain none")
    parser.add_argument("--output", help="also write the table to this file")
    parser.add_argument("--selftest", action="store_true", help="small generated layouts")
    args = parser.parse_args()
    if args.selftest:
        return selftest()
    if not args.before or not args.after:
        parser.error("--before and --after are needed")

    lines = []
    try:
        lines, reasons, _, _ = compare(args.before, args.after, args.top, args.allowed, args.shrink_only)
    except Exception as error:
        reasons = [str(error) if isinstance(error, LayerError) else f"{type(error).__name__}: {error}"]

    def report():
        verdict = [figure("reason", reason) for reason in reasons]
        return "\n".join(lines + [""] + verdict + [figure("result", "FAIL" if reasons else "PASS")]) + "\n"

    if args.output:
        try:
            with open(args.output, "w") as handle:
                handle.write(report())
        except OSError as error:
            reasons.append(f"{args.output} not written: {error}")
    sys.stdout.write(report())
    return 1 if reasons else 0


if __name__ == "__main__":
    sys.exit(main())
