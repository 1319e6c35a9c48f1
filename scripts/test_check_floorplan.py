# Floorplan check on hand-written cases

import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "floorplan"


def run_case(name):
    command = [sys.executable, str(ROOT / "scripts" / "check_floorplan.py"), "--level", "chain_group",
               "--def", str(CASES / f"{name}.def"), "--config", str(CASES / f"{name}.mk"),
               "--chains", "1", "--tolerance", "100", "--pending", "/dev/null"]
    result = subprocess.run(command, capture_output=True, text=True)
    print(result.stdout)
    return result


def test_good_case_passes():
    result = run_case("good")
    assert result.returncode == 0
    assert "7 passed, 0 failed" in result.stdout


def test_bad_case_fails_each_broken_target():
    result = run_case("bad")
    assert result.returncode == 1
    for item in ("routing_layers", "macro_orientation", "capture_srams", "pin_sides"):
        assert f"FAIL {item}" in result.stdout
    assert "PASS keepouts" in result.stdout


def test_missing_input_fails():
    command = [sys.executable, str(ROOT / "scripts" / "check_floorplan.py"), "--level", "chain_group",
               "--def", str(CASES / "absent.def"), "--config", str(CASES / "good.mk")]
    result = subprocess.run(command, capture_output=True, text=True)
    assert result.returncode == 1


def test_listed_misses_are_open_and_stale_rows_fail():
    base = [sys.executable, str(ROOT / "scripts" / "check_floorplan.py"), "--level", "chain_group",
            "--chains", "1", "--tolerance", "100", "--pending", str(CASES / "pending")]
    bad = subprocess.run(base + ["--def", str(CASES / "bad.def"), "--config", str(CASES / "bad.mk")], capture_output=True, text=True)
    assert bad.returncode == 0
    assert "OPEN pin_sides" in bad.stdout
    good = subprocess.run(base + ["--def", str(CASES / "good.def"), "--config", str(CASES / "good.mk")], capture_output=True, text=True)
    assert good.returncode == 1


def test_first_chain_sets_the_traced_ports(tmp_path):
    moved = tmp_path / "moved.def"
    moved.write_text((CASES / "good.def").read_text().replace("scan_in[0]", "scan_in[3]").replace("scan_out[0]", "scan_out[3]"))
    base = [sys.executable, str(ROOT / "scripts" / "check_floorplan.py"), "--level", "chain_group",
            "--def", str(moved), "--config", str(CASES / "good.mk"),
            "--chains", "1", "--tolerance", "100", "--pending", "/dev/null"]
    shifted = subprocess.run(base + ["--first-chain", "3"], capture_output=True, text=True)
    assert shifted.returncode == 0
    assert "PASS scan_chains" in shifted.stdout
    unshifted = subprocess.run(base, capture_output=True, text=True)
    assert unshifted.returncode == 1
    assert "FAIL scan_chains" in unshifted.stdout
