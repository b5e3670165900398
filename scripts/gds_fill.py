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

# MFil.a1 and MFil.b as the layout rules (5.18) give them and the kit's extra rules check them. The
# rule JSON holds other values under these names (2.0 and 0.6 um), which no deck reads.
METAL_FILL_WIDTH = 1.0
METAL_FILL_SPACE = 0.42

# A pitch of 1.42 um split in thirds puts the shifted strips off the kit's 5 nm grid, so their
# origins are rounded to it.
MANUFACTURING_GRID = 0.005

# Metal2 and Metal3 carry the spine's dense routing, so they take fill in every gap between routes
# that holds one. On all five metals that took Metal4 to 60.6% of the die, over the global maximum,
# so the other metals keep to strips on fixed grids.
GAP_FILL_METALS = ("Metal2", "Metal3")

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


def on_grid(value):
    return round(value / MANUFACTURING_GRID) * MANUFACTURING_GRID


def shifted(width, height, gap, layer, steps):
    """The same box on several grids, each shifted by a fraction of the pitch, to reach narrow gaps"""
    return [unit(width, height, gap, [(layer, 0, 0, width, height)],
                 (on_grid((width + gap) * x / steps), on_grid((height + gap) * y / steps)))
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
        obstacles = drawn(layer, rules["MFil_c"]) + [(TRANS, 0, rules["MFil_d"])]
        plan = {"name": name, "layers": [(name, layer)], "obstacles": obstacles, "front_end": False,
                "units": [unit(4.0, 4.0, 1.4, [(layer, 0, 0, 4.0, 4.0)])]}
        width, space = METAL_FILL_WIDTH, METAL_FILL_SPACE
        if name in GAP_FILL_METALS:
            plan["gaps"] = (width, rules["MFil_a2"], space)
        else:
            plan["units"] += shifted(width, 4.0, space, layer, 3) + shifted(4.0, width, space, layer, 3) + \
                shifted(width, width, space, layer, 2)
        plans.append(plan)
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


def opened(region, width):
    half = width // 2
    return region.sized(-half).sized(half)


def inscribed_box(piece, grid):
    """The largest box on the grid inside a piece, tried from each corner of its bounding box"""
    outline = db.Region(piece)
    bounds = piece.bbox()
    left = -(-bounds.left // grid) * grid
    bottom = -(-bounds.bottom // grid) * grid
    right = bounds.right // grid * grid
    top = bounds.top // grid * grid
    best = None
    steps = range(0, max(right - left, top - bottom) + grid, grid)
    for cut in steps:
        for box in (db.Box(left, bottom, right - cut, top), db.Box(left, bottom, right, top - cut),
                    db.Box(left + cut, bottom, right, top), db.Box(left, bottom + cut, right, top)):
            if box.empty() or box.width() <= 0 or box.height() <= 0:
                continue
            if (db.Region(box) - outline).is_empty() and (best is None or box.area() > best.area()):
                best = box
        if best is not None:
            break
    return best


def gap_fill(rest, halo, tile, width, size, space):
    """Fill laid into what the patterns left, as it lies: cut on a fixed grid into pieces no larger
    than the widest fill, with pieces too narrow or too close to another dropped"""
    width, size, space = to_dbu(width), to_dbu(size), to_dbu(space)
    pitch = size + space
    cuts = db.Region()
    first = halo.left // pitch * pitch + size
    for x in range(first, halo.right, pitch):
        cuts.insert(db.Box(x, halo.bottom, x + space, halo.top))
    first = halo.bottom // pitch * pitch + size
    for y in range(first, halo.top, pitch):
        cuts.insert(db.Box(halo.left, y, halo.right, y + space))
    pieces = opened(opened(rest, width) - cuts, width)

    # Opening can split a piece across a short neck and leave the parts closer than the fill
    # spacing, so every piece in a width or space error goes.
    errors = pieces.width_check(width).edges() + pieces.space_check(space).edges()
    pieces = pieces.not_interacting(errors)

    # A piece at a chamfered corner of the seal ring takes its 45 degree edge and points off the
    # 5 nm grid, so it is cut back to the largest box on the grid inside it.
    grid = to_dbu(MANUFACTURING_GRID)
    upright = db.Region()
    for piece in pieces.each():
        if all(edge.dx() == 0 or edge.dy() == 0 for edge in piece.each_edge()) and \
                all(point.x % grid == 0 and point.y % grid == 0 for point in piece.each_point_hull()):
            upright.insert(piece)
            continue
        inner = inscribed_box(piece, grid)
        if inner is not None and inner.width() >= width and inner.height() >= width:
            upright.insert(inner)
    pieces = upright

    # A piece belongs to the tile that holds the lower left corner of its grid cell.
    mine = db.Region()
    for piece in pieces.each():
        box = piece.bbox()
        x, y = box.left // pitch * pitch, box.bottom // pitch * pitch
        if tile.left <= x < tile.right and tile.bottom <= y < tile.top:
            mine.insert(piece)
    return mine


def fill_tile(job):
    plan, tile = job
    reach = max(space for _, _, space in plan["obstacles"]) + OUTLINE_MARGIN + 1.0 + \
        sum(max(pattern["pitch"]) for pattern in plan["units"]) + sum(plan.get("gaps", ()))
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
    free = allowed.dup()
    squares = db.Region()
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
        squares += units

    if "gaps" in plan:
        _, layer = plan["layers"][0]
        rest = free - squares.sized(to_dbu(plan["gaps"][2]))
        placed[layer] += gap_fill(rest, halo, tile, *plan["gaps"])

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


# WINDOW REPORT
# Each layer as the density deck counts it: its datatypes joined, less the slits. Rule names give
# the window size and the bounds in the kit's JSON.
WINDOW_LAYERS = [
    ("Activ", [(ACTIV, 0), (ACTIV, 20), (ACTIV, FILL_DATATYPE)], None, ("AFil_g_w", "AFil_g2", "AFil_g3")),
] + [
    (name, [(layer, 0), (layer, FILL_DATATYPE)], (layer, 24), ("MFil_h_w", "MFil_h", "MFil_k"))
    for name, layer in METALS
]
PR_BOUNDARY = (189, 0)
EDGE_SEAL = (39, 4)
MAX_PROCESSES = 4


def chip_region():
    """The density deck's chip area: the prBoundary, else the seal ring's boundary, else the extent"""
    for layer in (PR_BOUNDARY, EDGE_SEAL):
        index = LAYOUT.find_layer(*layer)
        if index is not None:
            region = db.Region(TOP.begin_shapes_rec(index)).merged()
            if not region.is_empty():
                return region
    return db.Region(TOP.bbox())


def window_grid(chip, size, step):
    """Window boxes as the deck places them: a regular grid from the lower left corner, then rows
    that end on the top and right edges where the grid falls short of them"""
    def start(low, length):
        return low if length >= size else low - (size - step) // 2

    def count(length):
        return max(1 + (length - size) // step, 1)

    x0 = start(chip.left, chip.width())
    y0 = start(chip.bottom, chip.height())
    columns = count(chip.width())
    rows = count(chip.height())
    top = y0 + max(chip.height() - size, 0)
    right = x0 + max(chip.width() - size, 0)
    need_top = chip.height() > size + (rows - 1) * step
    need_right = chip.width() > size + (columns - 1) * step

    arrays = [(x0, y0, columns, rows)]
    if need_top:
        arrays.append((x0, top, max(2, columns), 1))
    if need_right:
        arrays.append((right, y0, 1, max(2, rows)))
    if (need_top and chip.width() > size) or (need_right and chip.height() > size):
        arrays.append((right, top, 1, 2))

    windows = set()
    for left, bottom, across, up in arrays:
        for i in range(across):
            for j in range(up):
                box = db.Box(left + i * step, bottom + j * step, left + i * step + size, bottom + j * step + size)
                if chip.contains(box.p1) and chip.contains(box.p2):
                    windows.add((box.left, box.bottom, box.right, box.top))
    return [db.Box(*window) for window in sorted(windows)]


def layer_area(job):
    name, box = job
    _, datatypes, slit, _ = next(entry for entry in WINDOW_LAYERS if entry[0] == name)
    material = db.Region()
    for layer, datatype in datatypes:
        material += flat_region(layer, datatype, box)
    if slit:
        material -= flat_region(*slit, box)
    return (material.merged() & db.Region(box)).area()


def windows(args):
    global LAYOUT, TOP
    rules = {}
    try:
        if args.rules:
            rules = read_rules(args.rules)
        LAYOUT = db.Layout()
        LAYOUT.read(args.input)
    except (OSError, RuntimeError, ValueError, KeyError) as error:
        print(f"gds_fill: cannot read the input: {error}")
        return 2
    if len(LAYOUT.top_cells()) != 1:
        print(f"gds_fill: {args.input} must hold a single top cell")
        return 2
    TOP = LAYOUT.top_cell()

    # BOUNDS
    layers = [entry for entry in WINDOW_LAYERS if not args.layers or entry[0] in args.layers]
    if not layers:
        print(f"gds_fill: no layer among {args.layers} has a window rule")
        return 2
    bounds = {}
    for name, _, _, (size_rule, low_rule, high_rule) in layers:
        try:
            size = args.window or rules[size_rule]
            low = args.min if args.min is not None else 100.0 * rules[low_rule]
            high = args.max if args.max is not None else 100.0 * rules[high_rule]
        except KeyError as error:
            print(f"gds_fill: no value for {error} in the rules or on the command line")
            return 2
        bounds[name] = (size, low, high)
    sizes = {size for size, _, _ in bounds.values()}
    if len(sizes) != 1:
        print(f"gds_fill: the layers' windows differ in size ({sorted(sizes)} um), so report them separately")
        return 2
    size = to_dbu(sizes.pop())

    # GRID
    # The window grid is cut at every window edge, so each cell's area is computed once.
    chip = chip_region()
    grid = window_grid(chip.bbox(), size, size // 2)
    if not grid:
        print(f"gds_fill: no {size * LAYOUT.dbu:g} um window fits the chip area {chip.bbox().to_dtype(LAYOUT.dbu)}")
        return 2
    xs = sorted({edge for box in grid for edge in (box.left, box.right)})
    ys = sorted({edge for box in grid for edge in (box.bottom, box.top)})
    cells = [db.Box(x0, y0, x1, y1) for x0, x1 in zip(xs, xs[1:]) for y0, y1 in zip(ys, ys[1:])]
    jobs = [(name, cell) for name, _, _, _ in layers for cell in cells]
    with multiprocessing.get_context("fork").Pool(min(args.threads, MAX_PROCESSES)) as pool:
        areas = dict(zip(((name, cell.left, cell.bottom) for name, cell in jobs),
                         pool.map(layer_area, jobs, chunksize=4)))

    # COVERAGE
    scale = LAYOUT.dbu
    report = {"input": args.input, "top": TOP.name, "chip_um": box_um(chip.bbox()),
              "window_um": size * scale, "step_um": size // 2 * scale, "margin_pct": args.margin, "layers": {}}
    failures = 0
    for name, _, _, _ in layers:
        _, low, high = bounds[name]
        results = []
        for window in grid:
            inside = (chip & db.Region(window)).area()
            if inside == 0:
                continue
            area = sum(areas[(name, cell.left, cell.bottom)] for cell in cells if window.contains(cell.center()))
            results.append((100.0 * area / inside, window))
        if not results:
            print(f"gds_fill: no window overlaps the chip area of {args.input}")
            return 2
        lowest = min(results, key=lambda result: result[0])
        highest = max(results, key=lambda result: result[0])
        broken = [result for result in results if result[0] < low + args.margin or result[0] > high - args.margin]
        failures += len(broken)
        report["layers"][name] = {
            "min_pct": low, "max_pct": high,
            "lowest": {"pct": round(lowest[0], 3), "box_um": box_um(lowest[1])},
            "highest": {"pct": round(highest[0], 3), "box_um": box_um(highest[1])},
            "out_of_bounds": len(broken),
            "windows": [[*box_um(window), round(pct, 3)] for pct, window in results],
        }
        print(f"{name:<8} lowest {lowest[0]:6.2f} % at {box_text(lowest[1])}, highest {highest[0]:6.2f} % at "
              f"{box_text(highest[1])}  [{low:.2f} .. {high:.2f} %]")
        for pct, window in broken:
            print(f"{name:<8} window {box_text(window)} at {pct:6.2f} % is out of bounds")

    if args.json:
        with open(args.json, "w") as handle:
            json.dump(report, handle, indent=1, sort_keys=True)
    margin = f" less a margin of {args.margin:g} points" if args.margin else ""
    print(f"gds_fill: {len(grid)} windows of {size * scale:g} um, {failures} out of bounds{margin}")
    return 1 if failures else 0


def box_um(box):
    return [round(value * LAYOUT.dbu, 3) for value in (box.left, box.bottom, box.right, box.top)]


def box_text(box):
    left, bottom, right, top = box_um(box)
    return f"({left:g}, {bottom:g}; {right:g}, {top:g})"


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

    report = commands.add_parser("windows", help="coverage of each layer in the density deck's windows")
    report.add_argument("input")
    report.add_argument("--rules", nargs="+", help="the kit's rule values (JSON) for window size and bounds")
    report.add_argument("--min", type=float, help="lowest coverage in percent, for every layer")
    report.add_argument("--max", type=float, help="highest coverage in percent, for every layer")
    report.add_argument("--window", type=float, help="window size in um")
    report.add_argument("--margin", type=float, default=0.0, help="points to keep inside the bounds")
    report.add_argument("--layers", nargs="*", help="report only these layers (Activ, Metal1 .. Metal5)")
    report.add_argument("--threads", type=int, default=MAX_PROCESSES, choices=range(1, MAX_PROCESSES + 1))
    report.add_argument("--json", help="write every window's coverage here")

    args = parser.parse_args()
    if args.command == "fill":
        fill(args)
        return 0
    if args.command == "windows":
        return windows(args)
    return markers(args)


if __name__ == "__main__":
    sys.exit(main())
