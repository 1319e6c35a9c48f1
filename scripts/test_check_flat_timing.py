# Flat timing check on hand-written reports

import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "flat_timing"


def run_check(folder, mode, corner, pending="/dev/null"):
    command = [sys.executable, str(ROOT / "scripts" / "check_flat_timing.py"), "--level", "chain_group",
               "--folder", str(CASES / folder), "--modes", mode, "--corners", corner, "--pending", str(pending)]
    print(" ".join(command))
    return subprocess.run(command, capture_output=True, text=True)


def test_met_timing_passes():
    result = run_check("met", "func", "SS")
    assert result.returncode == 0, result.stdout
    assert "5 passed, 0 failed" in result.stdout, result.stdout


def test_hold_miss_fails():
    result = run_check("miss", "shift", "FF")
    assert result.returncode == 1
    assert "FAIL flat_hold_shift_FF_chain_group: worst hold slack -60.95 ps" in result.stdout
    assert "FAIL flat_crossing_shift_FF_chain_group: worst hold slack between the domains -43.67 ps" in result.stdout
    assert "PASS flat_setup_shift_FF_chain_group" in result.stdout


def test_listed_misses_are_open():
    result = run_check("miss", "shift", "FF", CASES / "pending")
    assert result.returncode == 0, result.stdout
    assert "OPEN flat_hold_shift_FF_chain_group" in result.stdout
    assert "2 open items" in result.stdout


def test_stale_pending_row_fails():
    result = run_check("met", "func", "SS", CASES / "stale")
    assert result.returncode == 1
    assert "remove its row" in result.stdout


def test_missing_report_fails():
    result = run_check("met", "shift", "SS", CASES / "pending")
    assert result.returncode == 1
    assert "FAIL flat_hold_shift_SS_chain_group: no report" in result.stdout


def test_truncated_report_fails():
    result = run_check("truncated", "func", "SS")
    assert result.returncode == 1
    assert "ends before its last line" in result.stdout


def test_nets_without_parasitics_fail():
    result = run_check("unannotated", "func", "SS")
    assert result.returncode == 1
    assert "FAIL flat_parasitics_chain_group: 3 drivers annotated in part, 1 with loads" in result.stdout


def run_top(folder):
    command = [sys.executable, str(ROOT / "scripts" / "check_flat_timing.py"), "--level", "skimmer_cal",
               "--folder", str(CASES / folder), "--modes", "func", "--corners", "SS", "--pending", "/dev/null"]
    print(" ".join(command))
    return subprocess.run(command, capture_output=True, text=True)


def test_top_references_pass():
    result = run_top("top")
    assert result.returncode == 0, result.stdout
    assert "PASS flat_references_func_SS: 4 references, none inside a partition copy (top_run)" in result.stdout
    assert "smp_clk       top_run    top       u_pass_through.bus_r2[1979]$_DFF_P_/CLK" in result.stdout


def test_reference_inside_partition_fails():
    result = run_top("moved")
    assert result.returncode == 1
    assert ("FAIL flat_references_func_SS: references inside a partition copy: "
            "smp_clk at u_group3/u_sample_fifo.g_entry[2].entry_data[17]$_DFF_P_/CLK") in result.stdout
    assert "PASS flat_hold_func_SS" in result.stdout


def test_report_without_references_fails():
    result = run_top("unreferenced")
    assert result.returncode == 1
    assert "FAIL flat_references_func_SS: no readable port reference section" in result.stdout
