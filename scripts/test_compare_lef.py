"""Own test of the LEF comparison, on hand-written abstracts in tests/cases/lef_compare"""

import pathlib
import subprocess
import sys

import pytest

CASES = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases" / "lef_compare"
SCRIPT = pathlib.Path(__file__).resolve().parent / "compare_lef.py"


def run(candidate):
    result = subprocess.run([sys.executable, str(SCRIPT), "--reference", str(CASES / "reference.lef"),
                             "--candidate", str(CASES / candidate)], capture_output=True, text=True)
    return result.returncode, result.stdout


def test_equal_pins_pass():
    # obstructions differ and a number is written with fewer zeros: both are allowed
    code, out = run("same_pins.lef")
    assert code == 0, out
    assert "PASS" in out


@pytest.mark.parametrize("candidate,words", [
    ("moved_pin.lef", "pin y differs"),
    ("taller.lef", "SIZE"),
    ("direction.lef", "pin y differs"),
    ("missing_pin.lef", "pin y missing"),
])
def test_altered_copy_fails(candidate, words):
    code, out = run(candidate)
    assert code == 1, out
    assert words in out and "FAIL" in out


def test_unreadable_file_fails():
    code, out = run("no_such.lef")
    assert code == 2, out
