#!/usr/bin/env python3
import argparse
import fnmatch
import json
import multiprocessing
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

FILL_DATATYPE = 22
NOFILL_DATATYPE = 23
TEXT_LAYER = (63, 0)

ACTIV = 1
GATPOLY = 5
CONT = 6
NSD = 7
PSD = 14
TRANS = 26
SALBLOCK = 28
NWELL = 31
NBULAY = 32
PWELL = 46
METALS = [("Metal1", 8), ("Metal2", 10), ("Metal3", 30), ("Metal4", 50), ("Metal5", 67)]
TOP_METALS = [("TopMetal1", 126, "TM1Fil"), ("TopMetal2", 134, "TM2Fil")]

# The kit's rules are 0.42 um from fill to metal and between fill shapes. Both keep a margin here.
METAL_SPACE = 0.5
METAL_GAP = 0.5

# Fill stays this far from any cell outline on the front-end layers.
OUTLINE_MARGIN = 0.5
SEAL_MARGIN = 6.0
TILE = 420.0
MARKER = (0, 0)


def read_rules(paths):
    rules = {}
    for path in paths:
        with open(path) as handle:
            rules.update(json.load(handle)["drc_rules"])
    return {name: float(value) for name, value in rules.items() if isinstance(value, (int, float))}


def unit(width, height, gap, shapes, origin=(0.0, 0.0)):
    """One fill pattern: its outline, pitch, grid origin and shapes as (layer, x0, y0, x1, y1) in um"""
    return {"size": (width, height), "pitch": (width + gap, height + gap), "gap": gap, "shapes": shapes,
            "origin": origin}


def shifted(width, height, gap, layer, steps):
    """The same box on several grids, each shifted by a fraction of the pitch, to reach narrow gaps"""
    return [unit(width, height, gap, [(layer, 0, 0, width, height)],
                 ((width + gap) * x / steps, (height + gap) * y / steps))
            for x in range(steps) for y in range(steps)
            if (x == 0 or width < height * 2) and (y == 0 or height < width * 2)]


def covered_square(side, cover, gap):
    """An Activ square under a GatPoly square that covers it by `cover` on every side"""
    outer = side + 2 * cover
    return unit(outer, outer, gap, [(ACTIV, cover, cover, cover + side, cover + side), (GATPOLY, 0, 0, outer, outer)])


def layer_plans(rules):
    """Each plan fills one group of layers: obstacles as (layer, datatype, space) and patterns in order"""
    def drawn(layer, space):
        return [(layer, 0, space), (layer, 2, space), (layer, 20, space), (layer, NOFILL_DATATYPE, 0.0)]

    plans = []

    # FRONT END
    # GatPoly fill covers each Activ fill square with the end cap to spare on every side. Front-end
    # fill has room only outside the cells, and the top needs both layers there. One outline then
    # carries the spacings of both layers.
    gate_space = max(rules["GFil_d"], rules["AFil_c"])
    well_space = max(rules["GFil_e"], rules["AFil_d"])
    block_space = rules["AFil_i"]
    front_obstacles = drawn(ACTIV, gate_space) + drawn(GATPOLY, gate_space) + [
        (CONT, 0, gate_space), (PSD, 0, gate_space), (NWELL, 0, well_space), (NBULAY, 0, well_space),
        (TRANS, 0, max(rules["GFil_f"], rules["AFil_e"])),
        (PWELL, 21, block_space), (NSD, 21, block_space), (SALBLOCK, 0, block_space),
    ]
    cover = 0.3
    poly_gap = rules["GFil_c"] + 0.1
    plans.append({
        "name": "Activ", "layers": [("Activ", ACTIV), ("GatPoly", GATPOLY)], "obstacles": front_obstacles,
        "front_end": True,
        "units": [covered_square(3.6, cover, poly_gap), covered_square(1.6, cover, poly_gap)],
    })

    # METALS
    for name, layer in METALS:
        obstacles = drawn(layer, max(rules["MFil_c"], METAL_SPACE)) + [(TRANS, 0, rules["MFil_d"])]
        plans.append({
            "name": name, "layers": [(name, layer)], "obstacles": obstacles, "front_end": False,
            "units": [unit(4.0, 4.0, 1.4, [(layer, 0, 0, 4.0, 4.0)])] + shifted(1.0, 4.0, METAL_GAP, layer, 3) +
            shifted(4.0, 1.0, METAL_GAP, layer, 3) + shifted(1.0, 1.0, METAL_GAP, layer, 2),
        })
    for name, layer, prefix in TOP_METALS:
        obstacles = drawn(layer, rules[prefix + "_c"]) + [(TRANS, 0, rules[prefix + "_d"])]
        large = rules[prefix + "_a1"] - 0.4
        small = rules[prefix + "_a"]
        gap = rules[prefix + "_b"]
        plans.append({
            "name": name, "layers": [(name, layer)], "obstacles": obstacles, "front_end": False,
            "units": [unit(large, large, gap, [(layer, 0, 0, large, large)]),
                      unit(small, small, gap, [(layer, 0, 0, small, small)])],
        })
    return plans


# SHARED STATE
# Workers are forked after these are set, so each reads the layout without a copy.
LAYOUT = None
TOP = None
FILL_AREA = None
OUTLINES = None
KEEPOUT = None


def to_dbu(value):
    return int(round(value / LAYOUT.dbu))


def flat_region(layer, datatype, box):
    index = LAYOUT.find_layer(layer, datatype)
    if index is None:
        return db.Region()
    return db.Region(TOP.begin_shapes_rec_touching(index, box))


def place_units(allowed, pattern, scratch):
    """Units of one pattern that fit the allowed region, on a grid anchored at the origin"""
    width, height = (to_dbu(value) for value in pattern["size"])
    pitch_x, pitch_y = (to_dbu(value) for value in pattern["pitch"])
    marker = scratch.layer(*MARKER)
    cell = scratch.create_cell("unit")
    cell.shapes(marker).insert(db.Box(0, 0, width, height))
    for layer, x0, y0, x1, y1 in pattern["shapes"]:
        cell.shapes(scratch.layer(layer, FILL_DATATYPE)).insert(db.Box(to_dbu(x0), to_dbu(y0), to_dbu(x1), to_dbu(y1)))
    holder = scratch.create_cell("holder")
    holder.fill_region(allowed, cell.cell_index(), db.Box(0, 0, width, height), db.Vector(pitch_x, 0),
                       db.Vector(0, pitch_y), db.Point(*(to_dbu(value) for value in pattern["origin"])), None,
                       db.Vector(), None)
    holder.flatten(True)
    return holder


def fill_tile(job):
    plan, tile = job
    reach = max(space for _, _, space in plan["obstacles"]) + OUTLINE_MARGIN + 1.0 + \
        sum(max(pattern["pitch"]) for pattern in plan["units"])
    halo = tile.enlarged(to_dbu(reach), to_dbu(reach))
    halo_region = db.Region(halo)

    # ALLOWED AREA
    allowed = FILL_AREA & halo_region
    blocked = []
    keepout_space = max(space for _, _, space in plan["obstacles"])
    blocked.append((KEEPOUT & halo_region).sized(to_dbu(keepout_space)))
    if plan["front_end"]:
        blocked.append((OUTLINES & halo_region).sized(to_dbu(OUTLINE_MARGIN)))
    merged = {}
    for layer, datatype, space in plan["obstacles"]:
        shapes = flat_region(layer, datatype, halo).merged()
        merged[(layer, datatype)] = shapes
        if not shapes.is_empty():
            blocked.append(shapes.sized(to_dbu(space)) if space > 0 else shapes)
    for region in blocked:
        allowed -= region

    drawn = {}
    for name, layer in plan["layers"]:
        shapes = merged.get((layer, 0), db.Region()) + merged.get((layer, 20), db.Region())
        drawn[name] = shapes.merged().area(tile)

    # PATTERNS
    # A unit belongs to the tile that holds its lower left corner, so no two tiles place the same one.
    scratch = db.Layout()
    scratch.dbu = LAYOUT.dbu
    owner = db.Region(db.Box(tile.left - 1, tile.bottom - 1, tile.right, tile.top))
    placed = {layer: db.Region() for _, layer in plan["layers"]}
    for pattern in plan["units"]:
        if allowed.is_empty():
            break
        holder = place_units(allowed, pattern, scratch)
        units = db.Region(holder.shapes(scratch.layer(*MARKER)))
        if units.is_empty():
            continue
        corners = units.extent_refs(0.0, 0.0, 0.0, 0.0, 1, 1)
        mine = units.interacting(corners.inside(owner))
        for _, layer in plan["layers"]:
            shapes = db.Region(holder.shapes(scratch.layer(layer, FILL_DATATYPE)))
            placed[layer] += shapes.interacting(mine)
        allowed -= units.sized(to_dbu(pattern["gap"]))

    result = db.Layout()
    result.dbu = LAYOUT.dbu
    cell = result.create_cell("fill")
    filled = {}
    for name, layer in plan["layers"]:
        cell.shapes(result.layer(layer, FILL_DATATYPE)).insert(placed[layer])
        filled[name] = placed[layer].area()
    return drawn, filled, result.write_bytes(db.SaveLayoutOptions())


def cell_bboxes(patterns):
    """Outlines of every placed cell whose name matches, at any depth"""
    region = db.Region()
    targets = [cell.cell_index() for cell in LAYOUT.each_cell()
               if any(fnmatch.fnmatchcase(cell.name, pattern) for pattern in patterns)]
    if not targets:
        return region
    walker = TOP.begin_instances_rec()
    walker.targets = targets
    walker.unselect_cells(targets)
    for _ in walker.each():
        region.insert(walker.inst_cell().bbox().transformed(walker.trans() * walker.inst_trans()))
    return region.merged()


def add_seal_ring(path):
    seal = db.Layout()
    seal.read(path)
    if len(seal.top_cells()) != 1:
        sys.exit(f"gds_fill: {path} must hold a single top cell")
    source = seal.top_cell()
    source.flatten(True)
    scale = db.ICplxTrans(seal.dbu / LAYOUT.dbu)
    if source.bbox().transformed(scale) != TOP.bbox():
        sys.exit(f"gds_fill: the seal ring in {path} spans {source.dbbox()}, the die {TOP.dbbox()}")
    rings = db.Region()
    for index in seal.layer_indexes():
        info = seal.get_info(index)
        if (info.layer, info.datatype) == TEXT_LAYER:
            continue
        shapes = db.Region(source.shapes(index)).transformed(scale)
        if shapes.is_empty():
            continue
        TOP.shapes(LAYOUT.layer(info.layer, info.datatype)).insert(shapes)
        if info.datatype == 0:
            rings += shapes
    rings.merge()
    inside = rings.holes()
    if inside.is_empty():
        sys.exit(f"gds_fill: the seal ring in {path} encloses no area")
    return inside - rings.sized(to_dbu(SEAL_MARGIN))


def fill(args):
    global LAYOUT, TOP, FILL_AREA, OUTLINES, KEEPOUT
    started = time.time()
    rules = read_rules(args.rules)
    plans = [plan for plan in layer_plans(rules) if not args.layers or plan["name"] in args.layers]

    LAYOUT = db.Layout()
    LAYOUT.read(args.input)
    if len(LAYOUT.top_cells()) != 1:
        sys.exit(f"gds_fill: {args.input} must hold a single top cell")
    TOP = LAYOUT.top_cell()
    print(f"gds_fill: {TOP.name} read in {time.time() - started:.0f} s")

    # FILL AREA
    if args.seal:
        FILL_AREA = add_seal_ring(args.seal)
    else:
        edge = to_dbu(args.edge)
        FILL_AREA = db.Region(TOP.bbox().enlarged(-edge, -edge))
    die = TOP.bbox()
    OUTLINES = db.Region()
    for instance in TOP.each_inst():
        OUTLINES.insert(instance.bbox())
    OUTLINES.merge()
    KEEPOUT = cell_bboxes(args.keepout)
    scale = LAYOUT.dbu ** 2
    print(f"gds_fill: die {die.width() * LAYOUT.dbu:.1f} x {die.height() * LAYOUT.dbu:.1f} um, "
          f"fill area {FILL_AREA.area() * scale / 1e6:.3f} mm2, {KEEPOUT.count()} keep-out outlines")

    # TILES
    step = to_dbu(TILE)
    tiles = [db.Box(x, y, min(x + step, die.right), min(y + step, die.top))
             for x in range(die.left, die.right, step) for y in range(die.bottom, die.top, step)]
    jobs = [(plan, tile) for plan in plans for tile in tiles]
    with multiprocessing.get_context("fork").Pool(args.threads) as pool:
        results = pool.map(fill_tile, jobs, chunksize=1)

    # RESULTS
    summary = {"top": TOP.name, "die_um2": die.area() * scale, "seconds": 0.0, "layers": {}}
    drawn = {}
    filled = {}
    for (plan, tile), (tile_drawn, tile_filled, data) in zip(jobs, results):
        part = db.Layout()
        part.read_bytes(data, db.LoadLayoutOptions())
        for index in part.layer_indexes():
            info = part.get_info(index)
            TOP.shapes(LAYOUT.layer(info.layer, info.datatype)).insert(part.top_cell().shapes(index))
        for name, area in tile_drawn.items():
            drawn[name] = drawn.get(name, 0) + area
            filled[name] = filled.get(name, 0) + tile_filled[name]
    for name in drawn:
        record = {
            "drawn_um2": drawn[name] * scale,
            "fill_um2": filled[name] * scale,
            "drawn_pct": 100.0 * drawn[name] / die.area(),
            "filled_pct": 100.0 * (drawn[name] + filled[name]) / die.area(),
        }
        summary["layers"][name] = record
        print(f"gds_fill: {name:<10} {record['drawn_pct']:6.2f} % drawn, {record['filled_pct']:6.2f} % with fill")

    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    LAYOUT.write(args.output, options)
    summary["seconds"] = round(time.time() - started, 1)
    if args.summary:
        with open(args.summary, "w") as handle:
            json.dump(summary, handle, indent=1, sort_keys=True)
    print(f"gds_fill: wrote {args.output} in {summary['seconds']:.0f} s")


# DENSITY MARKERS
# A report that is missing or cannot be read fails the check like a marker does.
def markers(args):
    try:
        root = ElementTree.parse(args.report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        print(f"gds_fill: no readable density report: {error}")
        return 2
    items = root.find("items")
    if root.tag != "report-database" or items is None:
        print(f"gds_fill: {args.report} is not a marker database")
        return 2
    counts = {}
    for item in items.findall("item"):
        rule = (item.findtext("category") or "?").strip("'")
        counts[rule] = counts.get(rule, 0) + 1

    densities = []
    if args.log:
        try:
            text = open(args.log).read()
        except OSError as error:
            print(f"gds_fill: no density log: {error}")
            return 2
        densities = re.findall(r"(\w+)\s+Density % =\s*([\d.]+)%\s*(\[.*\])?", text)
        if not densities:
            print(f"gds_fill: {args.log} holds no density table, so the run did not finish")
            return 2
    for layer, value, limits in densities:
        print(f"{layer:<10} {float(value):6.2f} %  {limits or ''}")
    for rule in sorted(counts):
        print(f"marker {rule}: {counts[rule]}")
    print(f"gds_fill: {sum(counts.values())} density markers")
    return 1 if counts else 0


def main():
    parser = argparse.ArgumentParser(description="Density fill and seal ring in the top cell of a GDS")
    commands = parser.add_subparsers(dest="command", required=True)

    run = commands.add_parser("fill", help="write a copy of a GDS with fill and, if given, a seal ring")
    run.add_argument("input")
    run.add_argument("output")
    run.add_argument("--rules", nargs="+", required=True, help="the kit's rule values (JSON), later files win")
    run.add_argument("--seal", help="a GDS with the seal ring alone, in the die's coordinates")
    run.add_argument("--edge", type=float, default=70.0, help="fill keep-out at the die edge without a seal ring")
    run.add_argument("--keepout", nargs="*", default=[], help="cells that take no fill on any layer")
    run.add_argument("--layers", nargs="*", help="fill only these groups (Activ, Metal1 .. TopMetal2)")
    run.add_argument("--threads", type=int, default=4)
    run.add_argument("--summary", help="JSON with each layer's drawn and filled area")

    check = commands.add_parser("markers", help="fail on any marker of a density run")
    check.add_argument("report")
    check.add_argument("--log", help="the run's log, for its density table")

    args = parser.parse_args()
    if args.command == "fill":
        fill(args)
        return 0
    return markers(args)


if __name__ == "__main__":
    sys.exit(main())
