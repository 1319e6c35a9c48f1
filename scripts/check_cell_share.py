#!/usr/bin/env python3
# Hold buffer and SLVT shares against the pending list

import argparse
import os
import re
import sys

from verdicts import CORNERS, MODES, Verdicts, number, open_report

# Cells that are no standard cells of the level: macros and partitions, fill, decap and taps
BLOCK_TYPE = re.compile(r"^BLOCK")
PHYSICAL_MASTER = re.compile(r"^(FILLER|DECAP|TAPCELL)")
PHYSICAL_TYPE = {"CORE_SPACER", "CORE_WELLTAP", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST"}
DELAY_MASTER = re.compile(r"^(HB\d|DLY)")
BUFFER_MASTER = re.compile(r"^(BUF|HB\d|DLY)")
SLVT_MASTER = re.compile(r"_ASAP7_75t_SL$")


# Return [(master, type, area, count, hold_count, eco_count)], or None if a row is unreadable
def master_rows(lines):
    rows = []
    for line in lines:
        words = line.split()
        if not words or words[0] == "master":
            continue
        if len(words) != 6:
            return None
        figures = [number(word) for word in words[2:]]
        if None in figures:
            return None
        area, count, hold, eco = figures
        rows.append((words[0], words[1], area, int(count), int(hold), int(eco)))
    return rows


def is_standard(master, kind):
    return not BLOCK_TYPE.match(kind) and not PHYSICAL_MASTER.match(master) and kind not in PHYSICAL_TYPE


# Sum the standard cells, the hold buffers, the buffers of the repair after routing, the other
# delay cells, and the SLVT cells
def shares(rows):
    totals = {"cells": 0, "area": 0.0, "hold_cells": 0, "hold_area": 0.0, "eco_cells": 0, "eco_area": 0.0,
              "delay_cells": 0, "delay_area": 0.0, "slvt_cells": 0, "left_out": 0}
    for master, kind, area, count, hold, eco in rows:
        if not is_standard(master, kind):
            totals["left_out"] += count
            continue
        totals["cells"] += count
        totals["area"] += area * count
        totals["hold_cells"] += hold
        totals["hold_area"] += area * hold
        if BUFFER_MASTER.match(master):
            totals["eco_cells"] += eco
            totals["eco_area"] += area * eco
        if DELAY_MASTER.match(master):
            rest = count - hold - eco
            totals["delay_cells"] += rest
            totals["delay_area"] += area * rest
        if SLVT_MASTER.search(master):
            totals["slvt_cells"] += count
    return totals


# Return the worst hold slack over both modes at a corner, and what kept it from being read
def hold_slack(folder, level, corner):
    worst = None
    for mode in MODES:
        path = os.path.join(folder, f"{level}_{mode}_{corner}.txt")
        report, problem = open_report(path, {"level": level, "mode": mode, "corner": corner})
        if report is None:
            return None, problem
        match = re.search(r"^worst slack min (\S+)", "\n".join(report["sections"].get("summary", [])), re.MULTILINE)
        slack = number(match.group(1)) if match else None
        if slack is None:
            return None, f"no worst hold slack in {path}"
        worst = slack if worst is None else min(worst, slack)
    return worst, ""


# Write the hold share table of every level checked so far
# Each level's rows are kept beside the table, so that a check of one level keeps the other's.
def write_table(path, level, rows, limit):
    folder = os.path.dirname(path) or "."
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, f"hold_share_{level}.rows"), "w") as handle:
        handle.writelines("\t".join(row) + "\n" for row in rows)
    lines = [f".. list-table:: Hold buffers and delay cells, share of standard-cell area (limit {limit:.0f}%)",
             "   :header-rows: 1", "",
             "   * - Level", "     - Corner", "     - Cells", "     - Area (um2)", "     - Share",
             "     - Allowance (um2)", "     - Hold WNS (ps)"]
    for name in ("chain_group", "skimmer_cal"):
        rows_path = os.path.join(folder, f"hold_share_{name}.rows")
        if not os.path.exists(rows_path):
            continue
        with open(rows_path) as handle:
            for line in handle.read().splitlines():
                values = line.split("\t")
                lines.append(f"   * - {values[0]}")
                lines.extend(f"     - {value}" for value in values[1:])
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=["chain_group", "skimmer_cal"])
    parser.add_argument("--share", required=True, choices=["hold", "slvt"])
    parser.add_argument("--cells", required=True, help="the level's cell report")
    parser.add_argument("--timing-folder", help="folder of the flat timing reports, for the hold share")
    parser.add_argument("--corners", nargs="+", default=list(CORNERS))
    parser.add_argument("--hold-limit", type=float, default=7.0, help="hold buffers and delay cells, % of standard-cell area, below")
    parser.add_argument("--slvt-limit", type=float, default=28.0, help="SLVT cells, % of cells, at most")
    parser.add_argument("--table", help="reStructuredText table of the hold share, kept with each level's rows")
    parser.add_argument("--pending", default="signoff/pending")
    arguments = parser.parse_args()

    verdicts = Verdicts(arguments.pending)
    key = f"{arguments.share}_share_{arguments.level}"
    print(f"reading {arguments.cells}")
    report, problem = open_report(arguments.cells, {"level": arguments.level})
    rows = master_rows(report["sections"].get("masters", [])) if report else None
    if report is not None and not rows:
        problem = f"{arguments.cells} has no readable master table"
    if problem:
        verdicts.broken(key, problem)
        return verdicts.close()
    totals = shares(rows)
    if not totals["cells"] or totals["area"] <= 0:
        verdicts.broken(key, f"no standard cells in {arguments.cells}")
        return verdicts.close()
    print(f"{totals['cells']} standard cells of {totals['area']:.1f} um2; {totals['left_out']} macros, partitions, "
          f"fill, decap and tap cells left out")

    if arguments.share == "slvt":
        share = 100.0 * totals["slvt_cells"] / totals["cells"]
        print(f"counted: every cell of {arguments.level} but macros, partitions, fill, decap and taps")
        print(f"{'level':12} {'cells':>8} {'SLVT':>7} {'share':>7}")
        print(f"{arguments.level:12} {totals['cells']:8d} {totals['slvt_cells']:7d} {share:6.2f}%")
        verdicts.item(key, share <= arguments.slvt_limit,
                      f"{share:.2f}% SLVT ({totals['slvt_cells']} of {totals['cells']} cells, limit {arguments.slvt_limit:.0f}%)")
        return verdicts.close()

    # hold buffers and delay cells, with the hold slack that they reach at each corner
    cells = totals["hold_cells"] + totals["eco_cells"] + totals["delay_cells"]
    area = totals["hold_area"] + totals["eco_area"] + totals["delay_area"]
    share = 100.0 * area / totals["area"]
    allowance = arguments.hold_limit / (100.0 - arguments.hold_limit) * (totals["area"] - area)
    print("counted as hold cells: buffers that the repair named hold<N>, buffers and delay cells that the repair "
          "after routing named eco<...>, and every other delay cell (HB*, DLY*); other buffers are not")
    print(f"  repair hold buffers {totals['hold_cells']} of {totals['hold_area']:.1f} um2, repair after routing "
          f"{totals['eco_cells']} of {totals['eco_area']:.1f} um2, other delay cells {totals['delay_cells']} of "
          f"{totals['delay_area']:.1f} um2")
    print(f"  allowance at {arguments.hold_limit:.0f}% with the other cells as they are: {allowance:.1f} um2")
    print("the routed layout serves every corner, so count and area are the same at each; the hold slack "
          "is that of flat timing over both modes")
    print(f"{'level':12} {'corner':6} {'cells':>7} {'area, um2':>10} {'share':>7} {'allowance':>10} {'hold WNS, ps':>13}")
    unread = []
    failing = []
    rows = []
    for corner in arguments.corners:
        if arguments.timing_folder:
            slack, problem = hold_slack(arguments.timing_folder, arguments.level, corner)
        else:
            slack, problem = None, "no folder of flat timing reports given"
        if slack is None:
            unread.append(f"{corner}: {problem}")
        elif slack < 0:
            failing.append(corner)
        shown = f"{slack:+.2f}" if slack is not None else "missing"
        rows.append((arguments.level, corner, str(cells), f"{area:.1f}", f"{share:.2f}%", f"{allowance:.1f}", shown))
        print(f"{arguments.level:12} {corner:6} {cells:7d} {area:10.1f} {share:6.2f}% {allowance:10.1f} {shown:>13}")
    if arguments.table:
        write_table(arguments.table, arguments.level, rows, arguments.hold_limit)
        print(f"table written to {arguments.table}")
    detail = f"{share:.2f}% of standard-cell area ({area:.1f} of {totals['area']:.1f} um2, {cells} cells, limit {arguments.hold_limit:.0f}%)"
    if failing:
        print(f"hold is not met at {', '.join(failing)}, so the share is not final")
    if unread:
        verdicts.broken(key, f"{detail}, but the hold slack is missing at {'; '.join(unread)}")
    else:
        verdicts.item(key, share < arguments.hold_limit, detail)
    return verdicts.close()


if __name__ == "__main__":
    sys.exit(main())
