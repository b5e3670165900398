#!/usr/bin/env python3
"""The space beside a wide line on one metal layer of a GDS: any marker fails.

The kit's TopMetal2 rules ask 5.0 um beside a line wider than 5.0 um, over a parallel run of
more than 50 um (TM2.bR). Sign-off's DRC passes the core ring whatever its spacing, and the kit's
own TopMetal2 table does not flag two such rings 3.0 um apart either, so this script measures
the rule on the merged layer itself:

  wide_spacing.py GDS TOP [--layer 134/0] [--width 5.0] [--space 5.0] [--run 50.0]

Every pair of edges closer than --space whose projection on each other is longer than --run,
with at least one edge on a part of the layer wider than --width, is a marker. A GDS that cannot
be read, a missing top cell or an empty layer fails as a marker does.
"""
import argparse
import sys

import klayout.db as db


def wide_parts(region, width):
    """The parts of a merged region wider than width: an opening by half the width"""
    half = width // 2
    return region.sized(-half).sized(half) & region


def markers(region, width, space, run):
    wide = wide_parts(region, width)
    pairs = region.space_check(space, False, db.Metrics.Projection, None, run + 1, None)
    found = []
    for pair in pairs.each():
        for edge in (pair.first, pair.second):
            middle = db.Box(edge.bbox().center(), edge.bbox().center()).enlarged(1, 1)
            if not db.Region(middle).interacting(wide).is_empty():
                found.append(pair)
                break
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("gds")
    parser.add_argument("top")
    parser.add_argument("--layer", default="134/0", help="layer/datatype, TopMetal2 by default")
    parser.add_argument("--width", type=float, default=5.0)
    parser.add_argument("--space", type=float, default=5.0)
    parser.add_argument("--run", type=float, default=50.0)
    args = parser.parse_args()

    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        print(f"wide_spacing: cannot read {args.gds}: {error}")
        return 2
    top = layout.cell(args.top)
    if top is None:
        print(f"wide_spacing: {args.gds} has no cell {args.top}")
        return 2
    number, datatype = (int(part) for part in args.layer.split("/"))
    index = layout.find_layer(number, datatype)
    if index is None:
        print(f"wide_spacing: {args.gds} has no layer {args.layer}")
        return 2
    region = db.Region(top.begin_shapes_rec(index))
    region.merge()
    if region.is_empty():
        print(f"wide_spacing: layer {args.layer} of {args.top} is empty")
        return 2
    dbu = layout.dbu
    found = markers(region, int(round(args.width / dbu)), int(round(args.space / dbu)), int(round(args.run / dbu)))
    for pair in found:
        box = pair.bbox()
        run = max(pair.first.length(), pair.second.length()) * dbu
        print(f"marker: {pair.distance() * dbu:.2f} um apart at ({box.center().x * dbu:.2f}, {box.center().y * dbu:.2f}),"
              f" edges up to {run:.1f} um")
    print(f"wide_spacing: layer {args.layer}, {len(found)} markers (space {args.space} um beside lines wider than "
          f"{args.width} um over more than {args.run} um)")
    return 1 if found else 0


if __name__ == "__main__":
    sys.exit(main())
