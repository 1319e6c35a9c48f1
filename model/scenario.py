# Traffic, responses and feedback

import os

os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import numpy as np

from skimmer_model import CHAINS, TAPS, SAMPLE_BITS, COEF_BITS, saturate, round_shift

PERIOD = 4096
FB_LAG = 4
SEED = 20261
TRAFFIC_DBFS = -12.0
RESPONSE_DECAY = 0.6
MAIN_TAP_RANGE = (0.06, 0.10)


def make_traffic(rng, period=PERIOD, level_dbfs=TRAFFIC_DBFS):
    """Independent complex Gaussian samples per chain, 16 bits at 2^15."""
    rms = 10.0 ** (level_dbfs / 20.0) * (1 << 15)
    sigma = rms / np.sqrt(2.0)
    x_i = np.rint(rng.normal(0.0, sigma, (CHAINS, period)))
    x_q = np.rint(rng.normal(0.0, sigma, (CHAINS, period)))
    return (saturate(x_i.astype(np.int64), SAMPLE_BITS), saturate(x_q.astype(np.int64), SAMPLE_BITS))


def make_responses(rng):
    """Decaying complex responses, 24 bits at 2^22."""
    main = rng.uniform(*MAIN_TAP_RANGE, CHAINS)
    phase = rng.uniform(-np.pi, np.pi, (CHAINS, TAPS))
    magnitude = main[:, None] * RESPONSE_DECAY ** np.arange(TAPS)[None, :]
    h = magnitude * np.exp(1j * phase) * (1 << 22)
    h_i = saturate(np.rint(h.real).astype(np.int64), COEF_BITS)
    h_q = saturate(np.rint(h.imag).astype(np.int64), COEF_BITS)
    return h_i, h_q


def make_feedback(traffic_i, traffic_q, h_i, h_q, lag=FB_LAG):
    """y[t] = sum of h_m[k] x_m[t - lag - k] over the period, rounded to 16 bits."""
    acc_i = np.zeros(traffic_i.shape[1], dtype=np.int64)
    acc_q = np.zeros(traffic_i.shape[1], dtype=np.int64)
    for k in range(TAPS):
        shifted_i = np.roll(traffic_i, lag + k, axis=1)
        shifted_q = np.roll(traffic_q, lag + k, axis=1)
        acc_i += (h_i[:, k, None] * shifted_i - h_q[:, k, None] * shifted_q).sum(axis=0)
        acc_q += (h_i[:, k, None] * shifted_q + h_q[:, k, None] * shifted_i).sum(axis=0)
    y_i = saturate(round_shift(acc_i, 22), SAMPLE_BITS)
    y_q = saturate(round_shift(acc_q, 22), SAMPLE_BITS)
    clipped = int(np.count_nonzero(y_i != round_shift(acc_i, 22)) + np.count_nonzero(y_q != round_shift(acc_q, 22)))
    return y_i, y_q, clipped


def make_scenario(seed=SEED, period=PERIOD, lag=FB_LAG):
    rng = np.random.default_rng(seed)
    h_i, h_q = make_responses(rng)
    traffic_i, traffic_q = make_traffic(rng, period)
    y_i, y_q, clipped = make_feedback(traffic_i, traffic_q, h_i, h_q, lag)
    return {
        "h_true_i": h_i, "h_true_q": h_q,
        "traffic_i": traffic_i, "traffic_q": traffic_q,
        "feedback_i": y_i, "feedback_q": y_q,
        "clipped": clipped, "lag": lag, "period": period, "seed": seed,
    }


def aligned_offset(tx_position, fb_position, lag=FB_LAG, period=PERIOD):
    return (tx_position - fb_position + lag) % period


def relative_error_db(h_i, h_q, h_true_i, h_true_q):
    error = float(np.sum((h_i - h_true_i).astype(np.float64) ** 2 + (h_q - h_true_q).astype(np.float64) ** 2))
    reference = float(np.sum(h_true_i.astype(np.float64) ** 2 + h_true_q.astype(np.float64) ** 2))
    return 10.0 * np.log10(max(error, 1e-30) / reference)
