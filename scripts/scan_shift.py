#!/usr/bin/env python3
# Scan shift simulation

import argparse
import os
import random
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

SCAN_FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
RVT_SUFFIX = re.compile(r"_ASAP7_75t_R\b")
FLAVOURS = ("R", "L", "SL")
MODEL_FAMILIES = ("SEQ", "INVBUF", "SIMPLE", "AO", "OA")
DIAGNOSED_CHAINS = 8

TOKEN = re.compile(r"""
    \\(?P<escaped>\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<symbol>[()\[\]{},;.:=#])
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<space>\s+)
""", re.S | re.X)


class ScanShiftError(Exception):
    pass


def plural(number, word):
    return f"{number} {word}{'' if number == 1 else 's'}"


# Netlist reading

class Instance:
    def __init__(self, cell, name, start):
        self.cell = cell
        self.name = name
        self.pins = {}
        self.start = start
        self.end = start


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []
        self.parent = {}

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent.get(net, net)
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[first] = second

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]


def constant_bits(text):
    if "'" not in text:
        value, width, base, digits = int(text), 32, "d", ""
    else:
        width, _, rest = text.partition("'")
        rest = rest.lstrip("sS")
        base, digits = rest[0].lower(), rest[1:].replace("_", "").lower()
        width = int(width) if width else 32
        value = int(digits) if base == "d" else 0
    if base == "d":
        return [f"<{(value >> bit) & 1}>" for bit in reversed(range(width))]
    per_digit = {"b": 1, "o": 3, "h": 4}[base]
    bits = []
    for digit in digits:
        if digit in "xz":
            bits.extend([f"<{digit}>"] * per_digit)
        else:
            bits.extend(f"<{bit}>" for bit in format(int(digit, 16), f"0{per_digit}b"))
    if len(bits) < width:
        bits = ["<0>"] * (width - len(bits)) + bits
    return bits[len(bits) - width:]


class Parser:
    def __init__(self, text, path):
        self.path = path
        self.tokens = [(match.lastgroup, match.group(match.lastgroup), match.start())
                       for match in TOKEN.finditer(text) if match.lastgroup not in ("space", "comment")]
        self.position = 0

    def peek(self):
        if self.position >= len(self.tokens):
            return (None, None, len(self.tokens))
        return self.tokens[self.position]

    def take(self, expected=None):
        token = self.peek()
        if token[0] is None:
            raise ScanShiftError(f"{self.path}: unexpected end of file")
        if expected is not None and token[1] != expected:
            raise ScanShiftError(f"{self.path}: expected '{expected}' at offset {token[2]}, found '{token[1]}'")
        self.position += 1
        return token

    def identifier(self):
        kind, value, offset = self.take()
        if kind not in ("name", "escaped"):
            raise ScanShiftError(f"{self.path}: expected a name at offset {offset}, found '{value}'")
        return value

    def expression(self, module):
        kind, value, _ = self.peek()
        if value == "{":
            self.take()
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take()[1] == "}":
                    return bits
        if kind == "number":
            self.take()
            return constant_bits(value)
        name = self.identifier()
        if self.peek()[1] != "[":
            return module.bits(name)
        self.take()
        first = int(self.take()[1])
        last = first
        if self.peek()[1] == ":":
            self.take()
            last = int(self.take()[1])
        self.take("]")
        step = -1 if first >= last else 1
        return [f"{name}[{index}]" for index in range(first, last + step, step)]

    def declaration(self, module, kind):
        declared = None
        if self.peek()[1] == "[":
            self.take()
            msb = int(self.take()[1])
            self.take(":")
            lsb = int(self.take()[1])
            self.take("]")
            declared = (msb, lsb)
        while True:
            name = self.identifier()
            if declared is not None:
                module.ranges[name] = declared
            if kind != "wire":
                module.ports[name] = kind
            if self.take()[1] == ";":
                return

    def instance(self, module, cell, start):
        if self.peek()[1] == "#":
            raise ScanShiftError(f"{self.path}: a parameter on an instance of {cell} at offset {start}")
        instance = Instance(cell, self.identifier(), start)
        self.take("(")
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.identifier()
            self.take("(")
            instance.pins[pin] = [] if self.peek()[1] == ")" else self.expression(module)
            self.take(")")
            if self.peek()[1] == ",":
                self.take()
        self.take(")")
        instance.end = self.take(";")[2] + 1
        module.instances.append(instance)

    def modules(self):
        modules = {}
        while self.peek()[0] is not None:
            self.take("module")
            module = Module(self.identifier())
            while self.take()[1] != ";":
                pass
            while True:
                _, value, offset = self.peek()
                if value == "endmodule":
                    self.take()
                    break
                if value in ("input", "output", "inout", "wire"):
                    self.take()
                    self.declaration(module, value)
                elif value == "assign":
                    self.take()
                    left = self.expression(module)
                    self.take("=")
                    right = self.expression(module)
                    self.take(";")
                    if len(left) != len(right):
                        raise ScanShiftError(f"{self.path}: {len(right)} bits assigned to {len(left)} at offset {offset}")
                    module.assigns.extend(zip(left, right))
                else:
                    self.instance(module, self.identifier(), offset)
            modules[module.name] = module
        return modules


def read_netlist(path):
    text = Path(path).read_text()
    modules = Parser(text, path).modules()
    for module in modules.values():
        for left, right in module.assigns:
            module.join(left, right)
    return modules, text


# Chain tracing

class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = []
        self.inverters = 0
        self.end = None
        self.problem = None
        self.verdict = "not traced"


class Connectivity:
    def __init__(self, module):
        self.module = module
        self.loads = {}
        for instance in module.instances:
            for pin, bits in instance.pins.items():
                for position, bit in enumerate(bits):
                    self.loads.setdefault(module.find(bit), []).append((instance, pin, len(bits) - 1 - position))
        self.scan_outputs = {}
        for bit in module.bits("scan_out"):
            self.scan_outputs.setdefault(module.find(bit), []).append(bit)

    def net(self, instance, pin, index=0):
        bits = instance.pins.get(pin)
        if not bits or index >= len(bits):
            return None
        return self.module.find(bits[len(bits) - 1 - index])

    def sinks(self, start, partitions):
        """Return every scan input that a net reaches through buffers and inverters."""
        found = []
        stack = [(start, 0)]
        seen = set()
        while stack:
            net, inverters = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for port in self.scan_outputs.get(net, []):
                found.append(("port", port, inverters))
            for instance, pin, index in self.loads.get(net, []):
                if SCAN_FLOP.match(instance.cell) and pin == "SI":
                    found.append(("flop", instance, inverters))
                elif instance.cell in partitions and pin == "scan_in":
                    found.append(("partition", (instance, index), inverters))
                elif pin == "A" and (BUFFER.match(instance.cell) or INVERTER.match(instance.cell)):
                    output = self.net(instance, "Y")
                    if output is not None:
                        stack.append((output, inverters + (1 if INVERTER.match(instance.cell) else 0)))
        return found


def describe(sink):
    kind, target = sink[0], sink[1]
    if kind == "port":
        return target
    if kind == "flop":
        return target.name
    return f"{target[0].name}.scan_in[{target[1]}]"


def trace_chains(module, partitions):
    """Follow each chain from scan_in[i]; partitions maps a partition module to its own traced chains."""
    connectivity = Connectivity(module)
    chains = {}
    for index in range(len(module.bits("scan_in"))):
        chain = Chain(index)
        chains[index] = chain
        net = module.find(f"scan_in[{index}]")
        visited = set()
        while chain.end is None and chain.problem is None:
            sinks = connectivity.sinks(net, partitions)
            where = chain.flops[-1] if chain.flops else f"scan_in[{index}]"
            if len(sinks) != 1:
                names = ", ".join(describe(sink) for sink in sinks[:3])
                chain.problem = f"{len(sinks)} scan inputs follow {where}" + (f" ({names})" if names else "")
                break
            kind, target, inverters = sinks[0]
            chain.inverters += inverters
            if kind == "port":
                chain.end = target
            elif kind == "flop":
                if target.name in visited:
                    chain.problem = f"the chain loops back to {target.name}"
                    break
                visited.add(target.name)
                chain.flops.append(target.name)
                net = connectivity.net(target, "QN")
                if net is None:
                    chain.problem = f"{target.name} has no QN net"
            else:
                instance, inner_index = target
                inner = partitions[instance.cell][inner_index]
                if inner.problem or inner.end is None:
                    chain.problem = f"chain {inner_index} of {instance.name} is broken"
                    break
                chain.flops.extend(f"{instance.name}/{name}" for name in inner.flops)
                chain.inverters += inner.inverters
                out_index = int(re.fullmatch(r"scan_out\[(\d+)\]", inner.end).group(1))
                net = connectivity.net(instance, "scan_out", out_index)
                if net is None:
                    chain.problem = f"{instance.name} scan_out[{out_index}] is not connected"
    flops = [instance.name for instance in module.instances if SCAN_FLOP.match(instance.cell)]
    return chains, flops


def check_trace(chains, flops, expected, label):
    """Give each chain its verdict against the report, and check that every scan flop is on exactly one chain."""
    ok = True
    count = {}
    reordered = 0
    for index, chain in chains.items():
        entry = expected.get(index)
        if chain.problem:
            chain.verdict = chain.problem
        elif chain.end != f"scan_out[{index}]":
            chain.verdict = f"ends on {chain.end}"
        elif entry is None:
            chain.verdict = "not in the report"
        elif len(chain.flops) != entry["flops"]:
            chain.verdict = f"{len(chain.flops)} flops traced"
        elif chain.flops[0] != entry["first"] or chain.flops[-1] != entry["last"]:
            chain.verdict = "pass, other ends than the report"
            reordered += 1
        else:
            chain.verdict = "pass"
        if chain.inverters:
            chain.verdict += f" ({plural(chain.inverters, 'inverter')})"
        ok = ok and chain.verdict.startswith("pass")
        for name in chain.flops:
            count[name] = count.get(name, 0) + 1

    missing = [name for name in flops if name not in count]
    doubled = [name for name, times in count.items() if times > 1]
    beyond = sorted(set(expected) - set(chains))
    print(f"scan shift: {label}: {len(flops)} scan flops of its own, {len(flops) - len(missing)} of them on chains")
    if reordered:
        # A chain reordered after the clock tree keeps its flops but not its ends, so the ends
        # only tell that the report comes from another stage than the netlist.
        print(f"scan shift: {label}: {plural(reordered, 'chain')} start or end on other flops than the report says")
    if missing:
        print(f"scan shift: {label}: {plural(len(missing), 'scan flop')} on no chain, such as {', '.join(missing[:3])}")
    if doubled:
        print(f"scan shift: {label}: {plural(len(doubled), 'flop')} on more than one chain, such as {', '.join(doubled[:3])}")
    if beyond:
        print(f"scan shift: {label}: the report lists chains {beyond} beyond the {len(chains)} ports")
    return ok and not missing and not doubled and not beyond


# Chain report of the stitch step

def read_report(path):
    chains = {}
    with open(path) as report:
        if report.readline().split()[:3] != ["chain", "clock", "flops"]:
            raise ScanShiftError(f"{path} is not a scan chain report")
        for line in report:
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 5:
                continue
            index, clock, flops, first, last = fields[:5]
            chains[int(index)] = {"clock": clock, "flops": int(flops),
                                  "first": first.replace("\\", ""), "last": last.replace("\\", "")}
    return chains


# Cell models

def cell_models(model_folder, netlist_cells, work):
    """List the kit's models with renamed copies for the L and SL flavours, and empty modules for pinless cells."""
    files = []
    defined = set()
    folder = work / "cells"
    folder.mkdir(exist_ok=True)
    for family in MODEL_FAMILIES:
        matches = sorted(Path(model_folder).glob(f"asap7sc7p5t_{family}_RVT_TT_*.v"))
        if len(matches) != 1:
            raise ScanShiftError(f"no single {family} model file in {model_folder}")
        source = matches[0]
        text = source.read_text()
        files.append(str(source))
        for flavour in FLAVOURS[1:]:
            copy = folder / source.name.replace("_RVT_", f"_{flavour}VT_")
            copy.write_text(RVT_SUFFIX.sub(f"_ASAP7_75t_{flavour}", text))
            files.append(str(copy))
        for name in re.findall(r"^\s*module\s+(\w+)", text, re.M):
            defined.update(RVT_SUFFIX.sub(f"_ASAP7_75t_{flavour}", name) for flavour in FLAVOURS)

    stubs = []
    for cell, pins in sorted(netlist_cells.items()):
        if cell in defined or not re.search(r"_ASAP7_75t_(R|L|SL)$", cell):
            continue
        if pins:
            raise ScanShiftError(f"no model for {cell}, which has pins {', '.join(sorted(pins))}")
        stubs.append(f"module {cell};\nendmodule\n")
    if stubs:
        (folder / "pinless_cells.v").write_text("".join(stubs))
        files.append(str(folder / "pinless_cells.v"))
    return files


def used_cells(modules):
    cells = {}
    for module in modules.values():
        for instance in module.instances:
            cells.setdefault(instance.cell, set()).update(instance.pins)
    return cells


# Broken copy for the self-check

def break_chain(text, module, chain, path):
    """Swap the SI nets of two neighbouring flops in the middle of a chain, which drops one flop from it."""
    if chain.problem or len(chain.flops) < 4 or any("/" in name for name in chain.flops):
        raise ScanShiftError(f"chain {chain.index} cannot be broken: it must be a whole chain of this level")
    names = chain.flops[len(chain.flops) // 2:][:2]
    by_name = {instance.name: instance for instance in module.instances}
    spans = []
    for name in names:
        instance = by_name[name]
        match = re.search(r"\.SI\(([^()]*)\)", text[instance.start:instance.end])
        if match is None:
            raise ScanShiftError(f"no SI connection on {name}")
        spans.append((instance.start + match.start(1), instance.start + match.end(1), match.group(1)))
    (start_a, end_a, net_a), (start_b, end_b, net_b) = sorted(spans)
    Path(path).write_text(text[:start_a] + net_b + text[end_a:start_b] + net_a + text[end_b:])
    return names


# Pattern and response

def make_pattern(chain_ids, ports, cycles, seed):
    """Give every chain its own random stream; rows are written MSB first, as the bench reads them."""
    rows = [["0"] * ports for _ in range(cycles)]
    streams = {}
    for chain in chain_ids:
        generator = random.Random(seed * 100003 + chain)
        streams[chain] = [generator.getrandbits(1) for _ in range(cycles)]
        for cycle, bit in enumerate(streams[chain]):
            rows[cycle][ports - 1 - chain] = str(bit)
    return ["".join(row) for row in rows], streams


def compare(stream, response, length, inverted):
    """Count wrong and unknown bits, where response[j] must be stream[j - length + 1], inverted or not."""
    wrong = unknown = 0
    first = None
    for cycle in range(length - 1, len(response)):
        seen = response[cycle]
        if seen not in "01":
            unknown += 1
        elif int(seen) != stream[cycle - length + 1] ^ inverted:
            wrong += 1
        else:
            continue
        if first is None:
            first = cycle
    return wrong, unknown, first


def find_length(stream, response, longest):
    """Return the length and polarity under which the response carries the chain's own stream."""
    for length in range(1, longest + 1):
        for inverted in (0, 1):
            if all(response[cycle] == "01"[stream[cycle - length + 1] ^ inverted]
                   for cycle in range(length - 1, len(response))):
                return length, inverted
    return None


def simulate(simulator, file_list, pattern, response, cycles, log, timeout):
    command = simulator + [str(file_list), f"+pattern={pattern}", f"+response={response}", f"+cycles={cycles}"]
    print(f"scan shift: simulating {cycles} cycles, log in {log}")
    started = time.time()
    with open(log, "w") as log_file:
        log_file.write(" ".join(shlex.quote(word) for word in command) + "\n")
        log_file.flush()
        try:
            status = subprocess.run(command, stdout=log_file, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            raise ScanShiftError(f"the simulation ran longer than {timeout} s, see {log}")
    print(f"scan shift: simulation ended with exit code {status} after {time.time() - started:.0f} s")
    if status != 0:
        tail = Path(log).read_text().splitlines()[-15:]
        raise ScanShiftError(f"the simulator failed with exit code {status}, see {log}:\n    " + "\n    ".join(tail))
    if not Path(response).exists():
        raise ScanShiftError(f"the simulation wrote no response, see {log}")
    return Path(response).read_text().split()


# Main

def run(arguments, work):
    level = arguments.level

    # Read the level's netlist and report
    print(f"scan shift: reading {arguments.netlist}")
    modules, text = read_netlist(arguments.netlist)
    if level not in modules:
        raise ScanShiftError(f"{arguments.netlist} has no module {level}")
    module = modules[level]
    expected = read_report(arguments.report)
    linked = dict(modules)

    # Trace the partition alone; the top gives its scan ports 24p + i to chain i of u_group<p>
    partitions = {}
    partition_ok = True
    if arguments.partition:
        if not (arguments.partition_netlist and arguments.partition_report):
            raise ScanShiftError("a partition needs --partition-netlist and --partition-report")
        print(f"scan shift: reading {arguments.partition_netlist}")
        inner_modules, _ = read_netlist(arguments.partition_netlist)
        if arguments.partition not in inner_modules:
            raise ScanShiftError(f"{arguments.partition_netlist} has no module {arguments.partition}")
        inner_report = read_report(arguments.partition_report)
        inner_chains, inner_flops = trace_chains(inner_modules[arguments.partition], {})
        partition_ok = check_trace(inner_chains, inner_flops, inner_report, arguments.partition)
        if not partition_ok:
            bad = [str(index) for index, chain in inner_chains.items() if not chain.verdict.startswith("pass")]
            print(f"scan shift: {arguments.partition}: chains {' '.join(bad) or 'all'} do not match its report")
        partitions[arguments.partition] = inner_chains
        linked.update(inner_modules)

        copies = [instance for instance in module.instances if instance.cell == arguments.partition]
        for instance in copies:
            number = re.search(r"(\d+)$", instance.name)
            if number is None:
                raise ScanShiftError(f"{instance.name} carries no partition number")
            for index, entry in inner_report.items():
                expected[int(number.group(1)) * len(inner_chains) + index] = dict(
                    entry, first=f"{instance.name}/{entry['first']}", last=f"{instance.name}/{entry['last']}")
        print(f"scan shift: {len(copies)} copies of {arguments.partition} linked into {level}")

    # Trace the level's chains and check them against the report
    chains, flops = trace_chains(module, partitions)
    ports = len(chains)
    netlist = Path(arguments.netlist).resolve()
    if arguments.break_chain is not None:
        if arguments.break_chain not in chains:
            raise ScanShiftError(f"there is no chain {arguments.break_chain} to break")
        netlist = work / f"{level}_broken.v"
        names = break_chain(text, module, chains[arguments.break_chain], netlist)
        print(f"scan shift: chain {arguments.break_chain} broken in {netlist}: SI of {names[0]} and {names[1]} swapped")
        modules, _ = read_netlist(netlist)
        module = modules[level]
        linked.update(modules)
        chains, flops = trace_chains(module, partitions)
    trace_ok = check_trace(chains, flops, expected, level)

    # Write the pattern, the cell models and the file list
    longest = max([entry["flops"] for entry in expected.values()] + [len(chain.flops) for chain in chains.values()])
    cycles = 2 * longest + 64
    rows, streams = make_pattern(range(ports), ports, cycles, arguments.seed)
    pattern = work / "pattern.txt"
    pattern.write_text("\n".join(rows) + "\n")
    response = work / "response.txt"
    response.unlink(missing_ok=True)

    files = cell_models(arguments.cell_models, used_cells(linked), work)
    files += [str(Path(model).resolve()) for model in arguments.models]
    if arguments.partition:
        files.append(str(Path(arguments.partition_netlist).resolve()))
    files.append(str(netlist))
    files += [str(Path(source).resolve()) for source in arguments.bench]
    file_list = work / "files.f"
    file_list.write_text("\n".join(files) + "\n")

    # Simulate the shift
    columns = simulate(arguments.simulator, file_list, pattern, response, cycles, work / "simulation.log", arguments.timeout)
    if len(columns) != cycles or any(len(row) != ports for row in columns):
        raise ScanShiftError(f"the response holds {len(columns)} rows, not {cycles} rows of {ports} bits")

    # Compare every chain with its own stream
    lines = ["chain\tclock\tflops\tinverted\ttrace\tshift\tresult"]
    failed = []
    for index in range(ports):
        entry = expected.get(index)
        chain = chains[index]
        if entry is None and (chain.problem or chain.end is None):
            lines.append(f"{index}\t-\t-\t-\t{chain.verdict}\tnot compared\tFAIL")
            failed.append(index)
            continue
        if entry is None:
            entry = {"clock": "-", "flops": len(chain.flops)}
        length = entry["flops"]
        if length < 1:
            lines.append(f"{index}\t{entry['clock']}\t{length}\t-\t{chain.verdict}\tno flops\tFAIL")
            failed.append(index)
            continue
        inverted = (length + chain.inverters) % 2
        output = "".join(row[ports - 1 - index] for row in columns)
        wrong, unknown, first = compare(streams[index], output, length, inverted)
        if wrong == 0 and unknown == 0:
            shift = "pass"
        else:
            shift = f"{wrong} wrong and {unknown} unknown bits from cycle {first}"
            if len(failed) < DIAGNOSED_CHAINS:
                found = find_length(streams[index], output, cycles - 32)
                if found:
                    shift += f", as {found[0]} flops {'inverting' if found[1] else 'not inverting'} would give"
        ok = shift == "pass" and chain.verdict.startswith("pass")
        if not ok:
            failed.append(index)
        lines.append(f"{index}\t{entry['clock']}\t{length}\t{'yes' if inverted else 'no'}\t{chain.verdict}\t{shift}\t"
                     f"{'pass' if ok else 'FAIL'}")
    summary = work / "scan_shift.txt"
    summary.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"scan shift: {ports - len(failed)} chains pass, {len(failed)} fail" +
          (f": {' '.join(map(str, failed))}" if failed else ""))
    print(f"scan shift: table in {summary}")
    return not failed and trace_ok and partition_ok


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist.")
    parser.add_argument("--level", required=True, help="top module of the netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report", required=True, help="chain report of the stitch step (scan_chains.txt)")
    parser.add_argument("--partition", help="module of the hardened partition that the level holds")
    parser.add_argument("--partition-netlist")
    parser.add_argument("--partition-report")
    parser.add_argument("--cell-models", required=True, help="folder of the kit's RVT cell models")
    parser.add_argument("--models", nargs="*", default=[], help="SRAM models")
    parser.add_argument("--bench", nargs="+", required=True, help="the level's adapter, then the testbench")
    parser.add_argument("--work", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=900, help="seconds the simulation may take")
    parser.add_argument("--break-chain", type=int, help="break one link of this chain in a copy of the netlist")
    arguments = parser.parse_args()

    # The simulator command comes from the environment and takes the file list as its next word
    arguments.simulator = shlex.split(os.environ.get("SCAN_SHIFT_SIMULATOR", ""))
    if not arguments.simulator:
        print(f"scan shift of {arguments.level}: FAIL: SCAN_SHIFT_SIMULATOR names no simulator command")
        return 2

    started = time.time()
    work = Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    try:
        passed = run(arguments, work)
    except (ScanShiftError, OSError, ValueError) as error:
        print(f"scan shift of {arguments.level}: FAIL: {error}")
        return 2
    print(f"scan shift of {arguments.level}: {'PASS' if passed else 'FAIL'} ({time.time() - started:.0f} s)")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
