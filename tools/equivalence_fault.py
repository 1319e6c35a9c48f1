#!/usr/bin/env python3
# Netlist fault for the equivalence check

import argparse
import re
import sys

SWAPS = {
    "AND2x2_ASAP7_75t_R": "OR2x2_ASAP7_75t_R",
    "OR2x2_ASAP7_75t_R": "AND2x2_ASAP7_75t_R",
    "XOR2x2_ASAP7_75t_R": "XNOR2x2_ASAP7_75t_R",
}


def main():
    parser = argparse.ArgumentParser(description="Swap the cell of one gate in a netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--cell", default="AND2x2_ASAP7_75t_R", choices=sorted(SWAPS))
    parser.add_argument("--instance", help="instance to alter; the first of --cell by default")
    arguments = parser.parse_args()

    with open(arguments.netlist) as netlist:
        text = netlist.read()

    # Find the instance
    name = re.escape(arguments.instance) if arguments.instance else r"\S+"
    pattern = re.compile(r"^(\s*)" + re.escape(arguments.cell) + r"(\s+)(" + name + r")(\s*\()", re.MULTILINE)
    match = pattern.search(text)
    if not match:
        sys.exit(f"fault: no instance of {arguments.cell} found in {arguments.netlist}")

    # Swap its cell
    replacement = SWAPS[arguments.cell]
    altered = (text[:match.start()] + match.group(1) + replacement + match.group(2) + match.group(3)
               + match.group(4) + text[match.end():])
    with open(arguments.out, "w") as out:
        out.write(altered)
    line = text.count("\n", 0, match.start()) + 1
    print(f"fault: instance {match.group(3)} at line {line} changed from {arguments.cell} to {replacement}")


if __name__ == "__main__":
    main()
