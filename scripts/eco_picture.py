#!/usr/bin/env python3
import os
import re
import subprocess
import sys
import tempfile

import klayout.db as db
import klayout.lay as lay

DBU = 0.001
FONT = "DejaVu-Sans"
BACKGROUND = "#ffffff"
RELEASED = "#d4d4d4"
RELEASED_FRAME = "#9a9a9a"
BLOCK = "#efefef"
BLOCK_FRAME = "#505050"
MARK_COLOURS = {"1.1": "#1c5bd6", "1.2": "#e0261a"}
MARK_FRAMES = {"1.1": "#0b2f78", "1.2": "#7a0f08"}
ZOOM_FRAME = "#000000"
MARK_PIXELS = 14  # side of the square drawn round each ECO cell in the whole view

LAYER_RELEASED = 1
LAYER_BLOCK = 2
LAYER_CELLS = {"1.1": 11, "1.2": 12}
LAYER_MARKS = {"1.1": 21, "1.2": 22}
LAYER_ZOOM = 30
LAYER_NAMED = 31


class BadInput(Exception):
    pass


def setting(name, default=None):
    value = os.environ.get(name, default)
    if value is None:
        raise BadInput(f"{name} is not set")
    return value


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# LEF AND DEF
def read_macros(paths):
    macros = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"size": None, "block": False}
                elif name and words[0] == "SIZE":
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "CLASS" and words[1] in ("BLOCK", "RING", "COVER"):
                    macros[name]["block"] = True
                elif name and words[:2] == ["END", name]:
                    name = None
    return macros


def read_def(path, macros):
    units = 1000.0
    instances = []
    with open(path) as handle:
        text = handle.read()

    found = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
    if found:
        units = float(found.group(1))
    found = re.search(r"^\s*DIEAREA\s+(.*?);", text, re.M | re.S)
    if not found:
        raise BadInput(f"{path}: no DIEAREA")
    points = [float(value) / units for value in re.findall(r"-?\d+", found.group(1))]
    xs, ys = points[0::2], points[1::2]
    die = (min(xs), min(ys), max(xs), max(ys))

    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise BadInput(f"{path}: no COMPONENTS section")
    placement = re.compile(r"\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
    for statement in section.group(1).split(";"):
        words = statement.split(None, 3)
        if len(words) < 3 or words[0] != "-":
            continue
        name, master = unescape(words[1]), words[2]
        place = placement.search(statement)
        if not place:
            continue
        if master not in macros or macros[master]["size"] is None:
            raise BadInput(f"{path}: {name} is a {master}, which no LEF defines")
        width, height = macros[master]["size"]
        if place.group(3) in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = int(place.group(1)) / units, int(place.group(2)) / units
        instances.append({"name": name, "master": master, "block": macros[master]["block"],
                          "box": (x, y, x + width, y + height)})
    return die, instances


# RENDERING
def to_box(area):
    return db.Box(*(round(value / DBU) for value in area))


def layer_properties(view, layer, fill, frame, hollow=False, width=1):
    node = lay.LayerProperties()
    node.source = f"{layer}/0@1"
    node.fill_color = int(fill[1:], 16)
    node.frame_color = int(frame[1:], 16)
    node.dither_pattern = 1 if hollow else 0
    node.width = width
    view.insert_layer(view.end_layers(), node)


def render(instances, classes, area, pixels, zoom_area, named, path, whole):
    width, height = pixels
    scale = (area[2] - area[0]) / width
    layout = db.Layout()
    layout.dbu = DBU
    top = layout.create_cell("picture")
    layers = {number: layout.layer(number, 0)
              for number in [LAYER_RELEASED, LAYER_BLOCK, LAYER_ZOOM, LAYER_NAMED, *LAYER_CELLS.values(),
                           *LAYER_MARKS.values()]}
    marks = {kind: db.Region() for kind in classes}
    half = MARK_PIXELS * scale / 2
    for instance in instances:
        box = to_box(instance["box"])
        kind = instance["kind"]
        if named and re.search(named, instance["name"]):
            top.shapes(layers[LAYER_NAMED]).insert(box)
        if kind:
            top.shapes(layers[LAYER_CELLS[kind]]).insert(box)
            if whole:
                centre = box.center()
                marks[kind].insert(db.Box(centre.x - round(half / DBU), centre.y - round(half / DBU),
                                          centre.x + round(half / DBU), centre.y + round(half / DBU)))
        elif instance["block"]:
            top.shapes(layers[LAYER_BLOCK]).insert(box)
        else:
            top.shapes(layers[LAYER_RELEASED]).insert(box)
    for kind, region in marks.items():
        top.shapes(layers[LAYER_MARKS[kind]]).insert(region.merged())
    if zoom_area:
        top.shapes(layers[LAYER_ZOOM]).insert(to_box(zoom_area))

    view = lay.LayoutView()
    view.set_config("background-color", BACKGROUND)
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    layer_properties(view, LAYER_BLOCK, BLOCK, BLOCK_FRAME, width=2)
    released_frame = RELEASED if whole else RELEASED_FRAME
    layer_properties(view, LAYER_RELEASED, RELEASED, released_frame)
    for kind in classes:
        layer_properties(view, LAYER_CELLS[kind], MARK_COLOURS[kind], MARK_COLOURS[kind] if whole else MARK_FRAMES[kind])
        layer_properties(view, LAYER_MARKS[kind], MARK_COLOURS[kind], MARK_COLOURS[kind], hollow=True, width=2)
    layer_properties(view, LAYER_ZOOM, ZOOM_FRAME, ZOOM_FRAME, hollow=True, width=2)
    layer_properties(view, LAYER_NAMED, ZOOM_FRAME, ZOOM_FRAME, hollow=True, width=2)
    view.max_hier()
    target = db.DBox(*area)
    view.zoom_box(target)
    view.save_image_with_options(path, width, height, 0, 1, 0, target, False)


def pixel(area, pixels, x, y):
    scale = (area[2] - area[0]) / pixels[0]
    return round((x - area[0]) / scale), round((area[3] - y) / scale)


def draw_label(commands, x, y, text, size):
    commands += ["-undercolor", "#ffffffc0", "-fill", "#000000", "-pointsize", str(size),
                 "-annotate", f"+{max(x, 0)}+{max(y, 0)}", text]


def short_name(name, depth=None):
    name = name.split("$")[0]
    return ".".join(name.split(".")[-depth:]) if depth else name


# Neighbouring cells in a row take turns above and below it, so that the names of abutting flops
# do not overlap.
def cell_labels(commands, instances, pattern, area, pixels, size):
    named = sorted((instance for instance in instances if re.search(pattern, instance["name"])),
                   key=lambda instance: (instance["box"][1], instance["box"][0]))
    row, turn = None, 0
    for instance in named:
        box = instance["box"]
        turn = turn + 1 if box[1] == row else 0
        row = box[1]
        text = short_name(instance["name"], 2)
        left, top = pixel(area, pixels, box[0], box[3])
        right, bottom = pixel(area, pixels, box[2], box[1])
        if right < 0 or left >= pixels[0] or bottom < 0 or top >= pixels[1]:
            continue
        width = round(0.6 * size * len(text))
        x = min((left + right - width) // 2, pixels[0] - width)
        y = top - size - 6 if turn % 2 == 0 else bottom + 2
        draw_label(commands, x, y, text, size)


# MAIN
def main():
    lefs = setting("IMAGE_LEFS").split()
    def_path = setting("IMAGE_DEF")
    image = setting("IMAGE")
    height = int(setting("IMAGE_HEIGHT", "700"))
    skip = re.compile(setting("IMAGE_SKIP", r"^sg13g2_(fill|decap)"))
    patterns = {}
    for kind, variable in (("1.1", "IMAGE_ECO11"), ("1.2", "IMAGE_ECO12")):
        if os.environ.get(variable):
            patterns[kind] = re.compile(os.environ[variable])
    if not patterns:
        raise BadInput("neither IMAGE_ECO11 nor IMAGE_ECO12 is set")
    zoom_cells = re.compile(setting("IMAGE_ZOOM_CELLS"))
    zoom_size = [float(value) for value in setting("IMAGE_ZOOM_SIZE").split()]
    zoom_width, zoom_height = zoom_size[0], zoom_size[-1]
    zoom_labels = os.environ.get("IMAGE_ZOOM_LABELS")
    zoom_title = os.environ.get("IMAGE_ZOOM_TITLE", "zoom")
    block_labels = os.environ.get("IMAGE_BLOCK_LABELS")
    title = os.environ.get("IMAGE_TITLE", os.path.basename(def_path))

    macros = read_macros(lefs)
    die, instances = read_def(def_path, macros)
    print(f"eco picture: {len(instances)} placed instances in {def_path}")

    # SORT THE CELLS
    placed = len(instances)
    instances = [instance for instance in instances if not skip.search(instance["master"])]
    print(f"eco picture: {placed - len(instances)} fillers left out")
    totals = {kind: 0 for kind in patterns}
    for instance in instances:
        instance["kind"] = None
        if instance["block"]:
            continue
        for kind in ("1.2", "1.1"):
            if kind in patterns and patterns[kind].search(instance["name"]):
                instance["kind"] = kind
                totals[kind] += 1
                break
    for kind, total in totals.items():
        print(f"eco picture: {total} release {kind} ECO cells match {patterns[kind].pattern}")
        if total == 0:
            raise BadInput(f"no instance matches the release {kind} pattern {patterns[kind].pattern}")

    # AREAS
    centres = [instance["box"] for instance in instances if zoom_cells.search(instance["name"])]
    if not centres:
        raise BadInput(f"no instance matches IMAGE_ZOOM_CELLS {zoom_cells.pattern}")
    x = (min(box[0] for box in centres) + max(box[2] for box in centres)) / 2
    y = (min(box[1] for box in centres) + max(box[3] for box in centres)) / 2
    zoom_area = (x - zoom_width / 2, y - zoom_height / 2, x + zoom_width / 2, y + zoom_height / 2)
    margin = 0.01 * max(die[2] - die[0], die[3] - die[1])
    whole_area = (die[0] - margin, die[1] - margin, die[2] + margin, die[3] + margin)

    views = []
    for label, area, whole in (("whole", whole_area, True), ("zoom", zoom_area, False)):
        pixels = (round(height * (area[2] - area[0]) / (area[3] - area[1])), height)
        inside = {kind: 0 for kind in patterns}
        for instance in instances:
            box = instance["box"]
            cx, cy = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
            if instance["kind"] and area[0] <= cx <= area[2] and area[1] <= cy <= area[3]:
                inside[instance["kind"]] += 1
        counts = ", ".join(f"{inside[kind]} of {totals[kind]} release {kind}" for kind in patterns)
        print(f"eco picture: {label} view {area[0]:.1f} {area[1]:.1f} {area[2]:.1f} {area[3]:.1f} um, "
              f"{pixels[0]} x {pixels[1]} px, ECO cells inside: {counts}")
        if sum(inside.values()) == 0:
            raise BadInput(f"the {label} view holds no ECO cell")
        views.append((label, area, pixels, whole))

    # PANELS
    with tempfile.TemporaryDirectory() as scratch:
        panels = []
        for label, area, pixels, whole in views:
            raw = os.path.join(scratch, f"{label}_raw.png")
            render(instances, list(patterns), area, pixels, zoom_area if whole else None,
                   None if whole else zoom_labels, raw, whole)
            commands = ["convert", raw, "-font", FONT, "-gravity", "NorthWest"]
            for instance in instances:
                box = instance["box"]
                if not (instance["block"] and block_labels and re.search(block_labels, instance["name"])):
                    continue
                visible = (max(box[0], area[0]), max(box[1], area[1]), min(box[2], area[2]), min(box[3], area[3]))
                if visible[0] < visible[2] and visible[1] < visible[3]:
                    px, py = pixel(area, pixels, visible[0], visible[3])
                    draw_label(commands, px + 6, py + 4, instance["name"], 18)
            if not whole and zoom_labels:
                cell_labels(commands, instances, zoom_labels, area, pixels, 12)
            if whole:
                caption = f"whole layout, {die[2] - die[0]:.0f} x {die[3] - die[1]:.0f} um"
            else:
                caption = f"{zoom_title}, {zoom_width:g} x {zoom_height:g} um"
            commands += ["-gravity", "North", "-background", BACKGROUND, "-splice", "0x28",
                         "-pointsize", "16", "-fill", "#000000", "-annotate", "+0+4", caption,
                         "-bordercolor", BACKGROUND, "-border", "6", os.path.join(scratch, f"{label}.png")]
            subprocess.run(commands, check=True)
            panels.append(os.path.join(scratch, f"{label}.png"))

        # LEGEND
        legend = os.path.join(scratch, "legend.png")
        width = sum(pixels[0] + 12 for _, _, pixels, _ in views)
        commands = ["convert", "-size", f"{width}x64", f"xc:{BACKGROUND}", "-font", FONT, "-pointsize", "16",
                    "-fill", "#000000", "-annotate", "+12+22", title]
        entries = [(RELEASED, RELEASED_FRAME, "released cells"), (BLOCK, BLOCK_FRAME, "macros and blocks")]
        for kind in patterns:
            entries.append((MARK_COLOURS[kind], MARK_COLOURS[kind], f"release {kind} ECO cells ({totals[kind]})"))
        entries.append((None, ZOOM_FRAME, "zoom area, named cells" if zoom_labels else "zoom area"))
        x = 12
        for fill, frame, text in entries:
            commands += ["-stroke", frame, "-strokewidth", "2", "-fill", fill or "none",
                         "-draw", f"rectangle {x},38 {x + 18},56", "-stroke", "none", "-fill", "#000000",
                         "-annotate", f"+{x + 26}+54", text]
            x += 40 + 9 * len(text)
        commands.append(legend)
        subprocess.run(commands, check=True)

        subprocess.run(["convert", *panels, "-background", BACKGROUND, "+append", legend, "-append", "+repage",
                        "-depth", "8", image], check=True)
    print(f"eco picture: wrote {image}")


if __name__ == "__main__":
    try:
        main()
    except (BadInput, OSError, subprocess.CalledProcessError) as error:
        print(f"eco picture: FAIL: {error}", file=sys.stderr)
        sys.exit(1)
