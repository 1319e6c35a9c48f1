# Routed check on hand-written reports

import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "routed"


def run_check(report, drc, pending):
    command = [sys.executable, str(ROOT / "scripts" / "check_routed.py"), "--level", "chain_group",
               "--report", str(CASES / report), "--drc", str(CASES / drc), "--pending", str(pending)]
    return subprocess.run(command, capture_output=True, text=True)


def test_clean_layout_passes():
    assert run_check("met.txt", "clean_drc.rpt", "/dev/null").returncode == 0


def test_unlisted_hold_miss_fails():
    result = run_check("hold_miss.txt", "clean_drc.rpt", "/dev/null")
    assert result.returncode == 1
    assert "FAIL hold" in result.stdout


def test_listed_hold_miss_passes():
    assert run_check("hold_miss.txt", "clean_drc.rpt", CASES / "pending").returncode == 0


def test_drc_violation_fails():
    result = run_check("met.txt", "one_drc.rpt", "/dev/null")
    assert result.returncode == 1
    assert "1 violations" in result.stdout


def test_stale_pending_row_fails():
    assert run_check("met.txt", "clean_drc.rpt", CASES / "pending").returncode == 1


def test_missing_report_fails():
    assert run_check("absent.txt", "clean_drc.rpt", "/dev/null").returncode == 1
