import os
import re
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
PLACED = os.path.join(ROOT, "build", "fsi_part", "placed.def")
CONFIG = os.path.join(ROOT, "flow", "fsi_part", "config.mk")
CHECK = os.path.join(ROOT, "scripts", "check_floorplan.py")


def run_check(def_file):
    return subprocess.run([sys.executable, CHECK, "--def", def_file, "--config", CONFIG],
                          capture_output=True, text=True)


@pytest.fixture(scope="module")
def placed():
    if not os.path.exists(PLACED):
        pytest.fail("no placed partition: run make part-place first")
    return open(PLACED).read()


def test_placed_partition_meets_floorplan():
    result = run_check(PLACED)
    assert result.returncode == 0, result.stdout


# BAD INPUTS
def test_turned_sram_fails(placed, tmp_path):
    turned = re.sub(r"(RM_IHPSG13_1P_256x32_c2_bm_bist \+ (?:FIXED|PLACED) \( \d+ \d+ \)) FS",
                    r"\1 S", placed, count=1)
    assert turned != placed
    bad = tmp_path / "turned.def"
    bad.write_text(turned)
    result = run_check(str(bad))
    assert result.returncode == 1
    assert "turned" in result.stdout


def test_plain_flop_fails(placed, tmp_path):
    swapped = placed.replace("sg13g2_sdfrbp_1 ", "sg13g2_dfrbpq_1 ", 1)
    assert swapped != placed
    bad = tmp_path / "plain.def"
    bad.write_text(swapped)
    result = run_check(str(bad))
    assert result.returncode == 1
