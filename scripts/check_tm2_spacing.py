#!/usr/bin/env python3
import argparse
import os
import sys

import klayout.db as db

# TM2.bR
WIDE = 5.0                       # um, lines wider than this
RUN = 50.0                       # um, running side by side for more than this
SPACE = 5.0                      # um, keep this far apart

GDS_LAYERS = [(134, 0), (134, 2)]          # TopMetal2 drawing and pins
DEF_LAYERS = ["TopMetal2", "TopMetal2.PIN"]
SHOWN_PAIRS = 5


class CannotRun(Exception):
    pass


def read_layout(path, lefs):
    if not os.path.isfile(path):
        raise CannotRun(f"no layout {path}")
    layout = db.Layout()
    options = db.LoadLayoutOptions()
    is_def = path.endswith(".def")
    if is_def:
        missing = [lef for lef in lefs if not os.path.isfile(lef)]
        if missing:
            raise CannotRun(f"no LEF {missing[0]}")
        options.lefdef_config.lef_files = lefs
        options.lefdef_config.read_lef_with_def = False
    try:
        layout.read(path, options)
    except RuntimeError as fault:
        raise CannotRun(f"cannot read {path}: {str(fault).splitlines()[0]}")
    if layout.top_cell() is None:
        raise CannotRun(f"{path} holds no cell")
    return layout, is_def


def layer_region(layout, is_def, names, numbers):
    top = layout.top_cell()
    region = db.Region()
    found = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (is_def and info.name in names) or (not is_def and (info.layer, info.datatype) in numbers):
            region.insert(top.begin_shapes_rec(index))
            found += 1
    return region, found


def check(path, lefs):
    """Returns whether the layout keeps the rule, and the lines that say so."""
    layout, is_def = read_layout(path, lefs)
    dbu = layout.dbu
    metal, _ = layer_region(layout, is_def, DEF_LAYERS, GDS_LAYERS)
    metal.merge()

    # A layout whose lower metals can't be found was read with the wrong
    # layer names or numbers, and an empty TopMetal2 would prove nothing.
    lower, _ = layer_region(layout, is_def, ["Metal1", "TopMetal1"], [(8, 0), (126, 0)])
    if lower.is_empty():
        raise CannotRun(f"{path} has no Metal1 or TopMetal1 shapes, so its layers were not found")

    # Parts wider than WIDE survive an opening by half that width. Only their
    # sides that lie on the metal's outline face a neighbour.
    half = int(round(WIDE / 2 / dbu))
    wide = metal.sized(-half).sized(half) & metal
    sides = wide.edges() & metal.edges()
    pairs = sides.separation_check(metal.edges(), int(round(SPACE / dbu)), False, db.Metrics.Projection,
                                   None, int(round(RUN / dbu)) + 1, None)
    found = []
    for pair in pairs.each():
        first, second = pair.first, pair.second
        run = min(first.length(), second.length()) * dbu
        gap = pair.distance() * dbu
        box = pair.bbox()
        found.append((box.left * dbu, box.bottom * dbu, box.right * dbu, box.top * dbu, gap, run))
    # Each pair is seen from both of its sides when both lines are wide.
    found = sorted(set((round(a, 3), round(b, 3), round(c, 3), round(d, 3), round(g, 3), round(r, 1))
                       for a, b, c, d, g, r in found))

    summary = f"{metal.count()} TopMetal2 shapes, {wide.count()} parts wider than {WIDE:g} um"
    if not found:
        return True, [f"{summary}, no pair under {SPACE:g} um over {RUN:g} um"]
    lines = [f"{summary}, {len(found)} {'pair' if len(found) == 1 else 'pairs'} under {SPACE:g} um over more than {RUN:g} um"]
    for x1, y1, x2, y2, gap, run in found[:SHOWN_PAIRS]:
        lines.append(f"  ({x1:.2f}, {y1:.2f}) to ({x2:.2f}, {y2:.2f}) um, {gap:.2f} um apart over {run:.1f} um")
    return False, lines


def main():
    parser = argparse.ArgumentParser(description="TopMetal2 spacing of wide lines (TM2.bR) on a GDS or DEF.")
    parser.add_argument("layouts", nargs="+", help="NAME=FILE, a level's GDS or DEF")
    parser.add_argument("--lef", action="append", default=[], help="LEF view, for a DEF")
    args = parser.parse_args()

    misses = 0
    try:
        for item in args.layouts:
            name, _, path = item.rpartition("=")
            ok, lines = check(path, args.lef)
            misses += not ok
            print(f"{name or path:<12} {'ok' if ok else 'MISS':<5} {path}: {lines[0]}")
            for line in lines[1:]:
                print(line)
    except CannotRun as fault:
        print(f"cannot run: {fault}")
        sys.exit(2)
    print(f"{len(args.layouts)} layouts, {misses} missed")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
