# Reference model self-checks

import os
import subprocess
import sys

os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import numpy as np
import pytest

import gen_cases
import schedule
from convergence import run_captures, sequence_positions
from scenario import FB_LAG, make_scenario
from skimmer_model import (CHAINS, TAPS, SAMPLES, WINDOW, Capture, capture_from_records, identity_matrix,
                           round_shift, run_pass, saturate)

MODEL = os.path.dirname(os.path.abspath(__file__))


@pytest.fixture(scope="module")
def scenario():
    print("building the scenario")
    return make_scenario()


# Python-integer pass, written straight from the equations

def saturate_int(value, bits):
    return max(-(1 << (bits - 1)), min((1 << (bits - 1)) - 1, value))


def round_int(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def reference_pass(h, x, y, d, mu_shift, offset):
    h = [[list(tap) for tap in chain] for chain in h]
    for block in range(16):
        g = [[[0, 0] for _ in range(TAPS)] for _ in range(CHAINS)]
        for n in range(16 * block, 16 * block + 16):
            total_i = 0
            total_q = 0
            for p in range(8):
                a_i = 0
                a_q = 0
                for c in range(8):
                    chain = 8 * p + c
                    for k in range(TAPS):
                        x_i, x_q = x[chain][n - k] if n - k >= 0 else (0, 0)
                        h_i, h_q = h[chain][k]
                        a_i += h_i * x_i - h_q * x_q
                        a_q += h_i * x_q + h_q * x_i
                total_i += saturate_int(round_int(a_i, 22), 24)
                total_q += saturate_int(round_int(a_q, 22), 24)
            if n < 7:
                e_i = e_q = 0
            else:
                e_i = saturate_int(y[n + offset][0] - total_i, 18)
                e_q = saturate_int(y[n + offset][1] - total_q, 18)
            for chain in range(CHAINS):
                for k in range(TAPS):
                    x_i, x_q = x[chain][n - k] if n - k >= 0 else (0, 0)
                    term_i = round_int(e_i * x_i + e_q * x_q, 15)
                    term_q = round_int(e_q * x_i - e_i * x_q, 15)
                    if n == 16 * block:
                        g[chain][k] = [term_i, term_q]
                    else:
                        g[chain][k] = [g[chain][k][0] + term_i, g[chain][k][1] + term_q]
        for p in range(8):
            for c in range(8):
                for k in range(TAPS):
                    s_i = 0
                    s_q = 0
                    for c_prime in range(8):
                        d_i, d_q = d[p][c][c_prime]
                        g_i, g_q = g[8 * p + c_prime][k]
                        s_i += d_i * g_i - d_q * g_q
                        s_q += d_i * g_q + d_q * g_i
                    tap = h[8 * p + c][k]
                    tap[0] = saturate_int(tap[0] + round_int(s_i, 9 + mu_shift), 24)
                    tap[1] = saturate_int(tap[1] + round_int(s_q, 9 + mu_shift), 24)
    return h


def compare_with_reference(h_i, h_q, capture, d_i, d_q, mu_shift, offset):
    expected = reference_pass(
        [[(int(h_i[m, k]), int(h_q[m, k])) for k in range(TAPS)] for m in range(CHAINS)],
        [[(int(capture.x_i[m, n]), int(capture.x_q[m, n])) for n in range(SAMPLES)] for m in range(CHAINS)],
        [(int(capture.y_i[j]), int(capture.y_q[j])) for j in range(WINDOW)],
        [[[(int(d_i[p, c, cp]), int(d_q[p, c, cp])) for cp in range(8)] for c in range(8)] for p in range(8)],
        mu_shift, offset)
    got_i, got_q = run_pass(h_i, h_q, capture, d_i, d_q, mu_shift, offset)
    assert got_i.tolist() == [[tap[0] for tap in chain] for chain in expected]
    assert got_q.tolist() == [[tap[1] for tap in chain] for chain in expected]
    return got_i, got_q


def random_capture(rng, x_bits, y_bits):
    x_i = rng.integers(-(1 << (x_bits - 1)), 1 << (x_bits - 1), (CHAINS, SAMPLES))
    x_q = rng.integers(-(1 << (x_bits - 1)), 1 << (x_bits - 1), (CHAINS, SAMPLES))
    y_i = rng.integers(-(1 << (y_bits - 1)), 1 << (y_bits - 1), WINDOW)
    y_q = rng.integers(-(1 << (y_bits - 1)), 1 << (y_bits - 1), WINDOW)
    return Capture(x_i, x_q, y_i, y_q)


# arithmetic

def test_rounding_and_saturation_edges():
    print("checking round-half-up and clamps")
    values = np.array([-(3 << 21), -(1 << 21) - 1, -(1 << 21), (1 << 21) - 1, 1 << 21], dtype=np.int64)
    assert round_shift(values, 22).tolist() == [-1, -1, 0, 0, 1]
    assert saturate(np.array([-(1 << 30), 1 << 30]), 24).tolist() == [-(1 << 23), (1 << 23) - 1]


def test_pass_matches_python_integers_full_scale():
    print("full-scale random pass against Python integers")
    rng = np.random.default_rng(3)
    capture = random_capture(rng, 16, 16)
    h_i = rng.integers(-(1 << 23), 1 << 23, (CHAINS, TAPS))
    h_q = rng.integers(-(1 << 23), 1 << 23, (CHAINS, TAPS))
    d_i = rng.integers(-(1 << 17), 1 << 17, (8, 8, 8))
    d_q = rng.integers(-(1 << 17), 1 << 17, (8, 8, 8))
    compare_with_reference(h_i, h_q, capture, d_i, d_q, 0, 256)


def test_pass_matches_python_integers_extremes():
    print("corner values: every operand at its negative limit")
    x = np.full((CHAINS, SAMPLES), -(1 << 15))
    y = np.full(WINDOW, (1 << 15) - 1)
    capture = Capture(x, x, y, y)
    h = np.full((CHAINS, TAPS), -(1 << 23))
    d_i = np.full((8, 8, 8), -(1 << 17))
    compare_with_reference(h, h, capture, d_i, d_i, 15, 0)


def test_pass_matches_python_integers_scenario(scenario):
    print("scenario capture against Python integers")
    capture = capture_from_records(scenario["traffic_i"], scenario["traffic_q"], scenario["feedback_i"],
                                   scenario["feedback_q"], 1000, 900)
    d_i, d_q = identity_matrix()
    zero = np.zeros((CHAINS, TAPS), dtype=np.int64)
    h_i, h_q = compare_with_reference(zero, zero, capture, d_i, d_q, 5, 100 + FB_LAG)
    compare_with_reference(h_i, h_q, capture, d_i, d_q, 5, 100 + FB_LAG)


def test_true_response_explains_feedback(scenario):
    print("h_true leaves only rounding in e[n]")
    capture = capture_from_records(scenario["traffic_i"], scenario["traffic_q"], scenario["feedback_i"],
                                   scenario["feedback_q"], 300, 200)
    d_i, d_q = identity_matrix()
    trace = {}
    run_pass(scenario["h_true_i"], scenario["h_true_q"], capture, d_i, d_q, 15, 100 + FB_LAG, trace=trace)
    e_i = np.concatenate(trace["e_i"])
    e_q = np.concatenate(trace["e_q"])
    assert not e_i[:7].any() and not e_q[:7].any()
    assert np.abs(e_i).max() <= 5 and np.abs(e_q).max() <= 5


# convergence

def test_sequence_meets_bound_and_rule_matters(scenario):
    print("sequence case with and without e = 0 for n < 7")
    tx, fb = sequence_positions(gen_cases.CAPTURES)
    ruled = run_captures(scenario, tx, fb, gen_cases.PASSES, gen_cases.MU_SHIFT)
    flawed = run_captures(scenario, tx, fb, gen_cases.PASSES, gen_cases.MU_SHIFT, force_zero=False)
    print(f"  {ruled[-1]:.1f} dB with the rule, {flawed[-1]:.1f} dB without")
    assert ruled[-1] <= -gen_cases.BOUND_DB
    assert flawed[-1] > -gen_cases.BOUND_DB


# schedule

@pytest.mark.parametrize("lanes", [2, 3, 4])
def test_plan_schedule_passes(lanes):
    print(f"plan order at L = {lanes}")
    result = schedule.check_schedule(lanes)
    assert result["ok"], result["failed"]
    assert result["lane_cycles"] <= schedule.THROUGHPUT_LIMIT


def test_plan_schedule_at_five_lanes():
    print("plan order at L = 5: everything but the register file read rate")
    result = schedule.check_schedule(5)
    assert result["failed"] == ["matrix"]
    assert result["loop_margin"] >= 0 and result["pass_cycles"] == 8192


def test_one_slot_gap_is_rejected():
    print("an idle slot in the middle of a pass must fail")
    lanes = 4
    stream = schedule.build_stream(lanes)
    assert schedule.check_throughput(stream, lanes)["ok"]
    gap = schedule.SLOT_ITEMS // lanes
    middle = len(stream["cycle"]) // 4
    stream["cycle"][middle:] += gap
    stream["end_cycle"] += gap
    stream["pass_starts"] = [stream["pass_starts"][0], stream["pass_starts"][1] + gap]
    result = schedule.check_throughput(stream, lanes)
    assert not result["ok"]
    assert result["idle_inside"] == gap


def test_one_sample_lead_fails_at_five_lanes():
    print("filter one sample ahead at L = 5")
    plain = schedule.check_schedule(5, "lead1")
    assert "loop" in plain["failed"] and plain["loop_margin"] < 0
    stalled = schedule.check_schedule(5, "lead1", stall=True)
    assert "throughput" in stalled["failed"]
    assert stalled["lane_cycles"] > schedule.THROUGHPUT_LIMIT
    interleaved = schedule.check_schedule(5, "interleaved")
    assert "loop" in interleaved["failed"]


# case files

def test_case_files_round_trip(scenario, tmp_path):
    print("write the cases, read them back, rerun expect")
    gen_cases.generate(str(tmp_path))
    traffic_i, traffic_q = gen_cases.read_traffic(str(tmp_path / "traffic.hex"))
    assert np.array_equal(traffic_i, scenario["traffic_i"]) and np.array_equal(traffic_q, scenario["traffic_q"])
    feedback_i, feedback_q = gen_cases.read_feedback(str(tmp_path / "feedback.hex"))
    assert np.array_equal(feedback_i, scenario["feedback_i"]) and np.array_equal(feedback_q, scenario["feedback_q"])
    for name in os.listdir(tmp_path):
        with open(tmp_path / name) as handle:
            assert handle.readline().startswith("// generated by model/gen_cases.py")

    out = tmp_path / "expect.hex"
    subprocess.run([sys.executable, os.path.join(MODEL, "gen_cases.py"), "expect", "--tx-position", "0",
                    "--fb-position", "0", "--offset", str(FB_LAG), "--passes", "1", "--cases", str(tmp_path),
                    "--out", str(out)], check=True)
    assert gen_cases.read_words(str(out)) == gen_cases.read_words(str(tmp_path / "expect_single_p1.hex"))
