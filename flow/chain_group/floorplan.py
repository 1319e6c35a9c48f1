#!/usr/bin/env python3
# chain_group floorplan

import argparse
import math
import re
import sys
from pathlib import Path

UTILIZATION = 0.62
ASPECT = 130.0 / 110.0
HALO = 2.0
MARGIN = 1.08
SITE = 0.054
ROW = 0.27
GRID = 1.08
TAP_DISTANCE = 25.0
TAP_CELL = "TAPCELL_ASAP7_75t_R"
PORT_BUFFER = "BUFx2_ASAP7_75t_R"
PIN_LAYER = "M5"
PIN_OFFSET = 0.012
PIN_PITCH = 0.048
PIN_SPAN = (0.08, 0.92)
GROUP_GAP = 6

# Pin groups along the south edge, west to east, in the order of the data flow
PIN_GROUPS = [
    ("tap bus", [r"tap_data", r"tap_capture", r"smp_rst"]),
    ("clocks", [r"smp_clk", r"core_clk"]),
    ("commands", [r"core_rst", r"cmd_valid", r"cmd_op", r"cmd_addr", r"cmd_data"]),
    ("partial sum", [r"psum_valid", r"psum_data"]),
    ("error", [r"err_valid", r"err_data"]),
    ("readback", [r"readback_req", r"readback_bank", r"readback_addr", r"readback_valid", r"readback_data"]),
    ("status", [r"status_\w+"]),
    ("scan", [r"scan_en", r"scan_in", r"scan_out"]),
]

CAPTURE_MASTER = "fakeram_256x128"
SNAPSHOT_MASTER = "fakeram7_128x64"
MATRIX_MASTER = "fakeregfile_64x64"
WEST_CAPTURE = "low"

SCAN_TWINS = {"DFFHQNx1": "SDFHx1", "DFFHQNx2": "SDFHx2", "DFFHQNx3": "SDFHx3"}


def read_lef_sizes(paths):
    sizes = {}
    name = None
    for path in paths:
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
            elif name and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return sizes


def read_netlist(path, top):
    instances = []
    ports = []
    inside = False
    port_pattern = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;")
    instance_pattern = re.compile(r"^  (\w+) (\\\S+|[\w$]+)\s+\($")
    with open(path) as handle:
        for line in handle:
            if line.startswith("module "):
                inside = line.split()[1].split("(")[0] == top
                continue
            if not inside:
                continue
            if line.startswith("endmodule"):
                break
            match = port_pattern.match(line)
            if match:
                direction, high, low, name = match.groups()
                width = abs(int(high) - int(low)) + 1 if high is not None else 1
                ports.append((name, direction, width, int(low) if low is not None else None))
                continue
            match = instance_pattern.match(line)
            if match:
                instances.append((match.group(1), match.group(2).lstrip("\\")))
    return ports, instances


def write_if_changed(path, text):
    if not path.exists() or path.read_text() != text:
        path.write_text(text)


def snap_up(value, step):
    return math.ceil(value / step - 1e-9) * step


def snap(value, step):
    return round(value / step) * step


def size_die(cell_area, macros, sizes):
    halo_area = 0.0
    for master in macros:
        width, height = sizes[master]
        halo_area += (width + 2 * HALO) * (height + 2 * HALO)
    die_area = cell_area / UTILIZATION + halo_area
    width = snap_up(math.sqrt(die_area * ASPECT), GRID)
    height = snap_up(width / ASPECT, GRID)
    return width, height, halo_area, die_area


def order_pins(ports):
    groups = []
    taken = set()
    for label, patterns in PIN_GROUPS:
        members = []
        for pattern in patterns:
            for name, direction, width, low in ports:
                if name in taken or not re.fullmatch(pattern, name):
                    continue
                taken.add(name)
                if width == 1 and low is None:
                    members.append(name)
                else:
                    members.extend(f"{name}[{low + bit}]" for bit in range(width))
        groups.append((label, members))
    missing = [name for name, _, _, _ in ports if name not in taken]
    if missing:
        sys.exit(f"error: ports in no pin group: {missing}")
    return groups


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="chain_group")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    sizes = read_lef_sizes(arguments.lef)
    ports, instances = read_netlist(arguments.netlist, arguments.top)
    print(f"read {len(instances)} instances and {len(ports)} ports of {arguments.top}")

    # Find the macros by their cells
    macros = {}
    for master, name in instances:
        if master in (CAPTURE_MASTER, SNAPSHOT_MASTER, MATRIX_MASTER):
            macros.setdefault(master, []).append(name)
    captures = sorted(macros.get(CAPTURE_MASTER, []), key=lambda name: WEST_CAPTURE not in name)
    if len(captures) != 2 or len(macros.get(SNAPSHOT_MASTER, [])) != 1 or len(macros.get(MATRIX_MASTER, [])) != 1:
        sys.exit(f"error: expected two capture SRAMs, one snapshot SRAM and one register file, found {macros}")

    # Add up the standard cells as they stand at the first placement
    unknown = set()
    cell_area = 0.0
    flops = 0
    scan_growth = 0.0
    for master, name in instances:
        if master in macros:
            continue
        if master not in sizes:
            unknown.add(master)
            continue
        width, height = sizes[master]
        cell_area += width * height
        stem, _, flavour = master.partition("_ASAP7_75t_")
        if stem in SCAN_TWINS:
            flops += 1
            twin = f"{SCAN_TWINS[stem]}_ASAP7_75t_{flavour}"
            scan_growth += (sizes[twin][0] - width) * height
    if unknown:
        sys.exit(f"error: cells without a LEF: {sorted(unknown)}")
    port_bits = sum(width for _, _, width, _ in ports)
    buffer_area = port_bits * sizes[PORT_BUFFER][0] * sizes[PORT_BUFFER][1]
    macro_list = [master for master, names in macros.items() for _ in names]

    # Size the die, taps included, in two passes
    tap_area = 0.0
    for _ in range(2):
        total = cell_area + scan_growth + buffer_area + tap_area
        width, height, halo_area, die_area = size_die(total, macro_list, sizes)
        rows = int((height - 2 * MARGIN) / ROW)
        taps = rows * (math.ceil((width - 2 * MARGIN) / TAP_DISTANCE) + 4)
        tap_area = taps * sizes[TAP_CELL][0] * sizes[TAP_CELL][1]
    total = cell_area + scan_growth + buffer_area + tap_area
    width, height, halo_area, die_area = size_die(total, macro_list, sizes)
    free = width * height - halo_area

    derivation = [
        f"synthesized standard cells  {cell_area:10.1f} um2",
        f"scan swap, {flops} flops      {scan_growth:10.1f} um2",
        f"port buffers, {port_bits} ports  {buffer_area:10.1f} um2",
        f"taps (estimate)             {tap_area:10.1f} um2",
        f"cells at first placement    {total:10.1f} um2",
        f"macros with {HALO} um halos   {halo_area:10.1f} um2",
        f"die for {UTILIZATION:.0%} utilization    {die_area:10.1f} um2",
        f"die, {ASPECT:.3f} wide to high  {width:.2f} x {height:.2f} um",
        f"utilization of the free area {100 * total / free:.1f}%",
    ]
    write_if_changed(out / "floorplan.txt", "\n".join(derivation) + "\n")
    print("\n".join(derivation))

    core = (MARGIN, MARGIN, width - MARGIN, height - MARGIN)
    write_if_changed(
        out / "floorplan.mk",
        f"export DIE_AREA = 0 0 {width:.3f} {height:.3f}\n"
        f"export CORE_AREA = {core[0]:.3f} {core[1]:.3f} {core[2]:.3f} {core[3]:.3f}\n"
    )

    # Place the macros
    # Capture SRAMs stand on the west and east edges with their pins (on the cell's left edge)
    # facing inward; the snapshot SRAM and the register file sit back to back at the north edge.
    lines = []
    capture_width, capture_height = sizes[CAPTURE_MASTER]
    capture_y = snap(core[1] + (core[3] - core[1] - capture_height) / 2, ROW)
    lines.append(("west capture SRAM", captures[0], core[0], capture_y, "MY"))
    east_x = snap(core[2] - capture_width, SITE)
    if east_x + capture_width > core[2] + 1e-6:
        east_x -= SITE
    lines.append(("east capture SRAM", captures[1], east_x, capture_y, "R0"))

    middle = (core[0] + core[2]) / 2
    snapshot_width, snapshot_height = sizes[SNAPSHOT_MASTER]
    matrix_width, matrix_height = sizes[MATRIX_MASTER]
    snapshot_x = snap(middle - HALO - snapshot_width, SITE)
    matrix_x = snap(middle + HALO, SITE)
    snapshot_y = math.floor((core[3] - snapshot_height - core[1]) / ROW) * ROW + core[1]
    matrix_y = math.floor((core[3] - matrix_height - core[1]) / ROW) * ROW + core[1]
    lines.append(("snapshot SRAM, pins west", macros[SNAPSHOT_MASTER][0], snapshot_x, snapshot_y, "R0"))
    lines.append(("register file, pins east", macros[MATRIX_MASTER][0], matrix_x, matrix_y, "MY"))

    text = "# chain_group macro placement\n"
    for label, name, x, y, orient in lines:
        text += f"\n# Place the {label}\n"
        text += f"place_macro -macro_name {{{name}}} -location {{{x:.3f} {y:.3f}}} -orientation {orient}\n"
        print(f"{label}: {name} at {x:.3f} {y:.3f} {orient}")
    write_if_changed(out / "macros.tcl", text)

    # Place the pins on the south edge
    groups = order_pins(ports)
    count = sum(len(members) for _, members in groups)
    slots = count + GROUP_GAP * (len(groups) - 1)
    left = width * PIN_SPAN[0]
    right = width * PIN_SPAN[1]
    step = max(PIN_PITCH, (right - left) / slots)
    first_track = math.ceil((left - PIN_OFFSET) / PIN_PITCH)
    slot = 0
    text = "# chain_group pin placement\n"
    for label, members in groups:
        text += f"\n# Place the {label} pins\n"
        for pin in members:
            track = first_track + round(slot * step / PIN_PITCH)
            x = PIN_OFFSET + track * PIN_PITCH
            text += f"place_pin -pin_name {{{pin}}} -layer {PIN_LAYER} -location {{{x:.3f} 0}} -force_to_die_boundary\n"
            slot += 1
        slot += GROUP_GAP
    write_if_changed(out / "pins.tcl", text)
    end = PIN_OFFSET + (first_track + round((slot - GROUP_GAP - 1) * step / PIN_PITCH)) * PIN_PITCH
    print(f"{count} pins on {PIN_LAYER}, {step:.3f} um apart, from {PIN_OFFSET + first_track * PIN_PITCH:.2f} to {end:.2f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
