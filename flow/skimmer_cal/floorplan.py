# Skimmer-CAL top floorplan

import argparse
import json
import os
import re
import sys

from openroad import Design, Tech

# tracks of the platform's make_tracks.tcl (offset, pitch) in um
TRACKS = {"M4": (0.012, 0.048), "M6": (0.016, 0.064), "M7": (0.016, 0.064)}

# Partitions go on the common pitch of the M3, M5 and M7 tracks, so that
# every copy, mirrored or not, meets the top's tracks in the same way.
PARTITION_X_GRID = 0.576
ROW_HEIGHT = 0.27

# SRAM pins sit on M4 tracks at a multiple of 0.048 from the macro origin.
SRAM_Y_GRID = 2.16

# The core starts a whole number of sites from the west and east edges, inside the channels, so
# that the supply straps stop short of the pins there.
CORE_MARGIN = 4.05

# edge of each port
EDGE_OF_PORT = [
    (r"pt_in", "west"),
    (r"smp_rst_n|fb_.*", "west"),
    (r"pt_out", "east"),
    (r"coef_.*", "east"),
    (r"core_(clk|rst_n)|smp_clk|pclk|presetn|p(addr|sel|enable|write|wdata|rdata|ready|slverr)|irq", "north"),
    (r"scan_.*|test_mode", "north"),
]


def parse_arguments():
    parser = argparse.ArgumentParser(description="Write the top floorplan: outline, macros, pins, regions and grid")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="skimmer_cal")
    parser.add_argument("--out", required=True)
    parser.add_argument("--spine", type=float, default=130.0, help="spine height, um")
    parser.add_argument("--channel", type=float, default=8.0, help="gap between partitions and to the west and east edges, um")
    parser.add_argument("--edge", type=float, default=5.0, help="gap between partitions and the north and south edges, um")
    parser.add_argument("--sram-gap", type=float, default=20.0, help="gap between the two feedback SRAMs, um")
    parser.add_argument("--sram-margin", type=float, default=20.0, help="gap between the SRAMs and the south partitions, um")
    parser.add_argument("--port-strip", type=float, default=20.0, help="width of the port register regions, um")
    return parser.parse_args()


def snap(value, grid):
    return round(round(value / grid) * grid, 4)


def snap_up(value, grid):
    steps = int(value / grid)
    if steps * grid < value - 1e-6:
        steps += 1
    return round(steps * grid, 4)


def load_design(arguments):
    tech = Tech()
    for lef in arguments.lef:
        tech.readLef(lef)
    design = Design(tech)
    design.readVerilog(arguments.netlist)
    design.link(arguments.top)
    return tech, design


# find the partitions and SRAMs by their masters
def find_macros(block):
    partitions = {}
    srams = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isBlock():
            continue
        if master.getName() == "chain_group":
            index = int(re.search(r"(\d+)$", inst.getName()).group(1))
            partitions[index] = inst
        elif master.getName().startswith("fakeram7_256x32"):
            srams.append(inst)
    if sorted(partitions) != list(range(8)) or len(srams) != 2:
        sys.exit(f"floorplan: found partitions {sorted(partitions)} and {len(srams)} feedback SRAMs")
    srams.sort(key=lambda inst: inst.getName())
    return partitions, srams


def um(block, value):
    return value / block.getDbUnitsPerMicron()


# place the two rows of partitions either side of the spine
def plan_outline(block, partitions, arguments):
    master = partitions[0].getMaster()
    width = um(block, master.getWidth())
    height = um(block, master.getHeight())

    die_width = 4 * width + 5 * arguments.channel
    south_y = snap(arguments.edge, ROW_HEIGHT)
    north_y = snap(south_y + height + arguments.spine, ROW_HEIGHT)
    core_top = round(south_y + snap_up(north_y + height - south_y, ROW_HEIGHT), 4)
    die_height = round(core_top + arguments.edge, 3)

    places = {}
    for column in range(4):
        x = snap(arguments.channel + column * (width + arguments.channel), PARTITION_X_GRID)
        places[column] = (x, north_y, "R0")
        places[column + 4] = (x, south_y, "MX")

    outline = {
        "width": die_width,
        "height": die_height,
        "partition": (width, height),
        "spine": (south_y + height, north_y),
        "core": (CORE_MARGIN, south_y, round(die_width - CORE_MARGIN, 3), core_top),
    }
    return outline, places


# stand the feedback SRAMs upright near the spine's south edge, pins facing each other, with
# room below them for the wires to the south partitions' pins
def plan_srams(block, srams, outline, arguments):
    width = um(block, srams[0].getMaster().getWidth())
    centre = outline["width"] / 2
    y = snap_up(outline["spine"][0] + arguments.sram_margin, SRAM_Y_GRID)
    west_x = snap(centre - arguments.sram_gap / 2 - width, 0.036)
    east_x = snap(centre + arguments.sram_gap / 2, 0.036)
    return {srams[0].getName(): (west_x, y, "MY"), srams[1].getName(): (east_x, y, "R0")}


def bus_index(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else -1


def base_name(name):
    return re.sub(r"\[\d+\]$", "", name)


def edge_of(name):
    for pattern, edge in EDGE_OF_PORT:
        if re.fullmatch(pattern, base_name(name)):
            return edge
    sys.exit(f"floorplan: port {name} has no edge")


# order pins along the west and east edges from north to south
def order_side(names, bus, middle):
    upper = sorted((n for n in names if base_name(n) == bus and bus_index(n) < 1024), key=bus_index)
    lower = sorted((n for n in names if base_name(n) == bus and bus_index(n) >= 1024), key=bus_index)
    centre = sorted((n for n in names if base_name(n) != bus), key=lambda n: (middle.index(base_name(n)), bus_index(n)))
    return upper + centre + lower


# order pins along the north edge from west to east, clocks at the centre
def order_north(names):
    def scan_of(groups):
        chosen = []
        for group in groups:
            bits = range(24 * group, 24 * group + 24) if group < 8 else range(group, group + 8)
            for bit in bits:
                chosen += [f"scan_in[{bit}]", f"scan_out[{bit}]"]
        return chosen

    apb_in = ["pclk", "presetn", "psel", "penable", "pwrite"] + [f"paddr[{i}]" for i in range(12)]
    apb_in += [f"pwdata[{i}]" for i in range(32)]
    apb_out = ["pready", "pslverr", "irq"] + [f"prdata[{i}]" for i in range(32)]
    centre = ["core_rst_n", "smp_clk", "core_clk", "scan_clk", "scan_en", "test_mode"]
    order = scan_of([0, 4, 1, 5, 192]) + apb_in + centre + apb_out + scan_of([200, 6, 2, 7, 3])
    missing = sorted(set(names) - set(order))
    extra = sorted(set(order) - set(names))
    if missing or extra:
        sys.exit(f"floorplan: north pins not in the netlist {extra[:4]}, not ordered {missing[:4]}")
    return order


def tracks(layer, low, high, stride):
    offset, pitch = TRACKS[layer]
    first = int((low - offset) / pitch) + 1
    positions = []
    index = first
    while offset + index * pitch <= high:
        positions.append((round(offset + index * pitch, 4), layer))
        index += stride
    return positions


# spread pins evenly over the free slots
def spread(names, slots):
    if len(slots) < len(names):
        sys.exit(f"floorplan: {len(names)} pins for {len(slots)} slots")
    step = len(slots) / len(names)
    return [(name, slots[int(index * step)]) for index, name in enumerate(names)]


def plan_pins(block, outline):
    names = [bterm.getName() for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")]
    by_edge = {"west": [], "east": [], "north": []}
    for name in names:
        by_edge[edge_of(name)].append(name)

    # west and east pins on alternate M4 and M6 tracks within the spine
    low, high = outline["spine"][0] + 1.0, outline["spine"][1] - 1.0
    slots = sorted(tracks("M4", low, high, 2) + tracks("M6", low, high, 2), reverse=True)
    west = order_side(by_edge["west"], "pt_in", ["smp_rst_n", "fb_clk", "fb_rst_n", "fb_valid", "fb_data"])
    east = order_side(by_edge["east"], "pt_out", ["coef_valid", "coef_ready", "coef_data"])

    # north pins on alternate M7 tracks centred on the die
    north = order_north(by_edge["north"])
    offset, pitch = TRACKS["M7"]
    span = 2 * pitch * (len(north) - 1)
    start = snap(outline["width"] / 2 - span / 2 - offset, 2 * pitch) + offset

    pins = []
    for name, (y, layer) in spread(west, slots):
        pins.append((name, layer, 0.0, y, "west"))
    for name, (y, layer) in spread(east, slots):
        pins.append((name, layer, outline["width"], y, "east"))
    for index, name in enumerate(north):
        pins.append((name, "M7", round(start + index * 2 * pitch, 4), outline["height"], "north"))
    return pins


# port registers and the cells between them and their port, such as a reset gate or the
# inverter behind a flop's QN
def port_cells(block, names, depth=2):
    found = set()
    for name in names:
        bterm = block.findBTerm(name)
        forward = bterm.getIoType() == "INPUT"
        pending = [(bterm.getNet(), 0)]
        while pending:
            net, level = pending.pop()
            if net is None:
                continue
            for iterm in net.getITerms():
                if (iterm.getIoType() == "OUTPUT") == forward:
                    continue
                inst = iterm.getInst()
                master = inst.getMaster()
                if master.isBlock():
                    continue
                found.add(inst.getName())
                if master.getName().startswith(("DFF", "SDF")) or level >= depth:
                    continue
                for other in inst.getITerms():
                    if other.getSigType() == "SIGNAL" and (other.getIoType() == "OUTPUT") == forward:
                        pending.append((other.getNet(), level + 1))
    return sorted(found)


def write_outline(path, outline):
    core = " ".join(f"{value:.3f}" for value in outline["core"])
    with open(path, "w") as handle:
        handle.write("# generated by flow/skimmer_cal/floorplan.py\n")
        handle.write(f"export DIE_AREA = 0 0 {outline['width']:.3f} {outline['height']:.3f}\n")
        handle.write(f"export CORE_AREA = {core}\n")


def write_macros(path, places):
    with open(path, "w") as handle:
        handle.write("# generated by flow/skimmer_cal/floorplan.py\n")
        for name, (x, y, orient) in places.items():
            handle.write(f"place_macro -macro_name {{{name}}} -location {{{x:.3f} {y:.3f}}} -orientation {orient}\n")


def write_pins(path, pins):
    with open(path, "w") as handle:
        handle.write("# generated by flow/skimmer_cal/floorplan.py\n")
        for name, layer, x, y, edge in pins:
            handle.write(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x:.4f} {y:.4f}}} -force_to_die_boundary\n")


def write_regions(path, block, strips):
    scale = block.getDbUnitsPerMicron()
    with open(path, "w") as handle:
        handle.write("# generated by flow/skimmer_cal/floorplan.py\n")
        handle.write("set block [ord::get_db_block]\n")
        for name, (box, members) in strips.items():
            x1, y1, x2, y2 = (int(round(value * scale)) for value in box)
            handle.write(f"\n# {name}: {len(members)} cells\n")
            handle.write(f"set region [odb::dbRegion_create $block {name}]\n")
            handle.write(f"odb::dbBox_create $region {x1} {y1} {x2} {y2}\n")
            handle.write(f"set group [odb::dbGroup_create $region {name}]\n")
            handle.write("foreach name {\n")
            for member in members:
                handle.write(f"  {{{member}}}\n")
            handle.write("} {\n  set inst [$block findInst $name]\n  if {$inst ne \"NULL\"} {\n    $group addInst $inst\n  }\n}\n")


# power grid: rails and M5 and M6 straps for the spine's cells, M7 over the
# whole core to the partitions' M6 pins, M8 and M9 over the whole die
# (layer, width, pitch of a VDD and VSS pair, offset). M6 straps are four times sparser than
# the stock grid's because M6 carries half of the bus in the spine. M8 straps are 1.92 um wide,
# which took the worst M8 drop down by a sixth (run 025); on a 6.0 um pitch the global route
# of the spine failed twice.
GRID = [
    ("M5", 0.12, 5.4, 0.3),
    ("M6", 0.288, 21.6, 1.5),
    ("M7", 0.544, 10.8, 2.0),
    ("M8", 1.92, 8.0, 2.0),
    ("M9", 1.6, 8.0, 2.0),
]

# M7 straps over the partitions (width, pitch of a VDD and VSS pair, offset from the partition's
# edge), in place of the core's: the IR check takes each partition pin's current at one point
# on it, and with a strap of each rail every 10.8 um, up to 5.4 um of the 0.288 um M6 pin lay
# between that point and the nearest via, which was half of the top's worst drop (run 025).
# The top routes no signal over six of the partitions and uses 9% of M7 over the other two.
PARTITION_M7 = (0.544, 5.4, 1.0)

# M5 straps of the feedback SRAMs' own grid (width, spacing, pitch of a VDD and VSS pair, and
# the least distance from either macro edge). The core's M5 straps, 5.4 um apart, cross an
# 8.36 um SRAM once or twice a rail, so its M4 stripes reach M6 through a handful of vias.
SRAM_STRAPS = (0.12, 0.072, 1.08, 0.5)


# centre the SRAM straps on the macro, clear of the signal pins on either edge
def sram_strap_offset(sram_width):
    width, spacing, pitch, margin = SRAM_STRAPS
    pair = 2 * width + spacing
    count = int((sram_width - 2 * margin - pair) / pitch) + 1
    span = (count - 1) * pitch + pair
    return round((sram_width - span) / 2 + width / 2, 3)


def write_grid(path, sram_width):
    strap_width, strap_spacing, strap_pitch, _ = SRAM_STRAPS
    lines = [
        "# generated by flow/skimmer_cal/floorplan.py",
        "add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power",
        "add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground",
        "global_connect",
        "set_voltage_domain -name CORE -power VDD -ground VSS",
        "",
        "define_pdn_grid -name top -voltage_domains CORE",
        "add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins",
        "add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins",
    ]
    for layer, width, pitch, offset in GRID:
        spacing = round(pitch / 2 - width, 3)
        extend = " -extend_to_boundary" if layer in ("M8", "M9") else ""
        lines.append(f"add_pdn_stripe -grid top -layer {layer} -width {width} -spacing {spacing} -pitch {pitch} -offset {offset}{extend}")
    lines += [
        "add_pdn_connect -grid top -layers {M1 M2}",
        "add_pdn_connect -grid top -layers {M2 M5}",
        "add_pdn_connect -grid top -layers {M5 M6}",
        "add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078",
        "add_pdn_connect -grid top -layers {M7 M8}",
        "add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114",
        "",
        "define_pdn_grid -name partitions -macro -cells {chain_group} -voltage_domains CORE",
        f"add_pdn_stripe -grid partitions -layer M7 -width {PARTITION_M7[0]} -spacing {round(PARTITION_M7[1] / 2 - PARTITION_M7[0], 3)} -pitch {PARTITION_M7[1]} -offset {PARTITION_M7[2]}",
        "add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078",
        "add_pdn_connect -grid partitions -layers {M7 M8}",
        "",
        "define_pdn_grid -name srams -macro -cells {fakeram7_256x32} -halo 2.0 -voltage_domains CORE",
        f"add_pdn_stripe -grid srams -layer M5 -width {strap_width} -spacing {strap_spacing} -pitch {strap_pitch} -offset {sram_strap_offset(sram_width)}",
        "add_pdn_connect -grid srams -layers {M4 M5}",
        "add_pdn_connect -grid srams -layers {M5 M6}",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# sizes for the reports and documents
def write_summary(path, block, outline, places, strips):
    boxes = {}
    for name, (x, y, orient) in places.items():
        master = block.findInst(name).getMaster()
        boxes[name] = [x, y, round(x + um(block, master.getWidth()), 3), round(y + um(block, master.getHeight()), 3)]
    partitions = sorted((box for name, box in boxes.items() if name.startswith("u_group")), key=lambda box: (box[1], box[0]))
    gaps = []
    for row in (partitions[:4], partitions[4:]):
        gaps.append(round(row[0][0], 3))
        gaps += [round(right[0] - left[2], 3) for left, right in zip(row, row[1:])]
        gaps.append(round(outline["width"] - row[-1][2], 3))
    gaps += [round(partitions[0][1], 3), round(outline["height"] - partitions[-1][3], 3)]
    summary = {
        "die": [outline["width"], outline["height"]],
        "core": list(outline["core"]),
        "spine": list(outline["spine"]),
        "spine_height": round(outline["spine"][1] - outline["spine"][0], 3),
        "channels": {"widest": max(gaps), "narrowest": min(gaps), "all": gaps},
        "partitions": {name: box for name, box in boxes.items() if name.startswith("u_group")},
        "srams": {name: box for name, box in boxes.items() if not name.startswith("u_group")},
        "regions": {name: {"box": list(box), "cells": len(members)} for name, (box, members) in strips.items()},
    }
    with open(path, "w") as handle:
        json.dump(summary, handle, indent=2)


def main():
    arguments = parse_arguments()
    os.makedirs(arguments.out, exist_ok=True)
    tech, design = load_design(arguments)
    block = design.getBlock()
    partitions, srams = find_macros(block)
    print(f"floorplan: {len(list(block.getInsts()))} instances, {len(list(block.getBTerms()))} ports")

    # outline and macros
    outline, places = plan_outline(block, partitions, arguments)
    macro_places = {partitions[index].getName(): places[index] for index in range(8)}
    macro_places.update(plan_srams(block, srams, outline, arguments))
    print(f"floorplan: die {outline['width']:.3f} x {outline['height']:.3f} um, spine {outline['spine'][0]:.2f} to {outline['spine'][1]:.2f} um")

    # pins
    pins = plan_pins(block, outline)
    print(f"floorplan: {len(pins)} pins placed")

    # port registers into strips at the west and east ends of the spine
    core = outline["core"]
    low, high = outline["spine"]
    west_names = [n for n, _, _, _, edge in pins if edge == "west" and not re.search(r"clk|rst", n)]
    east_names = [n for n, _, _, _, edge in pins if edge == "east"]
    strips = {
        "west_ports": ((core[0], low, core[0] + arguments.port_strip, high), port_cells(block, west_names)),
        "east_ports": ((core[2] - arguments.port_strip, low, core[2], high), port_cells(block, east_names)),
    }
    for name, (_, members) in strips.items():
        print(f"floorplan: {name} holds {len(members)} cells")

    write_outline(os.path.join(arguments.out, "outline.mk"), outline)
    write_macros(os.path.join(arguments.out, "macros.tcl"), macro_places)
    write_pins(os.path.join(arguments.out, "pins.tcl"), pins)
    write_regions(os.path.join(arguments.out, "regions.tcl"), block, strips)
    write_grid(os.path.join(arguments.out, "pdn.tcl"), um(block, srams[0].getMaster().getWidth()))
    write_summary(os.path.join(arguments.out, "floorplan.json"), block, outline, macro_places, strips)
    print(f"floorplan: written to {arguments.out}")


if __name__ == "__main__":
    main()
