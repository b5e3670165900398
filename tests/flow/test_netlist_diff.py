import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
DIFF = os.path.join(ROOT, "scripts", "netlist_diff.py")
REWIRED = r"^u_count\.value\[[0-9]+\]\$[A-Z0-9_]+/D$"

RELEASED = """module block (clk, d, q);
  input clk;
  input d;
  output q;
  wire n1;
  wire \\u_count.value[0] ;
  sg13g2_inv_1 _1_ (.A(d), .Y(n1));
  sg13g2_dfrbp_1 \\u_count.value[0]$_DFF_PN0_  (.CLK(clk), .D(n1), .Q(\\u_count.value[0] ));
  sg13g2_buf_1 _2_ (.A(\\u_count.value[0] ), .X(q));
  sg13g2_fill_1 FILLER_0_0 ();
endmodule
"""

# The clear's gate in front of the register's D pin, as an ECO adds it
ECO = RELEASED.replace(
    ".D(n1)", ".D(eco_d0)").replace(
    "  sg13g2_buf_1 _2_", "  sg13g2_nor2b_1 eco_gate_0 (.A(clear), .B_N(n1), .Y(eco_d0));\n  sg13g2_buf_1 _2_")


def run(tmp_path, released, eco):
    (tmp_path / "released.v").write_text(released)
    (tmp_path / "eco.v").write_text(eco)
    return subprocess.run([sys.executable, DIFF, str(tmp_path / "released.v"), str(tmp_path / "eco.v"),
                           "--module", "block", "--added", "^eco_", "--rewired", REWIRED,
                           "--report", str(tmp_path / "report.txt")], capture_output=True, text=True)


def test_eco_change_passes(tmp_path):
    result = run(tmp_path, RELEASED, ECO)
    assert result.returncode == 0, result.stdout
    assert "instances added: 1 (1 sg13g2_nor2b_1)" in result.stdout


def test_filler_may_go(tmp_path):
    result = run(tmp_path, RELEASED, ECO.replace("  sg13g2_fill_1 FILLER_0_0 ();\n", ""))
    assert result.returncode == 0, result.stdout


def test_no_change_fails(tmp_path):
    result = run(tmp_path, RELEASED, RELEASED)
    assert result.returncode == 1
    assert "adds no instance" in result.stdout


def test_other_pin_rewired_fails(tmp_path):
    result = run(tmp_path, RELEASED, ECO.replace(".A(\\u_count.value[0] ), .X(q)", ".A(n1), .X(q)"))
    assert result.returncode == 1
    assert "_2_/A rewired" in result.stdout


def test_resized_cell_fails(tmp_path):
    result = run(tmp_path, RELEASED, ECO.replace("sg13g2_inv_1 _1_", "sg13g2_inv_2 _1_"))
    assert result.returncode == 1
    assert "_1_ changed from sg13g2_inv_1 to sg13g2_inv_2" in result.stdout


def test_added_cell_without_prefix_fails(tmp_path):
    result = run(tmp_path, RELEASED, ECO.replace("eco_gate_0", "gate_0"))
    assert result.returncode == 1
    assert "does not match" in result.stdout


def test_removed_cell_fails(tmp_path):
    removed = ECO.replace("  sg13g2_buf_1 _2_ (.A(\\u_count.value[0] ), .X(q));\n", "")
    result = run(tmp_path, RELEASED, removed)
    assert result.returncode == 1
    assert "released instance _2_ is gone" in result.stdout
