#!/usr/bin/env python3
# Hand-off manifest

import argparse
import datetime
import glob
import hashlib
import os
import re
import subprocess
import sys

DEPENDS = {"skimmer_cal": ["chain_group"]}


def git(*arguments):
    return subprocess.run(["git", *arguments], check=True, capture_output=True, text=True).stdout


def file_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 24), b""):
            digest.update(block)
    return digest.hexdigest()


# Compare the inputs in a level's stage signatures with the commit
# Project files are compared with the commit's content, kit files with what is installed, and
# files of the build folder are left to the stage that made them.
def stage_inputs(build, level, commit):
    checked, differ = 0, []
    signatures = glob.glob(os.path.join(build, level, "synth", "inputs.sha"))
    signatures += sorted(glob.glob(os.path.join(build, level, "place", "*.sha")))
    signatures += sorted(glob.glob(os.path.join(build, level, "*.sha")))
    for signature in signatures:
        with open(signature) as handle:
            for line in handle:
                words = line.split()
                if len(words) != 2:
                    continue
                expected, path = words
                if path.startswith("build/"):
                    continue
                if os.path.isabs(path):
                    actual = file_hash(path) if os.path.exists(path) else None
                else:
                    content = subprocess.run(["git", "show", f"{commit}:{path}"], capture_output=True)
                    actual = hashlib.sha256(content.stdout).hexdigest() if content.returncode == 0 else None
                checked += 1
                if actual != expected:
                    differ.append(path)
    return len(signatures), checked, sorted(set(differ))


# Name the stage that made a file
# Release 1.1's top comes from the functional ECO of 1.0's routed top. Release 1.2's top is
# 1.1's with the partition's GDS and views from the functional ECO of 1.0's routed partition.
# Release 1.3's top is a functional ECO of 1.0's routed top on that partition, and its
# constraints come from its patched sources.
FINAL_STAGES = {
    ("skimmer_cal", "1.1"): "final-skimmer_cal_eco",
    ("skimmer_cal", "1.2"): "final-skimmer_cal_1_2",
    ("chain_group", "1.2"): "final-chain_group_eco",
    ("skimmer_cal", "1.3"): "final-skimmer_cal_1_3",
    ("chain_group", "1.3"): "final-chain_group_eco",
}


def stage_of(level, name, release):
    final = FINAL_STAGES.get((level, release), f"final-{level}")
    views = "views-chain_group_eco" if release in ("1.2", "1.3") else "views-chain_group"
    if name == f"{level}.gds":
        if level == "skimmer_cal":
            return f"{final}, chain_group's final GDS and the SRAM abstracts merged in by handoff"
        return f"{final}, SRAM abstracts drawn in by handoff"
    if name == f"{level}.v":
        return f"{final}, routed netlist with the scan chains"
    if name == f"{level}.spef":
        return f"{final}, extraction for SS, TT and FF"
    match = re.fullmatch(rf"{level}_(func|shift)\.sdc", name)
    if match:
        folder = "build/release_1_3/src/constraints" if release == "1.3" and level == "skimmer_cal" else "constraints"
        return f"{folder}/{name}, mode {match.group(1)}"
    if level == "chain_group" and name == "chain_group.lef":
        return f"{views}, abstract"
    match = re.fullmatch(rf"{level}_(SS|TT|FF)\.lib", name)
    if match and level == "chain_group":
        return f"{views}, timing view at {match.group(1)}"
    if match:
        return f"handoff, timing view at {match.group(1)}"
    if name == f"{level}.lef":
        return "handoff, abstract"
    if name == "readback.txt":
        return "handoff, read-back of the views"
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--levels", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--release", choices=["1.0", "1.1", "1.2", "1.3"], default="1.3")
    arguments = parser.parse_args()
    if arguments.release == "1.1":
        DEPENDS["skimmer_cal"] = ["chain_group", "skimmer_cal_eco"]
    if arguments.release == "1.2":
        DEPENDS["chain_group"] = ["chain_group_eco"]
        DEPENDS["skimmer_cal"] = ["chain_group", "chain_group_eco", "skimmer_cal_eco"]
    if arguments.release == "1.3":
        DEPENDS["chain_group"] = ["chain_group_eco"]
        DEPENDS["skimmer_cal"] = ["chain_group", "chain_group_eco", "skimmer_cal_1_3"]

    commit = git("rev-parse", "HEAD").strip()
    changes = [line for line in git("status", "--porcelain").splitlines() if line.strip()]
    tree = "clean" if not changes else f"not clean, {len(changes)} paths changed"
    short = commit[:10]
    own = f"{short} ({tree})"

    # Provenance of the layout stages
    layout = {}
    for level in arguments.levels:
        signatures, checked, differ = 0, 0, []
        for name in [level] + DEPENDS.get(level, []):
            level_signatures, level_checked, level_differ = stage_inputs(arguments.build, name, commit)
            signatures += level_signatures
            checked += level_checked
            differ += level_differ
        print(f"{level}: {checked} inputs in {signatures} stage signatures, {len(differ)} differ from {short}")
        if not signatures:
            layout[level] = "not recorded: no stage signatures"
        elif differ:
            layout[level] = f"before {short}: {len(differ)} inputs differ ({', '.join(differ[:3])})"
        else:
            layout[level] = f"{short} by stage inputs"

    lines = [f"Skimmer-CAL hand-off, release {arguments.release}", "",
             f"commit   {commit}, tree {tree}",
             f"written  {datetime.datetime.now().astimezone().isoformat(timespec='seconds')} by make handoff",
             "spef     ASAP7 has one extraction rule set, so each level's SPEF is the same file for SS, TT and FF",
             "commit   of files from the layout stages: the commit whose files match every input in the level's "
             "stage signatures", ""]
    rows = [("file", "bytes", "sha256", "stage", "commit")]
    unknown = []
    for level in arguments.levels:
        folder = os.path.join(arguments.folder, level)
        for path in sorted(glob.glob(os.path.join(folder, "*"))):
            name = os.path.basename(path)
            stage = stage_of(level, name, arguments.release)
            if stage is None:
                unknown.append(path)
                continue
            print(f"hashing {path}", flush=True)
            made_by = layout[level] if stage.startswith(("final-", "views-")) else own
            rows.append((f"{level}/{name}", f"{os.path.getsize(path):,}", file_hash(path)[:16], stage, made_by))
    if unknown:
        sys.exit(f"handoff_manifest: files of no known stage: {' '.join(unknown)}")

    widths = [max(len(row[index]) for row in rows) for index in range(4)]
    for row in rows:
        cells = [row[index].rjust(widths[index]) if index == 1 else row[index].ljust(widths[index]) for index in range(4)]
        lines.append("  ".join(cells + [row[4]]))
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"manifest written: {arguments.out}")


if __name__ == "__main__":
    main()
