#!/usr/bin/env python3
"""Functional patch of a routed level"""

import argparse
import gzip
import hashlib
import random
import json
import re
import sys
from collections import defaultdict

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|fakeram|fakeregfile|chain_group)")
TIE = re.compile(r"^TIE(HI|LO)")
BUFFER = re.compile(r"^(BUF|HB\d)")


def function(master):
    """A cell's logic function, without its drive strength and threshold voltage"""
    return re.sub(r"x(p?\d+)(p\d+)?_ASAP7_75t_(R|L|SL)$", "", master)


def read_functions(paths):
    """Output functions of the combinational cells, as parsed expressions"""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as liberty:
            for line in liberty:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    functions.setdefault(cell, {})[pin] = parse_function(match.group(1))
    return functions


def parse_function(text):
    tokens = re.findall(r"\w+|[()!*+^&|']", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def primary():
        token = take()
        if token == "!":
            return ("not", primary())
        if token == "(":
            value = either()
            if take() != ")":
                raise ValueError(text)
            node = value
        elif token in ("0", "1"):
            node = ("constant", int(token))
        else:
            node = ("pin", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def exclusive():
        node = primary()
        while peek() == "^":
            take()
            node = ("xor", node, primary())
        return node

    def both():
        node = exclusive()
        while peek() in ("*", "&"):
            take()
            node = ("and", node, exclusive())
        return node

    def either():
        node = both()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, both())
        return node

    tree = either()
    if position[0] != len(tokens):
        raise ValueError(text)
    return tree


def evaluate(tree, values, mask):
    kind = tree[0]
    if kind == "pin":
        return values[tree[1]]
    if kind == "constant":
        return mask if tree[1] else 0
    if kind == "not":
        return ~evaluate(tree[1], values, mask) & mask
    left = evaluate(tree[1], values, mask)
    right = evaluate(tree[2], values, mask)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def read_directions(paths):
    directions = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1].rstrip(";").upper()
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


def bare(name):
    name = name.strip()
    if name.startswith("\\"):
        return name[1:].strip()
    return name


def split_expression(text):
    text = text.strip()
    if text.startswith("{"):
        parts = []
        depth = 0
        current = ""
        for char in text[1:-1]:
            if char == "," and depth == 0:
                parts.append(current)
                current = ""
                continue
            current += char
        parts.append(current)
        return [bare(part) for part in parts]
    return [bare(text)]


class Netlist:
    def __init__(self, path, directions):
        self.cells = {}
        self.inputs = set()
        self.outputs = set()
        self.widths = {}
        self.aliases = {}
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        body = text[text.index(");") + 2:]
        statements = self.statements(body)
        for statement in statements:
            words = statement.split(None, 1)
            if not words:
                continue
            if words[0] in ("input", "output"):
                self.declare(words[0], words[1])
            elif words[0] in ("wire", "endmodule", "module"):
                continue
            elif words[0] == "assign":
                self.assign(statement)
            else:
                self.instance(statement, directions)
        self.index()

    @staticmethod
    def statements(body):
        result = []
        current = []
        escaped = False
        for char in body:
            if escaped:
                current.append(char)
                if char.isspace():
                    escaped = False
                continue
            if char == "\\":
                escaped = True
                current.append(char)
                continue
            if char == ";":
                result.append("".join(current).strip())
                current = []
                continue
            current.append(char)
        tail = "".join(current).strip()
        if tail and tail != "endmodule":
            result.append(tail)
        return result

    def declare(self, kind, text):
        match = re.match(r"\[(\d+):(\d+)\]\s*(.*)", text.strip())
        names = match.group(3) if match else text
        for name in names.split(","):
            name = bare(name)
            if match:
                high, low = int(match.group(1)), int(match.group(2))
                bits = [f"{name}[{i}]" for i in range(min(high, low), max(high, low) + 1)]
            else:
                bits = [name]
            (self.inputs if kind == "input" else self.outputs).update(bits)

    def assign(self, statement):
        """An output port that the layout netlist writes as another net's alias"""
        match = re.match(r"assign\s+(\\\S+\s|[^=\s]+)\s*=\s*(\\\S+\s*|[^=\s]+)\s*$", statement, flags=re.S)
        if not match:
            raise SystemExit(f"eco patch: unread assign statement: {statement[:120]}")
        port, net = bare(match.group(1)), bare(match.group(2))
        if port not in self.outputs or port in self.aliases:
            raise SystemExit(f"eco patch: assign to {port}, which is no output port or is assigned twice")
        self.aliases[port] = net

    def port_net(self, port):
        return self.aliases.get(port, port)

    def instance(self, statement, directions):
        match = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", statement, flags=re.S)
        if not match:
            raise SystemExit(f"eco patch: unread statement: {statement[:120]}")
        master, name, pins_text = match.group(1), bare(match.group(2)), match.group(3)
        if master not in directions:
            raise SystemExit(f"eco patch: no LEF view of {master}")
        pins = {}
        for pin_match in re.finditer(r"\.(\w+)\s*\(((?:[^()]|\\\S+\s)*)\)", pins_text):
            pin, expression = pin_match.group(1), pin_match.group(2)
            if not expression.strip():
                continue
            nets = split_expression(expression)
            if len(nets) == 1 and pin in directions[master]:
                pins[pin] = nets[0]
            else:
                for position, net in enumerate(nets):
                    pins[f"{pin}[{len(nets) - 1 - position}]"] = net
        for pin in pins:
            if pin not in directions[master]:
                raise SystemExit(f"eco patch: {master} has no pin {pin}")
        self.cells[name] = (master, pins)

    def rename(self, old_name, new_name):
        self.cells[new_name] = self.cells.pop(old_name)
        self.index()

    def index(self):
        self.driver = {}
        self.loads = defaultdict(list)
        for port in self.inputs:
            self.driver[port] = ("port", port)
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if self.direction(master, pin) == "OUTPUT":
                    if net in self.driver:
                        raise SystemExit(f"eco patch: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port in self.outputs:
            self.loads[self.port_net(port)].append(("port", port))

    directions = {}

    def direction(self, master, pin):
        return Netlist.directions[master][pin]


class Hasher:
    """Structural signature of each net: the cells that compute it, down to registers,
    macros, ties and ports"""

    def __init__(self, netlist):
        self.netlist = netlist
        self.memo = {}

    def net(self, net):
        if net in self.memo:
            return self.memo[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            driver = self.netlist.driver.get(current)
            if driver is None:
                self.memo[current] = self.digest(("undriven", current))
                stack.pop()
                continue
            name, pin = driver
            if name == "port":
                self.memo[current] = self.digest(("port", current))
                stack.pop()
                continue
            master, pins = self.netlist.cells[name]
            if SEQUENTIAL.match(master):
                self.memo[current] = self.digest(("state", name, pin))
                stack.pop()
                continue
            if TIE.match(master):
                self.memo[current] = self.digest(("tie", master[:5]))
                stack.pop()
                continue
            inputs = sorted(p for p in pins if self.netlist.direction(master, p) != "OUTPUT")
            missing = [pins[p] for p in inputs if pins[p] not in self.memo]
            if missing:
                stack.extend(missing)
                continue
            if BUFFER.match(master):
                self.memo[current] = self.memo[pins[inputs[0]]]
            else:
                self.memo[current] = self.digest((function(master), pin)
                                                 + tuple((p, self.memo[pins[p]]) for p in inputs))
            stack.pop()
        return self.memo[net]

    @staticmethod
    def digest(value):
        return hashlib.sha1(repr(value).encode()).hexdigest()[:20]


class Simulator:
    """Values of each net for a set of random patterns, from the same values at the leaves"""

    def __init__(self, netlist, functions, leaves, width):
        self.netlist = netlist
        self.functions = functions
        self.leaves = leaves
        self.width = width
        self.mask = (1 << width) - 1
        self.values = {}

    def leaf(self, key):
        if key not in self.leaves:
            self.leaves[key] = random.getrandbits(self.width)
        return self.leaves[key]

    def net(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            driver = self.netlist.driver.get(current)
            if driver is None:
                self.values[current] = 0
                stack.pop()
                continue
            name, pin = driver
            if name == "port":
                self.values[current] = self.leaf(("port", current))
                stack.pop()
                continue
            master, pins = self.netlist.cells[name]
            if SEQUENTIAL.match(master):
                self.values[current] = self.leaf(("state", name, pin))
                stack.pop()
                continue
            if TIE.match(master):
                self.values[current] = self.mask if master.startswith("TIEHI") else 0
                stack.pop()
                continue
            inputs = [p for p in pins if self.netlist.direction(master, p) != "OUTPUT"]
            missing = [pins[p] for p in inputs if pins[p] not in self.values]
            if missing:
                stack.extend(missing)
                continue
            tree = self.functions[master][pin]
            self.values[current] = evaluate(tree, {p: self.values[pins[p]] for p in inputs}, self.mask)
            stack.pop()
        return self.values[net]


class Prover:
    """Equivalence of two nets of either netlist, by a SAT solver on their cones"""

    def __init__(self, functions):
        from pysat.solvers import Cadical153
        self.solver = Cadical153()
        self.functions = functions
        self.count = 0
        self.leaves = {}
        self.encoded = {}
        self.calls = 0

    def variable(self):
        self.count += 1
        return self.count

    def leaf(self, key):
        if key not in self.leaves:
            self.leaves[key] = self.variable()
        return self.leaves[key]

    def tree(self, tree, inputs):
        kind = tree[0]
        if kind == "pin":
            return inputs[tree[1]]
        if kind == "constant":
            variable = self.variable()
            self.solver.add_clause([variable if tree[1] else -variable])
            return variable
        if kind == "not":
            return -self.tree(tree[1], inputs)
        left = self.tree(tree[1], inputs)
        right = self.tree(tree[2], inputs)
        out = self.variable()
        add = self.solver.add_clause
        if kind == "and":
            add([-out, left]); add([-out, right]); add([out, -left, -right])
        elif kind == "or":
            add([out, -left]); add([out, -right]); add([-out, left, right])
        else:
            add([-out, left, right]); add([-out, -left, -right]); add([out, -left, right]); add([out, left, -right])
        return out

    def net(self, netlist, tag, net):
        stack = [net]
        while stack:
            current = stack[-1]
            key = (tag, current)
            if key in self.encoded:
                stack.pop()
                continue
            driver = netlist.driver.get(current)
            if driver is None:
                variable = self.variable()
                self.solver.add_clause([-variable])
                self.encoded[key] = variable
                stack.pop()
                continue
            name, pin = driver
            if name == "port":
                self.encoded[key] = self.leaf(("port", current))
                stack.pop()
                continue
            master, pins = netlist.cells[name]
            if SEQUENTIAL.match(master):
                self.encoded[key] = self.leaf(("state", name, pin))
                stack.pop()
                continue
            if TIE.match(master):
                variable = self.variable()
                self.solver.add_clause([variable if master.startswith("TIEHI") else -variable])
                self.encoded[key] = variable
                stack.pop()
                continue
            inputs = [p for p in pins if netlist.direction(master, p) != "OUTPUT"]
            missing = [pins[p] for p in inputs if (tag, pins[p]) not in self.encoded]
            if missing:
                stack.extend(missing)
                continue
            self.encoded[key] = self.tree(self.functions[master][pin],
                                          {p: self.encoded[(tag, pins[p])] for p in inputs})
            stack.pop()
        return self.encoded[(tag, net)]

    def equal(self, first, second):
        """first and second are (netlist, tag, net)"""
        self.calls += 1
        a = self.net(*first)
        b = self.net(*second)
        if a == b:
            return True
        differ = self.variable()
        add = self.solver.add_clause
        add([-differ, a, b]); add([-differ, -a, -b])
        return not self.solver.solve(assumptions=[differ])


def endpoints(netlist):
    """Every pin that a cone ends at: inputs of registers and macros, and output ports"""
    result = {}
    for name, (master, pins) in netlist.cells.items():
        if not SEQUENTIAL.match(master):
            continue
        for pin, net in pins.items():
            if netlist.direction(master, pin) != "OUTPUT":
                result[(name, pin)] = net
    for port in netlist.outputs:
        net = netlist.port_net(port)
        if net in netlist.driver or net in netlist.loads:
            result[("port", port)] = net
    return result


def cone(netlist, nets):
    """Combinational cells in the fan-in of the nets, up to registers, macros and ports"""
    cells = set()
    stack = list(nets)
    while stack:
        driver = netlist.driver.get(stack.pop())
        if driver is None or driver[0] == "port" or driver[0] in cells:
            continue
        master, pins = netlist.cells[driver[0]]
        if SEQUENTIAL.match(master):
            continue
        cells.add(driver[0])
        stack.extend(net for pin, net in pins.items() if netlist.direction(master, pin) != "OUTPUT")
    return cells


def database_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="netlist that the layout was built from")
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--layout", required=True, help="netlist written from the routed layout")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--tcl", required=True, help="edits for the layout database")
    parser.add_argument("--report", required=True)
    parser.add_argument("--liberty", action="append", required=True, help="cell functions")
    parser.add_argument("--prefix", default="eco11")
    parser.add_argument("--patterns", type=int, default=4096, help="random patterns of the comparison")
    parser.add_argument("--candidates", type=int, default=8, help="nets of equal values tried by the solver")
    args = parser.parse_args()

    Netlist.directions = read_directions(args.lef)
    print("eco patch: reading the netlists")
    old = Netlist(args.old, Netlist.directions)
    new = Netlist(args.new, Netlist.directions)
    layout = Netlist(args.layout, Netlist.directions)

    # A register whose kind changed keeps its cell under the new name
    # Synthesis names a register after its signal and its kind, so a register whose reset or
    # enable changed form comes out under a new name. The layout keeps the cell and renames it.
    edits = []
    renamed = []
    old_only = defaultdict(list)
    for name, (master, _) in old.cells.items():
        if SEQUENTIAL.match(master) and name not in new.cells and "$_" in name:
            old_only[name.split("$_")[0]].append(name)
    for name, (master, _) in sorted(new.cells.items()):
        if not SEQUENTIAL.match(master) or name in old.cells or "$_" not in name:
            continue
        candidates = old_only.get(name.split("$_")[0], [])
        if len(candidates) != 1:
            continue
        if candidates[0] not in layout.cells:
            raise SystemExit(f"eco patch: register {candidates[0]} is missing from the layout")
        renamed.append((candidates[0], name))
    for old_name, new_name in renamed:
        old.rename(old_name, new_name)
        layout.rename(old_name, new_name)
        edits.append(f"eco_rename {tcl_word(database_name(old_name))} {tcl_word(database_name(new_name))}")
    if renamed:
        print(f"eco patch: {len(renamed)} registers kept under a new name")

    old_hash = Hasher(old)
    new_hash = Hasher(new)
    functions = read_functions(args.liberty)
    random.seed(1)
    leaves = {}
    old_values = Simulator(old, functions, leaves, args.patterns)
    new_values = Simulator(new, functions, leaves, args.patterns)
    prover = Prover(functions)

    # Two nets compute the same function when their structures match, or else when they
    # agree on every random pattern and the solver finds no input on which they differ.
    def same(old_net, new_net):
        if old_hash.net(old_net) == new_hash.net(new_net):
            return True
        if old_values.net(old_net) != new_values.net(new_net):
            return False
        return prover.equal((old, "old", old_net), (new, "new", new_net))

    # Compare every cone end by name
    old_ends = endpoints(old)
    new_ends = endpoints(new)
    changed = []
    for end, net in sorted(new_ends.items()):
        if end not in old_ends or not same(old_ends[end], net):
            changed.append(end)
    print(f"eco patch: cone ends compared, {prover.calls} by the solver")
    removed_ends = sorted(set(old_ends) - set(new_ends))
    new_registers = sorted(name for name, (master, _) in new.cells.items()
                           if SEQUENTIAL.match(master) and name not in old.cells)
    removed_registers = sorted(name for name, (master, _) in old.cells.items()
                               if SEQUENTIAL.match(master) and name not in new.cells)
    if removed_registers:
        raise SystemExit(f"eco patch: registers removed by the change are not handled: {removed_registers[:5]}")
    for end in changed:
        if end[0] == "port":
            raise SystemExit(f"eco patch: the change reaches output port {end[1]}, which is not handled")
        master = new.cells[end[0]][0]
        if master.startswith(("ICG", "fakeram", "fakeregfile", "chain_group")) and end[0] not in new_registers:
            print(f"eco patch: note: macro or clock gate input changes: {end[0]}/{end[1]}")
    print(f"eco patch: {len(changed)} changed cone ends, {len(new_registers)} new registers")

    # Nets of the layout that compute a function already, by their driver pin
    available = {}
    by_value = defaultdict(list)
    for net, driver in sorted(old.driver.items()):
        name, pin = driver
        if name == "port":
            if net not in layout.inputs:
                continue
            source = ("port", net)
        elif name in layout.cells and pin in layout.cells[name][1]:
            source = (name, pin)
        else:
            continue
        available.setdefault(old_hash.net(net), source)
        by_value[old_values.net(net)].append((net, source))

    def existing(net):
        signature = new_hash.net(net)
        if signature in available:
            return available[signature]
        for candidate, source in by_value.get(new_values.net(net), [])[:args.candidates]:
            if prover.equal((old, "old", candidate), (new, "new", net)):
                return source
        return None

    # Build each changed cone from the new netlist, reusing what the layout computes already
    created = {}
    counter = [0]
    realized = {}
    new_cells = []

    def create_cell(name, master):
        edits.append(f"eco_cell {tcl_word(database_name(name))} {master}")
        new_cells.append((name, master))

    def fresh_net():
        counter[0] += 1
        return f"{args.prefix}_net_{counter[0]}"

    # New registers take the scan flop of the other bits of their vector
    banks = {}
    for register in new_registers:
        bank = re.escape(re.sub(r"\[\d+\]", "[*]", register)).replace(r"\[\*\]", r"\[\d+\]")
        neighbours = sorted(name for name in layout.cells if re.fullmatch(bank, name) and name != register)
        if not neighbours:
            # A register without a bank takes the registers of its module on the same clock net
            module = register.rsplit(".", 1)[0] + "."
            clock = new.cells[register][1].get("CLK")
            neighbours = sorted(name for name, (master, _) in layout.cells.items()
                                if name.startswith(module) and SEQUENTIAL.match(master) and name in new.cells
                                and name not in new_registers and new.cells[name][1].get("CLK") == clock)
        if not neighbours:
            raise SystemExit(f"eco patch: register {register} has no neighbour in its bank or module")
        banks[register] = neighbours

    for register in new_registers:
        master, pins = new.cells[register]
        create_cell(register, layout.cells[banks[register][0]][0])
        for pin, net in pins.items():
            if new.direction(master, pin) == "OUTPUT":
                name = fresh_net()
                edits.append(f"eco_net {name}")
                edits.append(f"eco_connect {tcl_word(database_name(register))} {pin} {name}")
                realized[net] = ("new", name)

    def realize(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in realized:
                stack.pop()
                continue
            source = existing(current)
            if source is not None:
                realized[current] = ("layout",) + source
                stack.pop()
                continue
            driver = new.driver.get(current)
            if driver is None or driver[0] == "port":
                raise SystemExit(f"eco patch: net {current} has no source in the layout")
            name, pin = driver
            master, pins = new.cells[name]
            if SEQUENTIAL.match(master):
                raise SystemExit(f"eco patch: register or macro {name} is missing from the layout")
            inputs = [p for p in sorted(pins) if new.direction(master, p) != "OUTPUT"]
            missing = [pins[p] for p in inputs if pins[p] not in realized]
            if missing:
                stack.extend(missing)
                continue
            if BUFFER.match(master):
                realized[current] = realized[pins[inputs[0]]]
                stack.pop()
                continue
            counter[0] += 1
            cell = f"{args.prefix}_{counter[0]}"
            create_cell(cell, master)
            output = fresh_net()
            edits.append(f"eco_net {output}")
            edits.append(f"eco_connect {cell} {pin} {output}")
            for p in inputs:
                edits.append(connect_line(cell, p, realized[pins[p]]))
            realized[current] = ("new", output)
            created[name] = cell
            stack.pop()
        return realized[net]

    def connect_line(cell, pin, source):
        if source[0] == "new":
            return f"eco_connect {tcl_word(database_name(cell))} {pin} {source[1]}"
        if source[1] == "port":
            return f"eco_connect_port {tcl_word(database_name(cell))} {pin} {tcl_word(database_name(source[2]))}"
        return f"eco_connect_driver {tcl_word(database_name(cell))} {pin} {tcl_word(database_name(source[1]))} {source[2]}"

    reconnected = []
    for end in changed:
        name, pin = end
        if name in new_registers and pin == "CLK":
            continue
        net = new_ends[end]
        source = realize(net)
        if name in new_registers:
            if pin != "CLK":
                edits.append(connect_line(name, pin, source))
        else:
            edits.append(f"eco_disconnect {tcl_word(database_name(name))} {pin}")
            edits.append(connect_line(name, pin, source))
            reconnected.append(f"{name}/{pin}")

    # Clock and scan of the new registers come from their banks
    for register in new_registers:
        neighbours = banks[register]
        edits.append(f"eco_register {tcl_word(database_name(register))} "
                     + "{" + " ".join(tcl_word(database_name(n)) for n in neighbours) + "}")

    with open(args.tcl, "w") as out:
        out.write("# Generated by flow/common/eco_patch.py; edits of the routed level for the changed RTL\n")
        for line in edits:
            out.write(line + "\n")

    # Cells of 1.0's netlist that only the changed cone ends use
    changed_old = [old_ends[end] for end in changed if end in old_ends]
    unchanged_old = [net for end, net in old_ends.items() if end not in changed]
    replaced = cone(old, changed_old) - cone(old, unchanged_old)

    counts = defaultdict(int)
    for _, master in new_cells:
        counts[master] += 1
    report = {
        "changed_ends": [f"{n}/{p}" for n, p in changed],
        "removed_ends": [f"{n}/{p}" for n, p in removed_ends],
        "new_registers": new_registers,
        "renamed_registers": [f"{a} {b}" for a, b in renamed],
        "reconnected_pins": reconnected,
        "new_cells": len(new_cells),
        "replaced_cells": len(replaced),
        "new_cells_by_master": dict(sorted(counts.items())),
        "solver_calls": prover.calls,
        "old_netlist_cells": len(old.cells),
        "new_netlist_cells": len(new.cells),
    }
    with open(args.report, "w") as out:
        json.dump(report, out, indent=1)
    print(f"eco patch: {len(replaced)} cells of the old netlist used by the changed cone ends alone")
    print(f"eco patch: {len(new_cells)} cells to add, {len(reconnected)} pins to reconnect, "
          f"{len(new_registers)} new registers: {' '.join(new_registers)}")
    for end in changed:
        print(f"eco patch: changed {end[0]}/{end[1]}")


if __name__ == "__main__":
    sys.setrecursionlimit(100000)
    main()
