#!/usr/bin/env python3
import argparse
import os
import re
import sys

SRAM = "RM_IHPSG13_1P_256x32_c2_bm_bist"
SCAN_FLOP = "sg13g2_sdfrbp_1"
ANY_SCAN_FLOP = re.compile(r"^sg13g2_sdf")
SCAN_BUFFER = re.compile(r"^sg13g2_(buf_\d+|inv_\d+|dlygate4sd\d_1)$")
PLAIN_FLOP = re.compile(r"^sg13g2_dfrbpq?_\d+$")
FILL = re.compile(r"^sg13g2_(fill|decap)_\d+$")

DIE_WIDTH = 1300.0
MAX_DIE_HEIGHT = 1095.0
UTILIZATION_AFTER_TREE = 0.64
TREE_AND_REPAIR_GROWTH = 0.05
UTILIZATION_TOLERANCE = 0.02
ROW_HEIGHT = 3.78
BAND = (110.0, 140.0)
HALO = (4.8, 3.78)
ADC_NORTH = 5
ADC_WEST = 9
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
SIGNAL_LAYERS = ("Metal2", "Metal5")
SUPPLY_PIN_LAYER = "TopMetal1"


def read_make_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"^\s*(?:export\s+)?(\w+)\s*[:?+]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "special_layers": set(), "rows": []}
    text = open(path).read()
    design["units"] = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    design["die"] = [float(value) / design["units"] for value in die.groups()]
    for row in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)", text, re.M):
        x, y, _, count, _, step = row.groups()
        design["rows"].append((float(x) / design["units"], float(y) / design["units"],
                               int(count) * float(step) / design["units"]))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            design["components"][name] = {
                "master": master, "status": status, "orient": orient,
                "x": float(x) / design["units"], "y": float(y) / design["units"]}
        elif re.search(r"-\s+\S+\s+\S+", entry):
            name, master = re.search(r"-\s+(\S+)\s+(\S+)", entry).groups()
            design["components"][name] = {"master": master, "status": "UNPLACED"}

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    for entry in section.split(";\n"):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", entry)
        if not match:
            continue
        name = match.group(1)
        pin = {"net": match.group(2), "special": "+ SPECIAL" in entry}
        layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
        place = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if layer:
            pin["layer"] = layer.group(1)
        if place:
            pin["x"] = float(place.group(2)) / design["units"]
            pin["y"] = float(place.group(3)) / design["units"]
        design["pins"][name] = pin

    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if section:
        design["special_layers"] = set(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", section.group(1)))

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)
    for entry in section.split(";\n"):
        match = re.search(r"-\s+(\S+)", entry)
        if match:
            design["nets"][match.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry)
    return design


def edge_of(pin, die):
    x0, y0, x1, y1 = die
    distances = {"west": pin["x"] - x0, "east": x1 - pin["x"], "south": pin["y"] - y0, "north": y1 - pin["y"]}
    return min(distances, key=distances.get)


def check(design, settings, sizes):
    faults = []
    notes = []
    x0, y0, x1, y1 = design["die"]

    # DIE AND UTILIZATION
    width = x1 - x0
    height = y1 - y0
    if abs(width - DIE_WIDTH) > 0.01:
        faults.append(f"die is {width:.2f} um wide, the floorplan has {DIE_WIDTH:.0f} um")
    if height > MAX_DIE_HEIGHT + 0.01:
        faults.append(f"die is {height:.2f} um high, above the {MAX_DIE_HEIGHT:.0f} um that the spine leaves")
    core = [float(value) for value in settings.get("CORE_AREA", "").split()]
    if len(core) != 4:
        faults.append("CORE_AREA is missing from the flow settings")
        return faults, notes
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cell_area = 0.0
    macro_area = 0.0
    for name, component in design["components"].items():
        master = component["master"]
        if master not in sizes:
            faults.append(f"{name}: master {master} has no LEF size")
            continue
        area = sizes[master][0] * sizes[master][1]
        if master == SRAM:
            macro_area += area
        elif not FILL.match(master):
            cell_area += area
    placed = (cell_area + macro_area) / core_area
    projected = (cell_area * (1 + TREE_AND_REPAIR_GROWTH) + macro_area) / core_area
    needed = (cell_area * (1 + TREE_AND_REPAIR_GROWTH) + macro_area) / UTILIZATION_AFTER_TREE / (core[2] - core[0]) \
        + (core[1] - y0) + (y1 - core[3])
    notes.append(f"cells {cell_area:.0f} um2, SRAMs {macro_area:.0f} um2, core {core_area:.0f} um2")
    notes.append(f"utilization {placed:.1%} placed, {projected:.1%} projected after the tree and repair")
    notes.append(f"height for {UTILIZATION_AFTER_TREE:.0%} after the tree: {needed:.1f} um")
    if projected > UTILIZATION_AFTER_TREE + UTILIZATION_TOLERANCE:
        faults.append(f"{projected:.1%} after the tree is above the {UTILIZATION_AFTER_TREE:.0%} target; "
                      f"the die needs {needed:.1f} um")
    if projected < UTILIZATION_AFTER_TREE - UTILIZATION_TOLERANCE and height > needed + ROW_HEIGHT:
        faults.append(f"{projected:.1%} after the tree is below the {UTILIZATION_AFTER_TREE:.0%} target; "
                      f"{needed:.1f} um of height are enough")

    # MACROS
    srams = {name: c for name, c in design["components"].items() if c["master"] == SRAM}
    if len(srams) != 4:
        faults.append(f"{len(srams)} SRAMs found, 4 expected")
    sram_width, sram_height = sizes[SRAM]
    lower = sorted((c for c in srams.values() if c.get("orient") == "FS"), key=lambda c: c["x"])
    upper = sorted((c for c in srams.values() if c.get("orient") == "N"), key=lambda c: c["x"])
    for name, component in srams.items():
        if component["status"] != "FIXED":
            faults.append(f"{name} is {component['status']}, not FIXED")
        if component.get("orient") not in ("FS", "N"):
            faults.append(f"{name} is turned {component.get('orient')}, only MX (FS) and R0 (N) face the band")
    if len(lower) == 2 and len(upper) == 2:
        for component in lower:
            if abs(component["y"] - core[1]) > 0.01:
                faults.append(f"lower SRAM at y {component['y']:.2f} is not flush with the core's south edge")
        band = upper[0]["y"] - (lower[0]["y"] + sram_height)
        if not BAND[0] <= band <= BAND[1]:
            faults.append(f"band between the SRAM rows is {band:.1f} um, outside {BAND[0]:.0f} to {BAND[1]:.0f} um")
        if abs(lower[0]["x"] - core[0]) > 0.01 or abs(upper[0]["x"] - core[0]) > 0.01:
            faults.append("the SRAM block does not start at the core's west edge")
        for row in (lower, upper):
            if abs(row[0]["x"] - row[1]["x"]) < sram_width or abs(row[0]["y"] - row[1]["y"]) > 0.01:
                faults.append("an SRAM row is not two macros side by side")
    else:
        faults.append(f"SRAM rows hold {len(lower)} mirrored (MX) and {len(upper)} upright (R0) macros, 2 and 2 expected")
    block_right = max((c["x"] + sram_width for c in srams.values() if "x" in c), default=x0)
    block_top = max((c["y"] + sram_height for c in srams.values() if "x" in c), default=y0)

    # KEEP-OUTS
    keepouts = [(c["x"] - HALO[0], c["y"] - HALO[1], c["x"] + sram_width + HALO[0], c["y"] + sram_height + HALO[1])
                for c in srams.values() if "x" in c]
    intruders = []
    for name, component in design["components"].items():
        if component["master"] == SRAM or "x" not in component:
            continue
        cell_width, cell_height = sizes.get(component["master"], (0.0, 0.0))
        cx0, cy0 = component["x"], component["y"]
        cx1, cy1 = cx0 + cell_width, cy0 + cell_height
        for kx0, ky0, kx1, ky1 in keepouts:
            if cx0 < kx1 - 0.001 and cx1 > kx0 + 0.001 and cy0 < ky1 - 0.001 and cy1 > ky0 + 0.001:
                intruders.append(name)
                break
        if component["status"] == "UNPLACED":
            faults.append(f"{name} is not placed")
    if intruders:
        faults.append(f"{len(intruders)} cells inside the SRAM keep-outs, such as {intruders[0]}")

    # PINS
    signal_pins = {name: pin for name, pin in design["pins"].items() if not pin["special"] and "x" in pin}
    unplaced = [name for name, pin in design["pins"].items() if not pin["special"] and "x" not in pin]
    if unplaced:
        faults.append(f"{len(unplaced)} pins are not placed, such as {unplaced[0]}")
    adc = {name: pin for name, pin in signal_pins.items() if name.startswith("adc_")}
    north = sorted((p["x"], n) for n, p in adc.items() if edge_of(p, design["die"]) == "north")
    west = sorted((y1 - p["y"], n) for n, p in adc.items() if edge_of(p, design["die"]) == "west")
    if len(north) != ADC_NORTH or len(west) != ADC_WEST:
        faults.append(f"ADC pins: {len(north)} on the north edge and {len(west)} on the west edge, "
                      f"{ADC_NORTH} and {ADC_WEST} expected")
    if len(adc) != len(north) + len(west):
        faults.append("some ADC pins are on neither the north nor the west edge")
    corner_pins = {north[0][1] if north else None, west[0][1] if west else None}
    if corner_pins != {"adc_clk", "adc_frame"}:
        faults.append(f"the pins nearest the north-west corner are {sorted(str(p) for p in corner_pins)}, "
                      "not adc_clk and adc_frame")
    for name, pin in signal_pins.items():
        if name.startswith("adc_"):
            continue
        if edge_of(pin, design["die"]) != "south":
            faults.append(f"pin {name} is on the {edge_of(pin, design['die'])} edge, not the south edge")
        elif pin["x"] < block_right:
            faults.append(f"pin {name} lies under the SRAM block at x {pin['x']:.2f}")
    if "core_clk" in signal_pins and signal_pins["core_clk"]["x"] < (x0 + x1) / 2:
        faults.append("core_clk is not at the east end of the south edge")

    # LAYERS
    bottom, top = SIGNAL_LAYERS
    allowed = LAYERS[LAYERS.index(bottom):LAYERS.index(top) + 1]
    if settings.get("MIN_ROUTING_LAYER") != bottom or settings.get("MAX_ROUTING_LAYER") != top:
        faults.append(f"routing layers are {settings.get('MIN_ROUTING_LAYER')} to {settings.get('MAX_ROUTING_LAYER')}, "
                      f"not {bottom} to {top}")
    for name, pin in signal_pins.items():
        if pin.get("layer") not in allowed:
            faults.append(f"pin {name} is on {pin.get('layer')}, outside {bottom} to {top}")
    supply_pins = {pin.get("layer") for pin in design["pins"].values() if pin["special"]}
    if supply_pins and supply_pins != {SUPPLY_PIN_LAYER}:
        faults.append(f"supply pins on {sorted(str(l) for l in supply_pins)}, not {SUPPLY_PIN_LAYER} alone")
    metal = {layer for layer in design["special_layers"] if layer in LAYERS}
    if metal - set(LAYERS[:LAYERS.index(SUPPLY_PIN_LAYER) + 1]):
        faults.append(f"the grid uses {sorted(metal)}, above {SUPPLY_PIN_LAYER}")
    for layer in ("Metal5", SUPPLY_PIN_LAYER):
        if design["special_layers"] and layer not in metal:
            faults.append(f"the grid has no {layer} straps")

    # SCAN
    masters = [c["master"] for c in design["components"].values()]
    plain = sum(1 for master in masters if PLAIN_FLOP.match(master))
    other = sum(1 for master in masters if ANY_SCAN_FLOP.match(master) and master != SCAN_FLOP)
    scan = sum(1 for master in masters if master == SCAN_FLOP)
    if plain:
        faults.append(f"{plain} flops are not swapped for {SCAN_FLOP}")
    if other:
        faults.append(f"{other} scan flops are another master than {SCAN_FLOP}")
    if not scan:
        faults.append(f"no {SCAN_FLOP} in the layout")
    notes.append(f"{scan} scan flops")
    chains = trace_chains(design)
    for chain, order in sorted(chains.items()):
        if isinstance(order, str):
            faults.append(f"scan chain {chain}: {order}")
        else:
            notes.append(f"scan chain {chain}: {len(order)} flops")
            if order and "stage1" in order[-1]:
                faults.append(f"scan chain {chain} ends on the synchronizer stage {order[-1]}")
    stitched = sum(len(order) for order in chains.values() if not isinstance(order, str))
    if chains and stitched != scan + other:
        faults.append(f"the chains hold {stitched} of the {scan + other} scan flops")
    return faults, notes


def trace_chains(design):
    """Follow each scan_in pin through buffers, inverters and SCD pins to its scan_out pin."""
    readers = {}
    drivers = {}
    masters = {name: component["master"] for name, component in design["components"].items()}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            if instance == "PIN":
                continue
            if pin in ("Q", "X", "Y"):
                drivers[(instance, pin)] = net
            else:
                readers.setdefault(net, []).append((instance, pin))
    net_of_port = {name: pin["net"] for name, pin in design["pins"].items()}

    def next_stage(net):
        """The scan inputs and the port net that a net reaches through buffers and inverters."""
        found = []
        reached_nets = []
        pending = [net]
        while pending:
            current = pending.pop()
            reached_nets.append(current)
            for instance, pin in readers.get(current, []):
                if pin == "SCD":
                    found.append(instance)
                elif pin == "A" and SCAN_BUFFER.match(masters.get(instance, "")):
                    output = drivers.get((instance, "X")) or drivers.get((instance, "Y"))
                    if output:
                        pending.append(output)
        return found, reached_nets

    chains = {}
    for chain in (0, 1):
        port = f"scan_in[{chain}]"
        if port not in net_of_port:
            continue
        target = net_of_port.get(f"scan_out[{chain}]")
        net = net_of_port[port]
        order = []
        seen = set()
        while True:
            found, reached = next_stage(net)
            if target in reached and not found:
                break
            if len(found) != 1:
                order = (f"branches to {len(found)} flops after {len(order)}" if found
                         else "does not reach scan_out" if order else "is not stitched")
                break
            instance = found[0]
            if instance in seen:
                order = "loops back on itself"
                break
            seen.add(instance)
            order.append(instance)
            net = drivers.get((instance, "Q"))
            if net is None:
                order = "breaks at an open output"
                break
        chains[chain] = order
    return chains


def main():
    parser = argparse.ArgumentParser(description="Holds a placed partition to its floorplan and scan targets.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    arguments = parser.parse_args()

    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
    sizes = read_lef_sizes([os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
                            os.path.join(kit, "sg13g2_sram", "lef", SRAM + ".lef")])
    faults, notes = check(read_def(arguments.def_file), read_make_settings(arguments.config), sizes)
    for note in notes:
        print(f"note: {note}")
    for fault in faults:
        print(f"FAIL: {fault}")
    if faults:
        print(f"check_floorplan: {len(faults)} faults in {arguments.def_file}")
        return 1
    print(f"check_floorplan: {arguments.def_file} meets the floorplan and scan targets")
    return 0


if __name__ == "__main__":
    sys.exit(main())
