# ECO cone comparison on hand-written netlists

import json
import os
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "eco_patch"
PLATFORM = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"


def run_patch(tmp_path, new="new.v", layout="layout.v"):
    command = [sys.executable, str(ROOT / "flow" / "common" / "eco_patch.py"),
               "--old", str(CASES / "old.v"), "--new", str(CASES / new), "--layout", str(CASES / layout),
               "--tcl", str(tmp_path / "edits.tcl"), "--report", str(tmp_path / "patch.json"), "--patterns", "256"]
    for flavour in ("R", "L", "SL"):
        command += ["--lef", str(PLATFORM / "lef" / f"asap7sc7p5t_28_{flavour}_1x_220121a.lef")]
    for liberty in sorted((PLATFORM / "lib" / "NLDM").glob("asap7sc7p5t_*VT_SS_*.lib*")):
        command += ["--liberty", str(liberty)]
    return subprocess.run(command, capture_output=True, text=True)


def test_changed_cones_and_reuse(tmp_path):
    result = run_patch(tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    report = json.loads((tmp_path / "patch.json").read_text())
    edits = (tmp_path / "edits.tcl").read_text()

    # The NAND became a NOR, and e_reg[1] is new; d_reg's input is the same function in
    # another form, so it stays.
    assert sorted(report["changed_ends"]) == ["c_reg/D", "e_reg[1]/CLK", "e_reg[1]/D"]
    assert report["new_registers"] == ["e_reg[1]"]
    assert report["reconnected_pins"] == ["c_reg/D"]
    assert report["replaced_cells"] == 1

    # New cells: the NOR, the AND and the register as the scan flop of its bank. The AND's
    # first input is the layout's inverter, found by the solver.
    assert report["new_cells"] == 3
    assert "eco_cell {e_reg\\[1\\]} SDFHx1_ASAP7_75t_R" in edits
    assert "NOR2xp33_ASAP7_75t_L" in edits and "AND2x2_ASAP7_75t_R" in edits
    assert "eco_connect_driver {c_reg} D" not in edits
    assert "A {_2_} Y" in edits
    assert "eco_disconnect {c_reg} D" in edits
    assert "eco_register {e_reg\\[1\\]} {{e_reg\\[0\\]}}" in edits


def test_removed_register_is_refused(tmp_path):
    result = run_patch(tmp_path, "removed_register.v")
    assert result.returncode != 0
    assert "registers removed by the change are not handled" in result.stdout + result.stderr


def test_layout_port_alias_is_read(tmp_path):
    # The routed netlist writes an output port as an alias of the net that drives it
    result = run_patch(tmp_path, layout="layout_assign.v")
    assert result.returncode == 0, result.stdout + result.stderr
    report = json.loads((tmp_path / "patch.json").read_text())
    assert sorted(report["changed_ends"]) == ["c_reg/D", "e_reg[1]/CLK", "e_reg[1]/D"]
    assert report["new_cells"] == 3


def test_assign_to_a_net_is_refused(tmp_path):
    result = run_patch(tmp_path, layout="layout_bad_assign.v")
    assert result.returncode != 0
    assert "no output port" in result.stdout + result.stderr
