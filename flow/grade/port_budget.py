#!/usr/bin/env python3
"""Split the core cycle at the partition's ports from the slacks that both levels measured."""

import argparse
import re
import sys

PORT_LINE = re.compile(r"^port (input|output) (\S+) (-?\d+\.\d+|none)$")
PIN_NAME = re.compile(r"^u_part(\d)/(\S+)$")
BIT = re.compile(r"\[\d+\]$")


def fail(message):
    print(f"port_budget: {message}", file=sys.stderr)
    sys.exit(1)


def read_ports(path, level, unread):
    slacks = {}
    skipped = set()
    copies = {}
    ended = False
    with open(path) as report:
        for line in report:
            line = line.rstrip("\n")
            if line == "end":
                ended = True
            if not line.startswith("port "):
                continue
            match = PORT_LINE.match(line)
            if not match:
                fail(f"{path}: unreadable port line: {line}")
            direction, name, slack = match.groups()
            if level == "top":
                pin = PIN_NAME.match(name)
                if not pin:
                    fail(f"{path}: {name} is no partition pin")
                name = pin.group(2)
                copies.setdefault((direction, name), set()).add(pin.group(1))
            if bool(direction == "input" and unread.fullmatch(name)) != (slack == "none"):
                fail(f"{path}: {direction} {name} has {'no path' if slack == 'none' else 'a path'}, "
                     f"against the list of unread inputs")
            if slack == "none":
                skipped.add(name)
                continue
            key = (direction, name)
            slacks[key] = min(float(slack), slacks.get(key, float("inf")))
    if not ended:
        fail(f"{path} has no end line: the report stopped early")
    if not slacks:
        fail(f"{path} has no port lines")
    every_copy = set().union(*copies.values()) if copies else set()
    for (direction, name), found in sorted(copies.items()):
        if found != every_copy:
            fail(f"{path}: {direction} {name} is timed on {len(found)} of {len(every_copy)} partitions")
    return slacks, skipped


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("partition", help="the partition's class report")
    parser.add_argument("top", help="the top's class report")
    parser.add_argument("--period", type=float, required=True)
    parser.add_argument("--outside", type=float, required=True, help="the partition's port delay")
    parser.add_argument("--uncertainty", type=float, default=0.2)
    parser.add_argument("--unread", default=r"cfg_wdata\[(1[6-9]|2\d|3[01])\]",
                        help="inputs that the partition never reads, which must have no path at either level")
    args = parser.parse_args()

    unread = re.compile(args.unread)
    part, part_skipped = read_ports(args.partition, "partition", unread)
    top, top_skipped = read_ports(args.top, "top", unread)
    if part_skipped != top_skipped:
        fail(f"the levels leave out different inputs: {sorted(part_skipped ^ top_skipped)}")
    if set(part) != set(top):
        fail(f"the levels time different ports: {sorted(set(part) ^ set(top))[:5]}")
    cycle = args.period - args.uncertainty

    # Inside is what the partition uses of the cycle after uncertainty, outside what the top uses,
    # both counted from the partition's mean register clock as its port delays are.
    buses = {}
    for (direction, name), part_slack in part.items():
        inside = cycle - args.outside - part_slack
        outside = args.outside + part_slack - top[(direction, name)]
        key = (direction, BIT.sub("", name))
        worst = buses.setdefault(key, {"inside": inside, "outside": outside, "inside_bit": name, "outside_bit": name})
        if inside > worst["inside"]:
            worst.update(inside=inside, inside_bit=name)
        if outside > worst["outside"]:
            worst.update(outside=outside, outside_bit=name)

    print(f"cycle {cycle:.3f} outside {args.outside:.3f} inside {cycle - args.outside:.3f}")
    print(f"unread {len(part_skipped)} " + " ".join(sorted(part_skipped)))
    print("direction port inside_ns bit outside_ns bit")
    for (direction, bus), worst in sorted(buses.items()):
        print(f"{direction} {bus} {worst['inside']:.3f} {worst['inside_bit']} "
              f"{worst['outside']:.3f} {worst['outside_bit']}")
    for direction in ("input", "output"):
        rows = [worst for (kind, _), worst in buses.items() if kind == direction]
        inside = max(rows, key=lambda worst: worst["inside"])
        outside = max(rows, key=lambda worst: worst["outside"])
        print(f"worst {direction} inside {inside['inside']:.3f} {inside['inside_bit']} "
              f"outside {outside['outside']:.3f} {outside['outside_bit']} "
              f"left {cycle - inside['inside'] - outside['outside']:.3f}")


if __name__ == "__main__":
    main()
