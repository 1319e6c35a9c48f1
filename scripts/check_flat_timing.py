#!/usr/bin/env python3
# Flat timing against the pending list

import argparse
import os
import re
import sys

from verdicts import CORNERS, MODES, Verdicts, number, open_report

SUMMARY = {
    "setup_wns": r"^worst slack max (\S+)",
    "setup_tns": r"^tns max (\S+)",
    "hold_wns": r"^worst slack min (\S+)",
    "hold_tns": r"^tns min (\S+)",
}


# Split a line of Tcl list words, braced or bare
def list_words(line):
    return [braced if braced else bare for braced, bare in re.findall(r"\{([^}]*)\}|(\S+)", line)]


# Return [(clock, pin, origin)] from the port reference section, or None if a row is unreadable
def reference_rows(lines):
    rows = []
    for line in lines:
        if not line.strip():
            continue
        words = list_words(line)
        if len(words) != 3:
            return None
        rows.append(tuple(words))
    return rows


# Return the rows of a summary path report as (slack, text), worst first; None if unreadable
def path_rows(lines):
    rows = []
    for line in lines:
        text = line.strip()
        if not text or text.startswith(("Startpoint", "---", "No paths found")):
            continue
        if text.startswith(("[WARNING", "[INFO", "Warning:")):
            continue
        slack = number(text.split()[-1])
        if slack is None:
            return None
        rows.append((slack, text))
    return sorted(rows)


# Read the figures of one session's report; a figure that cannot be read is None
def figures(report):
    sections = report["sections"]
    summary = "\n".join(sections.get("summary", []))
    result = {}
    for name, pattern in SUMMARY.items():
        match = re.search(pattern, summary, re.MULTILINE)
        result[name] = number(match.group(1)) if match else None

    annotation = "\n".join(sections.get("parasitics", []))
    missing = re.search(r"Found (\d+) unannotated drivers", annotation)
    partial = re.search(r"Found (\d+) partially unannotated drivers", annotation)
    loaded = re.search(r"^unannotated drivers with loads (\d+)", annotation, re.MULTILINE)
    result["unannotated"] = int(missing.group(1)) if missing else None
    result["partial"] = int(partial.group(1)) if partial else None
    result["loaded"] = int(loaded.group(1)) if loaded else None
    result["clock_warnings"] = [line.strip() for line in sections.get("clock setup", []) if line.strip()] \
        if "clock setup" in sections else None

    for kind in ("setup", "hold"):
        rows = path_rows(sections.get(f"{kind} paths", [])) if f"{kind} paths" in sections else None
        result[f"{kind}_worst"] = rows[0][1] if rows else ("none" if rows == [] else None)

    # hold between the two domains of each copy, shift only
    crossings = []
    for title, lines in sections.items():
        match = re.match(r"crossing (\S+?),? (?:(\S+) to (\S+), )?(\d+) to (\d+) registers", title)
        if not match:
            continue
        name, start, end, starts, ends = match.groups()
        if not start or int(starts) == 0 or int(ends) == 0:
            crossings.append((name, f"{start} to {end}", None, f"{starts} to {ends} registers"))
            continue
        rows = path_rows(lines)
        if rows is None:
            crossings.append((name, f"{start} to {end}", None, "unreadable"))
        elif rows:
            crossings.append((name, f"{start} to {end}", rows[0][0], rows[0][1]))
        else:
            crossings.append((name, f"{start} to {end}", float("inf"), "no paths"))
    result["crossings"] = crossings
    result["references"] = reference_rows(sections["port references"]) if "port references" in sections else None
    return result


# Name the partition copy that holds a pin, or the top
def owner(pin):
    head = pin.split("/")[0]
    return head if "/" in pin and re.fullmatch(r"u_group\d+", head) else "top"


def show(value):
    if value is None:
        return "?"
    if value == float("inf"):
        return "none"
    return f"{value:+.2f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=["chain_group", "skimmer_cal"])
    parser.add_argument("--folder", required=True, help="folder of the sessions' reports")
    parser.add_argument("--copies", type=int, default=None, help="partition copies in the flat design")
    parser.add_argument("--modes", nargs="+", default=list(MODES))
    parser.add_argument("--corners", nargs="+", default=list(CORNERS))
    parser.add_argument("--pending", default="signoff/pending")
    arguments = parser.parse_args()

    verdicts = Verdicts(arguments.pending)
    suffix = "" if arguments.level == "skimmer_cal" else f"_{arguments.level}"
    copies = arguments.copies if arguments.copies is not None else (8 if arguments.level == "skimmer_cal" else 0)

    # read every session's report
    results = {}
    for mode in arguments.modes:
        for corner in arguments.corners:
            path = os.path.join(arguments.folder, f"{arguments.level}_{mode}_{corner}.txt")
            print(f"reading {path}")
            report, problem = open_report(path, {"level": arguments.level, "mode": mode, "corner": corner})
            if report is None:
                results[(mode, corner)] = problem
                continue
            if report["header"].get("copies", "").split()[:1] != [str(copies)]:
                results[(mode, corner)] = f"{path} has {report['header'].get('copies')} copies, not {copies}"
                continue
            results[(mode, corner)] = figures(report)

    # print the figures
    print()
    print(f"flat timing of {arguments.level}, ps")
    print(f"{'mode':6} {'corner':6} {'setup WNS':>10} {'setup TNS':>11} {'hold WNS':>10} {'hold TNS':>11} "
          f"{'crossing':>10} {'unannotated':>11} {'partial':>7}")
    for (mode, corner), result in results.items():
        if isinstance(result, str):
            print(f"{mode:6} {corner:6} {'no report':>10}")
            continue
        crossing = min((entry[2] for entry in result["crossings"] if entry[2] is not None), default=None)
        print(f"{mode:6} {corner:6} {show(result['setup_wns']):>10} {show(result['setup_tns']):>11} "
              f"{show(result['hold_wns']):>10} {show(result['hold_tns']):>11} "
              f"{show(crossing) if mode == 'shift' else '':>10} {result['unannotated'] if result['unannotated'] is not None else '?':>11} "
              f"{result['partial'] if result['partial'] is not None else '?':>7}")
    print()
    print("port reference registers; top_run is the top's own choice, flat_mean the SDC helper's on the flat design")
    print(f"{'mode':6} {'corner':6} {'clock':13} {'origin':10} {'where':9} register clock pin")
    for (mode, corner), result in results.items():
        if isinstance(result, str) or not result["references"]:
            continue
        for clock, pin, origin in result["references"]:
            print(f"{mode:6} {corner:6} {clock:13} {origin:10} {owner(pin):9} {pin}")
    print()
    for (mode, corner), result in results.items():
        if isinstance(result, str):
            continue
        print(f"worst setup path, {mode} {corner}: {result['setup_worst']}")
        print(f"worst hold path, {mode} {corner}: {result['hold_worst']}")
        for name, direction, slack, text in result["crossings"]:
            print(f"crossing {name} {direction}, {mode} {corner}: {text}")
    print()

    # judge setup, hold and the crossings of each mode and corner
    for (mode, corner), result in results.items():
        tail = f"{mode}_{corner}{suffix}"
        if isinstance(result, str):
            for kind in ("setup", "hold"):
                verdicts.broken(f"flat_{kind}_{tail}", result)
            if mode == "shift":
                verdicts.broken(f"flat_crossing_shift_{corner}{suffix}", result)
            continue
        for kind in ("setup", "hold"):
            wns, tns = result[f"{kind}_wns"], result[f"{kind}_tns"]
            key = f"flat_{kind}_{tail}"
            if wns is None or tns is None:
                verdicts.broken(key, f"no worst or total {kind} slack in the report's summary")
            else:
                verdicts.item(key, wns >= 0, f"worst {kind} slack {wns:+.2f} ps, total {tns:.2f} ps")

        key = f"flat_references_{tail}"
        references = result["references"]
        if references is None:
            verdicts.broken(key, "no readable port reference section in the report")
        elif not references:
            verdicts.broken(key, "no clock with a port reference in the report")
        else:
            unfound = [f"{clock} ({pin})" for clock, pin, origin in references if origin == "missing"]
            inside = [f"{clock} at {pin}" for clock, pin, origin in references if owner(pin) != "top"]
            if unfound:
                verdicts.broken(key, f"no reference register found for {', '.join(unfound)}")
            else:
                origins = sorted({origin for _, _, origin in references})
                count = f"{len(references)} reference" + ("" if len(references) == 1 else "s")
                verdicts.item(key, not inside, f"references inside a partition copy: {'; '.join(inside)}" if inside
                              else f"{count}, none inside a partition copy ({', '.join(origins)})")

        if mode == "shift":
            key = f"flat_crossing_shift_{corner}{suffix}"
            crossings = result["crossings"]
            broken = [f"{name} {direction}: {text}" for name, direction, slack, text in crossings if slack is None]
            names = {name for name, _, _, _ in crossings}
            if broken:
                verdicts.broken(key, "; ".join(broken))
            elif len(names) != max(copies, 1):
                verdicts.broken(key, f"crossings of {len(names)} partitions in the report, not {max(copies, 1)}")
            elif all(slack == float("inf") for _, _, slack, _ in crossings):
                verdicts.broken(key, "no hold path between the two clock domains of any partition")
            else:
                worst = min(crossings, key=lambda entry: entry[2])
                verdicts.item(key, worst[2] >= 0, f"worst hold slack between the domains {worst[2]:+.2f} ps, "
                              f"{worst[0]} {worst[1]}")

    # judge the clocks of each mode, over its corners
    for mode in arguments.modes:
        key = f"flat_clocks_{mode}{suffix}"
        sessions = [result for (each, _), result in results.items() if each == mode]
        if any(isinstance(result, str) or result["clock_warnings"] is None for result in sessions):
            verdicts.broken(key, "a report of this mode is missing or has no clock setup section")
            continue
        warnings = sorted({warning for result in sessions for warning in result["clock_warnings"]})
        verdicts.item(key, not warnings, "; ".join(warnings[:3]) if warnings else "every register clocked by one clock")

    # judge the annotation, which is the same netlist and parasitics in every session
    key = f"flat_parasitics{suffix}"
    sessions = list(results.values())
    if any(isinstance(result, str) or None in (result["partial"], result["unannotated"], result["loaded"])
           for result in sessions):
        verdicts.broken(key, "a report is missing or has no annotation counts")
    else:
        partial = max(result["partial"] for result in sessions)
        loaded = max(result["loaded"] for result in sessions)
        unannotated = max(result["unannotated"] for result in sessions)
        detail = (f"{partial} drivers annotated in part, {loaded} with loads and no parasitics, "
                  f"{unannotated} without parasitics in all")
        verdicts.item(key, partial == 0 and loaded == 0, detail)

    return verdicts.close()


if __name__ == "__main__":
    sys.exit(main())
