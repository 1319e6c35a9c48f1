#!/usr/bin/env python3
# Rail drop diagnosis

import argparse
import collections
import csv
import math
import re
import sys


class InputError(Exception):
    pass


def parse_pairs(texts, kind):
    pairs = {}
    for text in texts:
        name, _, value = text.partition("=")
        try:
            pairs[name] = kind(value)
        except ValueError as error:
            raise InputError(f"cannot read {text!r}") from error
    return pairs


# blocks (instances of a master) and their outlines from the DEF and the LEF's size
def read_blocks(def_path, master, size):
    blocks = {}
    units = 1000.0
    width, height = size
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            found = re.match(rf"\s*- (\S+) {re.escape(master)} \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if found:
                x, y = int(found.group(2)) / units, int(found.group(3)) / units
                turned = found.group(4) in ("E", "W", "FE", "FW")
                w, h = (height, width) if turned else (width, height)
                blocks[found.group(1)] = (x, y, x + w, y + h)
            if line.startswith("END COMPONENTS"):
                break
    if not blocks:
        raise InputError(f"{def_path} places no {master}")
    return blocks


# signal wire length on a layer inside each outline, from the DEF's NETS section
def signal_length(def_path, layer, blocks):
    units = 1000.0
    inside = collections.defaultdict(float)
    section = False
    current_layer = None
    point = None
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("NETS "):
                section = True
                continue
            if line.startswith("END NETS"):
                break
            if not section:
                continue
            found = re.search(r"(?:ROUTED|NEW) (\S+)", line)
            if not found:
                continue
            current_layer = found.group(1)
            if current_layer != layer:
                continue
            points = re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", line)
            point = None
            for x, y in points:
                x = point[0] if x == "*" and point else (None if x == "*" else int(x) / units)
                y = point[1] if y == "*" and point else (None if y == "*" else int(y) / units)
                if x is None or y is None:
                    continue
                if point:
                    for name, (x0, y0, x1, y1) in blocks.items():
                        # clip the segment to the outline
                        sx0, sx1 = sorted((point[0], x))
                        sy0, sy1 = sorted((point[1], y))
                        cx0, cx1 = max(sx0, x0), min(sx1, x1)
                        cy0, cy1 = max(sy0, y0), min(sy1, y1)
                        if cx0 <= cx1 and cy0 <= cy1:
                            inside[name] += (cx1 - cx0) + (cy1 - cy0)
                point = (x, y)
    return inside


# power.sources.NET of a sign-off configuration: [["LAYER", x, y], ...]
def read_sources(path, net):
    with open(path) as handle:
        text = handle.read()
    found = re.search(rf"sources\.{net}\s*=\s*\[(.*?)\n\]", text, re.S)
    if not found:
        raise InputError(f"{path} gives no sources for {net}")
    points = re.findall(r'\["(\w+)",\s*(-?[\d.]+),\s*(-?[\d.]+)\]', found.group(1))
    if not points:
        raise InputError(f"{path}: cannot read the sources of {net}")
    return {(layer, float(x), float(y)) for layer, x, y in points}


def read_segments(path):
    segments = []
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if not header or len(header) != 7 or header[-1] != "Current":
            raise InputError(f"{path} does not have the seven columns of a current file")
        for row in reader:
            if len(row) != 7:
                raise InputError(f"{path}: cannot read {row}")
            a = (row[0], float(row[1]), float(row[2]))
            b = (row[3], float(row[4]), float(row[5]))
            segments.append((a, b, float(row[6])))
    if not segments:
        raise InputError(f"{path} has no segments")
    return segments


def read_voltages(path):
    voltages = {}
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            voltages[row["Instance"].replace("\\", "")] = (float(row["X location"]), float(row["Y location"]), float(row["Voltage"]))
    if not voltages:
        raise InputError(f"{path} has no rows")
    return voltages


def via_level(a, b, order):
    low, high = sorted((a, b), key=order.index)
    return "V" + low[1:] if low.startswith("M") else f"{low}-{high}"


def resistance(a, b, sheet, widths, cut_ohms, cuts, order):
    if a[0] == b[0]:
        length = abs(a[1] - b[1]) + abs(a[2] - b[2])
        if a[0] not in widths:
            raise InputError(f"no width given for {a[0]}")
        return sheet[a[0]] * length / widths[a[0]], a[0]
    level = via_level(a[0], b[0], order)
    if level not in cuts:
        raise InputError(f"no cut count given for {level}")
    return cut_ohms[level] / cuts[level], level


def main():
    parser = argparse.ArgumentParser(description="Where a rail's static drop arises, from the IR check's own files")
    parser.add_argument("--current", required=True)
    parser.add_argument("--voltage", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--master", required=True, help="the hardened block's master")
    parser.add_argument("--size", required=True, help="its LEF size, WIDTHxHEIGHT in um")
    parser.add_argument("--pin-layer", required=True)
    parser.add_argument("--supply", type=float, required=True)
    parser.add_argument("--ground", action="store_true")
    parser.add_argument("--sheet", nargs="+", required=True, help="LAYER=ohms a square")
    parser.add_argument("--width", nargs="+", required=True, help="LAYER=um of the supply wires")
    parser.add_argument("--cut", nargs="+", required=True, help="VIA=ohms a cut")
    parser.add_argument("--cuts", nargs="+", required=True, help="VIA=cuts of the supply vias")
    parser.add_argument("--sources", required=True, help="the sign-off configuration file with power.sources")
    parser.add_argument("--net", required=True)
    parser.add_argument("--signal-layer", default=None, help="report signal wiring on this layer over the blocks")
    parser.add_argument("--tracks", type=float, default=None, help="track pitch of the signal layer, um")
    arguments = parser.parse_args()

    try:
        sheet = parse_pairs(arguments.sheet, float)
        widths = parse_pairs(arguments.width, float)
        cut_ohms = parse_pairs(arguments.cut, float)
        cuts = parse_pairs(arguments.cuts, int)
        size = tuple(float(value) for value in arguments.size.split("x"))
        order = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
        blocks = read_blocks(arguments.def_path, arguments.master, size)
        segments = read_segments(arguments.current)
        voltages = read_voltages(arguments.voltage)
        sources = read_sources(arguments.sources, arguments.net)
    except (InputError, OSError, ValueError) as error:
        sys.exit(f"ir_diagnosis: {error}")

    neighbours = collections.defaultdict(list)
    for a, b, current in segments:
        neighbours[a].append((b, current))
        neighbours[b].append((a, current))

    def drop_of(voltage):
        return voltage if arguments.ground else arguments.supply - voltage

    # 1. how each block takes its current
    print(f"{'block':10} {'drop mV':>8} {'sinks':>6} {'sink x':>8} {'vias':>5} {'via mA':>7} {'top 2 vias':>10} {'top 4':>6}")
    worst_block = None
    for name, (x0, y0, x1, y1) in sorted(blocks.items()):
        if name not in voltages:
            sys.exit(f"ir_diagnosis: {name} has no voltage in {arguments.voltage}")
        x, y, voltage = voltages[name]
        inside = lambda node: x0 <= node[1] <= x1 and y0 <= node[2] <= y1
        # sinks: pin-layer nodes inside the outline that no via reaches, where the current ends
        pin_nodes = {node for node in neighbours if node[0] == arguments.pin_layer and inside(node)}
        sinks = [node for node in pin_nodes if all(other[0] == arguments.pin_layer for other, _ in neighbours[node])
                 and len(neighbours[node]) >= 2]
        vias = []
        for node in pin_nodes:
            for other, current in neighbours[node]:
                if other[0] != arguments.pin_layer:
                    vias.append(current)
        vias.sort(reverse=True)
        total = sum(vias)
        # the two vias on each side of each sink take this share
        per_strap = collections.defaultdict(list)
        for node in pin_nodes:
            for other, current in neighbours[node]:
                if other[0] != arguments.pin_layer:
                    per_strap[node[2]].append(current)
        near2 = near4 = 0.0
        for currents in per_strap.values():
            currents.sort(reverse=True)
            near2 += sum(currents[:2])
            near4 += sum(currents[:4])
        sink_x = sorted({round(node[1], 3) for node in sinks})
        print(f"{name:10} {drop_of(voltage) * 1000:8.2f} {len(sinks):6d} {','.join(map(str, sink_x[:2])):>8} {len(vias):5d} "
              f"{total * 1000:7.2f} {near2 / total * 100 if total else 0:9.1f}% {near4 / total * 100 if total else 0:5.1f}%")
        if worst_block is None or drop_of(voltage) > drop_of(voltages[worst_block][2]):
            worst_block = name
    print(f"(sinks: {arguments.pin_layer} nodes inside the outline with no via; 'top 2 vias': share of the block's"
          f" current through the two busiest vias of each pin shape)")

    # 2. the worst path, from the worst block's lowest sink up to a source
    x, y, voltage = voltages[worst_block]
    start = (arguments.pin_layer, x, y)
    if start not in neighbours:
        sys.exit(f"ir_diagnosis: {worst_block}'s reported point {start} is no node of the current file")
    path = [start]
    seen = {start}
    by_level = collections.defaultdict(float)
    node = start
    steps = 0
    while node not in sources:
        # the supply comes down from the sources, so the path never goes to a lower layer
        choices = [(current, other) for other, current in neighbours[node]
                   if other not in seen and order.index(other[0]) >= order.index(node[0])]
        if not choices:
            break
        current, other = max(choices)
        ohms, level = resistance(node, other, sheet, widths, cut_ohms, cuts, order)
        by_level[level] += current * ohms
        seen.add(other)
        path.append(other)
        node = other
        steps += 1
    print()
    print(f"worst path: {worst_block} at {start}, {drop_of(voltage) * 1000:.2f} mV by the check; "
          f"{steps} steps to {node}{' (a source)' if node in sources else ' (no source reached)'}")
    total = sum(by_level.values())
    for level, drop in sorted(by_level.items(), key=lambda item: order.index(item[0]) if item[0] in order else order.index("M" + item[0][1:]) + 0.5):
        print(f"  {level:4} {drop * 1000:7.2f} mV  {drop / total * 100 if total else 0:5.1f}%")
    print(f"  sum  {total * 1000:7.2f} mV of the path's steps, against {drop_of(voltage) * 1000:.2f} mV by the check")

    # 3. signal wiring on the strap layer over the blocks
    if arguments.signal_layer:
        lengths = signal_length(arguments.def_path, arguments.signal_layer, blocks)
        print()
        for name, (x0, y0, x1, y1) in sorted(blocks.items()):
            capacity = (x1 - x0) * (y1 - y0) / arguments.tracks if arguments.tracks else 0
            share = lengths[name] / capacity * 100 if capacity else 0
            print(f"{name:10} {arguments.signal_layer} signal wire {lengths[name]:9.1f} um"
                  + (f", {share:.2f}% of the track length over the block" if capacity else ""))


if __name__ == "__main__":
    main()
