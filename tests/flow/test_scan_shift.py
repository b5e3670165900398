import json
import os
import re
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
NETLIST = os.path.join(ROOT, "build", "fsi_part", "final.v")
SCRIPT = os.path.join(ROOT, "scripts", "scan_chains.py")
MAKEFILES = ["-f", "tools/tools.mk", "-f", "tests/scan/scan.mk"]


def shift(netlist, build):
    result = subprocess.run(["make", "--no-print-directory", *MAKEFILES, "scan-shift-part",
                             f"SCAN_PART_NETLIST={netlist}", f"SCAN_BUILD={build}"],
                            cwd=ROOT, capture_output=True, text=True, timeout=1800)
    return result.returncode, result.stdout + result.stderr


def replace_pin(text, pin, occurrence, connection):
    """The netlist with one connection of a pin changed, and the net that it had."""
    matches = list(re.finditer(r"\.%s\(([^()]*)\)" % pin, text))
    match = matches[occurrence]
    changed = text[:match.start(1)] + connection + text[match.end(1):]
    return changed, match.group(1)


@pytest.fixture(scope="module")
def routed():
    if not os.path.exists(NETLIST):
        pytest.fail("no routed partition: run make part-gds first")
    return open(NETLIST).read()


@pytest.fixture(scope="module")
def good_run(tmp_path_factory):
    build = tmp_path_factory.mktemp("good")
    status, output = shift(NETLIST, build)
    return status, output, build


def test_routed_partition_shifts(good_run):
    status, output, _ = good_run
    assert status == 0, output
    assert re.search(r"^chain  0  length +\d+  latency +\d+  PASS$", output, re.MULTILINE)
    assert re.search(r"^chain  1  length +\d+  latency +\d+  PASS$", output, re.MULTILINE)
    assert "\nSCAN PASS\n" in output


# BAD INPUTS
def test_cut_chain_fails(routed, tmp_path):
    cut, _ = replace_pin(routed, "SCD", 2000, "1'b0")
    bad = tmp_path / "cut.v"
    bad.write_text(cut)
    status, output = shift(bad, tmp_path / "build")
    assert status != 0
    assert re.search(r"^chain  \d  length .* FAIL  tied to 0 after \d+ flops$", output, re.MULTILINE)
    assert "\nSCAN PASS\n" not in output


def test_swapped_scan_inputs_fail(routed, tmp_path):
    first, net_a = replace_pin(routed, "SCD", 1500, "@FIRST@")
    second, net_b = replace_pin(first, "SCD", 1501, net_a)
    swapped = second.replace("@FIRST@", net_b)
    assert net_a != net_b
    bad = tmp_path / "swapped.v"
    bad.write_text(swapped)
    status, output = shift(bad, tmp_path / "build")
    assert status != 0
    assert re.search(r"^SCAN FAIL: .*flops on no chain", output, re.MULTILINE)


def test_flop_held_in_reset_fails(routed, tmp_path):
    # The trace does not read resets, so only the shift run can find this one.
    held, _ = replace_pin(routed, "RESET_B", 3000, "1'b0")
    bad = tmp_path / "held.v"
    bad.write_text(held)
    status, output = shift(bad, tmp_path / "build")
    assert status != 0
    assert re.search(r"^chain  \d  length .* FAIL  latency not found, cycle \d+ reads 0 for 1$",
                     output, re.MULTILINE)


def test_short_record_fails(good_run, tmp_path):
    _, _, build = good_run
    rows = open(build / "part" / "shifted.txt").read().splitlines()
    short = tmp_path / "short.txt"
    short.write_text("\n".join(rows[:-1]) + "\n")
    result = subprocess.run([sys.executable, SCRIPT, "check", "--chains", str(build / "part" / "chains.json"),
                             "--shifted", str(short)], capture_output=True, text=True)
    assert result.returncode == 1
    assert f"{len(rows) - 1} of {len(rows)} shift cycles recorded" in result.stdout


def test_wrong_length_fails(good_run, tmp_path):
    _, _, build = good_run
    summary = json.load(open(build / "part" / "chains.json"))
    summary["chains"][1]["latency"] += 1
    wrong = tmp_path / "chains.json"
    wrong.write_text(json.dumps(summary))
    result = subprocess.run([sys.executable, SCRIPT, "check", "--chains", str(wrong),
                             "--shifted", str(build / "part" / "shifted.txt")], capture_output=True, text=True)
    assert result.returncode == 1
    assert re.search(r"^chain  1 .* FAIL  latency \d+", result.stdout, re.MULTILINE)
