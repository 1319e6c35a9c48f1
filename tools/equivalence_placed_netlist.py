#!/usr/bin/env python3
# Placed netlist for the equivalence check

import argparse
import re
import sys


def remove_ports(text, top, ports):
    header = re.search(r"^\s*module\s+" + re.escape(top) + r"\s*\((.*?)\)\s*;", text, re.MULTILINE | re.DOTALL)
    if not header:
        sys.exit(f"placed netlist: no module {top}")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"placed netlist: {' '.join(missing)} not among the ports of {top}")
    kept = [name for name in names if name not in ports]
    text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]

    # Declare each removed output as a wire
    body_start = header.start(1)
    end = text.find("endmodule", body_start)
    body = text[body_start:end]
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;",
                                 re.MULTILINE)
        body, count = declaration.subn(lambda match: match.group(1) + "wire" + match.group(2) + port + ";", body)
        if count != 1:
            sys.exit(f"placed netlist: no single output declaration of {port}")
    return text[:body_start] + body + text[end:]


def drop_cells(text, cells):
    # Only instances without any connection go, so no logic can be lost with them. A cell name
    # may be a glob pattern, such as DECAP*.
    dropped = {}
    for cell in cells:
        name = re.escape(cell).replace(r"\*", r"\S*").replace(r"\?", r"\S")
        pattern = re.compile(r"^\s*(?:" + name + r")\s+\S+\s*\(\s*\)\s*;\s*\n", re.MULTILINE)
        text, count = pattern.subn("", text)
        dropped[cell] = count
        if re.search(r"^\s*(?:" + name + r")\s", text, re.MULTILINE):
            sys.exit(f"placed netlist: an instance of {cell} has connections and cannot be dropped")
    return text, dropped


def main():
    parser = argparse.ArgumentParser(description="Take ports and pinless physical cells off a placed netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--drop-cell", action="append", default=[])
    arguments = parser.parse_args()

    with open(arguments.netlist) as netlist:
        text = netlist.read()

    if arguments.remove_port:
        text = remove_ports(text, arguments.top, arguments.remove_port)
        print(f"placed netlist: ports taken off {arguments.top}: {' '.join(arguments.remove_port)}")
    text, dropped = drop_cells(text, arguments.drop_cell)
    for cell, count in dropped.items():
        print(f"placed netlist: {count} unconnected instances of {cell} dropped")

    with open(arguments.out, "w") as out:
        out.write(text)
    print(f"placed netlist: written {arguments.out}")


if __name__ == "__main__":
    main()
