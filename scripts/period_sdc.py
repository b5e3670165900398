#!/usr/bin/env python3
"""Write the constraints for another core clock period from the committed ones."""

import argparse
import pathlib
import re
import sys

RELEASED_PERIOD = 6.666
RELEASED_OUTSIDE = 4.0
RELEASED_CROSSING = 6.0
SETUP_UNCERTAINTY = 0.2

MODE_FILES = ["fsi_part.func.sdc", "fsi_part.shift.sdc", "fsi_top.func.sdc", "fsi_top.shift.sdc", "fsi_chip.func.sdc"]
FLOW_FILES = ["fsi_part", "fsi_top"]


def fail(message):
    print(f"period_sdc: {message}", file=sys.stderr)
    sys.exit(1)


def number_text(value):
    return f"{value:.3f}".rstrip("0").rstrip(".") if value != int(value) else f"{value:.1f}"


# EDITS
# Each edit names the line by its command and the released number, how many lines must match,
# the new number and why it follows the period. A committed file that no longer matches stops
# the run, so that a changed constraint is never carried over at the released period.
def edits(period, outside, crossing):
    return {
        "fsi_part.func.sdc": [
            (r"create_clock -name core_clk -period (?P<value>6\.666) ", 1, period,
             "the grade's core clock"),
            (r"set_(input|output)_delay \{\*\}\$outside -max (?P<value>4\.0) \$core_(inputs|outputs)$", 2, outside,
             f"the top's share of the cycle at the partition's core ports, which leaves the partition "
             f"{number_text(period - SETUP_UNCERTAINTY - outside)} ns after setup uncertainty"),
            (r"set_max_delay (?P<value>6\.0) -ignore_clock_latency -from \[get_clocks (adc|core)_clk\]", 2, crossing,
             "the ADC crossings' bound stays the same fraction under one core period"),
        ],
        "fsi_part.shift.sdc": [],
        "fsi_top.func.sdc": [
            (r"create_clock -name core_clk -period (?P<value>6\.666) ", 1, period,
             "the grade's core clock"),
            (r"set_max_delay (?P<value>6\.666) -ignore_clock_latency -from \[get_clocks (ring|core)_clk\]", 2, period,
             "the ring crossings are bounded by one core period"),
        ],
        "fsi_top.shift.sdc": [],
        "fsi_chip.func.sdc": [
            (r"    set_max_delay (?P<value>6\.0) -ignore_clock_latency -from \[get_clocks (adc|core)_clk", 2, crossing,
             "the partition's ADC crossing bound, restated with the top's clock names"),
        ],
    }


def apply_edits(name, text, file_edits):
    lines = text.split("\n")
    notes = []
    for pattern, count, value, reason in file_edits:
        matches = [(index, re.match(pattern, line)) for index, line in enumerate(lines)]
        matches = [(index, match) for index, match in matches if match]
        if len(matches) != count:
            fail(f"{name}: {len(matches)} lines match '{pattern}', not {count}")
        for index, match in matches:
            start, end = match.span("value")
            lines[index] = lines[index][:start] + number_text(value) + lines[index][end:]
            notes.append(f"# committed line {index + 1}: {match.group('value')} -> {number_text(value)}, {reason}")
    return "\n".join(lines), notes


# CHECKS
# The released period left anywhere outside a comment is taken for a missed edit.
def left_behind(name, text, period):
    if period == RELEASED_PERIOD:
        return
    for number, line in enumerate(text.split("\n"), 1):
        code = line.split("#", 1)[0]
        if re.search(r"(?<![\d.])6\.666(?![\d])", code):
            fail(f"{name}:{number} still holds the released period: {line.strip()}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--period", type=float, required=True, help="core_clk period in ns")
    parser.add_argument("--outside", type=float,
                        help="the top's share of the cycle at the partition's core ports (default: the released "
                             "share scaled with the period)")
    parser.add_argument("--root", default=".", help="the project's root")
    parser.add_argument("--out", required=True, help="folder that receives constraints/ and flow/")
    args = parser.parse_args()

    period = args.period
    outside = args.outside if args.outside is not None else round(RELEASED_OUTSIDE * period / RELEASED_PERIOD, 1)
    crossing = round(RELEASED_CROSSING * period / RELEASED_PERIOD, 1)
    if not 0.0 < outside < period - SETUP_UNCERTAINTY:
        fail(f"an outside share of {outside} ns leaves nothing of the {period} ns cycle inside")

    root = pathlib.Path(args.root)
    out = pathlib.Path(args.out)
    (out / "constraints").mkdir(parents=True, exist_ok=True)

    # MODE CONSTRAINTS
    all_edits = edits(period, outside, crossing)
    for name in MODE_FILES:
        source = root / "constraints" / name
        text, notes = apply_edits(name, source.read_text(), all_edits[name])
        left_behind(name, text, period)
        header = [f"# Written by scripts/period_sdc.py from constraints/{name} for core_clk at {number_text(period)} ns.",
                  "# The comments below are the committed file's and keep its figures."]
        header += notes or ["# No line depends on the core period."]
        (out / "constraints" / name).write_text("\n".join(header) + "\n\n" + text)
        print(f"{out / 'constraints' / name}: {len(notes)} lines changed")

    # FLOW CONSTRAINTS
    # A level's flow constraints source its mode file by a path relative to their own folder, so
    # copies at the same depth under the output folder read the new mode files unchanged.
    for level in FLOW_FILES:
        source = root / "flow" / level / "flow.sdc"
        text = source.read_text()
        sourced = re.findall(r"\.\./\.\./constraints/(\S+?\.sdc)", text)
        if sourced != [f"{level}.func.sdc"]:
            fail(f"{source} sources {sourced}, not ../../constraints/{level}.func.sdc alone")
        left_behind(str(source), text, period)
        target = out / "flow" / level / "flow.sdc"
        target.parent.mkdir(parents=True, exist_ok=True)
        target.write_text(text)
        print(f"{target}: copied")


if __name__ == "__main__":
    main()
