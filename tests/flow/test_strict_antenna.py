import os
import subprocess
import sys

import klayout.db as db
import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SCRIPT = os.path.join(ROOT, "scripts", "strict_antenna.py")
sys.path.insert(0, os.path.join(ROOT, "scripts"))
import strict_antenna  # noqa: E402

DBU = 0.001
ACTIV = (1, 0)
GATPOLY = (5, 0)
CONT = (6, 0)
METAL1 = (8, 0)
VIA1 = (19, 0)
METAL2 = (10, 0)


def um(value):
    return int(round(value / DBU))


def box(cell, layout, layer, x1, y1, x2, y2):
    cell.shapes(layout.layer(*layer)).insert(db.Box(um(x1), um(y1), um(x2), um(y2)))


def write_gate(path, metal1_length, diode_on):
    """One transistor gate of 0.15 um2 whose poly is contacted to a Metal1 wire of 0.5 um by
    metal1_length um. diode_on names the level that joins a 1 um2 diffusion to that net: None
    for no diode, "Metal1" for a Metal1 wire to it, "Metal2" for a Metal2 wire over two Via1."""
    layout = db.Layout()
    layout.dbu = DBU
    top = layout.create_cell("TOP")
    box(top, layout, ACTIV, 0, 0, 2, 1)
    box(top, layout, GATPOLY, 0.9, -0.3, 1.05, 2.0)
    box(top, layout, GATPOLY, 0.7, 1.5, 1.25, 2.0)
    box(top, layout, CONT, 0.9, 1.67, 1.06, 1.83)
    box(top, layout, METAL1, 0.7, 1.5, 0.7 + metal1_length, 2.0)
    if diode_on is not None:
        # A 1 um2 diffusion with its own contact and Metal1 pad, 3 um above the wire's far end
        x = metal1_length - 1.0
        box(top, layout, ACTIV, x, 5.0, x + 1.0, 6.0)
        box(top, layout, CONT, x + 0.42, 5.42, x + 0.58, 5.58)
        box(top, layout, METAL1, x + 0.2, 5.2, x + 0.8, 5.8)
        if diode_on == "Metal1":
            box(top, layout, METAL1, x + 0.2, 1.5, x + 0.8, 5.8)
        else:
            box(top, layout, VIA1, x + 0.41, 1.66, x + 0.59, 1.84)
            box(top, layout, VIA1, x + 0.41, 5.41, x + 0.59, 5.59)
            box(top, layout, METAL2, x + 0.3, 1.5, x + 0.7, 5.7)
    layout.write(str(path))


def run(gds, folder):
    return subprocess.run([sys.executable, SCRIPT, "run", str(gds), "TOP", str(folder), "--threads", "1"],
                          capture_output=True, text=True)


def counts(output):
    result = {}
    for line in output.splitlines():
        fields = line.split()
        if len(fields) == 2 and fields[0] in strict_antenna.RULES:
            result[fields[0]] = int(fields[1])
    return result


def test_short_wire_passes(tmp_path):
    write_gate(tmp_path / "short.gds", 20.0, None)
    result = run(tmp_path / "short.gds", tmp_path / "out")
    assert result.returncode == 0, result.stdout + result.stderr
    assert len(counts(result.stdout)) == len(strict_antenna.RULES)


def test_long_wire_without_diode_fails(tmp_path):
    write_gate(tmp_path / "bare.gds", 100.0, None)
    result = run(tmp_path / "bare.gds", tmp_path / "out")
    assert result.returncode == 1, result.stdout + result.stderr
    assert counts(result.stdout)["Ant.b_Metal1"] == 1


def test_diode_joined_on_metal1_protects(tmp_path):
    write_gate(tmp_path / "m1.gds", 100.0, "Metal1")
    result = run(tmp_path / "m1.gds", tmp_path / "out")
    assert result.returncode == 0, result.stdout + result.stderr


def test_diode_joined_only_on_metal2_fails(tmp_path):
    """The kit's deck passes this gate, since its net reaches a diode once Metal2 is made; the
    stricter deck fails it on Metal1, where it has none."""
    write_gate(tmp_path / "m2.gds", 100.0, "Metal2")
    result = run(tmp_path / "m2.gds", tmp_path / "out")
    assert result.returncode == 1, result.stdout + result.stderr
    found = counts(result.stdout)
    assert found["Ant.b_Metal1"] == 1
    assert sum(found[f"Ant.e_{metal}"] for metal in strict_antenna.METALS) == 0


def test_kit_deck_passes_the_metal2_diode(tmp_path):
    write_gate(tmp_path / "m2.gds", 100.0, "Metal2")
    report = tmp_path / "kit.lyrdb"
    subprocess.run(["klayout", "-b", "-r", strict_antenna.KIT_DECK, "-rd", f"input={tmp_path / 'm2.gds'}",
                    "-rd", "topcell=TOP", "-rd", f"report={report}", "-rd", f"log={tmp_path / 'kit.log'}",
                    "-rd", "threads=1"], capture_output=True, text=True, check=True)
    named, found = strict_antenna.read_markers(report)
    assert "Ant.b_Metal1" in named
    assert found == {}


def test_unfinished_log_fails(tmp_path):
    write_gate(tmp_path / "short.gds", 20.0, None)
    assert run(tmp_path / "short.gds", tmp_path / "out").returncode == 0
    log = tmp_path / "out" / strict_antenna.LOG_NAME
    log.write_text(log.read_text().replace(strict_antenna.LAST_STEP, "Executing rule"))
    result = subprocess.run([sys.executable, SCRIPT, "check", str(tmp_path / "out")], capture_output=True, text=True)
    assert result.returncode == 2
    assert "did not finish" in result.stdout


def test_missing_rule_fails(tmp_path):
    write_gate(tmp_path / "short.gds", 20.0, None)
    assert run(tmp_path / "short.gds", tmp_path / "out").returncode == 0
    report = tmp_path / "out" / strict_antenna.REPORT_NAME
    report.write_text(report.read_text().replace("Ant.f_TopVia2", "Ant.x"))
    result = subprocess.run([sys.executable, SCRIPT, "check", str(tmp_path / "out")], capture_output=True, text=True)
    assert result.returncode == 2
    assert "Ant.f_TopVia2" in result.stdout


def test_missing_report_fails(tmp_path):
    (tmp_path / "out").mkdir()
    (tmp_path / "out" / strict_antenna.LOG_NAME).write_text(strict_antenna.LAST_STEP)
    result = subprocess.run([sys.executable, SCRIPT, "check", str(tmp_path / "out")], capture_output=True, text=True)
    assert result.returncode == 2


def test_missing_gds_fails(tmp_path):
    result = run(tmp_path / "none.gds", tmp_path / "out")
    assert result.returncode == 2


def test_changed_kit_deck_fails(tmp_path):
    changed = tmp_path / "antenna.drc"
    text = open(strict_antenna.KIT_DECK).read().replace("put('has_diode'", "put('diode'")
    changed.write_text(text)
    result = subprocess.run([sys.executable, SCRIPT, "deck", str(tmp_path / "out.drc"), "--kit-deck", str(changed)],
                            capture_output=True, text=True)
    assert result.returncode == 2
    assert "diode flag" in result.stdout


# SURVEY
def survey(gds, folder, *extra):
    return subprocess.run([sys.executable, SCRIPT, "survey", str(gds), "TOP", str(folder), "--from", "50",
                           "--threads", "1", *extra], capture_output=True, text=True)


def test_survey_lists_a_gate_under_the_limit(tmp_path):
    """A 40 um wire passes the check, and the survey from 50 lists it with its ratio."""
    write_gate(tmp_path / "mid.gds", 40.0, None)
    assert run(tmp_path / "mid.gds", tmp_path / "check").returncode == 0
    result = survey(tmp_path / "mid.gds", tmp_path / "out")
    assert result.returncode == 0, result.stdout + result.stderr
    line = [text for text in result.stdout.splitlines() if text.startswith("TOP:")]
    assert len(line) == 1 and "0 at 200 or more" in line[0]
    highest = float(line[0].split("highest ")[1].split()[0])
    assert 50.0 < highest < 200.0


def test_survey_sorts_by_block(tmp_path):
    write_gate(tmp_path / "mid.gds", 40.0, None)
    (tmp_path / "b.lef").write_text("MACRO blk\n  CLASS BLOCK ;\n  SIZE 10 BY 10 ;\nEND blk\n")
    (tmp_path / "t.def").write_text("UNITS DISTANCE MICRONS 1000 ;\nCOMPONENTS 1 ;\n"
                                    "    - u_b blk + FIXED ( 0 0 ) N ;\nEND COMPONENTS\n")
    result = survey(tmp_path / "mid.gds", tmp_path / "out", "--def", str(tmp_path / "t.def"),
                    "--lef", str(tmp_path / "b.lef"), "--block", "blk")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "TOP, inside a blk:" in result.stdout


def test_survey_deck_lowers_only_the_metal_limit(tmp_path):
    text = open(strict_antenna.KIT_DECK).read()
    deck = strict_antenna.survey_deck(text, "/decks", 120)
    assert "ant_b_ratio = 120.0" in deck
    assert deck.replace("ant_b_ratio = 120.0", "") == \
        strict_antenna.stricter_deck(text, "/decks").replace("ant_b_ratio = drc_rules['Ant_b'].to_f ", "")
    with pytest.raises(ValueError):
        strict_antenna.survey_deck(text.replace("ant_b_ratio = drc_rules['Ant_b']", "ant_b = drc_rules['Ant_b']"),
                                   "/decks", 120)


def test_survey_of_a_bad_report_fails(tmp_path):
    report = tmp_path / "bad.lyrdb"
    report.write_text("<report-database><categories/><items><item><category>'Ant.b_Metal1'</category>"
                      "<cell>TOP</cell><values><value>polygon: (0,0;0,1;1,1;1,0)</value></values></item>"
                      "</items></report-database>")
    with pytest.raises(ValueError):
        strict_antenna.survey_ratios(report)
    missing = survey(tmp_path / "none.gds", tmp_path / "out")
    assert missing.returncode == 2
