#!/usr/bin/env python3
# Floorplan and scan target check

import argparse
import glob
import os
import re
import sys
from collections import defaultdict

LEGAL_ORIENTS = {"N", "S", "FN", "FS"}
ORIENT_NAMES = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}


# parse LEF sizes and classes
def read_lefs(paths):
    macros = {}
    name = None
    for path in paths:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"class": "", "size": (0.0, 0.0), "pins": {}}
                elif name and words[0] == "CLASS" and not macros[name]["class"]:
                    macros[name]["class"] = words[1]
                elif name and words[0] == "SIZE":
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return macros


# parse the DEF sections used here
def read_def(path):
    design = {"units": 1000.0, "die": None, "components": {}, "pins": {}, "nets": {}, "rows": 0}
    section = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if not text:
                continue
            if section is None:
                words = text.split()
                if words[0] == "UNITS":
                    design["units"] = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(value) for value in re.findall(r"-?\d+\.?\d*", text)]
                    design["die"] = [value / design["units"] for value in numbers[:4]]
                elif words[0] == "ROW":
                    design["rows"] += 1
                elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = words[0]
                continue
            if text.startswith("END " + section):
                section = None
                continue
            statement += " " + text
            if not text.endswith(";"):
                continue
            parse_statement(design, section, statement.strip())
            statement = ""
    return design


def parse_statement(design, section, statement):
    units = design["units"]
    if not statement.startswith("-"):
        return
    words = statement.split()
    if section == "COMPONENTS":
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        entry = {"master": words[2], "placed": None, "orient": None}
        if place:
            entry["placed"] = (int(place.group(2)) / units, int(place.group(3)) / units)
            entry["orient"] = place.group(4)
        design["components"][words[1]] = entry
    elif section == "PINS":
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        layer = re.search(r"\+ LAYER (\w+)", statement)
        net = re.search(r"\+ NET (\S+)", statement)
        use = re.search(r"\+ USE (\w+)", statement)
        entry = {
            "placed": (int(place.group(2)) / units, int(place.group(3)) / units) if place else None,
            "layer": layer.group(1) if layer else None,
            "net": net.group(1) if net else words[1],
            "use": use.group(1) if use else "SIGNAL",
        }
        design["pins"][words[1]] = entry
    elif section == "NETS":
        connections = re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0])
        design["nets"][words[1]] = connections


# read make-style settings of the flow
def read_config(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*(?:export\s+)?(\w+)\s*\??:?=\s*(.*)", line)
            if match:
                settings[match.group(1)] = match.group(2).strip()
    return settings


def read_pending(path):
    rows = {}
    if path and os.path.exists(path):
        with open(path) as handle:
            for line in handle:
                text = line.strip()
                if text and not text.startswith("#"):
                    key, _, reason = text.partition(" ")
                    rows[key] = reason.strip()
    return rows


class Report:
    def __init__(self, level, pending):
        self.level = level
        self.pending = pending
        self.failures = 0
        self.passes = 0
        self.open = 0

    # a miss listed in the pending list is open, not failed; a listed item that passes is a stale row
    def item(self, name, ok, detail):
        key = f"floorplan_{self.level}_{name}"
        if ok and key in self.pending:
            print(f"FAIL {name}: {detail}; passes, but {key} is still listed as pending")
            self.failures += 1
        elif ok:
            print(f"PASS {name}: {detail}")
            self.passes += 1
        elif key in self.pending:
            print(f"OPEN {name}: {detail}; listed as pending: {self.pending[key]}")
            self.open += 1
        else:
            print(f"FAIL {name}: {detail}")
            self.failures += 1


def strip_bus(name):
    return re.sub(r"\[\d+\]$", "", name).replace("\\", "")


# pin side within a margin of the die edge
def pin_side(position, die, margin=1.0):
    x, y = position
    sides = []
    if abs(x - die[0]) <= margin:
        sides.append("west")
    if abs(x - die[2]) <= margin:
        sides.append("east")
    if abs(y - die[1]) <= margin:
        sides.append("south")
    if abs(y - die[3]) <= margin:
        sides.append("north")
    return sides


def check_layers(report, settings, top_layer):
    layer = settings.get("MAX_ROUTING_LAYER", "")
    report.item("routing_layers", layer == top_layer, f"MAX_ROUTING_LAYER = {layer or 'unset'}, wanted {top_layer}")


def macro_instances(design, lefs):
    found = {}
    for name, entry in design["components"].items():
        lef = lefs.get(entry["master"])
        if lef and lef["class"] == "BLOCK":
            found[name] = entry
    return found


def check_orientations(report, macros):
    bad = [f"{name} {ORIENT_NAMES.get(entry['orient'], entry['orient'])}" for name, entry in macros.items() if entry["orient"] not in LEGAL_ORIENTS]
    unplaced = [name for name, entry in macros.items() if entry["placed"] is None]
    report.item("macro_orientation", not bad and not unplaced and bool(macros), f"{len(macros)} macros; illegal: {bad or 'none'}; unplaced: {unplaced or 'none'}")


def boxes_of_macros(macros, lefs, halo):
    boxes = []
    for name, entry in macros.items():
        width, height = lefs[entry["master"]]["size"]
        if entry["orient"] in ("W", "E", "FW", "FE"):
            width, height = height, width
        x, y = entry["placed"]
        boxes.append((name, x - halo, y - halo, x + width + halo, y + height + halo))
    return boxes


def check_keepouts(report, design, lefs, macros, halo):
    boxes = boxes_of_macros(macros, lefs, halo - 0.01)
    inside = []
    for name, entry in design["components"].items():
        if name in macros or entry["placed"] is None:
            continue
        lef = lefs.get(entry["master"])
        if not lef or lef["class"] != "CORE":
            continue
        if entry["master"].startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        x, y = entry["placed"]
        width, height = lef["size"]
        for box in boxes:
            if x < box[3] and x + width > box[1] and y < box[4] and y + height > box[2]:
                inside.append(f"{name} in {box[0]}")
                break
    report.item("keepouts", not inside, f"halo {halo} um around {len(boxes)} macros; cells inside: {len(inside)} {inside[:3]}")


def check_utilization(report, design, lefs, macros, halo, target, tolerance):
    die = design["die"]
    core_area = (die[2] - die[0]) * (die[3] - die[1])
    macro_area = sum((box[3] - box[1]) * (box[4] - box[2]) for box in boxes_of_macros(macros, lefs, halo))
    cell_area = 0.0
    for name, entry in design["components"].items():
        lef = lefs.get(entry["master"])
        if name in macros or not lef or lef["class"] != "CORE":
            continue
        if entry["master"].startswith(("FILLER", "DECAP")):
            continue
        cell_area += lef["size"][0] * lef["size"][1]
    free = core_area - macro_area
    utilization = 100.0 * cell_area / free if free > 0 else 0.0
    ok = abs(utilization - target) <= tolerance
    report.item("utilization", ok, f"{utilization:.1f}% of {free:.0f} um2 left by macros and halos (target {target}% +- {tolerance})")


# find the next scan input behind buffers and inverters
def follow_net(net, pins_on_net, net_of, components, seen):
    frontier = [net]
    visited = set()
    while frontier:
        current = frontier.pop(0)
        if current in visited or not current:
            continue
        visited.add(current)
        for component, pin in pins_on_net.get(current, []):
            if pin == "SI" and component not in seen:
                return component, current
        for component, pin in pins_on_net.get(current, []):
            master = components.get(component, {}).get("master", "")
            if pin == "A" and master.startswith(("BUF", "HB", "INV")):
                frontier.append(net_of.get((component, "Y"), ""))
    return None, net


def reaches_port(net, pins_on_net, net_of, components, port):
    frontier = [net]
    visited = set()
    while frontier:
        current = frontier.pop(0)
        if current in visited or not current:
            continue
        visited.add(current)
        for component, pin in pins_on_net.get(current, []):
            if component == "PIN" and pin == port:
                return True
            master = components.get(component, {}).get("master", "")
            if pin == "A" and master.startswith(("BUF", "HB", "INV")):
                frontier.append(net_of.get((component, "Y"), ""))
    return False


# trace scan chains from scan_in to scan_out
def check_chains(report, design, expected_chains, max_flops, first_stage_pattern, first_chain=0):
    pins_on_net = defaultdict(list)
    driver_pin = {}
    for net, connections in design["nets"].items():
        for component, pin in connections:
            pins_on_net[net].append((component, pin))
    net_of = {}
    for net, connections in design["nets"].items():
        for component, pin in connections:
            net_of[(component, pin)] = net
    chains = []
    problems = []
    for index in range(first_chain, first_chain + expected_chains):
        port = f"scan_in[{index}]"
        if port not in design["pins"]:
            problems.append(f"{port} missing")
            continue
        net = design["pins"][port]["net"]
        flops = []
        seen = set()
        while True:
            next_flop, net = follow_net(net, pins_on_net, net_of, design["components"], seen)
            if next_flop is None:
                break
            seen.add(next_flop)
            flops.append(next_flop)
            net = net_of.get((next_flop, "QN"), "")
        ends_at = reaches_port(net, pins_on_net, net_of, design["components"], f"scan_out[{index}]")
        if not ends_at:
            problems.append(f"chain {index} does not reach scan_out[{index}] ({len(flops)} flops traced)")
        chains.append(flops)
    lengths = [len(chain) for chain in chains]
    longest = max(lengths) if lengths else 0
    bad_ends = [chain[-1] for chain in chains if chain and re.search(first_stage_pattern, chain[-1])]
    ok = not problems and longest <= max_flops and bool(lengths) and min(lengths) > 0 and not bad_ends
    detail = f"{len(chains)} chains from scan_in[{first_chain}], longest {longest} (limit {max_flops}); ending on a synchronizer's first stage: {bad_ends or 'none'}; problems: {problems[:3] or 'none'}"
    report.item("scan_chains", ok, detail)


def check_partition_pins(report, design):
    die = design["die"]
    wrong = []
    for name, entry in design["pins"].items():
        if entry["use"] in ("POWER", "GROUND") or entry["placed"] is None:
            continue
        if "south" not in pin_side(entry["placed"], die):
            wrong.append(name)
    report.item("pin_sides", not wrong, f"{len(design['pins'])} pins, off the south edge: {len(wrong)} {wrong[:3]}")


def check_capture_srams(report, macros, lefs, die):
    captures = {name: entry for name, entry in macros.items() if entry["master"] == "fakeram_256x128"}
    notes = []
    ok = len(captures) == 2
    for name, entry in captures.items():
        width = lefs[entry["master"]]["size"][0]
        x = entry["placed"][0]
        west = x - die[0] < (die[2] - die[0]) / 2
        # the pins sit on the macro's left edge, so the west macro is mirrored to face inward
        wanted = "FN" if west else "N"
        edge_gap = x - die[0] if west else die[2] - (x + width)
        if entry["orient"] != wanted or edge_gap > 12.0:
            ok = False
        notes.append(f"{name} {'west' if west else 'east'} {ORIENT_NAMES.get(entry['orient'])} {edge_gap:.1f} um from edge")
    report.item("capture_srams", ok, "; ".join(notes) or "none found")


TOP_SIDES = [
    ("pt_in", "west"), ("pt_out", "east"), ("fb_data", "west"), ("fb_valid", "west"), ("fb_clk", "west"),
    ("fb_rst_n", "west"), ("smp_clk", "north"), ("smp_rst_n", "west"), ("coef_data", "east"), ("coef_valid", "east"),
    ("coef_ready", "east"), ("core_clk", "north"), ("core_rst_n", "north"), ("pclk", "north"), ("presetn", "north"),
    ("paddr", "north"), ("psel", "north"), ("penable", "north"), ("pwrite", "north"), ("pwdata", "north"),
    ("prdata", "north"), ("pready", "north"), ("pslverr", "north"), ("irq", "north"), ("scan_clk", "north"),
    ("scan_en", "north"), ("test_mode", "north"), ("scan_in", "north"), ("scan_out", "north"),
]


def check_top_pins(report, design):
    die = design["die"]
    sides = dict(TOP_SIDES)
    wrong = []
    unknown = []
    for name, entry in design["pins"].items():
        if entry["use"] in ("POWER", "GROUND") or entry["placed"] is None:
            continue
        base = strip_bus(name)
        if base not in sides:
            unknown.append(name)
        elif sides[base] not in pin_side(entry["placed"], die):
            wrong.append(name)
    report.item("pin_sides", not wrong and not unknown, f"{len(design['pins'])} pins, on a wrong edge: {len(wrong)} {wrong[:3]}, not in the port table: {unknown[:3]}")


def check_top_partitions(report, design, macros, lefs, channel):
    die = design["die"]
    groups = {name: entry for name, entry in macros.items() if entry["master"] == "chain_group"}
    orient_bad = []
    for index in range(8):
        name = f"u_group{index}"
        entry = groups.get(name)
        wanted = "N" if index < 4 else "FS"
        if entry is None or entry["orient"] != wanted:
            orient_bad.append(name)
    report.item("partition_orientation", not orient_bad and len(groups) == 8, f"{len(groups)} partitions, wrong or missing: {orient_bad or 'none'}")

    # measure gaps along each row and to the die edges
    gaps = []
    for row in (range(0, 4), range(4, 8)):
        boxes = []
        for index in row:
            entry = groups.get(f"u_group{index}")
            if entry is None:
                continue
            width, height = lefs["chain_group"]["size"]
            x, y = entry["placed"]
            boxes.append((x, y, x + width, y + height))
        boxes.sort()
        if not boxes:
            continue
        gaps.append(boxes[0][0] - die[0])
        gaps.append(die[2] - boxes[-1][2])
        for left, right in zip(boxes, boxes[1:]):
            gaps.append(right[0] - left[2])
        outer = min(box[1] for box in boxes) - die[1] if row.start >= 4 else die[3] - max(box[3] for box in boxes)
        gaps.append(outer)
    widest = max(gaps) if gaps else float("inf")
    report.item("channels", bool(gaps) and widest <= channel and min(gaps) >= 0, f"widest channel {widest:.2f} um (limit {channel}), narrowest {min(gaps) if gaps else 0:.2f} um")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=["chain_group", "skimmer_cal"])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--halo", type=float, default=2.0)
    parser.add_argument("--utilization", type=float, default=62.0)
    parser.add_argument("--tolerance", type=float, default=3.0)
    parser.add_argument("--chains", type=int, default=24)
    parser.add_argument("--first-chain", type=int, default=0, help="port index of the level's first chain")
    parser.add_argument("--max-flops", type=int, default=600)
    parser.add_argument("--channel", type=float, default=12.0)
    parser.add_argument("--first-stage", default=r"first_stage")
    parser.add_argument("--skip-chains", action="store_true", help="report chains as not stitched and fail them")
    parser.add_argument("--pending", default="signoff/pending")
    arguments = parser.parse_args()

    report = Report(arguments.level, read_pending(arguments.pending))
    for path in [arguments.def_path, arguments.config] + arguments.lef:
        if not os.path.exists(path):
            print(f"FAIL input: {path} is missing")
            print("0 passed, 1 failed")
            return 1
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
    lef_paths = sorted(glob.glob(os.path.join(platform, "*.lef"))) + arguments.lef
    print(f"reading {len(lef_paths)} LEF files and {arguments.def_path}")
    lefs = read_lefs(lef_paths)
    design = read_def(arguments.def_path)
    settings = read_config(arguments.config)
    if design["die"] is None:
        report.item("die", False, "no DIEAREA in the DEF")
        print(f"{report.passes} passed, {report.failures} failed")
        return 1
    macros = macro_instances(design, lefs)
    print(f"die {design['die']}, {len(design['components'])} components, {len(macros)} macros, {len(design['pins'])} pins")

    # run the checks of the level
    if arguments.level == "chain_group":
        check_layers(report, settings, "M6")
        check_orientations(report, macros)
        check_capture_srams(report, macros, lefs, design["die"])
        check_keepouts(report, design, lefs, macros, arguments.halo)
        check_utilization(report, design, lefs, macros, arguments.halo, arguments.utilization, arguments.tolerance)
        check_partition_pins(report, design)
    else:
        check_layers(report, settings, "M7")
        check_orientations(report, macros)
        check_top_partitions(report, design, macros, lefs, arguments.channel)
        check_keepouts(report, design, lefs, {name: entry for name, entry in macros.items() if entry["master"] != "chain_group"}, arguments.halo)
        check_top_pins(report, design)
    if arguments.skip_chains:
        report.item("scan_chains", False, "chains are not stitched in this database")
    else:
        check_chains(report, design, arguments.chains, arguments.max_flops, arguments.first_stage, arguments.first_chain)

    if report.open:
        print(f"{report.open} open items are listed as pending")
    print(f"{report.passes} passed, {report.failures} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
