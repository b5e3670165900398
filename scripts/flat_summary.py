#!/usr/bin/env python3
import argparse
import csv
import os
import re
import sys

SKEW_LIMITS = {("core_clk", "partition"): 0.5, ("core_clk", "die"): 0.8, ("adc_clk", "partition"): 0.5}
INSERTION_LIMITS = {"core_clk": 6.0, "adc_clk": 4.5}
LIMITED_MODE = "func"
SLOW_RUN = "func_slow"
FAST_RUN = "func_fast"
NO_PATHS = 1e20

RESULT_LINES = [
    (re.compile(r"(run) (mode|corner) (\w+)$"), "text"),
    (re.compile(r"(run) (top_parasitics) (extracted|skipped)$"), "text"),
    (re.compile(r"(run) (partitions) ((?:\S+ ?)+)$"), "list"),
    (re.compile(r"(parasitics) (missing|skipped|dangling|abutted) (\d+)$"), "count"),
    (re.compile(r"(setup|hold) (worst_slack|tns) (-?\d+\.\d+)$"), "time"),
    (re.compile(r"(setup|hold) (violators) (\d+)$"), "count"),
    (re.compile(r"(check) (unconstrained_endpoints|unclocked|multiple_clock|loops|generated_clocks) (\d+)$"),
     "count"),
    (re.compile(r"(resets) (unassigned) (\d+)$"), "count"),
]
GROUP_LINE = re.compile(r"group (setup|hold) (\S+) (-?\d+\.\d+) (\S.*)$")
LEVEL_LINE = re.compile(r"level (setup|hold) (\S+) (-?\d+\.\d+) (\d+)$")
PATH_LINE = re.compile(r"path (setup|hold) (-?\d+\.\d+) (\S+) (\S+)$")
TIME = r"(-?\d+\.\d+)"
RESET_LINE = re.compile(rf"reset (\S+) (\w+) (\w+) {TIME} (\d+) (\d+) {TIME} {TIME} {TIME} {TIME}$")
GATE_LINE = re.compile(rf"gate (setup|hold) (\S+) {TIME} {TIME} {TIME} (\S+) (\S+)$")
REQUIRED = [
    "run mode", "run corner", "run top_parasitics", "run partitions",
    "parasitics missing", "parasitics skipped", "parasitics dangling", "parasitics abutted",
    "setup worst_slack", "setup tns", "setup violators",
    "hold worst_slack", "hold tns", "hold violators",
    "check unconstrained_endpoints", "check unclocked", "check multiple_clock", "check loops",
    "check generated_clocks",
]
ARRIVAL_HEADER = "level,kind,clock,source_edge,pin_edge,late_ns,early_ns,pin"
ARRIVAL_LINE = re.compile(r"(top|[\w.]+),(register|sram),(\w+),(rise|fall),(rise|fall),(-?\d+\.\d+),(-?\d+\.\d+),(\S.*)$")


class InputError(Exception):
    pass


def read_result(path):
    if not os.path.exists(path):
        raise InputError(f"{path}: missing")
    figures = {}
    groups = []
    levels = {}
    paths = {}
    resets = {}
    gates = {}
    ended = False
    for number, line in enumerate(open(path).read().splitlines(), 1):
        where = f"{path}:{number}"
        if ended:
            raise InputError(f"{where}: line after the end: {line}")
        if line == "end":
            ended = True
            continue
        match = LEVEL_LINE.match(line)
        if match:
            levels[(match.group(1), match.group(2))] = (float(match.group(3)), int(match.group(4)))
            continue
        match = PATH_LINE.match(line)
        if match:
            check, slack, start, end = match.groups()
            if check in paths:
                raise InputError(f"{where}: worst {check} path given twice")
            paths[check] = {"slack": float(slack), "start": start, "end": end}
            continue
        match = RESET_LINE.match(line)
        if match:
            level, domain, clock, period, flops, untimed, recovery, removal, earliest, latest = match.groups()
            if (level, domain) in resets:
                raise InputError(f"{where}: reset domain {level} {domain} given twice")
            resets[(level, domain)] = {"clock": clock, "period": float(period), "flops": int(flops),
                                       "untimed": int(untimed), "recovery": float(recovery),
                                       "removal": float(removal), "earliest": float(earliest),
                                       "latest": float(latest)}
            continue
        match = GATE_LINE.match(line)
        if match:
            check, branch, slack, gate_clock, enable_clock, start, pin = match.groups()
            if (check, branch) in gates:
                raise InputError(f"{where}: {check} of the {branch} root gate given twice")
            gates[(check, branch)] = {"slack": float(slack), "gate_clock": float(gate_clock),
                                      "enable_clock": float(enable_clock), "start": start, "pin": pin}
            continue
        match = GROUP_LINE.match(line)
        if match:
            groups.append({"check": match.group(1), "group": match.group(2),
                           "slack": float(match.group(3)), "endpoint": match.group(4)})
            continue
        for pattern, kind in RESULT_LINES:
            match = pattern.match(line)
            if not match:
                continue
            key = f"{match.group(1)} {match.group(2)}"
            if key in figures:
                raise InputError(f"{where}: {key} given twice")
            value = match.group(match.lastindex)
            if kind == "text":
                figures[key] = value
            elif kind == "list":
                figures[key] = value.split()
            elif kind == "count":
                figures[key] = int(value)
            else:
                figures[key] = float(value)
            break
        else:
            raise InputError(f"{where}: unparsed line: {line}")
    if not ended:
        raise InputError(f"{path}: no end line, the run did not finish")
    missing = [key for key in REQUIRED if key not in figures]
    if missing:
        raise InputError(f"{path}: missing {', '.join(missing)}")
    for level in ["top"] + figures["run partitions"]:
        for check in ("setup", "hold"):
            if (check, level) not in levels:
                raise InputError(f"{path}: missing {check} slack of {level}")
    for check in ("setup", "hold"):
        if check not in paths:
            raise InputError(f"{path}: missing worst {check} path")
    figures["groups"] = groups
    figures["levels"] = levels
    figures["paths"] = paths
    figures["resets"] = resets
    figures["gates"] = gates
    return figures


def read_arrivals(path):
    if not os.path.exists(path):
        raise InputError(f"{path}: missing")
    lines = open(path).read().splitlines()
    if not lines or lines[0] != ARRIVAL_HEADER:
        raise InputError(f"{path}:1: not an arrival table")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        match = ARRIVAL_LINE.match(line)
        if not match:
            raise InputError(f"{path}:{number}: unparsed line: {line}")
        level, kind, clock, source_edge, pin_edge, late, early, pin = match.groups()
        rows.append({"level": level, "kind": kind, "clock": clock, "source_edge": source_edge,
                     "late": float(late), "early": float(early), "pin": pin})
    if not rows:
        raise InputError(f"{path}: no register")
    return rows


def clock_family(clock):
    return "adc_clk" if re.fullmatch(r"adc_clk\d+", clock) else clock


def clock_sets(rows):
    sets = {}
    for row in rows:
        if row["kind"] == "sram":
            sets.setdefault((row["clock"], f"{row['level']} SRAMs"), []).append(row)
            continue
        sets.setdefault((row["clock"], row["level"]), []).append(row)
        sets.setdefault((row["clock"], "die"), []).append(row)
    figures = []
    for (clock, scope), members in sorted(sets.items()):
        levels = {row["level"] for row in members}
        if scope == "die" and len(levels) < 2:
            continue
        late = [row["late"] for row in members]
        spreads = []
        for edge in ("rise", "fall"):
            same_edge = [row["late"] for row in members if row["source_edge"] == edge]
            if same_edge:
                spreads.append(max(same_edge) - min(same_edge))
        figures.append({"clock": clock, "set": scope, "registers": len(members), "min": min(late),
                        "mean": sum(late) / len(late), "max": max(late), "skew": max(spreads)})
    return figures


def limits_for(mode, clock, scope):
    if mode != LIMITED_MODE:
        return None, None
    family = clock_family(clock)
    # SRAM clock pins may be advanced on purpose, so only their insertion is bounded.
    if scope.endswith(" SRAMs"):
        return None, INSERTION_LIMITS.get(family)
    kind = "die" if scope == "die" else "partition" if scope.startswith("u_part") else scope
    insertion = None
    if family == "core_clk" and scope == "die" or family == "adc_clk" and kind == "partition":
        insertion = INSERTION_LIMITS[family]
    return SKEW_LIMITS.get((family, kind)), insertion


def check_clock_sets(run, mode, partitions, figures):
    present = {(figure["clock"], figure["set"]) for figure in figures}
    for partition in partitions:
        if ("core_clk", partition) not in present:
            raise InputError(f"{run}: no core_clk register in {partition}")
        if mode == LIMITED_MODE:
            adc = [clock for clock, scope in present if scope == partition and clock_family(clock) == "adc_clk"]
            if len(adc) != 1:
                raise InputError(f"{run}: {partition} has {len(adc)} ADC clocks")
    if ("core_clk", "die") not in present:
        raise InputError(f"{run}: core_clk reaches one level only")
    for level in ["top"] + partitions:
        if ("core_clk", f"{level} SRAMs") not in present:
            raise InputError(f"{run}: no SRAM clock pin in {level}")


def number(value):
    return "none" if abs(value) > NO_PATHS else f"{value:.3f}"


def list_table(title, header, rows):
    lines = [title, "-" * len(title), "", ".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    lines.append("")
    return lines


def timing_part(runs, results, failures, records):
    level_rows = []
    header = ["mode", "corner", "top parasitics", "setup slack", "setup TNS", "setup failing", "hold slack",
              "hold TNS", "hold failing", "unconstrained", "unclocked"]
    rows = []
    group_rows = []
    for run in runs:
        figures = results[run]
        mode, corner = figures["run mode"], figures["run corner"]
        rows.append([mode, corner, figures["run top_parasitics"],
                     number(figures["setup worst_slack"]), number(figures["setup tns"]),
                     figures["setup violators"], number(figures["hold worst_slack"]),
                     number(figures["hold tns"]), figures["hold violators"],
                     figures["check unconstrained_endpoints"], figures["check unclocked"]])
        if figures["parasitics missing"]:
            failures.append(f"{run}: {figures['parasitics missing']} nets without parasitics")
        for check in ("setup", "hold"):
            slack = figures[f"{check} worst_slack"]
            records.append(["timing", mode, corner, "", "", f"{check} worst slack", number(slack), "0",
                            "fail" if slack < 0 else "pass"])
            records.append(["timing", mode, corner, "", "", f"{check} TNS", number(figures[f"{check} tns"]), "",
                            ""])
            records.append(["timing", mode, corner, "", "", f"{check} failing endpoints",
                            figures[f"{check} violators"], "0", "fail" if figures[f"{check} violators"] else "pass"])
            if slack < 0 or figures[f"{check} violators"]:
                failures.append(f"{run}: {check} slack {number(slack)} ns at "
                                f"{figures[f'{check} violators']} endpoints")
        for key in ("unconstrained_endpoints", "unclocked", "multiple_clock", "loops", "generated_clocks"):
            count = figures[f"check {key}"]
            records.append(["timing", mode, corner, "", "", key.replace("_", " "), count, "0",
                             "fail" if count else "pass"])
            if count:
                failures.append(f"{run}: {count} {key.replace('_', ' ')}")
        for level in ["top"] + figures["run partitions"]:
            setup_slack, setup_failing = figures["levels"][("setup", level)]
            hold_slack, hold_failing = figures["levels"][("hold", level)]
            level_rows.append([mode, corner, level, number(setup_slack), setup_failing, number(hold_slack),
                               hold_failing])
        for group in figures["groups"]:
            group_rows.append([mode, corner, group["check"], group["group"],
                               number(group["slack"]), f"``{group['endpoint']}``"])
    return (list_table("Flat timing", header, rows)
            + list_table("Slack by level of the endpoint",
                         ["mode", "corner", "level", "setup slack", "setup failing", "hold slack", "hold failing"],
                         level_rows)
            + list_table("Worst endpoint by path group", ["mode", "corner", "check", "group", "slack", "endpoint"],
                         group_rows))


def clock_part(runs, results, arrivals, failures, records):
    header = ["mode", "corner", "clock", "sinks", "count", "insertion min", "mean", "max", "skew",
              "skew limit", "insertion limit"]
    rows = []
    sram_rows = []
    for run in runs:
        figures = results[run]
        mode, corner = figures["run mode"], figures["run corner"]
        sets = clock_sets(arrivals[run])
        check_clock_sets(run, mode, figures["run partitions"], sets)
        for figure in sets:
            skew_limit, insertion_limit = limits_for(mode, figure["clock"], figure["set"])
            scope = "all levels" if figure["set"] == "die" else figure["set"]
            rows.append([mode, corner, figure["clock"], scope, figure["registers"], number(figure["min"]),
                         number(figure["mean"]), number(figure["max"]), number(figure["skew"]),
                         "" if skew_limit is None else number(skew_limit),
                         "" if insertion_limit is None else number(insertion_limit)])
            for quantity, value, limit in (("skew", figure["skew"], skew_limit),
                                           ("insertion", figure["max"], insertion_limit)):
                status = "" if limit is None else "fail" if value > limit else "pass"
                records.append(["clock", mode, corner, figure["clock"], scope, quantity, number(value),
                                "" if limit is None else number(limit), status])
                if status == "fail":
                    failures.append(f"{run}: {figure['clock']} {quantity} {number(value)} ns over "
                                    f"{number(limit)} ns in {scope}")
        for row in arrivals[run]:
            if row["kind"] == "sram":
                sram_rows.append([mode, corner, row["clock"], f"``{row['pin']}``", number(row["early"]),
                                  number(row["late"])])
                records.append(["sram", mode, corner, row["clock"], row["pin"], "insertion", number(row["late"]),
                                "", ""])
    return (list_table("Clock insertion and skew", header, rows)
            + list_table("SRAM clock pins", ["mode", "corner", "clock", "pin", "early insertion", "late insertion"],
                         sram_rows))


def sink_part(runs, results, arrivals, patterns, failures, records):
    header = ["mode", "corner", "clock", "pin", "insertion early", "late", "offset from mean", "set skew",
              "skew limit", "insertion limit"]
    rows = []
    for run in runs:
        mode, corner = results[run]["run mode"], results[run]["run corner"]
        figures = {(figure["clock"], figure["set"]): figure for figure in clock_sets(arrivals[run])}
        for pattern in patterns:
            matched = [row for row in arrivals[run] if row["kind"] == "register" and re.search(pattern, row["pin"])]
            if not matched:
                raise InputError(f"{run}: sink pattern {pattern} matches no register")
            for row in matched:
                figure = figures[(row["clock"], row["level"])]
                skew_limit, _ = limits_for(mode, row["clock"], row["level"])
                # Every register's insertion counts against its clock's limit, wherever it sits.
                insertion_limit = INSERTION_LIMITS.get(clock_family(row["clock"])) if mode == LIMITED_MODE else None
                offset = row["late"] - figure["mean"]
                rows.append([mode, corner, row["clock"], f"``{row['pin']}``", number(row["early"]),
                             number(row["late"]), number(offset), number(figure["skew"]),
                             "" if skew_limit is None else number(skew_limit),
                             "" if insertion_limit is None else number(insertion_limit)])
                # A sink must lie within its set's skew limit of every other sink of that set and edge.
                peers = [peer["late"] for peer in arrivals[run] if peer["kind"] == "register"
                         and (peer["clock"], peer["level"], peer["source_edge"])
                         == (row["clock"], row["level"], row["source_edge"])]
                spread = max(row["late"] - min(peers), max(peers) - row["late"])
                for quantity, value, limit in (("sink spread", spread, skew_limit),
                                               ("sink insertion", row["late"], insertion_limit)):
                    status = "" if limit is None else "fail" if value > limit else "pass"
                    records.append(["sink", mode, corner, row["clock"], row["pin"], quantity, number(value),
                                    "" if limit is None else number(limit), status])
                    if status == "fail":
                        failures.append(f"{run}: {row['pin']} {quantity} {number(value)} ns over {number(limit)} ns")
    return list_table("Named sinks", header, rows)


def functional_runs(results):
    for run in (SLOW_RUN, FAST_RUN):
        if run not in results:
            raise InputError(f"{run}: the clock report needs this run")
    return results[SLOW_RUN], results[FAST_RUN]


def reset_part(results, failures, records):
    slow, fast = functional_runs(results)
    expected = [("top", "core"), ("top", "ring")] + [(level, domain) for level in slow["run partitions"]
                                                      for domain in ("core", "adc")]
    for run, figures in ((SLOW_RUN, slow), (FAST_RUN, fast)):
        for level, domain in expected:
            if (level, domain) not in figures["resets"]:
                raise InputError(f"{run}: no reset domain {domain} in {level}")
        if set(figures["resets"]) != set(slow["resets"]):
            raise InputError(f"{run}: the reset domains differ from those of {SLOW_RUN}")
        for key, domain in figures["resets"].items():
            if domain["flops"] == 0:
                raise InputError(f"{run}: reset domain {' '.join(key)} reaches no register")
            if domain["untimed"]:
                failures.append(f"{run}: reset {' '.join(key)} has {domain['untimed']} reset pins without "
                                f"release timing")
        if "resets unassigned" not in figures:
            raise InputError(f"{run}: missing resets unassigned")
        unassigned = figures["resets unassigned"]
        records.append(["reset", "func", figures["run corner"], "", "", "registers reset from no domain", unassigned,
                        "0", "fail" if unassigned else "pass"])
        if unassigned:
            failures.append(f"{run}: {unassigned} registers reset from no domain")

    rows = []
    for key in expected + sorted(set(slow["resets"]) - set(expected)):
        name = " ".join(key)
        domain = slow["resets"][key]
        removal = fast["resets"][key]["removal"]
        spread = domain["latest"] - domain["earliest"]
        rows.append([key[0], key[1], domain["clock"], domain["flops"], number(domain["recovery"]), number(removal),
                     number(domain["earliest"]), number(domain["latest"]), number(spread),
                     number(domain["period"])])
        for corner, quantity, value, limit, passed in (
                ("slow", "recovery slack", domain["recovery"], 0.0, domain["recovery"] >= 0),
                ("fast", "removal slack", removal, 0.0, removal >= 0),
                ("slow", "release spread", spread, domain["period"], spread < domain["period"])):
            records.append(["reset", "func", corner, domain["clock"], name, quantity, number(value), number(limit),
                            "pass" if passed else "fail"])
            if not passed:
                failures.append(f"func_{corner}: reset {name} {quantity} {number(value)} ns against "
                                f"{number(limit)} ns")
    return list_table("Reset release (recovery and spread at slow, removal at fast)",
                      ["level", "domain", "clock", "registers", "recovery slack", "removal slack",
                       "earliest arrival", "latest arrival", "spread", "period"], rows)


def gate_part(results, failures, records):
    slow, fast = functional_runs(results)
    rows = []
    for branch in ["top"] + slow["run partitions"]:
        for run, figures, check in ((SLOW_RUN, slow, "setup"), (FAST_RUN, fast, "hold")):
            if (check, branch) not in figures["gates"]:
                raise InputError(f"{run}: no {check} figure for the root gate of {branch}")
            gate = figures["gates"][(check, branch)]
            corner = figures["run corner"]
            rows.append([branch, check, corner, number(gate["slack"]), number(gate["enable_clock"]),
                         number(gate["gate_clock"]), f"``{gate['start']}``"])
            status = "fail" if gate["start"] == "none" or gate["slack"] < 0 else "pass"
            records.append(["gate", "func", corner, "core_clk", branch, f"{check} slack", number(gate["slack"]),
                            "0.000", status])
            if gate["start"] == "none":
                failures.append(f"{run}: no enable path reaches the root gate of {branch} ({gate['pin']})")
            elif gate["slack"] < 0:
                failures.append(f"{run}: root gate of {branch} {check} slack {number(gate['slack'])} ns")
    return list_table("Root gate enables", ["branch", "check", "corner", "slack", "enable register clock",
                                            "gate clock", "enable register"], rows)


def path_part(results, failures, records):
    slow, fast = functional_runs(results)
    rows = []
    for run, figures, check in ((SLOW_RUN, slow, "setup"), (FAST_RUN, fast, "hold")):
        path = figures["paths"][check]
        corner = figures["run corner"]
        rows.append([check, corner, number(path["slack"]), f"``{path['start']}``", f"``{path['end']}``"])
        status = "fail" if path["slack"] < 0 else "pass"
        records.append(["path", "func", corner, "", f"{path['start']} to {path['end']}", f"worst {check} slack",
                        number(path["slack"]), "0.000", status])
        if status == "fail":
            failures.append(f"{run}: worst {check} path {number(path['slack'])} ns from {path['start']} "
                            f"to {path['end']}")
    return list_table("Thinnest paths", ["check", "corner", "slack", "startpoint", "endpoint"], rows)


def main():
    parser = argparse.ArgumentParser(description="Tables and checks from the flat timing runs")
    parser.add_argument("--dir", required=True, help="folder of the runs")
    parser.add_argument("--runs", nargs="+", required=True, help="runs by name, such as func_slow")
    parser.add_argument("--part", choices=["timing", "clocks"], required=True)
    parser.add_argument("--rst", help="tables to write, in reStructuredText")
    parser.add_argument("--csv", help="figures to write, one a row")
    parser.add_argument("--sinks", nargs="+", default=[],
                        help="regular expressions of register clock pins to list apart, with the clocks part")
    args = parser.parse_args()

    failures = []
    records = []
    try:
        results = {run: read_result(os.path.join(args.dir, f"{run}.result")) for run in args.runs}
        for run, figures in results.items():
            named = f"{figures['run mode']}_{figures['run corner']}"
            if named != run:
                raise InputError(f"{run}: the result is of {named}")
            if figures["run top_parasitics"] != "extracted":
                failures.append(f"{run}: development run without the top's parasitics")
        if args.part == "timing":
            lines = timing_part(args.runs, results, failures, records)
        else:
            arrivals = {run: read_arrivals(os.path.join(args.dir, f"{run}.arrivals.csv")) for run in args.runs}
            lines = clock_part(args.runs, results, arrivals, failures, records)
            if args.sinks:
                lines += sink_part(args.runs, results, arrivals, args.sinks, failures, records)
            lines += reset_part(results, failures, records)
            lines += gate_part(results, failures, records)
            lines += path_part(results, failures, records)
    except InputError as error:
        print(f"flat_summary: {error}", file=sys.stderr)
        return 2

    if failures:
        lines += ["Failures", "--------", ""] + [f"- {failure}" for failure in failures] + [""]
    text = "\n".join(lines)
    print(text)
    if args.rst:
        open(args.rst, "w").write(text)
    if args.csv:
        with open(args.csv, "w", newline="") as table:
            writer = csv.writer(table)
            writer.writerow(["table", "mode", "corner", "clock", "set", "quantity", "value", "limit", "status"])
            writer.writerows(records)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
