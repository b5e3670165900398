"""The top's antenna margin step reads the router's verbose antenna report: every ratio over the
margin is found, and a report that it cannot read in full stops the flow."""
import os
import re
import shutil
import subprocess

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SCRIPT = os.path.join(ROOT, "flow", "fsi_top", "antenna_margin.tcl")

GOOD = """Net: net1
  Pin:   u_a/A (sg13g2_buf_1)
    Layer: Metal2
      Partial area ratio:    1.63
      Required ratio:    0.00 (Gate area) 
      Cumulative area ratio:  {metal2}
      Required ratio:  200.00 (Cumulative area) 
      Partial area ratio:    8.23
      Required ratio:    0.00 (Side area) 
    Layer: Via2
      Partial area ratio:    {via2}
      Required ratio:   20.00 (Gate area) 
      Cumulative area ratio:    0.38
      Required ratio:    0.00 (Cumulative area) 

Net: u_b.q\\[3\\]
  Pin:   _123_/B1 (sg13g2_a21oi_1)
    Layer: TopMetal2
      Partial area ratio: 2385.03
      Required ratio:    0.00 (Gate area) 
      Cumulative area ratio: 2578.36
      Required ratio: 14136.00 (Cumulative area) 

"""


def procedure():
    text = open(SCRIPT).read()
    match = re.search(r"proc ::antenna_over .*?\n\}\n", text, re.S)
    assert match, "antenna_margin.tcl has no ::antenna_over"
    return match.group(0)


def over(tmp_path, report_text, scale=0.75):
    report = tmp_path / "antenna.rpt"
    report.write_text(report_text)
    harness = tmp_path / "harness.tcl"
    harness.write_text(procedure() + "\nforeach item [::antenna_over {%s} %s] {puts [lrange $item 1 end]}\n"
                       % (report, scale))
    return subprocess.run([shutil.which("tclsh") or "tclsh", str(harness)], capture_output=True, text=True)


def test_tclsh_present():
    assert shutil.which("tclsh"), "tclsh is needed to run the flow's own Tcl in these tests"


def test_within_margin(tmp_path):
    result = over(tmp_path, GOOD.format(metal2="149.00", via2="14.00"))
    assert result.returncode == 0, result.stderr
    assert result.stdout.strip() == ""


def test_over_margin(tmp_path):
    result = over(tmp_path, GOOD.format(metal2="151.00", via2="16.00"))
    assert result.returncode == 0, result.stderr
    lines = result.stdout.strip().splitlines()
    assert len(lines) == 2
    assert lines[0].startswith("net1 u_a/A Via2")
    assert lines[1].startswith("net1 u_a/A Metal2")


def test_limit_with_diffusion(tmp_path):
    # A joined diffusion raises the limit: 2578 against 14136 is 18% of it, not 13 times 200.
    result = over(tmp_path, GOOD.format(metal2="10.00", via2="1.00"), scale=0.2)
    assert result.returncode == 0, result.stderr
    assert "TopMetal2" not in result.stdout


@pytest.mark.parametrize("bad", [
    "",
    GOOD.format(metal2="10.00", via2="1.00") + "    something else\n",
    "Net: n\n  Pin:   a/A (x)\n    Layer: Metal2\n      Required ratio:  200.00 (Cumulative area)\n",
    "Net: n\n  Pin:   a/A (x)\n    Layer: Metal2\n      Cumulative area ratio:  n/a\n"
    "      Required ratio:  200.00 (Cumulative area)\n",
])
def test_unreadable_report_fails(tmp_path, bad):
    result = over(tmp_path, bad)
    assert result.returncode != 0
    assert "antenna_margin:" in result.stderr
