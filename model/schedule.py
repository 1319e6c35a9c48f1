#!/usr/bin/env python3
# Pass schedule check

import argparse
import os
import sys

os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import numpy as np

CHAINS = 8
TAPS = 8
MACROS = 2
BLOCK_SAMPLES = 16
BLOCKS = 16
SLOT_ITEMS = CHAINS * TAPS
DEC_ITEMS = CHAINS * CHAINS * TAPS
BLOCK_ITEMS = 2 * BLOCK_SAMPLES * SLOT_ITEMS + DEC_ITEMS
PASS_ITEMS = BLOCKS * BLOCK_ITEMS
THROUGHPUT_LIMIT = 40964
QUEUE_DEPTH = 4

FILTER, GRADIENT, DECORRELATE = 0, 1, 2

DEFAULTS = {
    "depth": 6,
    "round_trip": 8,
    "fastest_round_trip": 5,
    "update_delay": 7,
    "dec_group": 4,
}


def block_slots(order):
    """Slot order of one block as (kind, sample) pairs."""
    if order == "plan":
        slots = [("F", 0), ("F", 1)]
        for n in range(2, BLOCK_SAMPLES):
            slots += [("F", n), ("G", n - 2)]
        return slots + [("G", BLOCK_SAMPLES - 2), ("G", BLOCK_SAMPLES - 1)]
    if order == "lead1":
        slots = [("F", 0)]
        for n in range(1, BLOCK_SAMPLES):
            slots += [("F", n), ("G", n - 1)]
        return slots + [("G", BLOCK_SAMPLES - 1)]
    if order == "interleaved":
        return [(kind, n) for n in range(BLOCK_SAMPLES) for kind in ("F", "G")]
    raise ValueError(f"unknown order {order}")


def slot_fields():
    """F and G slots are k-major: lanes share k and differ in c."""
    k = np.repeat(np.arange(TAPS), CHAINS)
    c = np.tile(np.arange(CHAINS), TAPS)
    return c, k


def dec_fields(group):
    """DEC runs ascending tap groups; within a group lanes share (c, c') and differ in k."""
    groups = TAPS // group
    index = np.indices((groups, CHAINS, CHAINS, group)).reshape(4, -1)
    tap_group, c, c_prime, offset = index
    return c, c_prime, tap_group * group + offset, tap_group


def build_stream(lanes, order="plan", passes=2, stall=False, depth=6, round_trip=8, dec_group=4, **_):
    """Place every MAC item of the passes on a flat stream of L items a cycle."""
    slots = block_slots(order)
    slot_c, slot_k = slot_fields()
    dec_c, dec_cp, dec_k, dec_tap_group = dec_fields(dec_group)
    loop_cycles = depth + 1 + round_trip + 1

    columns = {name: [] for name in ("kind", "block", "sample", "c", "k", "cp", "group", "cycle")}
    pass_starts = []
    position = 0
    stall_cycles = 0
    for pass_index in range(passes):
        # Each pass starts on a cycle boundary, so the sequencer restarts its counters with whole cycles.
        position = -(-position // lanes) * lanes
        pass_starts.append(position // lanes)
        for block in range(BLOCKS):
            global_block = pass_index * BLOCKS + block
            last_filter = {}
            for kind, n in slots:
                if kind == "G" and stall:
                    ready = last_filter[n] + loop_cycles
                    if position // lanes < ready:
                        stall_cycles += ready - position // lanes
                        position = ready * lanes
                cycles = (position + np.arange(SLOT_ITEMS)) // lanes
                if kind == "F":
                    last_filter[n] = int(cycles[-1])
                columns["kind"].append(np.full(SLOT_ITEMS, FILTER if kind == "F" else GRADIENT))
                columns["block"].append(np.full(SLOT_ITEMS, global_block))
                columns["sample"].append(np.full(SLOT_ITEMS, n))
                columns["c"].append(slot_c)
                columns["k"].append(slot_k)
                columns["cp"].append(np.full(SLOT_ITEMS, -1))
                columns["group"].append(np.full(SLOT_ITEMS, -1))
                columns["cycle"].append(cycles)
                position += SLOT_ITEMS

            cycles = (position + np.arange(DEC_ITEMS)) // lanes
            columns["kind"].append(np.full(DEC_ITEMS, DECORRELATE))
            columns["block"].append(np.full(DEC_ITEMS, global_block))
            columns["sample"].append(np.full(DEC_ITEMS, -1))
            columns["c"].append(dec_c)
            columns["k"].append(dec_k)
            columns["cp"].append(dec_cp)
            columns["group"].append(dec_tap_group)
            columns["cycle"].append(cycles)
            position += DEC_ITEMS

    stream = {name: np.concatenate(parts).astype(np.int64) for name, parts in columns.items()}
    stream["pass_starts"] = pass_starts
    stream["end_cycle"] = -(-position // lanes)
    stream["stall_cycles"] = stall_cycles
    return stream


def first_last(keys, cycles, size):
    first = np.full(size, np.iinfo(np.int64).max)
    last = np.full(size, -1)
    np.minimum.at(first, keys, cycles)
    np.maximum.at(last, keys, cycles)
    return first, last


def check_throughput(stream, lanes):
    starts = stream["pass_starts"]
    usage = np.bincount(stream["cycle"], minlength=stream["end_cycle"])
    pass_cycles = starts[1] - starts[0]
    partial = []
    for index, start in enumerate(starts):
        end = starts[index + 1] if index + 1 < len(starts) else stream["end_cycle"]
        short = np.nonzero(usage[start:end] < lanes)[0]
        partial += [int(cycle) for cycle in short if cycle != end - start - 1]
    return {
        "pass_cycles": pass_cycles,
        "lane_cycles": lanes * pass_cycles,
        "idle_lanes": lanes * pass_cycles - PASS_ITEMS,
        "idle_inside": len(partial),
        "stall_cycles": stream["stall_cycles"] // len(starts),
        "ok": lanes * pass_cycles <= THROUGHPUT_LIMIT and not partial,
    }


def check_loop(stream, depth, round_trip, fastest_round_trip, **_):
    """From a sample's last filter MAC to its first gradient MAC, and the e queue."""
    kind, cycle = stream["kind"], stream["cycle"]
    key = stream["block"] * BLOCK_SAMPLES + stream["sample"]
    size = int(stream["block"].max() + 1) * BLOCK_SAMPLES
    filter_mask = kind == FILTER
    gradient_mask = kind == GRADIENT
    _, last_filter = first_last(key[filter_mask], cycle[filter_mask], size)
    first_gradient, _ = first_last(key[gradient_mask], cycle[gradient_mask], size)

    margin = first_gradient - (last_filter + depth + 1 + round_trip + 1)
    worst = int(np.argmin(margin))

    # The queue fills fastest with the shortest round trip, so occupancy is taken there.
    arrivals = np.sort(last_filter + depth + 1 + fastest_round_trip + 1)
    consumed = np.sort(first_gradient)
    probe = np.union1d(arrivals, consumed)
    occupancy = np.searchsorted(arrivals, probe, side="right") - np.searchsorted(consumed, probe, side="left")
    return {
        "loop_margin": int(margin[worst]),
        "loop_worst": (worst // BLOCK_SAMPLES % BLOCKS, worst % BLOCK_SAMPLES),
        "loop_gap": int(first_gradient[worst] - last_filter[worst]),
        "queue_peak": int(occupancy.max()),
        "ok": margin[worst] >= 0 and occupancy.max() <= QUEUE_DEPTH,
    }


def check_gradient_reads(stream, depth, **_):
    """DEC reads g_c'[k] after its last accumulation and before the next block overwrites it."""
    kind, cycle, block = stream["kind"], stream["cycle"], stream["block"]
    blocks = int(block.max() + 1)
    size = blocks * CHAINS * TAPS
    gradient_mask = kind == GRADIENT
    dec_mask = kind == DECORRELATE
    write_key = (block * CHAINS + stream["c"]) * TAPS + stream["k"]
    read_key = (block * CHAINS + stream["cp"]) * TAPS + stream["k"]
    first_write, last_write = first_last(write_key[gradient_mask], cycle[gradient_mask], size)
    first_read, last_read = first_last(read_key[dec_mask], cycle[dec_mask], size)

    after = first_read - (last_write + depth)
    span = CHAINS * TAPS
    before = (first_write[span:] + depth - 1) - last_read[:-span]
    return {
        "g_read_margin": int(after.min()),
        "g_overwrite_margin": int(before.min()),
        "ok": after.min() >= 0 and before.min() >= 0,
    }


def check_coefficient_reads(stream, update_delay, **_):
    """The next block's filter reads h_c[k] only after its update has landed."""
    kind, cycle, block = stream["kind"], stream["cycle"], stream["block"]
    blocks = int(block.max() + 1)
    size = blocks * CHAINS * TAPS
    key = (block * CHAINS + stream["c"]) * TAPS + stream["k"]
    filter_mask = kind == FILTER
    dec_mask = kind == DECORRELATE
    first_read, last_read = first_last(key[filter_mask], cycle[filter_mask], size)
    _, last_update_item = first_last(key[dec_mask], cycle[dec_mask], size)
    landed = last_update_item + update_delay

    span = CHAINS * TAPS
    after = first_read[span:] - landed[:-span]
    before = (landed - 1) - last_read
    worst = int(np.argmin(after))
    return {
        "h_read_margin": int(after[worst]),
        "h_worst": ((worst // TAPS) % CHAINS, worst % TAPS),
        "h_overwrite_margin": int(before.min()),
        "ok": after.min() >= 0 and before.min() >= 0,
    }


def check_capture_reads(stream, **_):
    """At most one word of each capture macro a cycle."""
    mask = stream["kind"] != DECORRELATE
    word = (stream["block"] % BLOCKS) * BLOCK_SAMPLES + stream["sample"] - stream["k"]
    valid = mask & (word >= 0)
    macro = stream["c"] // (CHAINS // MACROS)
    triples = np.unique(np.stack([stream["cycle"][valid], macro[valid], word[valid]]), axis=1)
    _, counts = np.unique(triples[:2], axis=1, return_counts=True)
    return {"capture_words": int(counts.max()), "ok": counts.max() <= 1}


def check_matrix_reads(stream, lanes, **_):
    """One register-file read a cycle, with the words in use held in at most `window` registers."""
    mask = stream["kind"] == DECORRELATE
    cycle = stream["cycle"][mask]
    word = stream["c"][mask] * CHAINS + stream["cp"][mask]
    use = (stream["block"][mask] * (TAPS + 1) + stream["group"][mask]) * CHAINS * CHAINS + word

    pairs = np.unique(np.stack([cycle, word]), axis=1)
    per_cycle = int(np.unique(pairs[0], return_counts=True)[1].max())

    # Read every use of a word once, as late as one read a cycle allows, and count what must be held.
    first = {}
    last = {}
    for key, when in zip(use.tolist(), cycle.tolist()):
        first.setdefault(key, when)
        last[key] = when
    order = sorted(first, key=lambda key: first[key])
    reads = [0] * len(order)
    next_read = None
    for index in range(len(order) - 1, -1, -1):
        latest = first[order[index]] - 1
        reads[index] = latest if next_read is None else min(latest, next_read - 1)
        next_read = reads[index]
    events = []
    for index, key in enumerate(order):
        events.append((reads[index] + 1, 1))
        events.append((last[key] + 1, -1))
    held = 0
    peak = 0
    for _, step in sorted(events, key=lambda event: (event[0], event[1])):
        held += step
        peak = max(peak, held)

    window = 1 if (TAPS // 2) % lanes == 0 else 2
    return {
        "d_words": per_cycle,
        "d_held": peak,
        "d_window": window,
        "d_reads": len(order) // (int(stream["block"].max()) + 1),
        "ok": per_cycle <= window and peak <= window,
    }


def check_schedule(lanes, order="plan", stall=False, **options):
    settings = dict(DEFAULTS)
    settings.update(options)
    stream = build_stream(lanes, order=order, stall=stall, **settings)
    result = {"lanes": lanes, "order": order, "stall": stall, "settings": settings}
    checks = {
        "throughput": check_throughput(stream, lanes),
        "loop": check_loop(stream, **settings),
        "gradient": check_gradient_reads(stream, **settings),
        "coefficient": check_coefficient_reads(stream, **settings),
        "capture": check_capture_reads(stream),
        "matrix": check_matrix_reads(stream, lanes),
    }
    for name, values in checks.items():
        for key, value in values.items():
            result[key if key != "ok" else f"{name}_ok"] = value
    result["failed"] = [name for name, values in checks.items() if not values["ok"]]
    result["ok"] = not result["failed"]
    return result


COLUMNS = [
    ("L", "lanes", "{}"),
    ("pass cyc", "pass_cycles", "{}"),
    ("L*cyc", "lane_cycles", "{}"),
    ("idle", "idle_lanes", "{}"),
    ("stall", "stall_cycles", "{}"),
    ("F-G gap", "loop_gap", "{}"),
    ("loop mrg", "loop_margin", "{:+d}"),
    ("at b,n", "loop_worst", "{0[0]},{0[1]}"),
    ("e queue", "queue_peak", "{}"),
    ("g rd mrg", "g_read_margin", "{:+d}"),
    ("g wr mrg", "g_overwrite_margin", "{:+d}"),
    ("h rd mrg", "h_read_margin", "{:+d}"),
    ("at c,k", "h_worst", "{0[0]},{0[1]}"),
    ("cap w", "capture_words", "{}"),
    ("D w", "d_words", "{}"),
    ("D held", "d_held", "{}"),
    ("D reads", "d_reads", "{}"),
    ("result", "failed", None),
]


LEGEND = """
margins are in cycles, and a negative margin fails
  idle      idle lane slots a pass (rounding in the last cycle at L = 3)
  F-G gap   cycles from a sample's last filter MAC to its first gradient MAC, smallest case
  loop mrg  that gap less lane depth, output register, round trip and input register
  e queue   peak e words waiting in the partition queue with a 5-cycle round trip (limit 4)
  g rd mrg  DEC read of g_c'[k] after its last accumulation has left the lane pipeline
  g wr mrg  last DEC read of g_c'[k] before the next block's first gradient MAC overwrites it
  h rd mrg  next block's filter read of h_c[k] after its update has landed
  cap w     words of one capture macro read in one cycle (limit 1)
  D w       register-file words that the lanes use in one cycle
  D held    words held at once with one read a cycle, reads as late as possible (limit 1, or 2 when
            the lanes straddle two words at L = 3 and 5)
  D reads   register-file reads per block"""


def format_table(results):
    rows = [[title for title, _, _ in COLUMNS]]
    for result in results:
        row = []
        for _, key, pattern in COLUMNS:
            if key == "failed":
                row.append("pass" if result["ok"] else "FAIL " + ",".join(result["failed"]))
            else:
                row.append(pattern.format(result[key]))
        rows.append(row)
    widths = [max(len(row[index]) for row in rows) for index in range(len(COLUMNS))]
    lines = ["  ".join(cell.rjust(width) for cell, width in zip(row, widths)) for row in rows]
    lines.insert(1, "-" * len(lines[0]))
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="cycle-by-cycle check of the pass schedule")
    parser.add_argument("--lanes", type=int, nargs="+", default=[2, 3, 4, 5])
    parser.add_argument("--order", default="plan", choices=["plan", "lead1", "interleaved"])
    parser.add_argument("--stall", action="store_true", help="hold a G slot until its error has arrived")
    parser.add_argument("--depth", type=int, default=DEFAULTS["depth"], help="lane pipeline depth")
    parser.add_argument("--round-trip", type=int, default=DEFAULTS["round_trip"])
    parser.add_argument("--update-delay", type=int, default=DEFAULTS["update_delay"])
    parser.add_argument("--dec-group", type=int, default=DEFAULTS["dec_group"], choices=[1, 2, 4, 8])
    parser.add_argument("--failing-cases", action="store_true", help="also run the orders that must fail")
    arguments = parser.parse_args()
    options = {"depth": arguments.depth, "round_trip": arguments.round_trip,
               "update_delay": arguments.update_delay, "dec_group": arguments.dec_group}

    print(f"lane depth {arguments.depth}, output register 1, error round trip {arguments.round_trip}, "
          f"input register 1, update delay {arguments.update_delay}, DEC tap group {arguments.dec_group}")
    results = []
    for lanes in arguments.lanes:
        print(f"checking order {arguments.order} at L = {lanes}", file=sys.stderr)
        results.append(check_schedule(lanes, arguments.order, arguments.stall, **options))
    print(f"\norder {arguments.order}" + (" with stalls" if arguments.stall else ""))
    print(format_table(results))
    print(LEGEND)
    status = 0 if all(result["ok"] for result in results) else 1

    if arguments.failing_cases:
        for order in ("lead1", "interleaved"):
            failing = []
            for stall in (False, True):
                print(f"checking order {order} at L = 5, stall {stall}", file=sys.stderr)
                failing.append(check_schedule(5, order, stall, **options))
            print(f"\norder {order} at L = 5, without and with stalls")
            print(format_table(failing))
    return status


if __name__ == "__main__":
    sys.exit(main())
