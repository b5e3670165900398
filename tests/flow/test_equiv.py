import os
import subprocess

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
NETLIST = os.path.join(ROOT, "build", "fsi_part", "final.v")
RESULTS = os.path.join(ROOT, "build", "equiv")


# The netlist on disk is checked as it is, so an out-of-date flow is never started from here.
def run_check(target):
    if not os.path.exists(NETLIST):
        pytest.fail("no routed partition: run make part-gds first")
    return subprocess.run(["make", "-C", ROOT, target, "EQUIV_PART_NEEDS="],
                          capture_output=True, text=True, timeout=3600)


def result(folder):
    path = os.path.join(RESULTS, folder, "result")
    if not os.path.exists(path):
        return None
    return open(path).read().strip()


def test_routed_partition_is_equivalent():
    run = run_check("equiv-part")
    assert run.returncode == 0, run.stdout[-3000:] + run.stderr[-3000:]
    assert result("fsi_part") == "equivalent"


# BAD INPUT
def test_changed_gate_fails():
    run = run_check("equiv-part-bad")
    assert run.returncode != 0
    assert result("fsi_part_bad") == "different", run.stdout[-3000:] + run.stderr[-3000:]
