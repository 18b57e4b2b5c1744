#!/usr/bin/env python3
# Functional patch from a resynthesized netlist

import argparse
import gzip
import random
import re
import shutil
import subprocess
import sys
import time
from collections import Counter, defaultdict
from pathlib import Path

REGISTER = re.compile(r"^(DFF|SDF|DHLx|DLLx)")
CLOCK_GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|HB\d)")
TIE = {"TIEHI": 1, "TIELO": 0}
SYMMETRIC = {"AND2", "AND3", "AND4", "AND5", "OR2", "OR3", "OR4", "OR5", "NAND2", "NAND3", "NAND4",
             "NOR2", "NOR3", "NOR4", "NOR5", "XOR2", "XNOR2", "MAJ"}
KEYWORDS = {"input", "output", "inout", "wire", "reg", "assign", "module", "endmodule"}


class PatchError(Exception):
    pass


def plain(name):
    return name.replace("\\", "").strip()


def function(master):
    """Cell function without drive strength and threshold (NAND2xp5_ASAP7_75t_R -> NAND2)."""
    found = re.match(r"^([A-Z0-9]+?)x(p?\d+[a-z]?\d*)_", master)
    return found.group(1) if found else master


def register_key(name):
    """A register's name without the suffix that synthesis gives its flop kind."""
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


def database_name(name):
    """Instance names in the database keep their bus brackets escaped."""
    return name.replace("[", "\\[").replace("]", "\\]")


def read_lefs(paths):
    """{master: {pin: direction}} and the set of block masters."""
    pins = {}
    blocks = set()
    for path in paths:
        master = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
                pins[master] = {}
            elif words[0] == "CLASS" and master and pin is None and words[1] == "BLOCK":
                blocks.add(master)
            elif words[0] == "PIN" and master:
                pin = words[1]
            elif words[0] == "DIRECTION" and master and pin:
                pins[master][pin] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == master:
                    master = None
    return pins, blocks


def read_functions(paths):
    """{(function, output pin): Liberty function} of every combinational cell."""
    functions = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as stream:
            for line in stream:
                found = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if found:
                    cell = function(found.group(1))
                    continue
                found = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if found:
                    pin = found.group(1)
                    continue
                found = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if found and cell and pin:
                    functions[(cell, pin)] = found.group(1)
    return functions


def smt_function(text, inputs):
    """SMT-LIB form of a Liberty function, with its pins replaced by the given terms."""
    tokens = re.findall(r"[A-Za-z_]\w*|[!()*&+|^']|[01]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            term = f"(not {primary()})"
        elif token == "(":
            term = either()
            if take() != ")":
                raise PatchError(f"unbalanced function {text}")
        elif token in ("0", "1"):
            term = "true" if token == "1" else "false"
        elif token in inputs:
            term = inputs[token]
        else:
            raise PatchError(f"function {text} names {token}, which the cell does not connect")
        while peek() == "'":
            take()
            term = f"(not {term})"
        return term

    def product():
        terms = [primary()]
        while peek() is not None and peek() not in (")", "+", "|", "^"):
            if peek() in ("*", "&"):
                take()
            terms.append(primary())
        return terms[0] if len(terms) == 1 else f"(and {' '.join(terms)})"

    def exclusive():
        term = product()
        while peek() == "^":
            take()
            term = f"(xor {term} {product()})"
        return term

    def either():
        terms = [exclusive()]
        while peek() in ("+", "|"):
            take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else f"(or {' '.join(terms)})"

    term = either()
    if position != len(tokens):
        raise PatchError(f"cannot read function {text}")
    return term


def python_function(text, pins):
    """Python form of a Liberty function over integers of random bits, masked by M."""
    term = smt_function(text, {pin: pin for pin in pins})
    tokens = re.findall(r"\(|\)|[^\s()]+", term)
    position = 0

    def parse():
        nonlocal position
        token = tokens[position]
        position += 1
        if token != "(":
            return {"true": "M", "false": "0"}.get(token, token)
        operator = tokens[position]
        position += 1
        arguments = []
        while tokens[position] != ")":
            arguments.append(parse())
        position += 1
        if operator == "not":
            return f"(M ^ {arguments[0]})"
        joiner = {"and": " & ", "or": " | ", "xor": " ^ "}[operator]
        return "(" + joiner.join(arguments) + ")"

    return parse()


class Simulator:
    """Random values on every net, the same leaf values for every netlist."""

    def __init__(self, structure, functions, width=512, seed=1):
        self.structure = structure
        self.functions = functions
        self.width = width
        self.mask = (1 << width) - 1
        self.seed = seed
        self.compiled = {}
        self.leaf_values = {}

    def leaf_value(self, leaf):
        if leaf[0] == "const":
            return self.mask if leaf[1] else 0
        if leaf not in self.leaf_values:
            generator = random.Random(f"{self.seed}:{leaf}")
            self.leaf_values[leaf] = generator.getrandbits(self.width)
        return self.leaf_values[leaf]

    def gate(self, master, pin):
        key = (function(master), pin)
        if key not in self.compiled:
            text = self.functions.get(key)
            if text is None:
                raise PatchError(f"no Liberty function for {master}/{pin}")
            inputs = sorted(name for name, direction in self.structure.pins[master].items()
                            if direction != "OUTPUT")
            body = python_function(text, inputs)
            self.compiled[key] = (inputs, eval(f"lambda M, {', '.join(inputs)}: {body}"))
        return self.compiled[key]

    def run(self, netlist):
        values = {}
        for start in list(netlist.drivers) + [net for net in netlist.loads if net not in netlist.drivers]:
            stack = [start]
            while stack:
                net = stack[-1]
                if net in values:
                    stack.pop()
                    continue
                leaf = self.structure.leaf(netlist, net)
                if leaf is not None:
                    values[net] = self.leaf_value(leaf)
                    stack.pop()
                    continue
                name, pin = netlist.drivers[net]
                master, connections = netlist.cells[name]
                inputs, compute = self.gate(master, pin)
                pending = [connections[input_pin] for input_pin in inputs
                           if input_pin in connections and connections[input_pin] not in values]
                if pending:
                    stack.extend(pending)
                    continue
                stack.pop()
                values[net] = compute(self.mask, *[values.get(connections.get(input_pin), 0) for input_pin in inputs])
        return values


class Miter:
    """Proves two cones equal, or not, with an SMT solver."""

    def __init__(self, structure, functions, solver):
        self.structure = structure
        self.functions = functions
        self.solver = solver
        self.proved = 0
        self.differ = 0

    def cone(self, netlist, net, tag, lines, names, leaves):
        order = []
        seen = set()
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if expanded:
                order.append(current)
                continue
            if current in seen:
                continue
            seen.add(current)
            leaf = self.structure.leaf(netlist, current)
            if leaf is not None:
                if leaf[0] == "const":
                    names[(tag, current)] = "true" if leaf[1] else "false"
                else:
                    key = leaves.setdefault(leaf, f"l{len(leaves)}")
                    names[(tag, current)] = key
                continue
            stack.append((current, True))
            name, _ = netlist.drivers[current]
            master, connections = netlist.cells[name]
            for pin, source in connections.items():
                if self.structure.pins[master].get(pin) != "OUTPUT":
                    stack.append((source, False))
        for current in order:
            name, pin = netlist.drivers[current]
            master, connections = netlist.cells[name]
            text = self.functions.get((function(master), pin))
            if text is None:
                raise PatchError(f"no Liberty function for {master}/{pin}")
            inputs = {input_pin: names[(tag, source)] for input_pin, source in connections.items()
                      if self.structure.pins[master].get(input_pin) != "OUTPUT"}
            term = f"{tag}{len(names)}"
            lines.append(f"(define-fun {term} () Bool {smt_function(text, inputs)})")
            names[(tag, current)] = term
        return names[(tag, net)]

    def equal(self, old, old_net, new, new_net, inverse=False):
        lines = []
        names = {}
        leaves = {}
        old_term = self.cone(old, old_net, "o", lines, names, leaves)
        new_term = self.cone(new, new_net, "n", lines, names, leaves)
        if inverse:
            new_term = f"(not {new_term})"
        text = "\n".join([f"(declare-const {key} Bool)" for key in leaves.values()] + lines
                         + [f"(assert (not (= {old_term} {new_term})))", "(check-sat)", ""])
        result = subprocess.run([self.solver, "-in", "-T:120"], input=text, capture_output=True, text=True)
        answer = result.stdout.strip()
        if answer == "unsat":
            self.proved += 1
            return True
        if answer == "sat":
            self.differ += 1
            return False
        raise PatchError(f"the solver gave no answer ({answer or result.stderr.strip()})")


def split_bits(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        items = expression[1:-1].split(",")
    else:
        items = [expression]
    bits = []
    for item in items:
        item = item.strip()
        if not item:
            continue
        if re.match(r"^\d+'b[01]$", item):
            bits.append("1'b" + item[-1])
        elif re.match(r"^[\w$]+\[\d+:\d+\]$", item):
            raise PatchError(f"bus slice {item} is not supported")
        else:
            bits.append(plain(item))
    return bits


class Netlist:
    """A flat gate netlist with its drivers and loads, read from Verilog."""

    def __init__(self, path, pins, blocks):
        started = time.time()
        text = Path(path).read_text()
        module = re.search(r"^\s*module\s+\w+\s*\(.*?\);(.*?)^\s*endmodule", text, re.M | re.S)
        if not module:
            raise PatchError(f"no module in {path}")
        body = module.group(1)
        self.path = path
        self.inputs = set()
        self.outputs = set()
        for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
            for name in names.split(","):
                name = plain(name)
                if width:
                    high, low = map(int, re.findall(r"\d+", width))
                    bits = [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
                else:
                    bits = [name]
                (self.inputs if direction == "input" else self.outputs).update(bits)

        self.cells = {}
        instance = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
        connection = re.compile(r"\.(\w+)\s*\(((?:[^()]|\{[^}]*\})*)\)")
        for master, name, text_pins in instance.findall(body):
            if master in KEYWORDS:
                continue
            if master not in pins:
                raise PatchError(f"{path}: no LEF view of {master} ({plain(name)})")
            name = plain(name)
            directions = pins[master]
            connections = {}
            for pin, expression in connection.findall(text_pins):
                bits = split_bits(expression)
                if len(bits) == 1 and pin in directions:
                    connections[pin] = bits[0]
                else:
                    for index, bit in enumerate(reversed(bits)):
                        connections[f"{pin}[{index}]"] = bit
            for pin in connections:
                if pin not in directions:
                    raise PatchError(f"{path}: {master} has no pin {pin} ({name})")
            self.cells[name] = (master, connections)
        self.index(pins, blocks)
        print(f"read {path}: {len(self.cells)} cells, {len(self.registers)} registers "
              f"in {time.time() - started:.1f} s", flush=True)

    @classmethod
    def from_cells(cls, path, cells, inputs, outputs, pins, blocks):
        netlist = cls.__new__(cls)
        netlist.path = path
        netlist.cells = cells
        netlist.inputs = inputs
        netlist.outputs = outputs
        netlist.index(pins, blocks)
        return netlist

    def index(self, pins, blocks):
        self.drivers = {}
        self.loads = defaultdict(list)
        for name, (master, connections) in self.cells.items():
            for pin, net in connections.items():
                if pins[master].get(pin) == "OUTPUT":
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port in self.inputs:
            self.drivers[port] = ("", port)
        for port in self.outputs:
            self.loads[port].append(("", port))
        self.blocks = blocks
        self.registers = {}
        for name, (master, _) in self.cells.items():
            if REGISTER.match(master):
                self.registers[register_key(name)] = name

    def kind(self, name):
        master = self.cells[name][0]
        if REGISTER.match(master):
            return "register"
        if CLOCK_GATE.match(master):
            return "clock_gate"
        if master in self.blocks:
            return "macro"
        if function(master) in TIE:
            return "tie"
        if BUFFER.match(master):
            return "buffer"
        return "gate"


class Structure:
    """Hash-consed structure of nets, shared by every netlist that is read into it."""

    def __init__(self, pins):
        self.pins = pins
        self.table = {}
        self.keys = []

    def intern(self, key):
        found = self.table.get(key)
        if found is None:
            found = len(self.table)
            self.table[key] = found
            self.keys.append(key)
        return found

    def leaf(self, netlist, net):
        """The leaf key of a net that starts a cone, or None for a gate output."""
        if net.startswith("1'b"):
            return ("const", int(net[-1]))
        driver = netlist.drivers.get(net)
        if driver is None:
            return ("undriven", net)
        name, pin = driver
        if name == "":
            return ("port", pin)
        kind = netlist.kind(name)
        if kind == "register":
            return ("register", register_key(name), pin)
        if kind == "macro":
            return ("macro", name, pin)
        if kind == "clock_gate":
            return ("clock_gate", name, pin)
        if kind == "tie":
            return ("const", TIE[function(netlist.cells[name][0])])
        return None

    def label(self, netlist):
        """Give every net of a netlist its structure number and its leaf support."""
        ids = {}
        support = {}
        empty = frozenset()

        def inputs(name):
            master, connections = netlist.cells[name]
            directions = self.pins[master]
            return [(pin, net) for pin, net in sorted(connections.items()) if directions.get(pin) != "OUTPUT"]

        for start in list(netlist.drivers) + [net for net in netlist.loads if net not in netlist.drivers]:
            if start in ids:
                continue
            stack = [start]
            while stack:
                net = stack[-1]
                if net in ids:
                    stack.pop()
                    continue
                leaf = self.leaf(netlist, net)
                if leaf is not None:
                    ids[net] = self.intern(("leaf",) + leaf)
                    support[net] = frozenset([leaf]) if leaf[0] != "const" else empty
                    stack.pop()
                    continue
                name, pin = netlist.drivers[net]
                pending = [source for _, source in inputs(name) if source not in ids]
                if pending:
                    if len(stack) > 200000:
                        raise PatchError(f"{netlist.path}: combinational loop through {name}")
                    stack.extend(pending)
                    continue
                stack.pop()
                sources = inputs(name)
                kind = netlist.kind(name)
                if kind == "buffer":
                    ids[net] = ids[sources[0][1]]
                    support[net] = support[sources[0][1]]
                    continue
                cell = function(netlist.cells[name][0])
                keys = [ids[source] for _, source in sources]
                if cell == "INV" and self.keys[keys[0]][0] == "INV":
                    ids[net] = self.keys[keys[0]][2][0][1][0]
                    support[net] = support[sources[0][1]]
                    continue
                if cell in SYMMETRIC:
                    keys.sort()
                else:
                    groups = defaultdict(list)
                    for (input_pin, _), key in zip(sources, keys):
                        groups[re.sub(r"\d+$", "", input_pin)].append(key)
                    keys = [(group, tuple(sorted(members))) for group, members in sorted(groups.items())]
                ids[net] = self.intern((cell, pin, tuple(keys)))
                merged = set()
                for _, source in sources:
                    merged |= support[source]
                support[net] = frozenset(merged)
        return ids, support


def endpoints(netlist):
    """{endpoint: net} for register data, clock gate enables, macro inputs and output ports."""
    found = {}
    for name, (master, connections) in netlist.cells.items():
        kind = netlist.kind(name)
        if kind == "register":
            for pin, net in connections.items():
                if pin != "CLK" and netlist.drivers.get(net) != (name, pin):
                    found[("register", register_key(name), pin)] = net
        elif kind == "clock_gate":
            found[("clock_gate", name, "ENA")] = connections.get("ENA", "")
        elif kind == "macro":
            for pin, net in connections.items():
                if pin != "clk" and netlist.drivers.get(net) != (name, pin):
                    found[("macro", name, pin)] = net
    for port in netlist.outputs:
        found[("port", port)] = port
    return found


def clock_gate_of(netlist, register):
    """The clock gate that clocks a register, passing buffers and inverters, or None."""
    net = netlist.cells[register][1].get("CLK", "")
    for _ in range(1000):
        driver = netlist.drivers.get(net)
        if driver is None or driver[0] == "":
            return None
        name, pin = driver
        kind = netlist.kind(name)
        if kind == "clock_gate":
            return name
        if kind != "buffer" and not function(netlist.cells[name][0]).startswith("INV"):
            return None
        net = netlist.cells[name][1]["A"]
    return None


def clock_source(netlist, register):
    """The cell pin or port at the head of a register's clock branch, passing buffers and inverters."""
    net = netlist.cells[register][1].get("CLK", "")
    for _ in range(1000):
        driver = netlist.drivers.get(net)
        if driver is None:
            return None
        name, pin = driver
        if name == "" or (netlist.kind(name) != "buffer" and not function(netlist.cells[name][0]).startswith("INV")):
            return driver
        net = netlist.cells[name][1]["A"]
    return None


def endpoint_text(endpoint):
    if endpoint[0] == "port":
        return f"port {endpoint[1]}"
    return f"{endpoint[1]}/{endpoint[2]}"


def changed_endpoints(old, new, old_support, new_support, miter, simulator):
    """Endpoints whose next-state logic differs, with a line saying how.

    Synthesis restructures unchanged logic too, so a cone whose leaves differ
    only among leaves that both netlists have is proved against its old cone,
    and counts as changed only where the two differ in function.
    """
    old_ends = endpoints(old)
    new_ends = endpoints(new)
    old_values = simulator.run(old)
    new_values = simulator.run(new)
    changes = {}
    for endpoint, net in new_ends.items():
        if endpoint not in old_ends:
            changes[endpoint] = "new"
            continue
        before = old_support[old_ends[endpoint]]
        after = new_support[net]
        if before == after:
            if old_values[old_ends[endpoint]] != new_values[net]:
                changes[endpoint] = f"same {len(after)} leaves, another function (random simulation)"
            continue
        if before != after:
            foreign = [leaf for leaf in after - before if leaf[0] == "register" and leaf[1] not in old.registers]
            if not foreign and miter.equal(old, old_ends[endpoint], new, net):
                continue
            added = sorted(map(str, after - before))
            lost = sorted(map(str, before - after))
            changes[endpoint] = (f"support {len(before)} -> {len(after)} leaves, "
                                 f"{len(added)} added ({', '.join(added[:3])}), "
                                 f"{len(lost)} lost ({', '.join(lost[:3])})")
    for endpoint in old_ends:
        if endpoint not in new_ends:
            changes[endpoint] = "removed"
    for key, name in new.registers.items():
        if key in old.registers:
            before = clock_gate_of(old, old.registers[key])
            after = clock_gate_of(new, name)
            if before != after:
                changes[("register", key, "CLK")] = f"clock gate {before} -> {after}"
    return changes


class Patch:
    """Edits of the database, kept as steps that are written as Tcl and replayed to check them."""

    def __init__(self, old, new, database, structure, database_ids, new_ids, prefix):
        self.old = old
        self.new = new
        self.database = database
        self.structure = structure
        self.new_ids = new_ids
        self.prefix = prefix
        self.steps = []
        self.made = {}
        self.added = Counter()
        self.reused = set()
        self.new_nets = 0
        self.by_value = None
        self.ties = {}
        self.load_changes = Counter()
        # Gates of the 1.1 synthesis that the database still holds, by their
        # structure in the database, so that a gate that routed repair rebuilt
        # under its old name is not taken for what it was.
        self.by_structure = {}
        for net, number in database_ids.items():
            driver = database.drivers.get(net)
            if driver and driver[0] in old.cells and database.kind(driver[0]) == "gate":
                self.by_structure.setdefault(number, []).append(driver)

    def index_functions(self, simulator, miter):
        """Index the gate outputs of the database by their simulated values.

        A net of the new netlist that simulates like a database net, or like its
        complement, is proved equal by the solver and then taken from the database
        (through one new inverter for a complement), so that logic which the new
        synthesis only restructured is not built again.
        """
        self.simulator = simulator
        self.miter = miter
        self.new_values = simulator.run(self.new)
        self.by_value = defaultdict(list)
        for net, value in simulator.run(self.database).items():
            driver = self.database.drivers.get(net)
            if not driver or not driver[0] or self.database.kind(driver[0]) not in ("gate", "buffer"):
                continue
            if value not in (0, simulator.mask):
                self.by_value[value].append(net)
        self.functions_tried = {}
        self.taken_equal = 0
        self.taken_inverse = 0
        self.refuted = 0

    def take_function(self, net):
        """A database pin that carries the function of a new net, or None."""
        if net in self.functions_tried:
            return self.functions_tried[net]
        found = None
        value = self.new_values.get(net)
        # Try a few candidates only, since a value that many nets share is a weak key
        for inverse, key in ((False, value), (True, None if value is None else value ^ self.simulator.mask)):
            for candidate in self.by_value.get(key, [])[:4]:
                try:
                    same = self.miter.equal(self.database, candidate, self.new, net, inverse=inverse)
                except PatchError:
                    same = False
                if not same:
                    self.refuted += 1
                    continue
                name, pin = self.database.drivers[candidate]
                self.reused.add(name)
                found = self.database_pin(name, pin)
                if inverse:
                    inverter = f"{self.prefix}_inv_{self.taken_inverse + 1}"
                    self.make_cell(inverter, "INVx1_ASAP7_75t_R", ["Y"])
                    self.steps.append(("connect", inverter, "A", found))
                    found = ("pin", inverter, "Y")
                    self.taken_inverse += 1
                else:
                    self.taken_equal += 1
                break
            if found is not None:
                break
        self.functions_tried[net] = found
        return found

    def database_pin(self, name, pin):
        if name not in self.database.cells:
            raise PatchError(f"{name} is missing in the database")
        if pin not in self.database.cells[name][1]:
            raise PatchError(f"{name} has no pin {pin} in the database")
        return ("pin", name, pin)

    def make_cell(self, name, master, outputs):
        """Create a cell with a new net on each output."""
        # A database that an earlier change made holds names of its own prefix
        if name in self.database.cells:
            raise PatchError(f"cell {name} is already in the database: give the change another --prefix")
        self.steps.append(("make", name, master))
        for pin in outputs:
            self.new_nets += 1
            net = f"{self.prefix}_net_{self.new_nets}"
            if net in self.database.drivers or net in self.database.loads:
                raise PatchError(f"net {net} is already in the database: give the change another --prefix")
            self.steps.append(("connect", name, pin, ("new", net)))
        self.added[function(master)] += 1

    def leaf_net(self, leaf, net):
        kind = leaf[0]
        if kind == "port":
            if leaf[1] not in self.database.inputs:
                raise PatchError(f"port {leaf[1]} is missing in the database")
            # Take a port's input buffer where it has one, so that the buffer keeps its loads
            loads = [name for name, pin in self.database.loads.get(leaf[1], []) if name]
            if len(loads) == 1 and self.database.kind(loads[0]) == "buffer":
                self.reused.add(loads[0])
                return self.database_pin(loads[0], "Y")
            return ("port", leaf[1])
        if kind == "register":
            name = self.new.registers[leaf[1]]
            if leaf[1] in self.created_registers:
                return ("pin", name, leaf[2])
            if leaf[1] not in self.database_registers:
                raise PatchError(f"register {leaf[1]} is missing in the database")
            return self.database_pin(self.database_registers[leaf[1]], leaf[2])
        if kind == "macro":
            return self.database_pin(leaf[1], leaf[2])
        if kind == "const":
            value = leaf[1]
            pin = "H" if value else "L"
            if value not in self.ties:
                master = "TIEHIx1_ASAP7_75t_R" if value else "TIELOx1_ASAP7_75t_R"
                tie = f"{self.prefix}_tie_{'high' if value else 'low'}"
                self.make_cell(tie, master, [pin])
                self.ties[value] = ("pin", tie, pin)
            return self.ties[value]
        raise PatchError(f"net {net} starts at {kind} {leaf[1:]}, which the patch cannot take")

    def resolve(self, net):
        """The database net that carries a net of the new netlist, made where it is missing."""
        number = self.new_ids[net]
        leaf = self.structure.leaf(self.new, net)
        if leaf is not None:
            return self.leaf_net(leaf, net)
        name, pin = self.new.drivers[net]
        if self.new.kind(name) == "buffer":
            return self.resolve(self.new.cells[name][1]["A"])
        for old_name, old_pin in self.by_structure.get(number, []):
            self.reused.add(old_name)
            return self.database_pin(old_name, old_pin)
        if name not in self.made and self.by_value is not None:
            found = self.take_function(net)
            if found is not None:
                return found
        if name not in self.made:
            master, connections = self.new.cells[name]
            directions = self.structure.pins[master]
            sources = [(input_pin, self.resolve(source)) for input_pin, source in sorted(connections.items())
                       if directions.get(input_pin) != "OUTPUT"]
            cell = f"{self.prefix}_{len(self.made) + 1}"
            outputs = sorted(output for output in connections if directions.get(output) == "OUTPUT")
            self.make_cell(cell, master, outputs)
            for input_pin, source in sources:
                self.steps.append(("connect", cell, input_pin, source))
            self.made[name] = cell
        return ("pin", self.made[name], pin)

    def build(self, registers):
        self.database_registers = {register_key(name): name for name, (master, _) in self.database.cells.items()
                                   if REGISTER.match(master)}
        self.created_registers = set(key for key in registers if key not in self.database_registers)
        self.register_gates = {}
        self.steps.append(("comment", "Create the new registers"))
        for key in sorted(self.created_registers):
            name = self.new.registers[key]
            master, connections = self.new.cells[name]
            outputs = sorted(pin for pin in connections if self.structure.pins[master].get(pin) == "OUTPUT")
            self.make_cell(name, master, outputs)
            source = clock_source(self.new, name)
            if source is None:
                raise PatchError(f"new register {name} has no clock")
            if source[0] == "":
                self.register_gates[name] = source[1]
                self.steps.append(("connect", name, "CLK", self.leaf_net(("port", source[1]), source[1])))
            else:
                self.register_gates[name] = source[0]
                self.steps.append(("connect", name, "CLK", self.database_pin(*source)))

        self.steps.append(("comment", "Connect the next-state logic"))
        ends = []
        for key in sorted(registers):
            name = self.new.registers[key]
            source = self.resolve(self.new.cells[name][1]["D"])
            if key in self.database_registers:
                old_name = self.database_registers[key]
                old_net = self.database.cells[old_name][1]["D"]
                self.load_changes[old_net] -= 1
                ends.append((old_name, source))
            else:
                ends.append((name, source))
        for name, source in ends:
            self.steps.append(("connect", name, "D", source))

    def build_gates(self, gates):
        """Connect the new enables of clock gates, on every copy that the clock tree made."""
        self.gate_copies = {}
        for gate in sorted(gates):
            copies = [name for name in self.database.cells if self.database.kind(name) == "clock_gate"
                      and re.fullmatch(re.escape(gate) + r"(_\d+)?", name)]
            if not copies:
                raise PatchError(f"clock gate {gate} is missing in the database")
            self.gate_copies[gate] = copies
            source = self.resolve(self.new.cells[gate][1]["ENA"])
            for name in copies:
                self.load_changes[self.database.cells[name][1]["ENA"]] -= 1
                self.steps.append(("connect", name, "ENA", source))

    def sweep(self):
        """Remove the database cells that drive nothing once the data inputs are moved."""
        loads = {}
        work = [net for net, change in self.load_changes.items() if change < 0]
        removed = []
        gone = set()
        while work:
            net = work.pop()
            if net not in loads:
                loads[net] = len(self.database.loads.get(net, [])) + self.load_changes[net]
            if loads[net] > 0:
                continue
            driver = self.database.drivers.get(net)
            if not driver or not driver[0] or driver[0] in gone or driver[0] in self.reused:
                continue
            name = driver[0]
            if self.database.kind(name) not in ("gate", "buffer", "tie"):
                continue
            master, connections = self.database.cells[name]
            directions = self.structure.pins[master]
            outputs = [out for pin, out in connections.items() if directions.get(pin) == "OUTPUT"]
            if any(loads.get(out, len(self.database.loads.get(out, [])) + self.load_changes[out]) > 0
                   for out in outputs):
                continue
            gone.add(name)
            removed.append(name)
            for pin, source in connections.items():
                if directions.get(pin) != "OUTPUT" and not source.startswith("1'b"):
                    self.load_changes[source] -= 1
                    loads.pop(source, None)
                    work.append(source)
        self.removed = removed
        if removed:
            for name in removed:
                self.steps.append(("remove", name))

    def replay(self):
        """The database netlist with the edits applied."""
        cells = {name: (master, dict(connections)) for name, (master, connections) in self.database.cells.items()}
        for step in self.steps:
            if step[0] == "make":
                cells[step[1]] = (step[2], {})
            elif step[0] == "connect":
                _, name, pin, source = step
                if source[0] == "pin":
                    net = cells[source[1]][1].get(source[2])
                    if net is None:
                        raise PatchError(f"patch reads the open pin {source[1]}/{source[2]}")
                else:
                    net = source[1]
                cells[name][1][pin] = net
            elif step[0] == "remove":
                del cells[step[1]]
        return Netlist.from_cells("the patched database", cells, self.database.inputs, self.database.outputs,
                                  self.structure.pins, self.database.blocks)

    def check(self, registers, miter, simulator):
        """Prove the data input of every changed register in the patched database against the new netlist.

        Every other register and clock gate enable of the patched database is then
        simulated against the new netlist on the same random leaf values.
        """
        patched = self.replay()
        differ = []
        patched_values = simulator.run(patched)
        new_values = simulator.run(self.new)
        new_ends = endpoints(self.new)
        for endpoint, net in endpoints(patched).items():
            key = endpoint
            if endpoint[0] == "clock_gate":
                key = ("clock_gate", re.sub(r"_\d+$", "", endpoint[1]), "ENA")
                if key not in new_ends:
                    key = endpoint
            if endpoint[0] == "register" and endpoint[2] in ("SE", "SI"):
                continue
            if endpoint[0] == "clock_gate" and key not in new_ends:
                continue
            # Scan outputs are tied off before the chains are stitched
            if endpoint[0] == "port" and key in new_ends and new_values[new_ends[key]] in (0, simulator.mask):
                continue
            if key in new_ends and patched_values[net] != new_values[new_ends[key]]:
                differ.append(f"{endpoint_text(endpoint)} (simulation)")
        for key in registers:
            name = self.new.registers[key]
            target = self.database_registers.get(key, name)
            if not miter.equal(patched, patched.cells[target][1]["D"], self.new, self.new.cells[name][1]["D"]):
                differ.append(key)
        for gate, copies in getattr(self, "gate_copies", {}).items():
            for name in copies:
                if not miter.equal(patched, patched.cells[name][1]["ENA"], self.new, self.new.cells[gate][1]["ENA"]):
                    differ.append(f"{name}/ENA")
        for net, loads in patched.loads.items():
            if net not in patched.drivers and not net.startswith("1'b") and any(
                    name.startswith(self.prefix) or name in self.reused for name, _ in loads):
                differ.append(f"undriven net {net}")
        if differ:
            raise PatchError(f"the patched database differs from the new netlist at {', '.join(differ[:5])}")


def tcl_net(source):
    if source[0] == "pin":
        return f"[pin_net {{{database_name(source[1])}}} {source[2]}]"
    if source[0] == "port":
        return f"[[$block findBTerm {{{source[1]}}}] getNet]"
    return f"[make_net {source[1]}]"


def write_tcl(path, patch, registers):
    header = [
        "# Functional patch",
        "",
        "set eco_cells {}",
        "set eco_touched {}",
        "",
        "# Look up a net by the pin that it connects",
        "proc pin_net {name pin} {",
        "  set inst [[ord::get_db_block] findInst $name]",
        "  if {$inst eq \"NULL\"} {",
        "    error \"patch: no instance $name\"",
        "  }",
        "  set net [[$inst findITerm $pin] getNet]",
        "  if {$net eq \"NULL\"} {",
        "    error \"patch: $name/$pin is open\"",
        "  }",
        "  return $net",
        "}",
        "",
        "proc make_net {name} {",
        "  odb::dbNet_create [ord::get_db_block] $name",
        "}",
        "",
        "proc make_cell {name master} {",
        "  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]",
        "  if {$inst eq \"NULL\"} {",
        "    error \"patch: cannot create $name ($master)\"",
        "  }",
        "  lappend ::eco_cells $name",
        "}",
        "",
        "# Record every net whose pins change, so that its wires can be taken off",
        "proc connect_pin {name pin net} {",
        "  set iterm [[[ord::get_db_block] findInst $name] findITerm $pin]",
        "  set old [$iterm getNet]",
        "  if {$old ne \"NULL\"} {",
        "    lappend ::eco_touched [$old getName]",
        "    $iterm disconnect",
        "  }",
        "  $iterm connect $net",
        "  lappend ::eco_touched [$net getName]",
        "}",
        "",
        "proc remove_cell {name} {",
        "  set inst [[ord::get_db_block] findInst $name]",
        "  set nets {}",
        "  foreach iterm [$inst getITerms] {",
        "    set net [$iterm getNet]",
        "    if {$net ne \"NULL\" && [lsearch {POWER GROUND} [$net getSigType]] < 0} {",
        "      lappend nets $net",
        "    }",
        "  }",
        "  $inst setDoNotTouch 0",
        "  odb::dbInst_destroy $inst",
        "  foreach net $nets {",
        "    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {",
        "      odb::dbNet_destroy $net",
        "    }",
        "  }",
        "}",
        "",
    ]
    gates = ["# Heads of the clock branches of the new registers in the new netlist", "set eco_register_gates {"]
    for name, gate in sorted(patch.register_gates.items()):
        gates.append(f"  {{{database_name(name)}}} {{{database_name(gate)}}}")
    gates += ["}", "", "proc apply_patch {} {", "  set block [ord::get_db_block]"]
    body = []
    removals = []
    for step in patch.steps:
        if step[0] == "comment":
            body += ["", f"  # {step[1]}"]
        elif step[0] == "make":
            body.append(f"  make_cell {{{database_name(step[1])}}} {step[2]}")
        elif step[0] == "connect":
            body.append(f"  connect_pin {{{database_name(step[1])}}} {step[2]} {tcl_net(step[3])}")
        elif step[0] == "remove":
            removals.append(f"  remove_cell {{{database_name(step[1])}}}")
    removal = ["", "proc remove_dead_cells {} {"] + removals + ["}"]
    Path(path).write_text("\n".join(header + gates + body + ["}"] + removal) + "\n")


def write_report(path, changes, patch, registers):
    lines = [f"changed registers: {len(registers)}"]
    for key in sorted(registers):
        lines.append(f"  {key}: {changes.get(('register', key, 'D'), 'enable')}")
    lines.append(f"cells added: {sum(patch.added.values())}")
    for kind, count in sorted(patch.added.items()):
        lines.append(f"  {kind} {count}")
    lines.append(f"gates reused from the database: {len(patch.reused)}")
    if patch.by_value is not None:
        lines.append(f"nets taken by function: {patch.taken_equal}, as a complement: {patch.taken_inverse}, "
                     f"candidates refuted: {patch.refuted}")
    lines.append(f"cells removed: {len(patch.removed)}")
    for name in patch.removed:
        lines.append(f"  {name} {patch.database.cells[name][0]}")
    lines.append(f"nets added: {patch.new_nets}")
    Path(path).write_text("\n".join(lines) + "\n")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Functional patch of a routed database from a resynthesized netlist")
    parser.add_argument("--old", required=True, help="netlist that the database was built from")
    parser.add_argument("--new", required=True, help="netlist of the changed source")
    parser.add_argument("--database", required=True, help="netlist written from the database")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--expect", action="append", default=[],
                        help="regular expression of the registers that may change (every change must match one)")
    parser.add_argument("--prefix", default="eco1")
    parser.add_argument("--structure-only", action="store_true",
                        help="reuse database gates by structure alone, not by function")
    parser.add_argument("--patterns", type=int, default=512, help="random patterns that key the function search")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    try:
        pins, blocks = read_lefs(args.lef)
        old = Netlist(args.old, pins, blocks)
        new = Netlist(args.new, pins, blocks)
        database = Netlist(args.database, pins, blocks)

        print("labelling the structure of both netlists", flush=True)
        structure = Structure(pins)
        old_ids, old_support = structure.label(old)
        new_ids, new_support = structure.label(new)

        solver = shutil.which("z3")
        if solver is None:
            raise PatchError("no SMT solver (z3) on the path")
        functions = read_functions(args.liberty)
        miter = Miter(structure, functions, solver)
        simulator = Simulator(structure, functions)
        print("comparing the cones of every register, clock gate enable, macro input and output port", flush=True)
        changes = changed_endpoints(old, new, old_support, new_support, miter, simulator)
        print(f"cones proved equal despite other leaves: {miter.proved}, found different: {miter.differ}")
        registers = sorted({endpoint[1] for endpoint in changes if endpoint[0] == "register"})
        print(f"changed registers: {len(registers)}")
        for key in registers:
            print(f"  {key}")
        unexpected = [endpoint for endpoint in changes
                      if endpoint[0] not in ("register", "clock_gate")
                      or not any(re.fullmatch(pattern, endpoint[1]) for pattern in args.expect)]
        gates = sorted({endpoint[1] for endpoint in changes if endpoint[0] == "clock_gate"})
        unmatched = [pattern for pattern in args.expect
                     if not any(re.fullmatch(pattern, key) for key in registers + gates)]
        if unexpected or unmatched:
            lines = [f"{endpoint_text(endpoint)}: {changes[endpoint]}" for endpoint in sorted(unexpected)[:20]]
            lines += [f"no changed register matches {pattern}" for pattern in unmatched]
            raise PatchError(f"{len(unexpected)} unexpected changes\n  " + "\n  ".join(lines))
        removed = [key for key in registers if key not in new.registers]
        if removed:
            raise PatchError(f"registers removed by the change: {', '.join(removed[:5])}")
        other_pins = [endpoint for endpoint in changes if endpoint[0] == "register" and endpoint[2] != "D"
                      and endpoint[1] in old.registers]
        if other_pins:
            raise PatchError("only data inputs of kept registers can be patched: "
                             + ", ".join(f"{endpoint_text(endpoint)} ({changes[endpoint]})" for endpoint in other_pins[:5]))

        print("building the patch", flush=True)
        database_ids, _ = structure.label(database)
        patch = Patch(old, new, database, structure, database_ids, new_ids, args.prefix)
        if not args.structure_only:
            print("simulating both netlists to find logic that computes the same", flush=True)
            patch.index_functions(Simulator(structure, functions, width=args.patterns), miter)
        patch.build(registers)
        patch.build_gates(gates)
        patch.sweep()
        print("proving the patched database against the new netlist", flush=True)
        patch.check(registers, miter, simulator)
        print(f"patched registers proved equal: {len(registers)}, clock gate enables: {len(gates)}")
        write_tcl(args.tcl, patch, registers)
        for line in write_report(args.report, changes, patch, registers):
            if not line.startswith("  "):
                print(line, flush=True)
    except PatchError as error:
        print(f"FAIL functional patch: {error}", file=sys.stderr)
        return 1
    print(f"patch: {args.tcl}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
