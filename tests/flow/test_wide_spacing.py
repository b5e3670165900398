"""scripts/wide_spacing.py: the space beside a line wider than 5.0 um over a run of more than
50 um on TopMetal2, seen failing on drawn pairs of lines and on unreadable input."""
import os
import subprocess
import sys

import klayout.db as db
import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SCRIPT = os.path.join(ROOT, "scripts", "wide_spacing.py")
TOPMETAL2 = (134, 0)


def write_lines(path, width, gap, length, layer=TOPMETAL2):
    """Two parallel lines of the given width and length, gap um apart"""
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("TOP")
    index = layout.layer(*layer)
    top.shapes(index).insert(db.DBox(0, 0, length, width))
    top.shapes(index).insert(db.DBox(0, width + gap, length, 2 * width + gap))
    layout.write(str(path))


def run(path, top="TOP"):
    return subprocess.run([sys.executable, SCRIPT, str(path), top], capture_output=True, text=True)


@pytest.mark.parametrize("width,gap,length,status", [
    (10.0, 3.0, 200.0, 1),   # the core ring's two rings 3.0 um apart
    (10.0, 4.99, 200.0, 1),
    (10.0, 5.0, 200.0, 0),
    (4.0, 3.0, 200.0, 0),    # straps of 4.0 um are not wide
    (10.0, 3.0, 40.0, 0),    # a run of 40 um is too short
])
def test_pairs(tmp_path, width, gap, length, status):
    path = tmp_path / "lines.gds"
    write_lines(path, width, gap, length)
    result = run(path)
    assert result.returncode == status, result.stdout + result.stderr


def test_marker_named(tmp_path):
    path = tmp_path / "lines.gds"
    write_lines(path, 10.0, 3.0, 200.0)
    result = run(path)
    assert "marker: 3.00 um apart at (100.00, 11.50)" in result.stdout


def test_missing_input_fails(tmp_path):
    assert run(tmp_path / "none.gds").returncode == 2
    path = tmp_path / "lines.gds"
    write_lines(path, 10.0, 5.0, 200.0)
    assert run(path, top="OTHER").returncode == 2
    other = tmp_path / "other.gds"
    write_lines(other, 10.0, 5.0, 200.0, layer=(126, 0))
    assert run(other).returncode == 2
