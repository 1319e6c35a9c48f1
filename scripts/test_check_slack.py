# Slack check on hand-written reports

import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "slack"


def run_check(report, pending):
    command = [sys.executable, str(ROOT / "scripts" / "check_slack.py"), "--level", "chain_group",
               "--report", str(CASES / report), "--pending", str(pending)]
    return subprocess.run(command, capture_output=True, text=True)


def test_met_slack_passes():
    assert run_check("met.txt", "/dev/null").returncode == 0


def test_unlisted_negative_slack_fails():
    result = run_check("negative.txt", "/dev/null")
    assert result.returncode == 1
    assert "not listed" in result.stdout


def test_listed_negative_slack_passes():
    assert run_check("negative.txt", CASES / "pending").returncode == 0


def test_stale_pending_row_fails():
    assert run_check("met.txt", CASES / "pending").returncode == 1


def test_unreadable_report_fails():
    assert run_check("absent.txt", "/dev/null").returncode == 1
