#!/usr/bin/env python3
"""Short excerpt of a sign-off run for runs/, from the run's report.json."""
import argparse
import json
import os
import re
import sys

STATUS = {"pass": "PASS", "fail": "FAIL", "error": "ERROR", "na": "N/A", "n/a": "N/A", "skip": "SKIP"}


def relative(text, root):
    # Paths that the command wrote relative to its own folder, or through the build link, are
    # given from the project's root.
    build = os.path.realpath(os.path.join(root, "build"))

    def fix(match):
        path = os.path.normpath(os.path.join(root, match.group(0)))
        path = os.path.realpath(path) if os.path.exists(os.path.dirname(path)) else path
        if path.startswith(build + os.sep):
            return "build/" + path[len(build) + 1:]
        if path.startswith(os.path.realpath(root) + os.sep):
            return path[len(os.path.realpath(root)) + 1:]
        return match.group(0)

    text = re.sub(r"(?:\.\./)+[^\s:,;'\"()]+", fix, text)
    return text.replace(build + os.sep, "build/")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="report.json of a sign-off run")
    parser.add_argument("--root", default=".", help="the project's root that the run ran from")
    parser.add_argument("--title", required=True, help="first line: which run, on which commit")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        report = json.load(open(args.report))
        checks = report["checks"]
        verdict = report["verdict"]
    except (OSError, ValueError, KeyError) as error:
        print(f"signoff_excerpt: {args.report}: {error}", file=sys.stderr)
        return 2
    if not checks:
        print(f"signoff_excerpt: {args.report}: no check", file=sys.stderr)
        return 2

    lines = [args.title + " Lines written from the run's report.json by scripts/signoff_excerpt.py, "
             "checks in the order they ended."]
    ordered = sorted(checks.items(), key=lambda entry: entry[1].get("seconds") or 0.0)
    for name, check in ordered:
        status = check.get("status", "")
        if status not in STATUS:
            print(f"signoff_excerpt: {name}: unknown status {status!r}", file=sys.stderr)
            return 2
        items = check.get("items", [])
        passed = sum(1 for item in items if item.get("status") == "pass")
        notes = list(check.get("notes", []))
        if STATUS[status] == "N/A":
            text = notes.pop(0) if notes else ""
        else:
            text = f"{passed} of {len(items)} items passed, {check.get('seconds', 0):.0f} s"
        lines.append(f"{STATUS[status]:<5} {name:<12} {relative(text, args.root)}")
        for item in items:
            if item.get("status") not in ("pass", "na", "n/a", None) and STATUS[status] != "N/A":
                lines.append(f"        {item.get('status')} {item.get('name')}: {relative(item.get('text', ''), args.root)}")
        for note in notes:
            lines.append(f"        note: {relative(note, args.root)}")
    passed = sorted(name for name, check in checks.items() if check.get("status") == "pass")
    failed = sorted(name for name, check in checks.items() if check.get("status") in ("fail", "error"))
    absent = sorted(name for name, check in checks.items() if check.get("status") in ("na", "n/a"))
    summary = f"{len(passed)} passed"
    if failed:
        summary += "; failed: " + ", ".join(failed)
    if absent:
        summary += "; not applicable: " + ", ".join(absent)
    release = " (release bars)" if report.get("release") else ""
    lines.append(f"SIGNOFF {verdict}{release} {report.get('name', '')}: {summary}")
    open(args.out, "w").write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
