# Cell share check on hand-written reports

import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "cell_share"


def run_check(share, cells, pending="/dev/null", timing="timing", *extra):
    command = [sys.executable, str(ROOT / "scripts" / "check_cell_share.py"), "--level", "chain_group",
               "--share", share, "--cells", str(CASES / cells), "--timing-folder", str(CASES / timing),
               "--corners", "SS", "--pending", str(pending), *extra]
    print(" ".join(command))
    return subprocess.run(command, capture_output=True, text=True)


def test_hold_share_within_limit_passes():
    result = run_check("hold", "met.txt")
    assert result.returncode == 0, result.stdout
    assert "PASS hold_share_chain_group: 3.93%" in result.stdout
    assert "-12.40" in result.stdout


def test_hold_share_miss_fails():
    result = run_check("hold", "miss.txt")
    assert result.returncode == 1
    assert "FAIL hold_share_chain_group: 21.74%" in result.stdout


def test_listed_hold_share_miss_is_open():
    result = run_check("hold", "miss.txt", CASES / "pending")
    assert result.returncode == 0, result.stdout
    assert "OPEN hold_share_chain_group" in result.stdout


def test_stale_hold_share_row_fails():
    result = run_check("hold", "met.txt", CASES / "pending")
    assert result.returncode == 1


def test_hold_share_without_timing_fails():
    result = run_check("hold", "met.txt", timing="absent")
    assert result.returncode == 1
    assert "hold slack is missing" in result.stdout


def test_slvt_share_counts_no_fill_or_decap():
    result = run_check("slvt", "met.txt")
    assert result.returncode == 0, result.stdout
    assert "150 of 770 cells" in result.stdout


def test_slvt_share_miss_fails():
    result = run_check("slvt", "miss.txt")
    assert result.returncode == 1
    assert "FAIL slvt_share_chain_group: 36.36%" in result.stdout


def test_missing_cell_report_fails():
    result = run_check("slvt", "absent.txt")
    assert result.returncode == 1
    assert "FAIL slvt_share_chain_group: no report" in result.stdout


def test_repair_after_routing_counts(tmp_path):
    table = tmp_path / "hold_share.rst"
    result = run_check("hold", "eco/cells.txt", "/dev/null", "timing", "--table", str(table))
    assert result.returncode == 0, result.stdout
    assert "repair after routing 42 of 3.0 um2" in result.stdout
    assert "other delay cells 13 of 0.8 um2" in result.stdout
    assert "PASS hold_share_chain_group: 5.87% of standard-cell area (8.5 of 144.1 um2, 120 cells" in result.stdout
    text = table.read_text()
    print(text)
    assert text.startswith(".. list-table:: Hold buffers and delay cells")
    assert "   * - chain_group\n     - SS\n     - 120\n     - 8.5\n     - 5.87%\n" in text
    assert (tmp_path / "hold_share_chain_group.rows").exists()
