#!/usr/bin/env python3
# Clock insertion delay and skew against the pending list

import argparse
import os
import sys

from verdicts import CORNERS, Verdicts, number, open_report

CHECKED_CLOCKS = ("core_clk", "smp_clk")
LATENCY_COLUMNS = ("clock", "group", "sinks", "insertion_ps", "skew_ps", "earliest_ps", "latest_ps", "mean_ps",
                   "latest_late_sink", "earliest_sink", "latest_sink")
TREES = ("core_clk", "smp_clk", "fb_clk", "pclk")


# Return {(clock, group): row} from the latency section, or None if a row is unreadable
def latency_rows(lines):
    rows = {}
    for line in lines:
        words = line.split()
        if not words or words[0] == "clock":
            continue
        if len(words) != len(LATENCY_COLUMNS):
            return None
        row = dict(zip(LATENCY_COLUMNS, words))
        for name in ("insertion_ps", "skew_ps", "earliest_ps", "latest_ps", "mean_ps"):
            row[name] = number(row[name])
            if row[name] is None:
                return None
        rows[(row["clock"], row["group"])] = row
    return rows


# Return {copy: (core, smp, difference)} from the shift pin section; a figure that cannot be read is None
def pin_rows(lines):
    rows = {}
    for line in lines:
        words = line.split()
        if not words or words[0] == "copy":
            continue
        if len(words) != 4:
            return None
        rows[words[0]] = tuple(number(word) for word in words[1:])
    return rows


# Return ({tree: sinks}, {(launch, capture): row}) from the shift tree and crossing sections;
# either is None if unreadable
def crossing_rows(sections):
    trees = {}
    for line in sections.get("shift trees", []):
        words = line.split()
        if not words or words[0] == "tree":
            continue
        if len(words) != 3 or number(words[1]) is None:
            trees = None
            break
        trees[words[0]] = int(words[1])
    crossings = {}
    for line in sections.get("shift crossings", []):
        words = line.split()
        if not words or words[0] == "launch" or words[0].startswith("#"):
            continue
        if len(words) != 8 or number(words[2]) is None:
            return trees, None
        row = {"endpoints": int(words[2]), "difference": number(words[3]), "launch_ps": number(words[4]),
               "capture_ps": number(words[5]), "launch_sink": words[6], "capture_sink": words[7]}
        if row["endpoints"] and row["difference"] is None:
            return trees, None
        crossings[(words[0], words[1])] = row
    return trees, crossings


# Return the spread between the top's registers and the partition copies' registers, and its ends
def top_against_partitions(rows, clock, copies):
    top = rows[(clock, "top")]
    parts = [rows[(clock, copy)] for copy in copies]
    earliest = min(parts, key=lambda row: row["earliest_ps"])
    latest = max(parts, key=lambda row: row["latest_ps"])
    late_top = top["latest_ps"] - earliest["earliest_ps"]
    early_top = latest["latest_ps"] - top["earliest_ps"]
    mean = top["mean_ps"] - sum(row["mean_ps"] * int(row["sinks"]) for row in parts) / sum(int(row["sinks"]) for row in parts)
    if late_top >= early_top:
        return late_top, mean, top["latest_sink"], earliest["earliest_sink"]
    return early_top, mean, top["earliest_sink"], latest["latest_sink"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=["chain_group", "skimmer_cal"])
    parser.add_argument("--folder", required=True, help="folder of the sessions' reports")
    parser.add_argument("--corners", nargs="+", default=list(CORNERS))
    parser.add_argument("--copies", type=int, default=8)
    parser.add_argument("--insertion", type=float, default=650.0, help="most insertion delay, ps")
    parser.add_argument("--block-skew", type=float, default=120.0, help="most skew block-wide, ps")
    parser.add_argument("--partition-skew", type=float, default=60.0, help="most skew within a partition, ps")
    parser.add_argument("--shift-pins", type=float, default=30.0, help="most difference between a partition's clock pins in shift, ps")
    parser.add_argument("--crossing", type=float, default=30.0, help="most difference between launch and capture clocks at a crossing in shift, ps")
    parser.add_argument("--pending", default="signoff/pending")
    arguments = parser.parse_args()

    verdicts = Verdicts(arguments.pending)
    top = arguments.level == "skimmer_cal"
    suffix = "" if top else f"_{arguments.level}"
    copies = [f"u_group{index}" for index in range(arguments.copies)] if top else []

    for corner in arguments.corners:
        print()
        path = os.path.join(arguments.folder, f"{arguments.level}_func_{corner}.txt")
        print(f"reading {path}")
        report, problem = open_report(path, {"level": arguments.level, "mode": "func", "corner": corner})
        rows = latency_rows(report["sections"].get("latency", [])) if report else None
        unclocked = number(report["header"].get("unclocked")) if report else None
        if report is not None and (rows is None or not rows):
            problem = f"{path} has no readable latency section"
        if problem:
            for clock in CHECKED_CLOCKS:
                if top:
                    verdicts.broken(f"insertion_{clock}_{corner}", problem)
                    verdicts.broken(f"skew_partition_{clock}_{corner}", problem)
                    verdicts.broken(f"skew_top_partition_{clock}_{corner}", problem)
                verdicts.broken(f"skew_{clock}_{corner}{suffix}", problem)
            verdicts.broken(f"clock_sinks_{corner}{suffix}", problem)
        else:
            print(f"{arguments.level} at {corner}, func, ps; skew is between arrivals midway between early and late")
            print(f"{'clock':9} {'group':10} {'sinks':>6} {'insertion':>10} {'skew':>7} {'earliest':>9} {'latest':>8} {'mean':>8}")
            for (clock, group), row in sorted(rows.items()):
                print(f"{clock:9} {group:10} {row['sinks']:>6} {row['insertion_ps']:10.2f} {row['skew_ps']:7.2f} "
                      f"{row['earliest_ps']:9.2f} {row['latest_ps']:8.2f} {row['mean_ps']:8.2f}")
            for clock in CHECKED_CLOCKS:
                whole = rows.get((clock, "all"))
                if whole is None:
                    if top:
                        verdicts.broken(f"insertion_{clock}_{corner}", f"no row of {clock} in {path}")
                        verdicts.broken(f"skew_partition_{clock}_{corner}", f"no row of {clock} in {path}")
                        verdicts.broken(f"skew_top_partition_{clock}_{corner}", f"no row of {clock} in {path}")
                    verdicts.broken(f"skew_{clock}_{corner}{suffix}", f"no row of {clock} in {path}")
                    continue
                if top:
                    verdicts.item(f"insertion_{clock}_{corner}", whole["insertion_ps"] <= arguments.insertion,
                                  f"{whole['insertion_ps']:.2f} ps (limit {arguments.insertion:.0f}) at {whole['latest_late_sink']}")
                    verdicts.item(f"skew_{clock}_{corner}", whole["skew_ps"] <= arguments.block_skew,
                                  f"{whole['skew_ps']:.2f} ps block-wide (limit {arguments.block_skew:.0f}), "
                                  f"{whole['earliest_sink']} to {whole['latest_sink']}")
                    missing = [copy for copy in copies if (clock, copy) not in rows]
                    if missing:
                        verdicts.broken(f"skew_partition_{clock}_{corner}", f"no rows of {clock} for {', '.join(missing)}")
                    else:
                        worst = max(copies, key=lambda copy: rows[(clock, copy)]["skew_ps"])
                        skew = rows[(clock, worst)]["skew_ps"]
                        verdicts.item(f"skew_partition_{clock}_{corner}", skew <= arguments.partition_skew,
                                      f"{skew:.2f} ps in {worst}, the worst copy (limit {arguments.partition_skew:.0f})")

                    # the top's own registers against the partitions' registers
                    key = f"skew_top_partition_{clock}_{corner}"
                    if missing or (clock, "top") not in rows:
                        verdicts.broken(key, f"no rows of {clock} for the top or for every copy")
                    else:
                        spread, mean, top_sink, partition_sink = top_against_partitions(rows, clock, copies)
                        verdicts.item(key, spread <= arguments.block_skew,
                                      f"{spread:.2f} ps between the top's and the partitions' registers "
                                      f"(limit {arguments.block_skew:.0f}), {top_sink} to {partition_sink}; "
                                      f"the top's mean is {mean:+.2f} ps from the partitions'")
                else:
                    verdicts.item(f"skew_{clock}_{corner}{suffix}", whole["skew_ps"] <= arguments.partition_skew,
                                  f"{whole['skew_ps']:.2f} ps (limit {arguments.partition_skew:.0f}), "
                                  f"insertion from the partition's pin {whole['insertion_ps']:.2f} ps")
            if unclocked is None:
                verdicts.broken(f"clock_sinks_{corner}{suffix}", f"no count of unclocked sinks in {path}")
            else:
                verdicts.item(f"clock_sinks_{corner}{suffix}", unclocked == 0,
                              f"{unclocked:.0f} register and SRAM clock pins without a clock, of {report['header'].get('sinks')}")

        if not top:
            continue

        # compare each copy's two clock pins in shift
        path = os.path.join(arguments.folder, f"{arguments.level}_shift_{corner}.txt")
        print(f"reading {path}")
        key = f"shift_pins_{corner}"
        report, problem = open_report(path, {"level": arguments.level, "mode": "shift", "corner": corner})
        if problem:
            verdicts.broken(key, problem)
            continue
        pins = pin_rows(report["sections"].get("shift pins", []))
        if pins is None:
            verdicts.broken(key, f"{path} has no readable shift pin section")
            continue
        print(f"{arguments.level} at {corner}, shift, ps; arrivals at the cells that each pin drives")
        print(f"{'copy':10} {'core_clk':>9} {'smp_clk':>9} {'core - smp':>11}")
        for copy, (core, smp, difference) in sorted(pins.items()):
            shown = [f"{value:.2f}" if value is not None else "?" for value in (core, smp, difference)]
            print(f"{copy:10} {shown[0]:>9} {shown[1]:>9} {shown[2]:>11}")
        unread = [copy for copy in copies if copy not in pins or pins[copy][2] is None]
        if unread:
            verdicts.broken(key, f"no arrivals at the clock pins of {', '.join(unread)}")
            continue
        worst = max(copies, key=lambda copy: abs(pins[copy][2]))
        difference = pins[worst][2]
        verdicts.item(key, abs(difference) <= arguments.shift_pins,
                      f"{difference:+.2f} ps between core_clk and smp_clk of {worst}, the worst copy (limit {arguments.shift_pins:.0f})")

        # compare launch and capture clocks at the crossings between the trees
        key = f"shift_crossing_{corner}"
        trees, crossings = crossing_rows(report["sections"])
        if trees is None or crossings is None:
            verdicts.broken(key, f"{path} has no readable shift tree or crossing section")
            continue
        empty = [tree for tree in TREES if not trees.get(tree)]
        if empty:
            verdicts.broken(key, f"no registers found in the shift tree of {', '.join(empty)}")
            continue
        pairs = [(launch, capture) for launch in TREES for capture in TREES if launch != capture]
        unlisted = [f"{launch} to {capture}" for launch, capture in pairs if (launch, capture) not in crossings]
        if unlisted:
            verdicts.broken(key, f"no crossing row for {', '.join(unlisted)}")
            continue
        print(f"{arguments.level} at {corner}, shift, ps; sinks by tree: "
              + ", ".join(f"{tree} {trees[tree]}" for tree in TREES))
        print(f"{'launch':9} {'capture':9} {'endpoints':>9} {'difference':>11} {'launch':>8} {'capture':>8}  worst pair")
        for launch, capture in pairs:
            row = crossings[(launch, capture)]
            if not row["endpoints"]:
                print(f"{launch:9} {capture:9} {0:>9}")
                continue
            print(f"{launch:9} {capture:9} {row['endpoints']:>9} {row['difference']:+11.2f} {row['launch_ps']:8.2f} "
                  f"{row['capture_ps']:8.2f}  {row['launch_sink']} to {row['capture_sink']}")
        found = [pair for pair in pairs if crossings[pair]["endpoints"]]
        if not found:
            verdicts.broken(key, "no crossing path between any two trees")
            continue
        launch, capture = max(found, key=lambda pair: abs(crossings[pair]["difference"]))
        row = crossings[(launch, capture)]
        verdicts.item(key, abs(row["difference"]) <= arguments.crossing,
                      f"{row['difference']:+.2f} ps from {launch} to {capture} (capture minus launch, limit "
                      f"{arguments.crossing:.0f}), {row['launch_sink']} to {row['capture_sink']}; "
                      f"{sum(crossings[pair]['endpoints'] for pair in found)} crossing endpoints compared")

    print()
    return verdicts.close()


if __name__ == "__main__":
    sys.exit(main())
