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
DELAY_MASTER = re.compile(r"^HB\d")
SLVT_MASTER = re.compile(r"_ASAP7_75t_SL$")


# Return [(master, type, area, count, hold_count)], or None if a row is unreadable
def master_rows(lines):
    rows = []
    for line in lines:
        words = line.split()
        if not words or words[0] == "master":
            continue
        if len(words) != 5:
            return None
        area, count, hold = number(words[2]), number(words[3]), number(words[4])
        if area is None or count is None or hold is None:
            return None
        rows.append((words[0], words[1], area, int(count), int(hold)))
    return rows


def is_standard(master, kind):
    return not BLOCK_TYPE.match(kind) and not PHYSICAL_MASTER.match(master) and kind not in PHYSICAL_TYPE


# Sum the standard cells, the hold buffers and delay cells, and the SLVT cells
def shares(rows):
    totals = {"cells": 0, "area": 0.0, "hold_cells": 0, "hold_area": 0.0, "delay_cells": 0, "delay_area": 0.0,
              "slvt_cells": 0, "left_out": 0}
    for master, kind, area, count, hold in rows:
        if not is_standard(master, kind):
            totals["left_out"] += count
            continue
        totals["cells"] += count
        totals["area"] += area * count
        totals["hold_cells"] += hold
        totals["hold_area"] += area * hold
        if DELAY_MASTER.match(master):
            totals["delay_cells"] += count - hold
            totals["delay_area"] += area * (count - hold)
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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=["chain_group", "skimmer_cal"])
    parser.add_argument("--share", required=True, choices=["hold", "slvt"])
    parser.add_argument("--cells", required=True, help="the level's cell report")
    parser.add_argument("--timing-folder", help="folder of the flat timing reports, for the hold share")
    parser.add_argument("--corners", nargs="+", default=list(CORNERS))
    parser.add_argument("--hold-limit", type=float, default=7.0, help="hold buffers and delay cells, % of standard-cell area, below")
    parser.add_argument("--slvt-limit", type=float, default=28.0, help="SLVT cells, % of cells, at most")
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

    # hold buffers and delay cells, with the hold slack that they reached at each corner
    area = totals["hold_area"] + totals["delay_area"]
    share = 100.0 * area / totals["area"]
    print(f"hold buffers (hold<N>) {totals['hold_cells']} of {totals['hold_area']:.1f} um2, other delay cells (HB*) "
          f"{totals['delay_cells']} of {totals['delay_area']:.1f} um2")
    print(f"{'level':12} {'corner':6} {'share':>7} {'hold WNS, ps':>13}")
    unread = []
    failing = []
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
        print(f"{arguments.level:12} {corner:6} {share:6.2f}% {shown:>13}")
    detail = f"{share:.2f}% of standard-cell area ({area:.1f} of {totals['area']:.1f} um2, limit {arguments.hold_limit:.0f}%)"
    if failing:
        print(f"hold is not met at {', '.join(failing)}, so the share is not final")
    if unread:
        verdicts.broken(key, f"{detail}, but the hold slack is missing at {'; '.join(unread)}")
    else:
        verdicts.item(key, share < arguments.hold_limit, detail)
    return verdicts.close()


if __name__ == "__main__":
    sys.exit(main())
