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
    assert "4 passed, 0 failed" in result.stdout, result.stdout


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
