#!/usr/bin/env python3
"""Compare a released netlist with its ECO and hold the difference to the ECO's rules."""

import argparse
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[[0-9]+\])?|\d+'[bhdBHD][0-9a-fA-FxXzZ_]+|\S")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def plain(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path, module):
    """Instances of one module as {name: (master, {pin: net})}, and its assigns as {lhs: rhs}."""
    with open(path) as handle:
        words = tokens(handle.read())
    instances, assigns = {}, {}
    position = 0
    found = False
    while position < len(words):
        if words[position] == "module" and plain(words[position + 1]) == module:
            found = True
            break
        position += 1
    if not found:
        raise SystemExit(f"netlist_diff: {path} has no module {module}")
    while words[position] != ";":
        position += 1
    position += 1
    while position < len(words):
        word = words[position]
        if word == "endmodule":
            return instances, assigns
        statement = []
        while words[position] != ";":
            statement.append(words[position])
            position += 1
        position += 1
        head = statement[0]
        if head in ("input", "output", "inout", "wire", "supply0", "supply1", "tri"):
            continue
        if head == "assign":
            equal = statement.index("=")
            assigns[plain("".join(statement[1:equal]))] = plain("".join(statement[equal + 1:]))
            continue
        if len(statement) < 3 or statement[2] != "(":
            raise SystemExit(f"netlist_diff: {path}: cannot read the statement {' '.join(statement[:8])}")
        master, name = head, plain(statement[1])
        pins = {}
        index = 3
        while index < len(statement) - 1:
            if statement[index] == ",":
                index += 1
                continue
            if statement[index] != "." or statement[index + 2] != "(":
                raise SystemExit(f"netlist_diff: {path}: cannot read the pins of {name}")
            pin = statement[index + 1]
            close = index + 3
            depth = 1
            while depth:
                if statement[close] == "(":
                    depth += 1
                elif statement[close] == ")":
                    depth -= 1
                close += 1
            pins[pin] = plain("".join(statement[index + 3:close - 1]))
            index = close
        instances[name] = (master, pins)
    raise SystemExit(f"netlist_diff: {path}: module {module} has no endmodule")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("released")
    parser.add_argument("eco")
    parser.add_argument("--module", required=True)
    parser.add_argument("--added", required=True, help="regular expression that every added instance matches")
    parser.add_argument("--rewired", required=True,
                        help="regular expression of INSTANCE/PIN that a released instance may have reconnected")
    parser.add_argument("--physical", default=r"^(FILLER|TAP|PHY|fill|tap)",
                        help="instances that may come and go (fill and tap cells)")
    parser.add_argument("--buffered", default=None,
                        help="masters of added buffers: a released pin may move behind a chain of them that starts on its old net")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    released, released_assigns = read_netlist(args.released, args.module)
    eco, eco_assigns = read_netlist(args.eco, args.module)
    physical = re.compile(args.physical)
    added_pattern = re.compile(args.added)
    rewired_pattern = re.compile(args.rewired)

    added = sorted(name for name in eco if name not in released and not physical.search(name))
    removed = sorted(name for name in released if name not in eco and not physical.search(name))
    resized, rewired = [], []
    for name in sorted(set(released) & set(eco)):
        old_master, old_pins = released[name]
        new_master, new_pins = eco[name]
        if old_master != new_master:
            resized.append((name, old_master, new_master))
        for pin in sorted(set(old_pins) | set(new_pins)):
            if old_pins.get(pin) != new_pins.get(pin):
                rewired.append((f"{name}/{pin}", old_pins.get(pin), new_pins.get(pin)))

    old_nets = {net for _, pins in released.values() for net in pins.values()}
    new_nets = {net for _, pins in eco.values() for net in pins.values()}
    nets_added = sorted(new_nets - old_nets)
    nets_removed = sorted(old_nets - new_nets)

    # A released pin that the repair put behind new buffers keeps its logic: the new net is driven,
    # through added buffers only, from the net that the pin had.
    buffered = []
    if args.buffered:
        buffer_pattern = re.compile(args.buffered)
        driven_by = {}
        for name in added:
            master, pins = eco[name]
            if buffer_pattern.search(master) and set(pins) >= {"A", "X"}:
                driven_by[pins["X"]] = pins["A"]

        def reaches(net, target):
            for _ in range(8):
                if net not in driven_by:
                    return False
                net = driven_by[net]
                if net == target:
                    return True
            return False

        buffered = [(pin, old, new) for pin, old, new in rewired
                    if not rewired_pattern.search(pin) and old is not None and reaches(new, old)]
    buffered_pins = {pin for pin, _, _ in buffered}

    faults = []
    faults += [f"added instance {name} does not match {args.added}" for name in added if not added_pattern.search(name)]
    faults += [f"released instance {name} is gone" for name in removed]
    faults += [f"{name} changed from {old} to {new}" for name, old, new in resized]
    faults += [f"{pin} rewired from {old} to {new}" for pin, old, new in rewired
               if not rewired_pattern.search(pin) and pin not in buffered_pins]
    if released_assigns != eco_assigns:
        faults.append("the assign statements differ")
    if not added:
        faults.append("the ECO netlist adds no instance")

    masters = {}
    for name in added:
        masters[eco[name][0]] = masters.get(eco[name][0], 0) + 1
    lines = [f"released {args.released}: {len(released)} instances",
             f"eco {args.eco}: {len(eco)} instances",
             f"instances added: {len(added)} (" + ", ".join(f"{count} {master}" for master, count in sorted(masters.items())) + ")",
             f"instances removed: {len(removed)}",
             f"instances resized: {len(resized)}",
             f"pins rewired on released instances: {len(rewired)}, of which {len(buffered)} behind new buffers",
             f"nets added: {len(nets_added)}",
             f"nets removed: {len(nets_removed)}",
             ""]
    lines += [f"added {name} {eco[name][0]} " + " ".join(f"{pin}={net}" for pin, net in sorted(eco[name][1].items()))
              for name in added]
    lines += [f"removed {name}" for name in removed]
    lines += [f"resized {name} {old} -> {new}" for name, old, new in resized]
    lines += [f"rewired {pin} {old} -> {new}" + (" (buffered)" if pin in buffered_pins else "") for pin, old, new in rewired]
    lines += [f"net added {net}" for net in nets_added]
    lines += [f"net removed {net}" for net in nets_removed]
    lines += [f"FAULT {fault}" for fault in faults]
    lines.append("NETLIST DIFF " + ("FAIL" if faults else "PASS"))
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[:8]))
    for fault in faults[:20]:
        print(f"FAULT {fault}")
    print("NETLIST DIFF " + ("FAIL" if faults else "PASS"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
