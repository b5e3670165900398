import os
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SUMMARY = os.path.join(ROOT, "scripts", "flat_summary.py")
RUNS = ["func_slow", "func_fast", "shift_slow", "shift_fast"]
PARTITIONS = ["u_part0", "u_part1", "u_part2", "u_part3"]


def result_text(mode, corner, top_parasitics="extracted", setup=0.4, hold=0.05, unconstrained=0):
    lines = [
        f"run mode {mode}",
        f"run corner {corner}",
        f"run top_parasitics {top_parasitics}",
        f"run partitions {' '.join(PARTITIONS)}",
        "parasitics missing 0",
        "parasitics skipped 0",
        "parasitics dangling 18420",
        "parasitics abutted 94",
        f"setup worst_slack {setup:.4f}",
        f"setup tns {min(setup, 0):.4f}",
        f"setup violators {1 if setup < 0 else 0}",
        "group setup core_clk 0.4000 u_part0/u_fit.sum[0]$_DFF_PP0_/D",
        f"hold worst_slack {hold:.4f}",
        f"hold tns {min(hold, 0):.4f}",
        f"hold violators {1 if hold < 0 else 0}",
        "group hold core_clk 0.0500 u_reg_bank.cfg_we$_DFFE_PP0P_/D",
    ]
    for level in ["top"] + PARTITIONS:
        lines.append(f"level setup {level} {setup:.4f} 0")
        lines.append(f"level hold {level} {hold:.4f} 0")
    lines += [
        f"check unconstrained_endpoints {unconstrained}",
        "check unclocked 0",
        "check multiple_clock 0",
        "check loops 0",
        "check generated_clocks 0",
        "end",
    ]
    return "\n".join(lines) + "\n"


def arrival_rows(mode, top_core=3.0, part_core=(3.2, 3.4), adc=(1.4, 1.6)):
    rows = ["level,kind,clock,source_edge,pin_edge,late_ns,early_ns,pin"]
    rows.append(f"top,register,core_clk,rise,rise,{top_core:.4f},{top_core - 0.2:.4f},u_reg_bank.cfg_we$_DFFE_PP0P_/CLK")
    rows.append("top,register,ring_clk,rise,rise,1.3000,1.2000,u_ring_if.pending$_DFFE_PP0P_/CLK")
    rows.append("top,sram,core_clk,rise,rise,2.9000,2.7000,u_result_writer.u_result_sram.u_macro/A_CLK")
    for index, partition in enumerate(PARTITIONS):
        for number, late in enumerate(part_core):
            rows.append(f"{partition},register,core_clk,rise,rise,{late:.4f},{late - 0.2:.4f},"
                        f"{partition}/u_fit.sum[{number}]$_DFF_PP0_/CLK")
        adc_clock = f"adc_clk{index}" if mode == "func" else "core_clk"
        for number, late in enumerate(adc):
            rows.append(f"{partition},register,{adc_clock},rise,rise,{late:.4f},{late - 0.1:.4f},"
                        f"{partition}/u_adc_capture.rise_lane[{number}]$_DFF_PP0_/CLK")
        rows.append(f"{partition},register,{adc_clock},fall,rise,{adc[-1] + 0.6:.4f},{adc[-1] + 0.5:.4f},"
                    f"{partition}/u_adc_capture.fall_lane[0]$_DFF_NP0_/CLK")
        rows.append(f"{partition},sram,core_clk,rise,rise,3.0000,2.8000,"
                    f"{partition}/u_sweep_buffer.u_sram_b0_h0.u_macro/A_CLK")
    return "\n".join(rows) + "\n"


@pytest.fixture
def runs(tmp_path):
    for run in RUNS:
        mode, corner = run.split("_")
        (tmp_path / f"{run}.result").write_text(result_text(mode, corner))
        (tmp_path / f"{run}.arrivals.csv").write_text(arrival_rows(mode))
    return tmp_path


def summarize(folder, part):
    rst = folder / f"{part}.rst"
    table = folder / f"{part}.csv"
    result = subprocess.run([sys.executable, SUMMARY, "--dir", str(folder), "--runs", *RUNS, "--part", part,
                             "--rst", str(rst), "--csv", str(table)], capture_output=True, text=True)
    return result


def edit(path, old, new):
    text = path.read_text()
    assert old in text
    path.write_text(text.replace(old, new, 1))


def test_clean_runs_pass(runs):
    for part in ("timing", "clocks"):
        result = summarize(runs, part)
        assert result.returncode == 0, result.stdout + result.stderr
        assert ".. list-table::" in (runs / f"{part}.rst").read_text()
        assert "Failures" not in result.stdout


def test_clock_figures(runs):
    summarize(runs, "clocks")
    rows = (runs / "clocks.csv").read_text().splitlines()
    assert "clock,func,slow,core_clk,u_part0,skew,0.200,0.500,pass" in rows
    assert "clock,func,slow,core_clk,all levels,skew,0.400,0.800,pass" in rows
    assert "clock,func,slow,core_clk,all levels,insertion,3.400,6.000,pass" in rows
    assert "clock,func,slow,adc_clk0,u_part0,insertion,2.200,4.500,pass" in rows


def test_falling_edge_registers_count_apart(runs):
    # The fall-lane register is 0.6 ns later than the rest of its set, only because the pad
    # passes the falling edge more slowly. Skew compares registers of one source edge.
    summarize(runs, "clocks")
    assert "clock,func,slow,adc_clk0,u_part0,skew,0.200,0.500,pass" in (runs / "clocks.csv").read_text()


# BAD INPUTS
def test_development_run_fails(runs):
    (runs / "func_slow.result").write_text(result_text("func", "slow", top_parasitics="skipped"))
    for part in ("timing", "clocks"):
        result = summarize(runs, part)
        assert result.returncode == 1
        assert "development run" in result.stdout


def test_negative_setup_fails(runs):
    (runs / "func_slow.result").write_text(result_text("func", "slow", setup=-0.012))
    result = summarize(runs, "timing")
    assert result.returncode == 1
    assert "func_slow: setup slack -0.012" in result.stdout


def test_negative_hold_fails(runs):
    (runs / "shift_fast.result").write_text(result_text("shift", "fast", hold=-0.02))
    result = summarize(runs, "timing")
    assert result.returncode == 1
    assert "shift_fast: hold slack" in result.stdout


def test_unconstrained_endpoint_fails(runs):
    (runs / "func_fast.result").write_text(result_text("func", "fast", unconstrained=3))
    result = summarize(runs, "timing")
    assert result.returncode == 1
    assert "3 unconstrained endpoints" in result.stdout


def test_partition_skew_over_limit_fails(runs):
    (runs / "func_fast.arrivals.csv").write_text(arrival_rows("func", part_core=(3.2, 3.75)))
    result = summarize(runs, "clocks")
    assert result.returncode == 1
    assert "core_clk skew 0.550 ns over 0.500 ns in u_part0" in result.stdout


def test_die_skew_over_limit_fails(runs):
    # Every partition is within its own limit, and the top's register is early against them all.
    (runs / "func_slow.arrivals.csv").write_text(arrival_rows("func", top_core=2.5))
    result = summarize(runs, "clocks")
    assert result.returncode == 1
    assert "core_clk skew 0.900 ns over 0.800 ns in all levels" in result.stdout


def test_core_insertion_over_limit_fails(runs):
    (runs / "func_slow.arrivals.csv").write_text(arrival_rows("func", top_core=5.9, part_core=(5.9, 6.1)))
    result = summarize(runs, "clocks")
    assert result.returncode == 1
    assert "core_clk insertion 6.100 ns over 6.000 ns" in result.stdout


def test_adc_insertion_over_limit_fails(runs):
    (runs / "func_fast.arrivals.csv").write_text(arrival_rows("func", adc=(3.9, 4.0)))
    result = summarize(runs, "clocks")
    assert result.returncode == 1
    assert "adc_clk0 insertion 4.600 ns over 4.500 ns in u_part0" in result.stdout


def test_shift_mode_has_no_clock_limits(runs):
    (runs / "shift_slow.arrivals.csv").write_text(arrival_rows("shift", part_core=(3.2, 3.9)))
    assert summarize(runs, "clocks").returncode == 0


def test_missing_section_fails(runs):
    edit(runs / "func_slow.result", "hold tns 0.0000\n", "")
    result = summarize(runs, "timing")
    assert result.returncode == 2
    assert "missing hold tns" in result.stderr


def test_missing_level_fails(runs):
    edit(runs / "func_slow.result", "level hold u_part2 0.0500 0\n", "")
    assert summarize(runs, "timing").returncode == 2


def test_unparsed_line_fails(runs):
    edit(runs / "shift_slow.result", "check loops 0\n", "check loops 0\nWarning: something new\n")
    result = summarize(runs, "timing")
    assert result.returncode == 2
    assert "unparsed line" in result.stderr


def test_unfinished_run_fails(runs):
    edit(runs / "func_fast.result", "end\n", "")
    result = summarize(runs, "timing")
    assert result.returncode == 2
    assert "no end line" in result.stderr


def test_missing_run_fails(runs):
    (runs / "shift_fast.result").unlink()
    assert summarize(runs, "timing").returncode == 2


def test_wrong_run_in_file_fails(runs):
    (runs / "func_fast.result").write_text(result_text("func", "slow"))
    assert summarize(runs, "timing").returncode == 2


def test_unparsed_arrival_fails(runs):
    edit(runs / "func_slow.arrivals.csv", "1.3000,1.2000", "1.3 ns,1.2000")
    result = summarize(runs, "clocks")
    assert result.returncode == 2
    assert "unparsed line" in result.stderr


def test_partition_without_core_clock_fails(runs):
    text = (runs / "func_slow.arrivals.csv").read_text()
    kept = [line for line in text.splitlines() if not line.startswith("u_part3,register,core_clk")]
    (runs / "func_slow.arrivals.csv").write_text("\n".join(kept) + "\n")
    result = summarize(runs, "clocks")
    assert result.returncode == 2
    assert "no core_clk register in u_part3" in result.stderr
