#!/usr/bin/env python3
"""Work out the stepping B patch of the top's routed netlist."""
import argparse
import gzip
import hashlib
import math
import re
import subprocess
from collections import defaultdict

WIDTH = 4096
MASK = (1 << WIDTH) - 1
SCAN_PORTS = re.compile(r"^scan_(in|out)\[")


# Liberty: direction and function of each pin, and whether a cell keeps state

class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.clocks = set()
        self.state = None
        self.next_state = None
        self.opaque = False


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def read_liberty(paths):
    cells = {}
    group = re.compile(r'^\s*(\w+)\s*\(\s*"?([^",)]*)"?\s*(?:,\s*"?([^",)]*)"?)?')
    attribute = re.compile(r'^\s*(direction|function|next_state|clock|clock_gating_integrated_cell)\s*:\s*"?([^";]*)"?\s*;')
    for path in paths:
        with open_text(path) as stream:
            stack = []
            cell = None
            for line in stream:
                if "{" in line:
                    opened = group.match(line)
                    kind, name, second = opened.groups() if opened else ("other", "", None)
                    if kind == "cell":
                        cell = Cell(name)
                        cells.setdefault(name, cell)
                    elif kind in ("ff", "latch") and cell is not None:
                        cell.state = (name.strip(), (second or "").strip())
                        cell.opaque |= kind == "latch"
                    elif kind == "statetable" and cell is not None:
                        cell.opaque = True
                    stack.append((kind, name))
                    stack.extend([("other", "")] * (line.count("{") - 1))
                else:
                    found = attribute.match(line)
                    if found and cell is not None and stack:
                        key, value = found.groups()
                        value = value.strip()
                        context, pin = stack[-1]
                        if key == "clock_gating_integrated_cell":
                            cell.opaque = True
                        elif key == "next_state":
                            cell.next_state = value
                        elif context in ("pin", "bus"):
                            if key == "direction" and value == "input" and pin not in cell.inputs:
                                cell.inputs.append(pin)
                            elif key == "direction" and value == "output":
                                cell.outputs.setdefault(pin, None)
                            elif key == "function":
                                cell.outputs[pin] = value
                            elif key == "clock" and value == "true":
                                cell.clocks.add(pin)
                for _ in range(line.count("}")):
                    if stack and stack.pop()[0] == "cell":
                        cell = None
    for cell in cells.values():
        if cell.state is None and any(function is None for function in cell.outputs.values()):
            cell.opaque = True
    return cells


def compile_function(text, smt=False):
    """Liberty Boolean function as a Python expression over the dict v, or
    as an SMT-LIB term with a {PIN} field for each pin."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[!'()*+^&|01]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def negate(value):
        return f"(not {value})" if smt else f"(M ^ {value})"

    def primary():
        token = take()
        if token == "(":
            value = either()
            take()
        elif token == "!":
            value = negate(primary())
        elif token in ("0", "1"):
            value = {"0": "false", "1": "true"}[token] if smt else {"0": "0", "1": "M"}[token]
        else:
            value = "{" + token + "}" if smt else f"v[{token!r}]"
        while peek() == "'":
            take()
            value = negate(value)
        return value

    def join(operator, left, right):
        if smt:
            return "(" + {"&": "and", "|": "or", "^": "xor"}[operator] + f" {left} {right})"
        return f"({left} {operator} {right})"

    def both():
        value = primary()
        while peek() in ("*", "&") or (peek() not in (None, ")", "+", "|", "^")):
            if peek() in ("*", "&"):
                take()
            value = join("&", value, primary())
        return value

    def exclusive():
        value = both()
        while peek() == "^":
            take()
            value = join("^", value, both())
        return value

    def either():
        value = exclusive()
        while peek() in ("+", "|"):
            take()
            value = join("|", value, exclusive())
        return value

    return either()


# structural Verilog of one flat module

def tokenize(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return re.findall(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhdBHD][0-9a-fA-FxzXZ_]+|\d+|[()\[\]{},;.:=]", text)


class Netlist:
    def __init__(self, path):
        self.ports = {}
        self.buses = {}
        self.instances = {}
        self.assigns = []
        tokens = tokenize(open(path).read())
        self.position = 0
        self.tokens = tokens
        while self.position < len(tokens) and tokens[self.position] != "module":
            self.position += 1
        self.position += 2
        self.skip_to(";")
        while True:
            word = self.take()
            if word == "endmodule":
                break
            if word in ("input", "output", "inout", "wire"):
                self.declare(word)
            elif word == "assign":
                left = self.expression()
                self.expect("=")
                right = self.expression()
                self.expect(";")
                self.assigns.extend(zip(left, right))
            else:
                self.instance(word)

    def take(self):
        self.position += 1
        return self.tokens[self.position - 1]

    def peek(self):
        return self.tokens[self.position]

    def expect(self, token):
        found = self.take()
        if found != token:
            raise SystemExit(f"netlist: expected {token!r}, found {found!r}")

    def skip_to(self, token):
        while self.take() != token:
            pass

    @staticmethod
    def plain(name):
        return name[1:] if name.startswith("\\") else name

    def declare(self, kind):
        high = low = None
        if self.peek() == "[":
            self.take()
            high = int(self.take())
            self.expect(":")
            low = int(self.take())
            self.expect("]")
        while True:
            name = self.plain(self.take())
            if high is not None:
                self.buses[name] = (high, low)
            if kind != "wire":
                for bit in self.bits(name):
                    self.ports[bit] = kind
            if self.take() == ";":
                break

    def bits(self, name):
        if name in self.buses:
            high, low = self.buses[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]

    def expression(self):
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits.extend(self.expression())
                if self.take() == "}":
                    return bits
        if token == ")":
            self.position -= 1
            return []
        constant = re.fullmatch(r"(\d+)'[bB]([01_xzXZ]+)", token)
        if constant:
            digits = constant.group(2).replace("_", "")
            return [f"1'b{digit}" for digit in digits.zfill(int(constant.group(1)))]
        name = self.plain(token)
        if self.position < len(self.tokens) and self.peek() == "[" and not token.startswith("\\"):
            self.take()
            index = self.take()
            self.expect("]")
            return [f"{name}[{index}]"]
        return self.bits(name)

    def instance(self, cell):
        name = self.plain(self.take())
        self.expect("(")
        pins = {}
        while self.peek() != ")":
            self.expect(".")
            pin = self.take()
            self.expect("(")
            bits = self.expression()
            self.expect(")")
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
            if self.peek() == ",":
                self.take()
        self.take()
        self.expect(";")
        self.instances[name] = (cell, pins)


def read_registers(path):
    """Instance name of each register in a synthesis register record, by its RTL name."""
    names = {}
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) >= 3 and fields[1] == "kept":
            names[fields[2]] = fields[0]
    return names


def random_value(key):
    """The same pseudo-random values for a leaf in both netlists; a quarter of
    them lean to 0 and a quarter to 1, so that wide compares also switch."""
    stream = hashlib.shake_256(key.encode()).digest(WIDTH // 2)
    first = int.from_bytes(stream[: WIDTH // 8], "little")
    second = int.from_bytes(stream[WIDTH // 8:], "little") if len(stream) > WIDTH // 8 else first
    quarter = WIDTH // 4
    low = (1 << quarter) - 1
    uniform = first & ~((low << quarter) | low)
    return (uniform | ((first & second) & low) | (((first | second) >> quarter & low) << quarter)) & MASK



class Design:
    """A netlist with what drives and loads each net, the simulated values
    of each net, and a key that two nets share only if they are built from
    the same leaves through gates of the same functions."""

    def __init__(self, netlist, cells, registers, held):
        self.netlist = netlist
        self.cells = cells
        self.register_of = registers
        self.held = held
        self.driver = {}
        self.loads = defaultdict(list)
        self.functions = {}
        self.values = {}
        self.keys = {}
        for name, (cell_name, pins) in netlist.instances.items():
            for pin, net in pins.items():
                if net.startswith("1'b"):
                    continue
                if self.is_output(cell_name, pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for left, right in netlist.assigns:
            self.driver[left] = ("=", right)
            self.loads[right].append(("=", left))
        for port, kind in netlist.ports.items():
            if kind == "input":
                self.driver[port] = ("port", port)
            else:
                self.loads[port].append(("port", port))

    def is_output(self, cell_name, pin):
        cell = self.cells.get(cell_name)
        return cell is not None and pin.split("[")[0] in cell.outputs

    def cell_of(self, instance):
        return self.cells.get(self.netlist.instances[instance][0])

    def is_register(self, instance):
        cell = self.cell_of(instance)
        return cell is not None and cell.state is not None and not cell.opaque

    def compiled(self, cell):
        if cell.name not in self.functions:
            self.functions[cell.name] = {pin: eval(f"lambda v, M: {compile_function(text)}")
                                         for pin, text in cell.outputs.items() if text}
        return self.functions[cell.name]

    def leaf(self, net):
        """Key of a net that no gate drives: a port, register, opaque cell pin
        or nothing; None for a gate's output."""
        source = self.driver.get(net)
        if source is None:
            return f"undriven:{net}"
        name, pin = source
        if name == "port":
            return f"port:{pin}"
        if name == "=":
            return None
        cell = self.cell_of(name)
        if cell is None or cell.opaque:
            return f"pin:{name}/{pin}"
        if cell.state is not None:
            function = cell.outputs.get(pin)
            if function == cell.state[0]:
                return f"reg:{self.register_of.get(name, name)}"
            if function in (cell.state[1], f"!{cell.state[0]}"):
                return f"!reg:{self.register_of.get(name, name)}"
            raise SystemExit(f"{name}/{pin}: output {function!r} of {cell.name} not understood")
        return None

    def inputs_of(self, net):
        if self.leaf(net) is not None:
            return []
        name, pin = self.driver[net]
        if name == "=":
            return [pin]
        cell_name, pins = self.netlist.instances[name]
        return [pins[item] for item in self.cells[cell_name].inputs if item in pins]

    def walk(self, net, table, compute):
        """Fill table for net and its whole cone, without recursion."""
        if net in table:
            return table[net]
        stack = [(net, False)]
        expanded = set()
        while stack:
            current, finished = stack.pop()
            if current in table:
                continue
            if finished:
                table[current] = compute(current)
                continue
            if current in expanded:
                raise SystemExit(f"{current}: combinational loop")
            expanded.add(current)
            stack.append((current, True))
            for item in self.inputs_of(current):
                if item not in table and not item.startswith("1'b"):
                    stack.append((item, False))
        return table[net]

    def value(self, net):
        if net.startswith("1'b"):
            return MASK if net == "1'b1" else 0
        return self.walk(net, self.values, self.evaluate)

    def evaluate(self, net):
        leaf = self.leaf(net)
        if leaf is not None:
            if leaf.startswith("port:") and leaf[5:] in self.held:
                return MASK if self.held[leaf[5:]] else 0
            if leaf.startswith("!"):
                return random_value(leaf[1:]) ^ MASK
            return random_value(leaf)
        name, pin = self.driver[net]
        if name == "=":
            return self.value(pin)
        cell_name, pins = self.netlist.instances[name]
        cell = self.cells[cell_name]
        inputs = {item: self.value(pins[item]) if item in pins else 0 for item in cell.inputs}
        return self.compiled(cell)[pin](inputs, MASK)

    def key(self, net):
        if net.startswith("1'b"):
            return net
        return self.walk(net, self.keys, self.structure)

    def structure(self, net):
        leaf = self.leaf(net)
        if leaf is not None:
            if leaf.startswith("port:") and leaf[5:] in self.held:
                return f"1'b{self.held[leaf[5:]]}"
            return leaf
        name, pin = self.driver[net]
        if name == "=":
            return self.key(pin)
        cell_name, pins = self.netlist.instances[name]
        cell = self.cells[cell_name]
        inputs = tuple(self.key(pins[item]) if item in pins else "1'b0" for item in cell.inputs)
        key = (cell.outputs[pin], tuple(cell.inputs), inputs)
        if cell.outputs[pin] == "A":
            return inputs[0]
        return hashlib.sha1(repr(key).encode()).hexdigest()

    def next_state(self, instance, table):
        """Next state of a register, by values or by structure."""
        cell_name, pins = self.netlist.instances[instance]
        cell = self.cells[cell_name]
        if table == "values":
            inputs = {item: self.value(pins[item]) if item in pins else 0 for item in cell.inputs}
            return eval(f"lambda v, M: {compile_function(cell.next_state)}")(inputs, MASK)
        inputs = tuple(self.key(pins[item]) if item in pins and item not in cell.clocks else "-" for item in cell.inputs)
        return (cell.next_state, tuple(cell.inputs), inputs)

    def ends(self):
        """Every point that the rest of the design reads at an edge or a pin:
        register next states, inputs of partitions and clock gates, and
        output ports. Scan pins and ports are left to the chains."""
        ends = {}
        for name, (cell_name, pins) in self.netlist.instances.items():
            cell = self.cells.get(cell_name)
            if self.is_register(name):
                ends[f"reg:{self.register_of.get(name, name)}"] = ("reg", name)
            elif cell is None or cell.opaque:
                for pin, net in pins.items():
                    if self.is_output(cell_name, pin) or pin.split("[")[0] in ("scan_in", "scan_en", "SE"):
                        continue
                    if cell is not None and pin.split("[")[0] in cell.clocks:
                        continue
                    ends[f"pin:{name}/{pin}"] = ("pin", name, pin, net)
        for port, kind in self.netlist.ports.items():
            if kind == "output" and not SCAN_PORTS.match(port):
                ends[f"port:{port}"] = ("port", port, port)
        return ends

    def end(self, end, table):
        if end[0] == "reg":
            return self.next_state(end[1], table)
        net = end[-1]
        return self.value(net) if table == "values" else self.key(net)

    def clock_root(self, instance):
        """The leaf that a register's clock comes from, through buffers."""
        cell_name, pins = self.netlist.instances[instance]
        clock = next(iter(self.cells[cell_name].clocks))
        return self.key(pins[clock])

    def same_signal(self, net):
        """The net and every net that buffers alone drive from it."""
        found = [net]
        for current in found:
            for name, pin in self.loads.get(current, []):
                if name in ("port", "="):
                    continue
                cell = self.cell_of(name)
                if cell is None or cell.opaque or cell.state is not None:
                    continue
                for output, function in cell.outputs.items():
                    if function == pin:
                        target = self.netlist.instances[name][1].get(output)
                        if target and target not in found:
                            found.append(target)
        return found


class Prover:
    """Exact equality of nets, by the SMT solver, on the same leaves."""

    def __init__(self, timeout_ms):
        self.process = subprocess.Popen(["z3", "-in"], stdin=subprocess.PIPE, stdout=subprocess.PIPE, text=True)
        self.symbols = {}
        self.leaves = {}
        self.templates = {}
        self.send(f"(set-option :timeout {timeout_ms})")
        self.checks = 0

    def send(self, text):
        self.process.stdin.write(text + "\n")

    def leaf(self, key):
        if key not in self.leaves:
            self.leaves[key] = f"leaf{len(self.leaves)}"
            self.send(f"(declare-const {self.leaves[key]} Bool)")
        return self.leaves[key]

    def template(self, text):
        if text not in self.templates:
            self.templates[text] = compile_function(text, smt=True)
        return self.templates[text]

    def term(self, design, net):
        """A constant of the solver for the net, defined with its whole cone."""
        if net.startswith("1'b"):
            return "true" if net == "1'b1" else "false"
        table = self.symbols.setdefault(id(design), {})
        if net in table:
            return table[net]
        order = []
        design.walk(net, {}, lambda item: order.append(item))
        for item in order:
            if item in table:
                continue
            name = f"d{id(design) % 100000}_{len(table)}"
            table[item] = name
            self.send(f"(declare-const {name} Bool)")
            self.send(f"(assert (= {name} {self.definition(design, item, table)}))")
        return table[net]

    def definition(self, design, net, table):
        leaf = design.leaf(net)
        if leaf is not None:
            if leaf.startswith("port:") and leaf[5:] in design.held:
                return "true" if design.held[leaf[5:]] else "false"
            if leaf.startswith("!"):
                return f"(not {self.leaf(leaf[1:])})"
            return self.leaf(leaf)
        name, pin = design.driver[net]
        if name == "=":
            return self.lookup(table, pin)
        cell_name, pins = design.netlist.instances[name]
        cell = design.cells[cell_name]
        fields = {item: self.lookup(table, pins[item]) if item in pins else "false" for item in cell.inputs}
        return self.template(cell.outputs[pin]).format(**fields)

    @staticmethod
    def lookup(table, net):
        if net.startswith("1'b"):
            return "true" if net == "1'b1" else "false"
        return table[net]

    def next_state(self, design, instance):
        cell_name, pins = design.netlist.instances[instance]
        cell = design.cells[cell_name]
        fields = {item: self.term(design, pins[item]) if item in pins else "false" for item in cell.inputs}
        return self.template(cell.next_state).format(**fields)

    def end(self, design, end):
        if end[0] == "reg":
            return self.next_state(design, end[1])
        return self.term(design, end[-1])

    def equal(self, first, second):
        """True only where the solver proves the two terms equal."""
        self.checks += 1
        self.send(f"(push)\n(assert (not (= {first} {second})))\n(check-sat)\n(pop)")
        self.process.stdin.flush()
        answer = self.process.stdout.readline().strip()
        if answer not in ("sat", "unsat", "unknown"):
            raise SystemExit(f"solver: {answer}")
        return answer == "unsat"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--routed", required=True, help="netlist of the routed database")
    parser.add_argument("--base", required=True, help="the base synthesis that the routed database was built from")
    parser.add_argument("--base-registers", required=True, help="its register record")
    parser.add_argument("--new", required=True, help="netlist of the patched RTL's synthesis")
    parser.add_argument("--new-registers", required=True, help="its register record")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the routed database, for places")
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--hold", nargs="*", default=["scan_en=0"], help="ports held constant")
    parser.add_argument("--timeout", type=int, default=60, help="seconds for each proof")
    parser.add_argument("--out", required=True, help="patch file")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    cells = read_liberty(args.libs)
    held = {item.split("=")[0]: int(item.split("=")[1]) for item in args.hold}
    base_registers = read_registers(args.base_registers)
    base = Design(Netlist(args.base), cells, base_registers, held)
    new = Design(Netlist(args.new), cells, read_registers(args.new_registers), held)
    routed = Design(Netlist(args.routed), cells, base_registers, held)

    # changed ends, against the base synthesis
    # The same structure proves an end unchanged and different simulated
    # values prove it changed. The solver decides the rest, and an end that
    # it cannot prove equal is taken as changed, which costs gates but is
    # never wrong.
    prover = Prover(args.timeout * 1000)
    base_ends = base.ends()
    new_ends = new.ends()
    routed_ends = routed.ends()
    changed, added, doubtful = [], [], []
    proved = 0
    for key, end in sorted(new_ends.items()):
        if key not in base_ends:
            if end[0] != "reg":
                raise SystemExit(f"{key}: only the new netlist has it, and it is no register")
            added.append(key)
        elif new.end(end, "keys") == base.end(base_ends[key], "keys"):
            continue
        elif new.end(end, "values") != base.end(base_ends[key], "values"):
            changed.append(key)
        elif prover.equal(prover.end(new, end), prover.end(base, base_ends[key])):
            proved += 1
        else:
            doubtful.append(key)
    removed = sorted(key for key, end in base_ends.items() if key not in new_ends and end[0] == "reg")
    for key in sorted(new_ends):
        if key in base_ends and new_ends[key][0] == "reg":
            if new.clock_root(new_ends[key][1]) != base.clock_root(base_ends[key][1]):
                raise SystemExit(f"{key}: its clock changed, which this patch does not cover")
        if key not in routed_ends and key not in added:
            raise SystemExit(f"{key}: the routed netlist lacks it")

    # places of the routed cells
    places = {}
    in_components = False
    for line in open(args.def_file):
        if line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components:
            found = re.match(r"\s*-\s+(\S+)\s+\S+.*\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if found:
                places[found.group(1).replace("\\", "")] = (int(found.group(2)), int(found.group(3)))

    def distance(net, near):
        source = routed.driver.get(net, ("port", None))
        spot = places.get(source[0]) if source[0] not in ("port", "=") else None
        if spot is None or near is None:
            return math.inf
        return abs(spot[0] - near[0]) + abs(spot[1] - near[1])

    def nearest(nets, near):
        return min(sorted(nets), key=lambda net: distance(net, near))

    # routed nets by the leaf they carry, and by their values
    # Nets that the held ports reach (the scan enable tree and what it gates)
    # are left out, and so are constants: the copy takes a tie of its own.
    routed_leaves = {}
    for net in routed.driver:
        leaf = routed.leaf(net)
        if leaf is not None:
            routed_leaves.setdefault(leaf, net)
    free = Design(routed.netlist, cells, base_registers, {})
    index = {}
    for net in routed.driver:
        value = routed.value(net)
        if value not in (0, MASK) and value == free.value(net):
            index.setdefault(value, []).append(net)

    def reusable(net, near):
        """The nearest routed net that carries exactly the new net's signal."""
        leaf = new.leaf(net)
        if leaf is not None:
            source = routed_leaves.get(leaf) if not leaf.startswith("!") else None
            return nearest(routed.same_signal(source), near) if source else None
        candidates = sorted(index.get(new.value(net), []), key=lambda item: distance(item, near))
        for candidate in candidates[:4]:
            if prover.equal(prover.term(new, net), prover.term(routed, candidate)):
                return candidate
        return None

    # copy of each changed cone
    # A net is copied from the new netlist, gate by gate, until it meets a
    # register, port or partition pin, or a routed net that the solver proves
    # equal, which is then reused.
    new_registers = {new_ends[key][1] for key in added}
    copied, reused = {}, {}
    cell_lines, patch = [], []
    counter = {"net": 0, "cell": 0}

    def fresh(kind):
        counter[kind] += 1
        return f"eco_{kind}_{counter[kind]}"

    def resolve(net, near):
        """A net of the patched design that carries the new netlist's net."""
        if net.startswith("1'b"):
            raise SystemExit(f"constant {net} on a copied gate; the synthesis ties every constant")
        if net in copied:
            return copied[net]
        source = new.driver.get(net)
        if source and source[0] in new_registers:
            copied[net] = fresh("net")
            return copied[net]
        choice = reusable(net, near)
        if choice is not None:
            reused[net] = choice
            copied[net] = choice
            return choice
        if source is None or source[0] == "port" or new.leaf(net) is not None:
            raise SystemExit(f"{net}: the routed netlist has no net with its signal")
        if source[0] == "=":
            copied[net] = resolve(source[1], near)
            return copied[net]
        instance, pin = source
        cell_name, pins = new.netlist.instances[instance]
        cell = cells[cell_name]
        name = fresh("cell")
        output = fresh("net")
        copied[net] = output
        connections = [f"{item}={resolve(pins[item], near)}" for item in cell.inputs if item in pins]
        connections.append(f"{pin}={output}")
        for item in cell.outputs:
            if item != pin and item in pins and new.loads.get(pins[item]) and pins[item] not in copied:
                copied[pins[item]] = fresh("net")
                connections.append(f"{item}={copied[pins[item]]}")
        cell_lines.append(f"cell\t{name}\t{cell_name}\t" + " ".join(connections))
        return output

    # new registers: each is told the clock leaf nets that it may take
    for key in added:
        instance = new_ends[key][1]
        cell_name, pins = new.netlist.instances[instance]
        root = new.clock_root(instance)
        source = routed_leaves.get(root)
        leaves = []
        for net in routed.same_signal(source) if source else []:
            loads = [item for item in routed.loads.get(net, []) if item[0] in routed.netlist.instances]
            if loads and all(pin in routed.cell_of(name).clocks for name, pin in loads if routed.cell_of(name)) \
                    and any(routed.is_register(name) for name, _pin in loads):
                leaves.append(net)
        if not leaves:
            raise SystemExit(f"{key}: no clock leaf of the routed design carries its clock {root}")
        output_pin = next(iter(cells[cell_name].outputs))
        output = resolve(pins[output_pin], None)
        patch.append(f"flop\t{instance}\t{cell_name}\t{output_pin}={output}\t" + " ".join(sorted(leaves)))

    for key in added + changed + doubtful:
        end = new_ends[key]
        if end[0] == "reg":
            instance = end[1]
            cell_name, pins = new.netlist.instances[instance]
            target = routed_ends[key][1] if key in routed_ends else instance
            near = places.get(target)
            for item in cells[cell_name].inputs:
                if item not in cells[cell_name].clocks and item in pins:
                    patch.append(f"connect\t{target}\t{item}\t{resolve(pins[item], near)}")
        elif end[0] == "pin":
            patch.append(f"connect\t{end[1]}\t{end[2]}\t{resolve(end[3], places.get(end[1]))}")
        else:
            patch.append(f"port\t{end[1]}\t{resolve(end[2], None)}")
    for key in removed:
        patch.append(f"remove\t{routed_ends[key][1]}")

    with open(args.out, "w") as stream:
        for line in cell_lines + patch:
            stream.write(line + "\n")

    with open(args.report, "w") as report:
        print(f"changed ends {len(changed)}, taken as changed {len(doubtful)}, new registers {len(added)}, "
              f"removed registers {len(removed)}, copied gates {len(cell_lines)}, reused nets {len(set(reused.values()))}",
              file=report)
        print(f"ends built otherwise but proved unchanged {proved}, proofs {prover.checks}", file=report)
        for kind, keys in (("changed", changed), ("taken as changed", doubtful), ("new", added), ("removed", removed)):
            for key in keys:
                print(f"{kind}\t{key}", file=report)
        for line in cell_lines:
            print(line, file=report)
        for net, choice in sorted(reused.items()):
            print(f"reused\t{net}\t{choice}", file=report)
    print(open(args.report).readline().strip())


if __name__ == "__main__":
    main()
