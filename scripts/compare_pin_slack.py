#!/usr/bin/env python3
"""Compare the slack at the partition pins of the top between two releases' partition views.

Reads FOLDER/RELEASE_MODE_CORNER.txt (pin, setup and hold slack in ps) for SS, TT and FF in
func and shift, lists every pin whose slack changed by more than the tolerance, and fails when
a report is missing or unread, when the two releases time different pins, or when any slack of
the later release is negative.
"""

import argparse
import math
import pathlib
import sys

MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")


def read(path):
    slacks = {}
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != ["pin", "setup_ps", "hold_ps"]:
        raise ValueError(f"{path}: no header")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 3:
            raise ValueError(f"{path}:{number}: unread line: {line}")
        slacks[fields[0]] = tuple(value(field, path, number) for field in fields[1:])
    if not slacks:
        raise ValueError(f"{path}: no pins")
    return slacks


def value(field, path, number):
    if field.upper() in ("INF", "INFINITY", "1E+30", "1E30"):
        return math.inf
    try:
        number_value = float(field)
    except ValueError:
        raise ValueError(f"{path}:{number}: unread slack {field}")
    return math.inf if abs(number_value) >= 1e29 else number_value


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", required=True)
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--tolerance", type=float, default=0.05, help="ps")
    parser.add_argument("--table", required=True)
    arguments = parser.parse_args()
    folder = pathlib.Path(arguments.folder)
    failures = []
    rows = []
    worst = {}
    for mode in MODES:
        for corner in CORNERS:
            try:
                before = read(folder / f"{arguments.before}_{mode}_{corner}.txt")
                after = read(folder / f"{arguments.after}_{mode}_{corner}.txt")
            except (OSError, ValueError) as error:
                failures.append(str(error))
                continue
            if set(before) != set(after):
                failures.append(f"{mode} {corner}: the releases time different pins")
                continue
            for pin, (setup, hold) in sorted(after.items()):
                old_setup, old_hold = before[pin]
                for kind, old, new in (("setup", old_setup, setup), ("hold", old_hold, hold)):
                    key = (mode, corner, kind)
                    if new < worst.get(key, (math.inf,))[0]:
                        worst[key] = (new, pin)
                    if new < 0:
                        failures.append(f"{mode} {corner} {kind} {pin}: {new:.2f} ps")
                    changed = (math.isinf(old) != math.isinf(new)) or (
                        not math.isinf(old) and abs(new - old) > arguments.tolerance)
                    if changed:
                        rows.append(f"{mode}\t{corner}\t{kind}\t{pin}\t{old:.2f}\t{new:.2f}")
    with open(arguments.table, "w") as table:
        table.write(f"mode\tcorner\tcheck\tpin\t{arguments.before}_ps\t{arguments.after}_ps\n")
        table.write("\n".join(rows) + ("\n" if rows else ""))
    for (mode, corner, kind), (slack, pin) in sorted(worst.items()):
        print(f"pin slack: {mode} {corner} {kind}: worst {slack:.2f} ps at {pin} on {arguments.after}'s views")
    print(f"pin slack: {len(rows)} pin checks changed by more than {arguments.tolerance} ps, listed in {arguments.table}")
    if failures:
        for line in failures[:40]:
            print(f"pin slack: FAIL: {line}")
        return 1
    print("pin slack: PASS: no negative slack at the partition pins on the later views")
    return 0


if __name__ == "__main__":
    sys.exit(main())
