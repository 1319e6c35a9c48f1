#!/usr/bin/env python3
# Convergence study

import argparse
import os
import sys

os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import numpy as np

from skimmer_model import CHAINS, TAPS, SAMPLES, WINDOW, capture_from_records, identity_matrix, run_pass
from scenario import FB_LAG, PERIOD, make_scenario, aligned_offset, relative_error_db
from gen_cases import MU_SHIFT, PASSES, CAPTURES, BOUND_DB


def records_of(scenario):
    return (scenario["traffic_i"], scenario["traffic_q"], scenario["feedback_i"], scenario["feedback_q"])


def run_captures(scenario, tx_positions, fb_positions, passes, mu_shift, force_zero=True):
    """Error in dB after every pass, coefficients carried across captures."""
    d_i, d_q = identity_matrix()
    h_i = np.zeros((CHAINS, TAPS), dtype=np.int64)
    h_q = np.zeros((CHAINS, TAPS), dtype=np.int64)
    errors = []
    for tx, fb in zip(tx_positions, fb_positions):
        capture = capture_from_records(*records_of(scenario), tx, fb)
        offset = aligned_offset(tx, fb, scenario["lag"], scenario["period"])
        for _ in range(passes):
            h_i, h_q = run_pass(h_i, h_q, capture, d_i, d_q, mu_shift, offset, force_zero)
            errors.append(relative_error_db(h_i, h_q, scenario["h_true_i"], scenario["h_true_q"]))
    return errors


def random_positions(rng, count):
    """Capture starts anywhere in the period, with the window opening up to 252 samples early."""
    tx = rng.integers(0, PERIOD, count)
    fb = (tx + FB_LAG - rng.integers(FB_LAG, WINDOW - SAMPLES + 1, count)) % PERIOD
    return tx.tolist(), fb.tolist()


def sequence_positions(count):
    positions = [SAMPLES * index % PERIOD for index in range(count)]
    return positions, positions


def format_row(label, values, every=1):
    shown = values[every - 1::every]
    return f"{label:<24}" + " ".join(f"{value:6.1f}" for value in shown)


def main():
    parser = argparse.ArgumentParser(description="convergence of the pass arithmetic to the known responses")
    parser.add_argument("--trials", type=int, default=20, help="random capture sequences for the bound")
    parser.add_argument("--captures", type=int, default=CAPTURES)
    parser.add_argument("--passes", type=int, default=PASSES)
    parser.add_argument("--mu-shift", type=int, default=MU_SHIFT)
    arguments = parser.parse_args()
    scenario = make_scenario()
    passes, captures, mu_shift = arguments.passes, arguments.captures, arguments.mu_shift
    status = 0

    print(f"traffic: 64 independent complex Gaussian chains at -12 dBFS, period {PERIOD}, FB_LAG {FB_LAG}")
    print(f"D = identity, MU_SHIFT {mu_shift}, {passes} passes a capture; error ||h - h_true|| / ||h_true|| in dB")

    # one capture
    print("\none capture at line 0, 16 passes")
    single = run_captures(scenario, [0], [0], 16, mu_shift)
    print(format_row("pass 1..16", single))

    # step size
    print(f"\nstep size, sequence of {captures} captures, error after each capture")
    for shift in range(4, 8):
        errors = run_captures(scenario, *sequence_positions(captures), passes, shift)
        print(format_row(f"MU_SHIFT {shift}", errors, passes))

    # capture sequence and DR-3
    print(f"\ncapture sequence at lines 0, 256, ..., error after every pass")
    tx, fb = sequence_positions(captures)
    ruled = run_captures(scenario, tx, fb, passes, mu_shift)
    flawed = run_captures(scenario, tx, fb, passes, mu_shift, force_zero=False)
    print(format_row("e = 0 for n < 7", ruled))
    print(format_row("e kept for n < 7", flawed))

    print(f"\nlong run, three rounds of the sequence, error after each capture")
    ruled_long = run_captures(scenario, tx * 3, fb * 3, passes, mu_shift)
    flawed_long = run_captures(scenario, tx * 3, fb * 3, passes, mu_shift, force_zero=False)
    print(format_row("e = 0 for n < 7", ruled_long, passes))
    print(format_row("e kept for n < 7", flawed_long, passes))
    settled_ruled = float(np.mean(ruled_long[-16 * passes:]))
    settled_flawed = float(np.mean(flawed_long[-16 * passes:]))
    print(f"settled (mean of last round): {settled_ruled:.1f} dB with the rule, {settled_flawed:.1f} dB without")

    # bound over random positions
    print(f"\nbound: {arguments.trials} random sequences of {captures} captures, offset in 4..256")
    rng = np.random.default_rng(7)
    finals = []
    finals_flawed = []
    for trial in range(arguments.trials):
        tx, fb = random_positions(rng, captures)
        finals.append(run_captures(scenario, tx, fb, passes, mu_shift)[-1])
        finals_flawed.append(run_captures(scenario, tx, fb, passes, mu_shift, force_zero=False)[-1])
        print(f"  trial {trial:2d}: {finals[-1]:6.1f} dB with the rule, {finals_flawed[-1]:6.1f} dB without",
              file=sys.stderr)
    worst = max(finals)
    best_flawed = min(finals_flawed)
    print(f"with the rule: worst {worst:.1f} dB, median {np.median(finals):.1f} dB, best {min(finals):.1f} dB")
    print(f"without it:    best {best_flawed:.1f} dB, median {np.median(finals_flawed):.1f} dB")
    print(f"bound -{BOUND_DB} dB after {captures} captures of {passes} passes: margin {-BOUND_DB - worst:.1f} dB")

    if worst > -BOUND_DB:
        print("FAIL: a random sequence misses the bound")
        status = 1
    if best_flawed <= -BOUND_DB:
        print("FAIL: the bound does not separate the missing early-error rule")
        status = 1
    if settled_flawed < settled_ruled + 10.0:
        print("FAIL: the early-error rule makes less than 10 dB of difference")
        status = 1
    print("convergence study", "passed" if status == 0 else "failed")
    return status


if __name__ == "__main__":
    sys.exit(main())
