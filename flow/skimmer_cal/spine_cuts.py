#!/usr/bin/env python3
# Spine cut demand from the global route

import argparse
import json

import numpy

# horizontal layers and their pitch in um
PITCH = {"M2": 0.036, "M4": 0.048, "M6": 0.064}


def parse_arguments():
    parser = argparse.ArgumentParser(description="Count the horizontal wires that cross each cut of the spine")
    parser.add_argument("--guides", required=True, help="route guides of the global route")
    parser.add_argument("--floorplan", required=True, help="floorplan.json of the generator")
    parser.add_argument("--usable", type=float, default=0.75, help="share of M4 and M6 tracks that routing can use")
    parser.add_argument("--step", type=float, default=1.0, help="distance between cuts, um")
    parser.add_argument("--report", required=True)
    return parser.parse_args()


# horizontal guide boxes whose middle lies in the spine: net index, layer, x1, x2
def read_guides(path, low, high):
    names = {}
    rows = []
    net = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 1 and words[0] not in ("(", ")"):
                net = names.setdefault(words[0], len(names))
            elif len(words) == 5 and words[4] in PITCH:
                x1, y1, x2, y2 = (int(value) for value in words[:4])
                if low <= (y1 + y2) / 2000 <= high:
                    rows.append((net, list(PITCH).index(words[4]), x1 / 1000, x2 / 1000))
    return numpy.array(rows, dtype=float).reshape(-1, 4)


# spine height that carries a demand on M4 and M6, with M4 lost over a blocked band
def height_for(demand, usable, blocked):
    per_um = 1 / PITCH["M4"] + 1 / PITCH["M6"]
    return (demand / usable + blocked / PITCH["M4"]) / per_um


def main():
    arguments = parse_arguments()
    with open(arguments.floorplan) as handle:
        plan = json.load(handle)
    low, high = plan["spine"]
    spine = high - low
    srams = [(box[0], box[2], box[3] - box[1]) for name, box in plan["srams"].items()]
    print(f"spine_cuts: spine {low:.2f} to {high:.2f} um, reading {arguments.guides}")
    boxes = read_guides(arguments.guides, low, high)

    # count the nets across each cut, all horizontal layers together and on each
    cuts = numpy.arange(plan["core"][0] + arguments.step, plan["core"][2], arguments.step)
    rows = []
    for x in cuts:
        across = boxes[(boxes[:, 2] < x) & (boxes[:, 3] > x)]
        nets = len(numpy.unique(across[:, 0]))
        layers = [len(numpy.unique(across[across[:, 1] == index][:, 0])) for index in range(len(PITCH))]
        blocked = sum(height for x1, x2, height in srams if x1 <= x <= x2)
        capacity = arguments.usable * ((spine - blocked) / PITCH["M4"] + spine / PITCH["M6"])
        rows.append((x, nets, *layers, blocked, capacity, height_for(nets, arguments.usable, blocked)))

    busiest = max(rows, key=lambda row: row[7])
    with open(arguments.report, "w") as handle:
        handle.write(f"spine {low:.2f} to {high:.2f} um ({spine:.2f} um), {arguments.usable:.0%} of M4 and M6 usable, M2 left to cells\n")
        handle.write("x_um nets on_M2 on_M4 on_M6 m4_blocked_um capacity_M4_M6 spine_needed_um\n")
        for row in rows:
            handle.write("{:.1f} {} {} {} {} {:.0f} {:.0f} {:.1f}\n".format(*row))
        summary = (f"busiest cut at x = {busiest[0]:.1f} um: {busiest[1]} nets ({busiest[2]} routed on M2, "
                   f"{busiest[3]} on M4, {busiest[4]} on M6), M4 blocked over {busiest[5]:.0f} um; "
                   f"M4 and M6 carry {busiest[6]:.0f} here; a spine of {busiest[7]:.1f} um carries them on M4 and M6 alone")
        handle.write(summary + "\n")
    print(f"spine_cuts: {summary}")


if __name__ == "__main__":
    main()
