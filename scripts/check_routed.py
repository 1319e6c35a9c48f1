#!/usr/bin/env python3
# Routed slack and router DRC against the pending list

import argparse
import re
import sys

from check_slack import read_pending


# count the violations in the router's DRC report
def count_drc(path):
    count = 0
    with open(path) as handle:
        for line in handle:
            if line.lstrip().lower().startswith("violation type"):
                count += 1
    return count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--report", required=True, help="final_wns.txt of the routed level")
    parser.add_argument("--drc", required=True, help="the router's DRC report")
    parser.add_argument("--pending", default="signoff/pending")
    arguments = parser.parse_args()
    pending = read_pending(arguments.pending)
    figures = {}

    # read worst slack, setup and hold
    try:
        text = open(arguments.report).read()
        for side in ("max", "min"):
            worst = re.search(rf"^wns {side} (-?[\d.]+)", text, re.MULTILINE)
            total = re.search(rf"^tns {side} (-?[\d.]+)", text, re.MULTILINE)
            if not worst or not total:
                raise ValueError(f"no wns or tns {side} line in {arguments.report}")
            figures[side] = (float(worst.group(1)), float(total.group(1)))
        figures["drc"] = count_drc(arguments.drc)
    except (OSError, ValueError) as error:
        print(f"FAIL routed: {error}")
        print("0 passed, 1 failed")
        return 1

    # judge each item, accepting a miss only where the pending list names it
    items = [
        ("setup", f"routed_setup_{arguments.level}", figures["max"][0] < 0, f"worst {figures['max'][0]} ps, total {figures['max'][1]} ps"),
        ("hold", f"routed_hold_{arguments.level}", figures["min"][0] < 0, f"worst {figures['min'][0]} ps, total {figures['min'][1]} ps"),
        ("drc", f"route_drc_{arguments.level}", figures["drc"] > 0, f"{figures['drc']} violations"),
    ]
    passed = failed = 0
    for name, key, missed, text in items:
        listed = key in pending
        if missed and listed:
            print(f"PASS {name}: {text}, listed as pending under {key}")
            passed += 1
        elif missed:
            print(f"FAIL {name}: {text}, not listed in {arguments.pending} under {key}")
            failed += 1
        elif listed:
            print(f"FAIL {name}: {text} meets its target, but {key} is still listed as pending; remove the row")
            failed += 1
        else:
            print(f"PASS {name}: {text}")
            passed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
