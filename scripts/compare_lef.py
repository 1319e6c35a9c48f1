#!/usr/bin/env python3
"""Compare the pins and outline of two abstract LEF views of one macro.

Each MACRO's CLASS, FOREIGN, ORIGIN, SYMMETRY and SIZE, and each PIN's DIRECTION, USE and
port shapes (layer and rectangle or polygon, in the order written) must be equal. Obstructions
and property lines are left out, since they follow the cells inside. Exit 0 when equal, 1 with
the differences listed, 2 when a file can't be read.
"""

import argparse
import sys

OUTLINE_KEYS = ("CLASS", "FOREIGN", "ORIGIN", "SYMMETRY", "SIZE")
PIN_KEYS = ("DIRECTION", "USE", "SHAPE")


def read(path):
    """Macros of a LEF: {name: {"outline": {...}, "pins": {pin: [lines]}}}"""
    macros = {}
    macro = pin = None
    in_port = in_obs = False
    with open(path) as lef:
        for number, raw in enumerate(lef, 1):
            line = raw.split("#", 1)[0].strip()
            if not line:
                continue
            words = line.rstrip(";").split()
            if words[0] == "MACRO":
                macro = words[1]
                macros[macro] = {"outline": {}, "pins": {}}
            elif macro is None:
                continue
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
            elif words[0] == "OBS":
                in_obs = True
            elif in_obs:
                if words == ["END"]:
                    in_obs = False
            elif words[0] == "PIN":
                pin = words[1]
                macros[macro]["pins"][pin] = []
            elif pin is not None:
                if words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "PORT":
                    in_port = True
                elif words == ["END"] and in_port:
                    in_port = False
                    macros[macro]["pins"][pin].append("END PORT")
                elif in_port and words[0] in ("LAYER", "RECT", "POLYGON", "VIA", "CLASS"):
                    macros[macro]["pins"][pin].append(normal(words))
                elif not in_port and words[0] in PIN_KEYS:
                    macros[macro]["pins"][pin].append(" ".join(words))
                elif not in_port and words[0] in ("ANTENNAGATEAREA", "ANTENNADIFFAREA", "ANTENNAMODEL",
                                                   "ANTENNAPARTIALMETALAREA", "PROPERTY"):
                    continue
                else:
                    raise ValueError(f"{path}:{number}: unread line in pin {pin}: {line}")
            elif words[0] in OUTLINE_KEYS:
                macros[macro]["outline"][words[0]] = normal(words)
            elif words[0] in ("PROPERTY", "SITE"):
                continue
            else:
                raise ValueError(f"{path}:{number}: unread line in macro {macro}: {line}")
    if not macros:
        raise ValueError(f"{path}: no MACRO")
    return macros


def normal(words):
    """Numbers written alike whatever their trailing zeros"""
    result = []
    for word in words:
        try:
            result.append(f"{float(word):.4f}")
        except ValueError:
            result.append(word)
    return " ".join(result)


def compare(reference, candidate):
    differences = []
    for name in sorted(set(reference) | set(candidate)):
        if name not in candidate:
            differences.append(f"macro {name}: missing from the candidate")
            continue
        if name not in reference:
            differences.append(f"macro {name}: not in the reference")
            continue
        ref, cand = reference[name], candidate[name]
        for key in OUTLINE_KEYS:
            if ref["outline"].get(key) != cand["outline"].get(key):
                differences.append(f"macro {name}: {key} {ref['outline'].get(key)} against {cand['outline'].get(key)}")
        for pin in sorted(set(ref["pins"]) | set(cand["pins"])):
            if pin not in cand["pins"]:
                differences.append(f"macro {name}: pin {pin} missing from the candidate")
            elif pin not in ref["pins"]:
                differences.append(f"macro {name}: pin {pin} not in the reference")
            elif ref["pins"][pin] != cand["pins"][pin]:
                differences.append(f"macro {name}: pin {pin} differs: {ref['pins'][pin]} against {cand['pins'][pin]}")
    return differences


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--candidate", required=True)
    arguments = parser.parse_args()
    try:
        reference = read(arguments.reference)
        candidate = read(arguments.candidate)
    except (OSError, ValueError) as error:
        print(f"compare lef: FAIL: {error}")
        return 2
    differences = compare(reference, candidate)
    pins = sum(len(macro["pins"]) for macro in reference.values())
    if differences:
        for line in differences[:50]:
            print(f"compare lef: {line}")
        print(f"compare lef: FAIL: {len(differences)} differences between {arguments.reference} and {arguments.candidate}")
        return 1
    print(f"compare lef: PASS: {len(reference)} macro(s), {pins} pins and the outline equal in "
          f"{arguments.reference} and {arguments.candidate}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
