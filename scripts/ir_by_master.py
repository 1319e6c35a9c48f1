#!/usr/bin/env python3
# Static drop by macro master

import argparse
import csv
import sys


class InputError(Exception):
    pass


# read the class of each master from the LEF files
def read_macro_masters(paths):
    macros = set()
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 2 and words[0] == "CLASS" and words[1] == "BLOCK":
                    macros.add(name)
                elif name and len(words) >= 2 and words[0] == "END" and words[1] == name:
                    name = None
    return macros


# read the master of each placed instance from the DEF
def read_masters(path):
    masters = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                inside = True
            elif words[0] == "END" and len(words) > 1 and words[1] == "COMPONENTS":
                break
            elif inside and words[0] == "-" and len(words) >= 3:
                masters[words[1].replace("\\", "")] = words[2]
    if not masters:
        raise InputError(f"{path} has no COMPONENTS")
    return masters


# find the worst drop of each group on one rail
def worst_by_group(path, masters, macros, supply, ground):
    worst = {}
    rows = 0
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        needed = {"Instance", "X location", "Y location", "Voltage"}
        if not reader.fieldnames or not needed <= set(reader.fieldnames):
            raise InputError(f"{path} lacks the columns {sorted(needed)}")
        for row in reader:
            rows += 1
            instance = row["Instance"].replace("\\", "")
            if instance not in masters:
                raise InputError(f"{path}: instance {instance} is not in the DEF")
            voltage = float(row["Voltage"])
            if not 0.0 <= voltage <= supply:
                raise InputError(f"{path}: {voltage} V at {instance} lies outside 0 to {supply} V")
            drop = voltage if ground else supply - voltage
            master = masters[instance]
            group = master if master in macros else "standard cells"
            if group not in worst or drop > worst[group][0]:
                worst[group] = (drop, instance, float(row["X location"]), float(row["Y location"]))
    if rows == 0:
        raise InputError(f"{path} has no rows")
    return worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="the layout that was analysed")
    parser.add_argument("--lef", action="append", required=True, help="LEF with the macro masters")
    parser.add_argument("--supply", type=float, required=True, help="supply voltage in V")
    parser.add_argument("--power", required=True, help="voltage file of the power rail")
    parser.add_argument("--ground", required=True, help="voltage file of the ground rail")
    arguments = parser.parse_args()

    try:
        print(f"reading {len(arguments.lef)} LEF files and {arguments.def_file}")
        macros = read_macro_masters(arguments.lef)
        if not macros:
            raise InputError("no LEF names a CLASS BLOCK master")
        masters = read_masters(arguments.def_file)
        placed = sorted({master for master in masters.values() if master in macros})
        if not placed:
            raise InputError(f"{arguments.def_file} places none of the masters {sorted(macros)}")
        results = {}
        for rail, path, ground in (("power", arguments.power, False), ("ground", arguments.ground, True)):
            print(f"reading the {rail} rail from {path}")
            results[rail] = worst_by_group(path, masters, macros, arguments.supply, ground)
            missing = [master for master in placed if master not in results[rail]]
            if missing:
                raise InputError(f"{path} has no voltage for {', '.join(missing)}")
    except (OSError, ValueError, InputError) as error:
        print(f"error: {error}")
        return 1

    # print one row per rail and group
    print(f"{'rail':7} {'group':20} {'drop mV':>8} {'drop %':>7}  worst instance (x, y um)")
    for rail, worst in results.items():
        for group in placed + ["standard cells"]:
            if group not in worst:
                continue
            drop, instance, x, y = worst[group]
            percent = 100.0 * drop / arguments.supply
            print(f"{rail:7} {group:20} {1000 * drop:8.2f} {percent:7.3f}  {instance} ({x:.2f}, {y:.2f})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
