# Clock check on hand-written reports

import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "clocks"


def run_check(level, folder, pending="/dev/null", *extra):
    command = [sys.executable, str(ROOT / "scripts" / "check_clocks.py"), "--level", level,
               "--folder", str(CASES / folder), "--corners", "SS", "--pending", str(pending), *extra]
    print(" ".join(command))
    return subprocess.run(command, capture_output=True, text=True)


def test_partition_within_limits_passes():
    result = run_check("chain_group", "met")
    assert result.returncode == 0, result.stdout
    assert "3 passed, 0 failed" in result.stdout


def test_partition_skew_miss_fails():
    result = run_check("chain_group", "met", "/dev/null", "--partition-skew", "30")
    assert result.returncode == 1
    assert "FAIL skew_core_clk_SS_chain_group: 32.18 ps" in result.stdout


def test_top_misses_fail():
    result = run_check("skimmer_cal", "top", "/dev/null", "--copies", "2")
    assert result.returncode == 1
    assert "FAIL insertion_core_clk_SS: 702.10 ps" in result.stdout
    assert "FAIL skew_partition_core_clk_SS: 70.00 ps in u_group1" in result.stdout
    assert "FAIL shift_pins_SS: +35.00 ps" in result.stdout
    assert "PASS skew_core_clk_SS" in result.stdout
    assert "PASS insertion_smp_clk_SS" in result.stdout
    assert "PASS skew_top_partition_core_clk_SS: 60.00 ps" in result.stdout
    assert "FAIL shift_crossing_SS: -422.53 ps from core_clk to pclk" in result.stdout


def test_listed_top_misses_are_open():
    result = run_check("skimmer_cal", "top", CASES / "pending", "--copies", "2")
    assert result.returncode == 0, result.stdout
    assert "4 open items" in result.stdout


def test_missing_copy_fails():
    result = run_check("skimmer_cal", "top", CASES / "pending", "--copies", "3")
    assert result.returncode == 1
    assert "no rows of core_clk for u_group2" in result.stdout
    assert "no arrivals at the clock pins of u_group2" in result.stdout


def test_missing_report_fails():
    result = run_check("skimmer_cal", "met")
    assert result.returncode == 1
    assert "FAIL insertion_core_clk_SS: no report" in result.stdout


def test_top_registers_early_fail():
    result = run_check("skimmer_cal", "early_top", "/dev/null", "--copies", "2")
    assert result.returncode == 1
    assert "FAIL skew_top_partition_core_clk_SS: 235.00 ps between the top's and the partitions' registers" in result.stdout
    assert "the top's mean is -167.50 ps from the partitions'" in result.stdout
    assert "FAIL skew_core_clk_SS: 235.00 ps block-wide" in result.stdout
    assert "PASS skew_top_partition_smp_clk_SS" in result.stdout
    assert "PASS shift_crossing_SS: -29.50 ps from core_clk to fb_clk" in result.stdout


def test_missing_crossings_fail():
    result = run_check("skimmer_cal", "top_uncrossed", "/dev/null", "--copies", "2")
    assert result.returncode == 1
    assert "FAIL shift_crossing_SS: no crossing row for core_clk to pclk" in result.stdout
