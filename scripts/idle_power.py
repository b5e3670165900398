#!/usr/bin/env python3
import argparse
import csv
import json
import math
import os
import re
import sys

LIMIT_PERCENT = 15.0
FIGURES = ("power_mw", "macro_power_mw", "pad_power_mw", "workload_ns")
RUN_LINE = re.compile(r"^(?P<mw>\S+) mW on the run (?P<run>\S+), mode (?P<mode>\S+), corner (?P<corner>\S+)$")


class BadInput(Exception):
    pass


def read_power_run(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise BadInput(f"{path}: {error}")

    try:
        power = report["checks"]["power"]
        status, items, figures = power["status"], power["items"], power["figures"]
    except (KeyError, TypeError):
        raise BadInput(f"{path}: no power check in the report")
    if status != "pass":
        raise BadInput(f"{path}: the power check did not pass ({status})")

    run = {"path": path, "top": report.get("top"), "inputs": report.get("inputs") or {}}
    for name in FIGURES:
        entry = figures.get(name)
        value = entry.get("value") if isinstance(entry, dict) else None
        if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
            raise BadInput(f"{path}: figure {name} is missing or not a number")
        run[name] = float(value)

    # The run's name, mode and corner are only stated in the text of the total item.
    totals = [item.get("text", "") for item in items if item.get("name") == "total"]
    match = RUN_LINE.match(totals[0]) if len(totals) == 1 else None
    if not match:
        raise BadInput(f"{path}: cannot read the run, mode and corner from the power check's total item")
    run.update(run_name=match["run"], mode=match["mode"], corner=match["corner"])

    run["cells_mw"] = run["power_mw"] - run["macro_power_mw"] - run["pad_power_mw"]
    if run["power_mw"] <= 0 or run["macro_power_mw"] < 0 or run["pad_power_mw"] < 0 or run["cells_mw"] <= 0:
        raise BadInput(f"{path}: total {run['power_mw']:g} mW, macros {run['macro_power_mw']:g} mW and pads "
                       f"{run['pad_power_mw']:g} mW leave no standard-cell power")
    return run


def check_pair(workload, idle):
    if "idle" in workload["run_name"] or "idle" not in idle["run_name"]:
        raise BadInput(f"the workload report is of the run {workload['run_name']} and the idle report of "
                       f"{idle['run_name']}")
    if not workload["top"] or workload["top"] != idle["top"]:
        raise BadInput(f"the reports are of different designs ({workload['top']}, {idle['top']})")
    for key in ("mode", "corner"):
        if workload[key] != idle[key]:
            raise BadInput(f"{workload['top']}: the runs differ in {key} ({workload[key]}, {idle[key]})")

    layouts = [name for name in workload["inputs"] if name.endswith((".def", ".odb"))]
    if not layouts:
        raise BadInput(f"{workload['path']}: the report names no layout among its inputs")
    check_inputs(workload, idle, set(workload["inputs"]) | set(idle["inputs"]))


def check_inputs(first, second, names):
    for name in sorted(names):
        if first["inputs"].get(name) != second["inputs"].get(name):
            raise BadInput(f"the runs of {first['top']} and {second['top']} read different files ({name})")


# A hardened block stands in the top's instance table under its own module name.
def count_copies(top_report, block):
    table = os.path.join(os.path.dirname(top_report), "power", "instances.tsv")
    try:
        with open(table, newline="") as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
    except OSError as error:
        raise BadInput(f"{table}: {error}")
    if not rows or "cell" not in rows[0]:
        raise BadInput(f"{table}: no instance table")
    copies = sum(1 for row in rows if row["cell"] == block)
    if copies == 0:
        raise BadInput(f"{table}: the top holds no instance of {block}")
    return copies


def table_row(label, run, window, total, macros, pads, cells):
    return f"{label:<22} {run:<14} {window:>11} {total:>10} {macros:>10} {pads:>8} {cells:>10}"


def print_table(rows):
    print(table_row("level", "run", "window ns", "total mW", "macros mW", "pads mW", "cells mW"))
    for label, run in rows:
        print(table_row(label, run["run_name"], f"{run['workload_ns']:.0f}", f"{run['power_mw']:.4f}",
                        f"{run['macro_power_mw']:.4f}", f"{run['pad_power_mw']:.4f}", f"{run['cells_mw']:.4f}"))


def main():
    parser = argparse.ArgumentParser(description="idle standard-cell power against the workload's")
    parser.add_argument("workload", help="report.json of the workload power run")
    parser.add_argument("idle", help="report.json of the idle power run")
    parser.add_argument("--block", nargs=2, metavar=("WORKLOAD", "IDLE"),
                        help="report.json of the hardened block's own two runs, when the first pair is the top's")
    parser.add_argument("--limit", type=float, default=LIMIT_PERCENT, help="percent")
    args = parser.parse_args()

    try:
        workload, idle = read_power_run(args.workload), read_power_run(args.idle)
        check_pair(workload, idle)
        rows = [(workload["top"], workload), (idle["top"], idle)]
        cells = {"workload": workload["cells_mw"], "idle": idle["cells_mw"]}

        # The top counts each hardened block as a macro, so its cells come from the block's own runs.
        if args.block:
            block_workload, block_idle = read_power_run(args.block[0]), read_power_run(args.block[1])
            check_pair(block_workload, block_idle)
            if block_workload["top"] == workload["top"]:
                raise BadInput("--block names runs of the top itself")
            check_inputs(workload, block_workload, set(workload["inputs"]) & set(block_workload["inputs"]))
            copies = count_copies(args.workload, block_workload["top"])
            if count_copies(args.idle, block_workload["top"]) != copies:
                raise BadInput(f"the top's runs hold different numbers of {block_workload['top']}")
            rows += [(block_workload["top"], block_workload), (block_idle["top"], block_idle)]
            cells = {"workload": workload["cells_mw"] + copies * block_workload["cells_mw"],
                     "idle": idle["cells_mw"] + copies * block_idle["cells_mw"]}
    except BadInput as error:
        print(f"idle power: {error}", file=sys.stderr)
        return 1

    print_table(rows)
    if args.block:
        print(f"chip cells: workload {cells['workload']:.4f} mW, idle {cells['idle']:.4f} mW "
              f"(top and {copies} x {block_workload['top']})")
    ratio = 100.0 * cells["idle"] / cells["workload"]
    passed = ratio <= args.limit
    print(f"idle / workload: {ratio:.2f}% (at most {args.limit:g}%) {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
