import json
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
METAL4 = (50, 0)
ACTIV = (1, 0)
FILL_DATATYPE = 22


def um(value):
    return int(round(value / DBU))


def run_fill(source, target, *options):
    return subprocess.run([sys.executable, SCRIPT, "fill", str(source), str(target), "--rules", *RULES,
                           "--threads", "2", *options], capture_output=True, text=True)


def write_block(path):
    """A 300 um die with a wired cell and a macro, both placed in the top cell, and routes on Metal2
    and Metal4 with gaps that only narrow fill can take"""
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
    metal4 = top.shapes(layout.layer(*METAL4))
    for index in range(12):
        metal4.insert(db.Box(um(20 + 2.5 * index), um(20), um(20.2 + 2.5 * index), um(280)))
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


def test_fill_is_on_the_grid(filled):
    _, layout = filled
    for layer in (1, 5, 8, 10, 30, 50, 67, 126, 134):
        for polygon in fill_shapes(layout, layer).each():
            assert all(point.x % 5 == 0 and point.y % 5 == 0 for point in polygon.each_point_hull()), layer


# The gaps between the Metal2 routes are 2.8 um wide. Fill laid into them as it lies covers 51% of
# the routed area (less where the 5.42 um cutting grid crosses a gap), 1 um strips on fixed grids
# covered 30%.
def test_metal2_fill_takes_the_gaps_between_routes(filled):
    _, layout = filled
    routes = db.Region(db.Box(um(60.2), um(30), um(117), um(270)))
    coverage = (fill_shapes(layout, 10) & routes).area() / routes.area()
    assert coverage > 0.45, coverage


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


# WINDOW REPORT
def write_chip(path, side, empty):
    """A chip with its prBoundary and every windowed layer at 40% in 4 um stripes. Every other
    Metal2 stripe is fill, and Metal2 is left out of the box `empty`."""
    layout = db.Layout()
    layout.dbu = DBU
    top = layout.create_cell("chip")
    top.shapes(layout.layer(189, 0)).insert(db.Box(0, 0, um(side), um(side)))
    stripes = {0: db.Region(), FILL_DATATYPE: db.Region()}
    for index in range(int(side / 10)):
        stripes[FILL_DATATYPE if index % 2 else 0].insert(db.Box(um(10 * index), 0, um(10 * index + 4), um(side)))
    hole = db.Region(db.Box(*(um(value) for value in empty)))
    for layer in (1, 8, 30, 50, 67):
        top.shapes(layout.layer(layer, 0)).insert(stripes[0] + stripes[FILL_DATATYPE])
    for datatype, shapes in stripes.items():
        top.shapes(layout.layer(10, datatype)).insert(shapes - hole)
    layout.write(str(path))


def window_report(source, *options):
    return subprocess.run([sys.executable, SCRIPT, "windows", str(source), "--threads", "2", *options],
                          capture_output=True, text=True)


def test_windows_pass_on_even_coverage(tmp_path):
    write_chip(tmp_path / "even.gds", 1600, (0, 0, 0, 0))
    result = window_report(tmp_path / "even.gds", "--rules", *RULES, "--json", str(tmp_path / "even.json"))
    assert result.returncode == 0, result.stdout + result.stderr
    report = json.loads((tmp_path / "even.json").read_text())
    assert sorted(report["layers"]) == ["Activ", "Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
    for layer in report["layers"].values():
        assert len(layer["windows"]) == 9
        assert layer["lowest"]["pct"] == pytest.approx(40.0, abs=0.3)
        assert layer["highest"]["pct"] == pytest.approx(40.0, abs=0.3)


def test_windows_fail_on_an_empty_corner(tmp_path):
    write_chip(tmp_path / "corner.gds", 1600, (800, 800, 1600, 1600))
    result = window_report(tmp_path / "corner.gds", "--rules", *RULES, "--json", str(tmp_path / "corner.json"))
    assert result.returncode == 1, result.stdout + result.stderr
    report = json.loads((tmp_path / "corner.json").read_text())
    metal2 = report["layers"]["Metal2"]
    assert metal2["lowest"] == {"pct": 0.0, "box_um": [800.0, 800.0, 1600.0, 1600.0]}
    assert metal2["out_of_bounds"] == 3
    assert report["layers"]["Metal3"]["out_of_bounds"] == 0
    assert "Metal2   window (800, 800; 1600, 1600) at   0.00 % is out of bounds" in result.stdout


# Only the windows that end on the top and right edges see a band along them, because the
# regular 400 um grid of a 1,000 um chip stops at 800 um.
def test_windows_reach_the_top_and_right_edges(tmp_path):
    write_chip(tmp_path / "band.gds", 1000, (0, 800, 1000, 1000))
    result = window_report(tmp_path / "band.gds", "--layers", "Metal2", "--window", "800", "--min", "35",
                           "--max", "75", "--json", str(tmp_path / "band.json"))
    assert result.returncode == 1, result.stdout + result.stderr
    windows = json.loads((tmp_path / "band.json").read_text())["layers"]["Metal2"]["windows"]
    coverage = {tuple(window[:4]): window[4] for window in windows}
    assert sorted(coverage) == [(0, 0, 800, 800), (0, 200, 800, 1000), (200, 0, 1000, 800), (200, 200, 1000, 1000)]
    assert coverage[(0, 0, 800, 800)] == pytest.approx(40.0, abs=0.3)
    assert coverage[(200, 200, 1000, 1000)] == pytest.approx(30.0, abs=0.3)


def test_windows_margin_tightens_the_bounds(tmp_path):
    write_chip(tmp_path / "even.gds", 1600, (0, 0, 0, 0))
    bounds = ("--window", "800", "--min", "39", "--max", "75")
    assert window_report(tmp_path / "even.gds", *bounds).returncode == 0
    assert window_report(tmp_path / "even.gds", *bounds, "--margin", "2").returncode == 1


def test_windows_without_input_or_bounds_fail(tmp_path):
    assert window_report(tmp_path / "none.gds", "--rules", *RULES).returncode == 2
    (tmp_path / "cut.gds").write_bytes(b"\x00\x06\x00\x02\x02\x58\x00\x1c\x01\x02")
    assert window_report(tmp_path / "cut.gds", "--rules", *RULES).returncode == 2
    write_chip(tmp_path / "even.gds", 1600, (0, 0, 0, 0))
    assert window_report(tmp_path / "even.gds").returncode == 2
    assert window_report(tmp_path / "even.gds", "--rules", str(tmp_path / "none.json")).returncode == 2
    write_chip(tmp_path / "small.gds", 600, (0, 0, 0, 0))
    assert window_report(tmp_path / "small.gds", "--rules", *RULES).returncode == 2


# Inside the seal ring the room has chamfered corners, and a piece of fill laid as it lies took
# their 45 degree edges and points off the 5 nm grid.
def test_gap_fill_keeps_to_upright_pieces_on_the_grid():
    sys.path.insert(0, os.path.join(ROOT, "scripts"))
    import gds_fill
    gds_fill.LAYOUT = db.Layout()
    gds_fill.LAYOUT.dbu = DBU
    corner = [db.Point(0, 0), db.Point(um(40), 0), db.Point(um(40), um(32) + 1),
              db.Point(um(32) + 1, um(40)), db.Point(0, um(40))]
    room = db.Region(db.Polygon(corner))
    halo = db.Box(0, 0, um(40), um(40))
    pieces = gds_fill.gap_fill(room, halo, halo, 1.0, 5.0, 0.42)
    assert not pieces.is_empty()
    for polygon in pieces.each():
        assert all(edge.dx() == 0 or edge.dy() == 0 for edge in polygon.each_edge())
        assert all(point.x % 5 == 0 and point.y % 5 == 0 for point in polygon.each_point_hull())
