import os
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SUMMARY = os.path.join(ROOT, "scripts", "flat_summary.py")
RUNS = ["func_slow", "func_fast", "shift_slow", "shift_fast"]
PARTITIONS = ["u_part0", "u_part1", "u_part2", "u_part3"]


def result_text(mode, corner, top_parasitics="extracted", setup=0.4, hold=0.05, unconstrained=0, recovery=0.9,
                removal=1.2, core_spread=3.4, gate_setup=3.0, gate_hold=2.8, untimed=0, unassigned=0):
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
        f"path setup {setup:.4f} u_part0/u_fit.sum_low[0]$_DFF_PP0_/Q u_part0/u_fit.sum[0]$_DFF_PP0_/D",
        f"hold worst_slack {hold:.4f}",
        f"hold tns {min(hold, 0):.4f}",
        f"hold violators {1 if hold < 0 else 0}",
        "group hold core_clk 0.0500 u_reg_bank.cfg_we$_DFFE_PP0P_/D",
        f"path hold {hold:.4f} u_part2/u_fit.fit_sum_y[2]$_DFF_PN0_/Q u_fit_sum_stage.fit_sum_y[86]$_DFF_PN0_/D",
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
    ]
    # Shift runs time no reset release, since the rst_n pad bypasses every synchronizer.
    if mode == "func":
        lines += [
            f"reset top core core_clk 6.6660 4325 {untimed} {recovery:.4f} {removal:.4f} 5.5000 "
            f"{5.5 + core_spread:.4f}",
            f"reset top ring ring_clk 50.0000 106 0 46.2000 {removal:.4f} 2.5000 4.0000",
        ]
        for index, partition in enumerate(PARTITIONS):
            lines.append(f"reset {partition} core core_clk 6.6660 3897 0 {recovery:.4f} {removal:.4f} 5.1000 "
                         f"{5.1 + core_spread:.4f}")
            lines.append(f"reset {partition} adc adc_clk{index} 20.0000 704 0 6.1000 {removal:.4f} 2.5000 5.5000")
        lines.append(f"resets unassigned {unassigned}")
    gates = [(f"u_part{index}", f"part_enable[{index}]", f"u_gate_part{index}") for index in range(4)]
    for branch, enable, gate in gates + [("top", "top_enable", "u_gate_top")]:
        for check, slack, gate_clock, enable_clock in (("setup", gate_setup, 1.0, 3.79),
                                                       ("hold", gate_hold, 1.25, 3.25)):
            lines.append(f"gate {check} {branch} {slack:.4f} {gate_clock:.4f} {enable_clock:.4f} "
                         f"u_clock_hub.{enable}$_DFF_PN1_/Q u_clock_hub.{gate}.u_cell/GATE")
    lines.append("end")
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


def summarize(folder, part, runs=RUNS):
    rst = folder / f"{part}.rst"
    table = folder / f"{part}.csv"
    result = subprocess.run([sys.executable, SUMMARY, "--dir", str(folder), "--runs", *runs, "--part", part,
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


def test_sram_rows(runs):
    summarize(runs, "clocks")
    rows = (runs / "clocks.csv").read_text().splitlines()
    assert "clock,func,slow,core_clk,top SRAMs,insertion,2.900,6.000,pass" in rows
    assert "clock,func,slow,core_clk,u_part3 SRAMs,insertion,3.000,6.000,pass" in rows
    assert "clock,func,slow,core_clk,top SRAMs,skew,0.000,," in rows


def test_reset_figures(runs):
    summarize(runs, "clocks")
    rows = (runs / "clocks.csv").read_text().splitlines()
    assert "reset,func,slow,core_clk,top core,recovery slack,0.900,0.000,pass" in rows
    assert "reset,func,fast,ring_clk,top ring,removal slack,1.200,0.000,pass" in rows
    assert "reset,func,slow,core_clk,u_part2 core,release spread,3.400,6.666,pass" in rows
    assert "reset,func,slow,adc_clk3,u_part3 adc,release spread,3.000,20.000,pass" in rows
    assert "reset,func,slow,,,registers reset from no domain,0,0,pass" in rows


def test_gate_and_path_figures(runs):
    summarize(runs, "clocks")
    rows = (runs / "clocks.csv").read_text().splitlines()
    assert "gate,func,slow,core_clk,u_part1,setup slack,3.000,0.000,pass" in rows
    assert "gate,func,fast,core_clk,top,hold slack,2.800,0.000,pass" in rows
    assert ("path,func,fast,,u_part2/u_fit.fit_sum_y[2]$_DFF_PN0_/Q to u_fit_sum_stage.fit_sum_y[86]$_DFF_PN0_/D,"
            "worst hold slack,0.050,0.000,pass") in rows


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


def test_sram_insertion_over_limit_fails(runs):
    edit(runs / "func_slow.arrivals.csv", "top,sram,core_clk,rise,rise,2.9000", "top,sram,core_clk,rise,rise,6.2000")
    result = summarize(runs, "clocks")
    assert result.returncode == 1
    assert "core_clk insertion 6.200 ns over 6.000 ns in top SRAMs" in result.stdout


def test_partition_without_sram_fails(runs):
    text = (runs / "func_slow.arrivals.csv").read_text()
    kept = [line for line in text.splitlines() if not line.startswith("u_part1,sram")]
    (runs / "func_slow.arrivals.csv").write_text("\n".join(kept) + "\n")
    result = summarize(runs, "clocks")
    assert result.returncode == 2
    assert "no SRAM clock pin in u_part1" in result.stderr


def test_negative_recovery_fails(runs):
    (runs / "func_slow.result").write_text(result_text("func", "slow", recovery=-0.01))
    result = summarize(runs, "clocks")
    assert result.returncode == 1
    assert "func_slow: reset top core recovery slack -0.010 ns against 0.000 ns" in result.stdout


def test_negative_removal_fails(runs):
    # Removal is judged at the fast corner, so the same figure in the slow run passes.
    (runs / "func_slow.result").write_text(result_text("func", "slow", removal=-0.02))
    assert summarize(runs, "clocks").returncode == 0
    (runs / "func_fast.result").write_text(result_text("func", "fast", removal=-0.02))
    result = summarize(runs, "clocks")
    assert result.returncode == 1
    assert "func_fast: reset u_part1 adc removal slack -0.020 ns against 0.000 ns" in result.stdout


def test_release_spread_over_period_fails(runs):
    (runs / "func_slow.result").write_text(result_text("func", "slow", core_spread=6.7))
    result = summarize(runs, "clocks")
    assert result.returncode == 1
    assert "func_slow: reset u_part0 core release spread 6.700 ns against 6.666 ns" in result.stdout


def test_untimed_reset_pin_fails(runs):
    (runs / "func_fast.result").write_text(result_text("func", "fast", untimed=2))
    result = summarize(runs, "clocks")
    assert result.returncode == 1
    assert "func_fast: reset top core has 2 reset pins without release timing" in result.stdout


def test_register_reset_from_no_domain_fails(runs):
    (runs / "func_slow.result").write_text(result_text("func", "slow", unassigned=1))
    result = summarize(runs, "clocks")
    assert result.returncode == 1
    assert "func_slow: 1 registers reset from no domain" in result.stdout


def test_missing_reset_domain_fails(runs):
    edit(runs / "func_fast.result", "reset u_part3 adc adc_clk3 20.0000 704 0 6.1000 1.2000 2.5000 5.5000\n", "")
    result = summarize(runs, "clocks")
    assert result.returncode == 2
    assert "no reset domain adc in u_part3" in result.stderr


def test_reset_domain_without_registers_fails(runs):
    edit(runs / "func_slow.result", "reset top ring ring_clk 50.0000 106 ", "reset top ring ring_clk 50.0000 0 ")
    result = summarize(runs, "clocks")
    assert result.returncode == 2
    assert "reset domain top ring reaches no register" in result.stderr


def test_unparsed_reset_line_fails(runs):
    edit(runs / "func_slow.result", "reset top ring ring_clk 50.0000", "reset top ring ring_clk 50 ns")
    result = summarize(runs, "clocks")
    assert result.returncode == 2
    assert "unparsed line: reset top ring" in result.stderr


def test_negative_gate_setup_fails(runs):
    (runs / "func_slow.result").write_text(result_text("func", "slow", gate_setup=-0.05))
    result = summarize(runs, "clocks")
    assert result.returncode == 1
    assert "func_slow: root gate of u_part2 setup slack -0.050 ns" in result.stdout
    assert "gate,func,slow,core_clk,u_part2,setup slack,-0.050,0.000,fail" in (runs / "clocks.csv").read_text()


def test_negative_gate_hold_fails(runs):
    (runs / "func_fast.result").write_text(result_text("func", "fast", gate_hold=-0.01))
    result = summarize(runs, "clocks")
    assert result.returncode == 1
    assert "func_fast: root gate of top hold slack -0.010 ns" in result.stdout


def test_gate_without_enable_path_fails(runs):
    edit(runs / "func_slow.result", "u_clock_hub.part_enable[3]$_DFF_PN1_/Q u_clock_hub.u_gate_part3",
         "none u_clock_hub.u_gate_part3")
    result = summarize(runs, "clocks")
    assert result.returncode == 1
    assert "func_slow: no enable path reaches the root gate of u_part3" in result.stdout


def test_missing_gate_fails(runs):
    text = (runs / "func_fast.result").read_text()
    kept = [line for line in text.splitlines() if not line.startswith("gate hold u_part0 ")]
    (runs / "func_fast.result").write_text("\n".join(kept) + "\n")
    result = summarize(runs, "clocks")
    assert result.returncode == 2
    assert "no hold figure for the root gate of u_part0" in result.stderr


def test_negative_hold_path_fails(runs):
    (runs / "func_fast.result").write_text(result_text("func", "fast", hold=-0.02))
    result = summarize(runs, "clocks")
    assert result.returncode == 1
    assert ("func_fast: worst hold path -0.020 ns from u_part2/u_fit.fit_sum_y[2]$_DFF_PN0_/Q to "
            "u_fit_sum_stage.fit_sum_y[86]$_DFF_PN0_/D") in result.stdout


def test_missing_worst_path_fails(runs):
    text = (runs / "shift_fast.result").read_text()
    kept = [line for line in text.splitlines() if not line.startswith("path hold ")]
    (runs / "shift_fast.result").write_text("\n".join(kept) + "\n")
    result = summarize(runs, "timing")
    assert result.returncode == 2
    assert "missing worst hold path" in result.stderr


def test_clock_report_needs_functional_runs(runs):
    result = summarize(runs, "clocks", runs=["func_slow", "shift_slow", "shift_fast"])
    assert result.returncode == 2
    assert "func_fast: the clock report needs this run" in result.stderr


def test_missing_unassigned_count_fails(runs):
    edit(runs / "func_fast.result", "resets unassigned 0\n", "")
    result = summarize(runs, "clocks")
    assert result.returncode == 2
    assert "func_fast: missing resets unassigned" in result.stderr


def summarize_sinks(folder, patterns):
    table = folder / "sinks.csv"
    result = subprocess.run([sys.executable, SUMMARY, "--dir", str(folder), "--runs", *RUNS, "--part", "clocks",
                             "--csv", str(table), "--sinks", *patterns], capture_output=True, text=True)
    return result, table


def test_named_sinks_listed(runs):
    result, table = summarize_sinks(runs, [r"u_fit\.sum\[1\]", r"rise_lane\[0\]"])
    assert result.returncode == 0, result.stdout + result.stderr
    assert "Named sinks" in result.stdout
    rows = table.read_text().splitlines()
    assert "sink,func,slow,core_clk,u_part0/u_fit.sum[1]$_DFF_PP0_/CLK,sink spread,0.200,0.500,pass" in rows
    assert "sink,func,slow,adc_clk2,u_part2/u_adc_capture.rise_lane[0]$_DFF_PP0_/CLK,sink insertion,1.400,4.500,pass" in rows


def test_unmatched_sink_fails(runs):
    result, _ = summarize_sinks(runs, [r"u_part_control\.sweep_odd"])
    assert result.returncode == 2
    assert "matches no register" in result.stderr


def test_late_sink_fails(runs):
    for run in RUNS:
        edit(runs / f"{run}.arrivals.csv", "1.6000,1.5000,u_part1/u_adc_capture.rise_lane[1]",
             "2.2000,2.1000,u_part1/u_adc_capture.rise_lane[1]")
    result, _ = summarize_sinks(runs, [r"u_part1/u_adc_capture\.rise_lane\[1\]"])
    assert result.returncode == 1
    assert "rise_lane[1]$_DFF_PP0_/CLK sink spread 0.800 ns over 0.500 ns" in result.stdout


def test_core_sink_insertion_over_limit_fails(runs):
    for run in RUNS:
        edit(runs / f"{run}.arrivals.csv", "3.4000,3.2000,u_part2/u_fit.sum[1]", "6.1000,5.9000,u_part2/u_fit.sum[1]")
    result, _ = summarize_sinks(runs, [r"u_part2/u_fit\.sum\[1\]"])
    assert result.returncode == 1
    assert "u_part2/u_fit.sum[1]$_DFF_PP0_/CLK sink insertion 6.100 ns over 6.000 ns" in result.stdout
