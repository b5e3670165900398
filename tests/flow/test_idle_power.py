import json
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SCRIPT = os.path.join(ROOT, "scripts", "idle_power.py")
LAYOUT = {"fsi_part": "build/fsi_part/final.def", "fsi_top": "build/fsi_top/final.def"}


def write_run(folder, top, run, total, macros, pads=0.0, window=20000.0, layout_hash="a1", instances=None):
    figures = {"power_mw": total, "macro_power_mw": macros, "pad_power_mw": pads, "workload_ns": window}
    report = {
        "top": top,
        "verdict": "PARTIAL",
        "inputs": {LAYOUT[top]: layout_hash, "rtl/part/fsi_part.sv": "b2"},
        "checks": {"power": {
            "status": "pass",
            "items": [{"name": "total", "status": "pass",
                       "text": f"{total:.4g} mW on the run {run}, mode func, corner typ_1p20V_25C"}],
            "figures": {name: {"value": value, "recorded": False, "scale": None} for name, value in figures.items()},
        }},
    }
    os.makedirs(os.path.join(folder, "power"), exist_ok=True)
    path = os.path.join(folder, "report.json")
    with open(path, "w") as handle:
        json.dump(report, handle)
    if instances is not None:
        with open(os.path.join(folder, "power", "instances.tsv"), "w") as handle:
            handle.write("instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\n")
            for name, cell in instances:
                handle.write(f"{name}\t{cell}\t0\t0\t0\t0\n")
    return path


def edit(path, change):
    with open(path) as handle:
        report = json.load(handle)
    change(report)
    with open(path, "w") as handle:
        json.dump(report, handle)


def run_script(*args):
    return subprocess.run([sys.executable, SCRIPT, *map(str, args)], capture_output=True, text=True)


def partition_pair(tmp_path, idle_total=4.0):
    workload = write_run(tmp_path / "part_workload", "fsi_part", "test=workload", 40.0, 0.004)
    idle = write_run(tmp_path / "part_idle", "fsi_part", "+test=idle", idle_total, 0.0004)
    return workload, idle


def chip_runs(tmp_path, top_idle_total):
    copies = [(f"u_part{index}", "fsi_part") for index in range(4)] + [("u_result", "RM_IHPSG13_1P_256x32_c2_bm_bist")]
    top_workload = write_run(tmp_path / "top_workload", "fsi_top", "test=workload", 200.0, 160.0, 10.0, instances=copies)
    top_idle = write_run(tmp_path / "top_idle", "fsi_top", "+test=idle", top_idle_total, 160.0, 10.0, instances=copies)
    return top_workload, top_idle


def test_partition_below_limit_passes(tmp_path):
    result = run_script(*partition_pair(tmp_path))
    assert result.returncode == 0, result.stderr
    assert "idle / workload: 10.00%" in result.stdout


def test_chip_counts_every_partition(tmp_path):
    top_workload, top_idle = chip_runs(tmp_path, 176.0)
    result = run_script(top_workload, top_idle, "--block", *partition_pair(tmp_path))
    assert result.returncode == 0, result.stderr
    # (6 + 4 x 3.9996) / (30 + 4 x 39.996)
    assert "idle / workload: 11.58%" in result.stdout
    assert "4 x fsi_part" in result.stdout


# BAD INPUTS
def test_ratio_above_limit_fails(tmp_path):
    result = run_script(*partition_pair(tmp_path, idle_total=6.4))
    assert result.returncode == 1
    assert "FAIL" in result.stdout


def test_chip_above_limit_fails(tmp_path):
    top_workload, top_idle = chip_runs(tmp_path, 190.0)
    result = run_script(top_workload, top_idle, "--block", *partition_pair(tmp_path))
    assert result.returncode == 1
    assert "FAIL" in result.stdout


def test_missing_figure_fails(tmp_path):
    workload, idle = partition_pair(tmp_path)
    edit(idle, lambda report: report["checks"]["power"]["figures"].pop("pad_power_mw"))
    result = run_script(workload, idle)
    assert result.returncode == 1
    assert "pad_power_mw is missing" in result.stderr


def test_unparsed_figure_fails(tmp_path):
    workload, idle = partition_pair(tmp_path)
    edit(workload, lambda report: report["checks"]["power"]["figures"]["macro_power_mw"].update(value="0.004 mW"))
    result = run_script(workload, idle)
    assert result.returncode == 1
    assert "macro_power_mw is missing or not a number" in result.stderr


def test_unread_run_name_fails(tmp_path):
    workload, idle = partition_pair(tmp_path)
    edit(idle, lambda report: report["checks"]["power"]["items"][0].update(text="2.35 mW"))
    result = run_script(workload, idle)
    assert result.returncode == 1
    assert "cannot read the run" in result.stderr


def test_missing_report_fails(tmp_path):
    workload, _ = partition_pair(tmp_path)
    result = run_script(workload, tmp_path / "none" / "report.json")
    assert result.returncode == 1


def test_failed_power_check_fails(tmp_path):
    workload, idle = partition_pair(tmp_path)
    edit(idle, lambda report: report["checks"]["power"].update(status="fail"))
    result = run_script(workload, idle)
    assert result.returncode == 1
    assert "did not pass" in result.stderr


def test_swapped_runs_fail(tmp_path):
    workload, idle = partition_pair(tmp_path)
    result = run_script(idle, workload)
    assert result.returncode == 1


def test_runs_on_different_layouts_fail(tmp_path):
    workload, idle = partition_pair(tmp_path)
    edit(idle, lambda report: report["inputs"].update({"build/fsi_part/final.def": "c3"}))
    result = run_script(workload, idle)
    assert result.returncode == 1
    assert "different files" in result.stderr


def test_top_without_partitions_fails(tmp_path):
    top_workload = write_run(tmp_path / "top_workload", "fsi_top", "test=workload", 200.0, 160.0, 10.0,
                             instances=[("u_result", "RM_IHPSG13_1P_256x32_c2_bm_bist")])
    top_idle = write_run(tmp_path / "top_idle", "fsi_top", "+test=idle", 176.0, 160.0, 10.0,
                         instances=[("u_result", "RM_IHPSG13_1P_256x32_c2_bm_bist")])
    result = run_script(top_workload, top_idle, "--block", *partition_pair(tmp_path))
    assert result.returncode == 1
    assert "no instance of fsi_part" in result.stderr


def test_partition_runs_on_other_sources_fail(tmp_path):
    top_workload, top_idle = chip_runs(tmp_path, 176.0)
    workload, idle = partition_pair(tmp_path)
    for path in (workload, idle):
        edit(path, lambda report: report["inputs"].update({"rtl/part/fsi_part.sv": "d4"}))
    result = run_script(top_workload, top_idle, "--block", workload, idle)
    assert result.returncode == 1
    assert "rtl/part/fsi_part.sv" in result.stderr
