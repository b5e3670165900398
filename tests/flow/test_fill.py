import os
import subprocess
import sys

import klayout.db as db
import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SCRIPT = os.path.join(ROOT, "scripts", "gds_fill.py")
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.tech", "klayout")
RULES = [os.path.join(KIT, "tech", "drc", "rule_decks", "sg13g2_tech_default.json"),
         os.path.join(KIT, "python", "sg13g2_pycell_lib", "sg13g2_tech_mod.json")]
UNFILLED_TOP = os.path.join(ROOT, "build", "fsi_top", "final.gds")

DBU = 0.001
METAL1 = (8, 0)
METAL2 = (10, 0)
ACTIV = (1, 0)
FILL_DATATYPE = 22


def um(value):
    return int(round(value / DBU))


def run_fill(source, target, *options):
    return subprocess.run([sys.executable, SCRIPT, "fill", str(source), str(target), "--rules", *RULES,
                           "--threads", "2", *options], capture_output=True, text=True)


def write_block(path):
    """A 300 um die with a wired cell and a macro, both placed in the top cell"""
    layout = db.Layout()
    layout.dbu = DBU
    logic = layout.create_cell("logic")
    logic.shapes(layout.layer(*ACTIV)).insert(db.Box(um(1), um(1), um(39), um(39)))
    logic.shapes(layout.layer(*METAL1)).insert(db.Box(0, 0, um(40), um(40)))
    macro = layout.create_cell("RM_IHPSG13_test")
    macro.shapes(layout.layer(*METAL2)).insert(db.Box(um(2), um(2), um(8), um(8)))
    macro.shapes(layout.layer(189, 4)).insert(db.Box(0, 0, um(50), um(50)))
    top = layout.create_cell("block")
    top.shapes(layout.layer(189, 4)).insert(db.Box(0, 0, um(300), um(300)))
    top.insert(db.CellInstArray(logic.cell_index(), db.Trans(um(100), um(100))))
    top.insert(db.CellInstArray(macro.cell_index(), db.Trans(um(200), um(200))))
    metal2 = top.shapes(layout.layer(*METAL2))
    for index in range(20):
        metal2.insert(db.Box(um(60 + 3 * index), um(20), um(60.2 + 3 * index), um(280)))
    layout.write(str(path))


def fill_shapes(layout, layer):
    index = layout.find_layer(layer, FILL_DATATYPE)
    return db.Region() if index is None else db.Region(layout.top_cell().shapes(index))


def write_report(path, categories):
    items = "".join(f"<item><category>'{name}'</category><cell>top</cell><values/></item>" for name in categories)
    path.write_text("<?xml version='1.0' encoding='utf-8'?><report-database><categories/><cells/>"
                    f"<items>{items}</items></report-database>")


@pytest.fixture(scope="module")
def filled(tmp_path_factory):
    folder = tmp_path_factory.mktemp("fill")
    write_block(folder / "block.gds")
    result = run_fill(folder / "block.gds", folder / "filled.gds", "--edge", "10", "--keepout", "RM_IHPSG13_*")
    assert result.returncode == 0, result.stdout + result.stderr
    layout = db.Layout()
    layout.read(str(folder / "filled.gds"))
    return folder, layout


def test_fill_is_plain_shapes_in_the_top_cell(filled):
    _, layout = filled
    original = db.Layout()
    original.read(str(filled[0] / "block.gds"))
    assert sorted(cell.name for cell in layout.each_cell()) == sorted(cell.name for cell in original.each_cell())
    assert layout.top_cell().child_instances() == 2
    for cell in layout.each_cell():
        if cell.name != "block":
            for index in layout.layer_indexes():
                assert layout.get_info(index).datatype != FILL_DATATYPE or cell.shapes(index).is_empty()
    for name in ("Activ", "GatPoly", "Metal1", "Metal2", "Metal3", "TopMetal1", "TopMetal2"):
        layer = {"Activ": 1, "GatPoly": 5, "Metal1": 8, "Metal2": 10, "Metal3": 30, "TopMetal1": 126,
                 "TopMetal2": 134}[name]
        assert not fill_shapes(layout, layer).is_empty(), name


def test_fill_keeps_its_distances(filled):
    _, layout = filled
    top = layout.top_cell()
    for layer, space in ((8, 0.42), (10, 0.42)):
        drawn = db.Region(top.begin_shapes_rec(layout.find_layer(layer, 0)))
        fill = fill_shapes(layout, layer)
        assert drawn.separation_check(fill, um(space)).is_empty()
        assert fill.space_check(um(0.42)).is_empty()
        assert fill.with_bbox_max(um(5.001), None).is_empty()
    macro = db.Region(db.Box(um(200), um(200), um(250), um(250)))
    for layer in (1, 5, 8, 10, 30, 50, 67, 126, 134):
        assert (fill_shapes(layout, layer) & macro).is_empty()
    outlines = db.Region([db.Box(um(100), um(100), um(140), um(140)), db.Box(um(200), um(200), um(250), um(250))])
    for layer in (1, 5):
        assert (fill_shapes(layout, layer) & outlines).is_empty()
    edge = db.Region(db.Box(0, 0, um(300), um(300))) - db.Region(db.Box(um(10), um(10), um(290), um(290)))
    assert (fill_shapes(layout, 10) & edge).is_empty()


def test_poly_fill_covers_activ_fill(filled):
    _, layout = filled
    activ = fill_shapes(layout, 1)
    poly = fill_shapes(layout, 5)
    assert (activ - poly).is_empty()
    assert activ.enclosed_check(poly, um(0.18)).is_empty()


def test_fill_is_repeatable(filled):
    folder, _ = filled
    result = run_fill(folder / "block.gds", folder / "again.gds", "--edge", "10", "--keepout", "RM_IHPSG13_*")
    assert result.returncode == 0, result.stdout + result.stderr
    assert (folder / "again.gds").read_bytes() == (folder / "filled.gds").read_bytes()


def test_seal_ring_of_another_size_fails(filled, tmp_path):
    folder, _ = filled
    seal = db.Layout()
    seal.dbu = DBU
    ring = seal.create_cell("seal")
    ring.shapes(seal.layer(39, 4)).insert(db.Box(0, 0, um(400), um(400)))
    ring.shapes(seal.layer(8, 0)).insert(db.Box(um(20), um(20), um(30), um(380)))
    seal.write(str(tmp_path / "seal.gds"))
    result = run_fill(folder / "block.gds", tmp_path / "out.gds", "--seal", str(tmp_path / "seal.gds"))
    assert result.returncode != 0
    assert "seal ring" in result.stdout + result.stderr


# MARKER CHECK
def markers(report, *options):
    return subprocess.run([sys.executable, SCRIPT, "markers", str(report), *options], capture_output=True, text=True)


def test_markers_fail(tmp_path):
    write_report(tmp_path / "bad.lyrdb", ["M2.j", "M2Fil.h", "M2Fil.h"])
    result = markers(tmp_path / "bad.lyrdb")
    assert result.returncode == 1
    assert "marker M2Fil.h: 2" in result.stdout


def test_clean_report_passes(tmp_path):
    write_report(tmp_path / "clean.lyrdb", [])
    (tmp_path / "run.log").write_text("x : Metal2     Density % = 40.00%  [Min = 35.00%,  Max = 60.00%]\n")
    result = markers(tmp_path / "clean.lyrdb", "--log", str(tmp_path / "run.log"))
    assert result.returncode == 0, result.stdout


def test_missing_or_broken_report_fails(tmp_path):
    assert markers(tmp_path / "none.lyrdb").returncode == 2
    (tmp_path / "cut.lyrdb").write_text("<report-database><items><item>")
    assert markers(tmp_path / "cut.lyrdb").returncode == 2


def test_unfinished_run_fails(tmp_path):
    write_report(tmp_path / "clean.lyrdb", [])
    (tmp_path / "run.log").write_text("Executing rule M1Fil.h\n")
    assert markers(tmp_path / "clean.lyrdb", "--log", str(tmp_path / "run.log")).returncode == 2


# The unfilled top must fail the kit's density rules through the same make target. A window at the
# die's corner keeps the run to a few minutes.
def test_unfilled_top_fails_density(tmp_path):
    if not os.path.exists(UNFILLED_TOP):
        pytest.fail("no top GDS: run make top-gds first")
    layout = db.Layout()
    layout.read(UNFILLED_TOP)
    top = layout.top_cell()
    window = layout.clip(top.cell_index(), db.Box(0, 0, um(1200), um(1200)))
    layout.cell(window).name = "unfilled_window"
    window_gds = tmp_path / "unfilled.gds"
    options = db.SaveLayoutOptions()
    options.select_cell(window)
    layout.write(str(window_gds), options)
    result = subprocess.run(["make", "-s", "-f", "scripts/fill.mk", "density-check",
                             f"DENSITY_GDS={window_gds}", "DENSITY_TOP=unfilled_window",
                             f"DENSITY_OUT={tmp_path / 'density'}"],
                            cwd=ROOT, capture_output=True, text=True, timeout=1800)
    assert result.returncode != 0
    assert "density markers" in result.stdout
    assert "marker M2" in result.stdout
