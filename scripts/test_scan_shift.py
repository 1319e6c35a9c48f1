# Scan shift checks

import os
import pathlib
import random
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "scan_shift"
CELL_MODELS = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
BROKEN_CHAINS = (2, 17)

sys.path.insert(0, str(ROOT / "scripts"))
import scan_shift  # noqa: E402


def tiny():
    modules, text = scan_shift.read_netlist(CASES / "tiny.v")
    return modules["tiny"], text


# Netlist reading and tracing on a hand-written netlist

def test_tiny_netlist_traces_through_buffers_and_inverters():
    module, _ = tiny()
    chains, flops = scan_shift.trace_chains(module, {})
    print({index: (chain.flops, chain.inverters, chain.end, chain.problem) for index, chain in chains.items()})
    assert chains[0].flops == ["head[0]$_DFF_P_", "second[1]$_DFF_P_", "third", "tail"]
    assert chains[0].inverters == 1
    assert chains[0].end == "scan_out[0]"
    assert chains[1].flops == ["other"] and chains[1].end == "scan_out[1]"
    report = scan_shift.read_report(CASES / "tiny_chains.txt")
    assert scan_shift.check_trace(chains, flops, report, "tiny")


def test_length_that_differs_from_the_report_fails():
    module, _ = tiny()
    chains, flops = scan_shift.trace_chains(module, {})
    report = scan_shift.read_report(CASES / "tiny_chains.txt")
    report[0]["flops"] = 5
    assert not scan_shift.check_trace(chains, flops, report, "tiny")
    assert chains[0].verdict.startswith("4 flops traced")
    assert chains[1].verdict == "pass"


def test_other_ends_than_the_report_pass_with_a_note():
    module, _ = tiny()
    chains, flops = scan_shift.trace_chains(module, {})
    report = scan_shift.read_report(CASES / "tiny_chains.txt")
    report[0]["last"] = "third"
    assert scan_shift.check_trace(chains, flops, report, "tiny")
    assert chains[0].verdict == "pass, other ends than the report (1 inverter)"


def test_broken_link_drops_one_flop(tmp_path):
    module, text = tiny()
    chains, _ = scan_shift.trace_chains(module, {})
    names = scan_shift.break_chain(text, module, chains[0], tmp_path / "broken.v")
    assert names == ["third", "tail"]
    modules, _ = scan_shift.read_netlist(tmp_path / "broken.v")
    broken, flops = scan_shift.trace_chains(modules["tiny"], {})
    report = scan_shift.read_report(CASES / "tiny_chains.txt")
    assert broken[0].flops == ["head[0]$_DFF_P_", "second[1]$_DFF_P_", "tail"]
    assert not scan_shift.check_trace(broken, flops, report, "tiny")
    assert broken[1].verdict == "pass"


def test_fork_to_two_scan_inputs_is_reported(tmp_path):
    text = (CASES / "tiny.v").read_text().replace(".SI(scan_in[1])", ".SI(n1)")
    (tmp_path / "fork.v").write_text(text)
    modules, _ = scan_shift.read_netlist(tmp_path / "fork.v")
    chains, _ = scan_shift.trace_chains(modules["tiny"], {})
    assert chains[0].problem.startswith("2 scan inputs follow head[0]$_DFF_P_")
    assert chains[1].problem.startswith("0 scan inputs follow scan_in[1]")


def test_pinless_cells_get_empty_models(tmp_path):
    module, _ = tiny()
    files = scan_shift.cell_models(CELL_MODELS, scan_shift.used_cells({"tiny": module}), tmp_path)
    assert (tmp_path / "cells" / "pinless_cells.v").read_text() == "module TAPCELL_ASAP7_75t_R;\nendmodule\n"
    assert len(files) == 16
    with pytest.raises(scan_shift.ScanShiftError):
        scan_shift.cell_models(CELL_MODELS, {"MYSTERY_ASAP7_75t_R": {"A"}}, tmp_path)


def test_constants():
    assert scan_shift.constant_bits("1'b0") == ["<0>"]
    assert scan_shift.constant_bits("4'hA") == ["<1>", "<0>", "<1>", "<0>"]
    assert scan_shift.constant_bits("3'd5") == ["<1>", "<0>", "<1>"]


# Comparison of a response with the pattern

def test_compare_finds_length_and_polarity():
    generator = random.Random(3)
    stream = [generator.getrandbits(1) for _ in range(200)]
    response = "x" * 40 + "".join("01"[bit ^ 1] for bit in stream[:160])
    assert scan_shift.compare(stream, response, 41, 1)[:2] == (0, 0)
    assert scan_shift.compare(stream, response, 40, 1)[0] > 0
    assert scan_shift.find_length(stream, response, 150) == (41, 1)


def test_streams_differ_between_chains():
    rows, streams = scan_shift.make_pattern([0, 1, 2], 3, 64, seed=1)
    assert len(rows) == 64 and all(len(row) == 3 for row in rows)
    assert len({tuple(stream) for stream in streams.values()}) == 3
    assert "".join(row[2] for row in rows) == "".join(map(str, streams[0]))


def test_missing_simulator_fails(tmp_path):
    environment = {key: value for key, value in os.environ.items() if key != "SCAN_SHIFT_SIMULATOR"}
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "scan_shift.py"), "--level", "tiny",
                             "--netlist", str(CASES / "tiny.v"), "--report", str(CASES / "tiny_chains.txt"),
                             "--cell-models", str(CELL_MODELS), "--bench", "none", "--work", str(tmp_path)],
                            capture_output=True, text=True, env=environment)
    assert result.returncode == 2
    assert "FAIL" in result.stdout


# Shift through the routed partition, whole and with one link broken
# These build on the partition's layout, so the checks run them after the layout flow
# (pytest -m layout) and leave them out of the quick tests.

def make(target, *settings):
    result = subprocess.run(["make", "--no-print-directory", target, *settings], cwd=ROOT,
                            capture_output=True, text=True)
    print(result.stdout[-4000:], result.stderr[-2000:])
    return result


def table(path):
    rows = path.read_text().splitlines()[1:]
    return {int(row.split("\t")[0]): row.split("\t") for row in rows}


@pytest.mark.layout
def test_partition_shifts_through_every_chain():
    result = make("scan-shift-chain_group")
    assert result.returncode == 0
    assert "scan shift: 24 chains pass, 0 fail" in result.stdout
    rows = table(ROOT / "build" / "chain_group" / "scan_shift" / "run" / "scan_shift.txt")
    assert sorted(rows) == list(range(24))


@pytest.mark.layout
@pytest.mark.parametrize("chain", BROKEN_CHAINS)
def test_broken_link_fails_on_that_chain_alone(chain):
    result = make("scan-shift-broken-chain_group", f"SCAN_SHIFT_BROKEN_CHAIN={chain}")
    assert result.returncode != 0
    assert f"scan shift: 23 chains pass, 1 fail: {chain}\n" in result.stdout
    rows = table(ROOT / "build" / "chain_group" / "scan_shift" / f"broken_{chain}" / "scan_shift.txt")
    failed = [index for index, row in rows.items() if row[-1] == "FAIL"]
    assert failed == [chain]
    assert rows[chain][4] != "pass" and rows[chain][5] != "pass"
