#!/usr/bin/env python3
# Supply sources for the IR check

import argparse
import math
import re

# bumps: each rail on its own 50 um square grid, the VSS grid shifted by half a pitch in x and y
BUMP_PITCH = 50.0
PAD = 16.0
POINTS_ALONG = (-6.0, 0.0, 6.0)
LAYER = "M9"


def parse_arguments():
    parser = argparse.ArgumentParser(description="List the IR source points of both rails under each bump's pad")
    parser.add_argument("--def", dest="def_path", required=True, help="layout with the power grid")
    parser.add_argument("--out", required=True)
    parser.add_argument("--over-partitions", action="store_true",
                        help="columns of both rails over the partitions' centres, rails on alternate rows")
    parser.add_argument("--partition-width", type=float, default=143.64)
    return parser.parse_args()


# the die and the centre lines of each rail's M9 straps
def read_grid(path):
    units = 1000.0
    die = None
    straps = {"VDD": [], "VSS": []}
    net = None
    in_special = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = [value / units for value in numbers[:4]]
            elif line.startswith("SPECIALNETS"):
                in_special = True
            elif line.startswith("END SPECIALNETS"):
                break
            elif in_special:
                start = re.match(r"\s*- (\S+)", line)
                if start:
                    net = start.group(1)
                wire = re.search(rf"(?:ROUTED|NEW) {LAYER} (\d+) .*?\( (-?\d+) (-?\d+)(?: \d+)? \) \( (\*|-?\d+) (\*|-?\d+)", line)
                if wire and net in straps:
                    x1, y1 = int(wire.group(2)), int(wire.group(3))
                    x2 = x1 if wire.group(4) == "*" else int(wire.group(4))
                    y2 = y1 if wire.group(5) == "*" else int(wire.group(5))
                    if x1 == x2:
                        straps[net].append((x1 / units, min(y1, y2) / units, max(y1, y2) / units))
    return die, straps


# place the bumps on a half-pitch lattice: VDD where row and column are both even, VSS where both
# are odd, and no bump where they differ
def bump_sites(die):
    step = BUMP_PITCH / 2
    width, height = die[2] - die[0], die[3] - die[1]
    columns = int((width - PAD) / step) + 1
    rows = int((height - PAD) / step) + 1
    x0 = die[0] + (width - (columns - 1) * step) / 2
    y0 = die[1] + (height - (rows - 1) * step) / 2
    for row in range(rows):
        for column in range(columns):
            if row % 2 != column % 2:
                continue
            rail = "VDD" if row % 2 == 0 else "VSS"
            yield rail, round(x0 + column * step, 3), round(y0 + row * step, 3)


# the partitions' centres in x, from their placement in the DEF and their width
def partition_centres(path, master, width):
    units = 1000.0
    centres = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            found = re.match(rf"\s*- \S+ {master} \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if found:
                centres.append(int(found.group(1)) / units + width / 2)
            if line.startswith("END COMPONENTS"):
                break
    if not centres:
        raise SystemExit(f"ir_sources: {path} places no {master}")
    return centres


# place the bumps in columns 50 um apart that pass over the partitions' centres, both rails in
# each column, VDD and VSS on alternate rows 25 um apart: each rail still on a 50 um square grid
def bump_sites_over(die, centres):
    step = BUMP_PITCH / 2
    # the column phase nearest every centre (circular mean of the centres modulo the pitch)
    angle = sum(math.cos(2 * math.pi * c / BUMP_PITCH) for c in centres), sum(math.sin(2 * math.pi * c / BUMP_PITCH) for c in centres)
    phase = (math.atan2(angle[1], angle[0]) / (2 * math.pi) * BUMP_PITCH) % BUMP_PITCH
    first = phase
    while first - BUMP_PITCH >= die[0] + PAD / 2:
        first -= BUMP_PITCH
    while first < die[0] + PAD / 2:
        first += BUMP_PITCH
    height = die[3] - die[1]
    rows = int((height - PAD) / step) + 1
    y0 = die[1] + (height - (rows - 1) * step) / 2
    x = first
    while x <= die[2] - PAD / 2:
        for row in range(rows):
            yield ("VDD" if row % 2 == 0 else "VSS"), round(x, 3), round(y0 + row * step, 3)
        x += BUMP_PITCH


def main():
    arguments = parse_arguments()
    die, straps = read_grid(arguments.def_path)
    print(f"ir_sources: {len(straps['VDD'])} VDD and {len(straps['VSS'])} VSS straps on {LAYER}")

    # points on the rail's straps under each pad
    points = {"VDD": [], "VSS": []}
    bumps = {"VDD": 0, "VSS": 0}
    if arguments.over_partitions:
        sites = bump_sites_over(die, partition_centres(arguments.def_path, "chain_group", arguments.partition_width))
    else:
        sites = bump_sites(die)
    for rail, x, y in sites:
        under = [strap for strap in straps[rail] if abs(strap[0] - x) <= PAD / 2 and strap[1] <= y - PAD / 2 and strap[2] >= y + PAD / 2]
        if not under:
            raise SystemExit(f"ir_sources: no {rail} strap under the bump at ({x}, {y})")
        bumps[rail] += 1
        for strap_x, _, _ in under:
            for offset in POINTS_ALONG:
                points[rail].append((strap_x, round(y + offset, 3)))

    with open(arguments.out, "w") as handle:
        handle.write("# generated by flow/skimmer_cal/ir_sources.py: bumps on a 50 um pitch per rail, VDD and VSS\n")
        if arguments.over_partitions:
            handle.write("# in the same columns over the partitions' centres, on alternate rows 25 um apart, each given\n")
            handle.write(f"# as points on its {LAYER} straps under its {PAD:.0f} um pad\n")
        else:
            handle.write(f"# interleaved, each given as points on its {LAYER} straps under its {PAD:.0f} um pad\n")
        handle.write("[power]\n")
        for rail in ("VDD", "VSS"):
            listed = ",\n  ".join(f'["{LAYER}", {x:.3f}, {y:.3f}]' for x, y in points[rail])
            handle.write(f"sources.{rail} = [\n  {listed},\n]\n")
    for rail in ("VDD", "VSS"):
        per_bump = len(points[rail]) / bumps[rail]
        print(f"ir_sources: {rail} {bumps[rail]} bumps, {len(points[rail])} points ({per_bump:.1f} a bump)")
    print(f"ir_sources: written {arguments.out}")


if __name__ == "__main__":
    main()
