#!/usr/bin/env python3
# Placed slack against the pending list

import argparse
import re
import sys


def read_pending(path):
    rows = {}
    try:
        with open(path) as handle:
            for line in handle:
                text = line.strip()
                if not text or text.startswith("#"):
                    continue
                key, _, reason = text.partition(" ")
                rows[key] = reason.strip()
    except FileNotFoundError:
        pass
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--report", required=True, help="the flow's wns and tns report")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--stage", default="placed")
    arguments = parser.parse_args()

    # read worst and total negative slack
    try:
        text = open(arguments.report).read()
    except OSError as error:
        print(f"FAIL slack: {error}")
        print("0 passed, 1 failed")
        return 1
    worst = re.search(r"^wns max (-?[\d.]+)", text, re.MULTILINE)
    total = re.search(r"^tns max (-?[\d.]+)", text, re.MULTILINE)
    if not worst or not total:
        print(f"FAIL slack: no wns or tns line in {arguments.report}")
        print("0 passed, 1 failed")
        return 1
    worst_ps = float(worst.group(1))
    total_ps = float(total.group(1))
    print(f"{arguments.level} {arguments.stage}: worst setup slack {worst_ps} ps, total {total_ps} ps")

    # accept negative slack only where the pending list names it
    key = f"{arguments.stage}_setup_{arguments.level}"
    if worst_ps >= 0:
        if key in read_pending(arguments.pending):
            print(f"FAIL slack: {key} is listed as pending but nothing fails under it; remove the row")
            print("0 passed, 1 failed")
            return 1
        print("PASS slack")
        print("1 passed, 0 failed")
        return 0
    reason = read_pending(arguments.pending).get(key)
    if reason:
        print(f"PASS slack: negative, listed as pending under {key}: {reason}")
        print("1 passed, 0 failed")
        return 0
    print(f"FAIL slack: negative slack not listed in {arguments.pending} under {key}")
    print("0 passed, 1 failed")
    return 1


if __name__ == "__main__":
    sys.exit(main())
