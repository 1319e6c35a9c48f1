# Skimmer-CAL reference arithmetic

import os

os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import numpy as np

GROUPS = 8
GROUP_CHAINS = 8
CHAINS = GROUPS * GROUP_CHAINS
TAPS = 8
SAMPLES = 256
BLOCK_SAMPLES = 16
BLOCKS = SAMPLES // BLOCK_SAMPLES
WINDOW = 512
FIRST_ERROR_SAMPLE = TAPS - 1

SAMPLE_BITS = 16
COEF_BITS = 24
PSUM_BITS = 24
ERROR_BITS = 18
GRADIENT_BITS = 24
MATRIX_BITS = 18

# Bounds of the exact sums, all held in int64:
#   filter         128 products of 2^23 * 2^15      -> |a| <= 2^45
#   error          y plus eight 24-bit psums         -> |v| <= 2^27
#   gradient term  2 products of 2^17 * 2^15         -> |t| <= 2^33
#   decorrelation  16 products of 2^17 * 2^23        -> |s| <= 2^44
#   update         h + 2^44 >> 9                     -> < 2^36
# The test suite repeats a full-scale pass with Python integers to confirm them.


def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return np.clip(value, low, high)


def round_shift(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def check_range(name, value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    if np.any(value < low) or np.any(value > high):
        raise OverflowError(f"{name} leaves {bits} bits")


class Capture:
    """One stored capture: 256 transmit samples of 64 chains and a 512-word feedback window."""

    def __init__(self, x_i, x_q, y_i, y_q):
        self.x_i = np.asarray(x_i, dtype=np.int64).reshape(CHAINS, SAMPLES)
        self.x_q = np.asarray(x_q, dtype=np.int64).reshape(CHAINS, SAMPLES)
        self.y_i = np.asarray(y_i, dtype=np.int64).reshape(WINDOW)
        self.y_q = np.asarray(y_q, dtype=np.int64).reshape(WINDOW)
        for name, value in (("x_i", self.x_i), ("x_q", self.x_q), ("y_i", self.y_i), ("y_q", self.y_q)):
            check_range(name, value, SAMPLE_BITS)
        self.history_i = history(self.x_i)
        self.history_q = history(self.x_q)


def history(x):
    """history[c, n, k] = x_c[n - k], zero for n - k < 0."""
    result = np.zeros((CHAINS, SAMPLES, TAPS), dtype=np.int64)
    for k in range(TAPS):
        result[:, k:, k] = x[:, :SAMPLES - k]
    return result


def capture_from_records(traffic_i, traffic_q, feedback_i, feedback_q, tx_position, fb_position):
    """Cut a capture out of periodic traffic (chains x period) and feedback (period) records."""
    period = traffic_i.shape[1]
    tx_index = (tx_position + np.arange(SAMPLES)) % period
    fb_index = (fb_position + np.arange(WINDOW)) % len(feedback_i)
    return Capture(traffic_i[:, tx_index], traffic_q[:, tx_index], feedback_i[fb_index], feedback_q[fb_index])


def filter_block(h_i, h_q, x_i, x_q):
    """psum[p, n] of one block; x_* are history slices (64, 16, 8)."""
    product_i = h_i[:, None, :] * x_i - h_q[:, None, :] * x_q
    product_q = h_i[:, None, :] * x_q + h_q[:, None, :] * x_i
    a_i = product_i.reshape(GROUPS, GROUP_CHAINS, BLOCK_SAMPLES, TAPS).sum(axis=(1, 3))
    a_q = product_q.reshape(GROUPS, GROUP_CHAINS, BLOCK_SAMPLES, TAPS).sum(axis=(1, 3))
    psum_i = saturate(round_shift(a_i, 22), PSUM_BITS)
    psum_q = saturate(round_shift(a_q, 22), PSUM_BITS)
    return psum_i, psum_q


def error_block(psum_i, psum_q, y_i, y_q, samples, force_zero=True):
    e_i = saturate(y_i - psum_i.sum(axis=0), ERROR_BITS)
    e_q = saturate(y_q - psum_q.sum(axis=0), ERROR_BITS)
    if force_zero:
        early = samples < FIRST_ERROR_SAMPLE
        e_i = np.where(early, 0, e_i)
        e_q = np.where(early, 0, e_q)
    return e_i, e_q


def gradient_block(e_i, e_q, x_i, x_q):
    """g[chain, k] summed over the block, each term rounded to 2^15 first."""
    t_i = e_i[None, :, None] * x_i + e_q[None, :, None] * x_q
    t_q = e_q[None, :, None] * x_i - e_i[None, :, None] * x_q
    g_i = round_shift(t_i, 15).sum(axis=1)
    g_q = round_shift(t_q, 15).sum(axis=1)
    check_range("g_i", g_i, GRADIENT_BITS)
    check_range("g_q", g_q, GRADIENT_BITS)
    return g_i, g_q


def update_block(h_i, h_q, g_i, g_q, d_i, d_q, mu_shift):
    """Decorrelate per partition exactly, then round, scale by mu and saturate."""
    grouped_i = g_i.reshape(GROUPS, GROUP_CHAINS, TAPS)
    grouped_q = g_q.reshape(GROUPS, GROUP_CHAINS, TAPS)
    s_i = np.einsum("pcd,pdk->pck", d_i, grouped_i) - np.einsum("pcd,pdk->pck", d_q, grouped_q)
    s_q = np.einsum("pcd,pdk->pck", d_i, grouped_q) + np.einsum("pcd,pdk->pck", d_q, grouped_i)
    shift = 9 + mu_shift
    new_i = saturate(h_i + round_shift(s_i.reshape(CHAINS, TAPS), shift), COEF_BITS)
    new_q = saturate(h_q + round_shift(s_q.reshape(CHAINS, TAPS), shift), COEF_BITS)
    return new_i, new_q


def run_pass(h_i, h_q, capture, d_i, d_q, mu_shift, offset, force_zero=True, trace=None):
    """One pass of 16 blocks; returns the coefficients after the last update."""
    if not 0 <= offset <= WINDOW - SAMPLES:
        raise ValueError(f"offset {offset} outside 0..{WINDOW - SAMPLES}")
    if not 0 <= mu_shift <= 15:
        raise ValueError(f"MU_SHIFT {mu_shift} outside 0..15")
    h_i = np.asarray(h_i, dtype=np.int64).reshape(CHAINS, TAPS)
    h_q = np.asarray(h_q, dtype=np.int64).reshape(CHAINS, TAPS)
    d_i = np.asarray(d_i, dtype=np.int64).reshape(GROUPS, GROUP_CHAINS, GROUP_CHAINS)
    d_q = np.asarray(d_q, dtype=np.int64).reshape(GROUPS, GROUP_CHAINS, GROUP_CHAINS)
    check_range("h_i", h_i, COEF_BITS)
    check_range("h_q", h_q, COEF_BITS)
    check_range("d_i", d_i, MATRIX_BITS)
    check_range("d_q", d_q, MATRIX_BITS)

    for block in range(BLOCKS):
        samples = block * BLOCK_SAMPLES + np.arange(BLOCK_SAMPLES)
        x_i = capture.history_i[:, samples, :]
        x_q = capture.history_q[:, samples, :]

        psum_i, psum_q = filter_block(h_i, h_q, x_i, x_q)
        e_i, e_q = error_block(psum_i, psum_q, capture.y_i[samples + offset], capture.y_q[samples + offset],
                               samples, force_zero)
        g_i, g_q = gradient_block(e_i, e_q, x_i, x_q)
        h_i, h_q = update_block(h_i, h_q, g_i, g_q, d_i, d_q, mu_shift)

        if trace is not None:
            trace.setdefault("psum_i", []).append(psum_i)
            trace.setdefault("psum_q", []).append(psum_q)
            trace.setdefault("e_i", []).append(e_i)
            trace.setdefault("e_q", []).append(e_q)
    return h_i, h_q


def run_passes(h_i, h_q, capture, d_i, d_q, mu_shift, offset, passes, force_zero=True):
    for _ in range(passes):
        h_i, h_q = run_pass(h_i, h_q, capture, d_i, d_q, mu_shift, offset, force_zero)
    return h_i, h_q


def identity_matrix(scale=1 << 16):
    d_i = np.zeros((GROUPS, GROUP_CHAINS, GROUP_CHAINS), dtype=np.int64)
    d_i[:, np.arange(GROUP_CHAINS), np.arange(GROUP_CHAINS)] = scale
    return d_i, np.zeros_like(d_i)


def to_unsigned(value, bits):
    return int(value) & ((1 << bits) - 1)


def to_signed(value, bits):
    value = int(value) & ((1 << bits) - 1)
    return value - (1 << bits) if value >> (bits - 1) else value


def pack_pair(i, q, bits):
    return (to_unsigned(q, bits) << bits) | to_unsigned(i, bits)


def unpack_pair(word, bits):
    return to_signed(word, bits), to_signed(word >> bits, bits)
