# Drop by macro master on hand-written voltage files

import pathlib
import re
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "ir_by_master"


def run_script(power="VDD.voltage.csv", ground="VSS.voltage.csv", def_file="layout.def"):
    command = [sys.executable, str(ROOT / "scripts" / "ir_by_master.py"), "--def", str(CASES / def_file),
               "--lef", str(CASES / "cells.lef"), "--supply", "0.7",
               "--power", str(CASES / power), "--ground", str(CASES / ground)]
    return subprocess.run(command, capture_output=True, text=True)


def rows(output):
    table = {}
    for line in output.splitlines():
        match = re.match(r"^(power|ground)\s+(.+?)\s+([\d.]+)\s+[\d.]+\s+(\S+) \(", line)
        if match:
            table[(match.group(1), match.group(2))] = (float(match.group(3)), match.group(4))
    return table


def test_worst_drop_per_group():
    result = run_script()
    assert result.returncode == 0, result.stdout
    table = rows(result.stdout)
    assert table[("power", "regfile_small")] == (pytest.approx(7.0), "u_regfile")
    assert table[("power", "ram_small")][0] == pytest.approx(2.0)
    assert table[("power", "standard cells")][0] == pytest.approx(2.5)
    assert table[("ground", "regfile_small")][0] == pytest.approx(6.0)
    assert table[("ground", "standard cells")][0] == pytest.approx(4.0)


def test_escaped_names_match():
    result = run_script()
    assert "data[0]$_DFF_P_ (10.10, 0.10)" in result.stdout


@pytest.mark.parametrize("bad", ["no_voltage.csv", "empty.csv", "unknown_instance.csv",
                                 "no_regfile.csv", "over_supply.csv", "absent.csv"])
def test_bad_voltage_file_fails(bad):
    result = run_script(power=bad)
    assert result.returncode == 1
    assert result.stdout.splitlines()[-1].startswith("error:")


def test_def_without_macros_fails(tmp_path):
    layout = tmp_path / "cells_only.def"
    layout.write_text("COMPONENTS 1 ;\n    - u_inverter inverter + PLACED ( 0 0 ) N ;\nEND COMPONENTS\n")
    result = run_script(def_file=layout)
    assert result.returncode == 1
