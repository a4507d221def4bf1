#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# eco_cones.py  changed register cones between two synthesized netlists
# ---------------------------------------------------------------------------
import argparse
import os
import random
import re
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from net_loads import ParseError, Tokens, bits_of, open_text, parse_range, read_liberty  # noqa: E402


# ---------------------------------------------------------------------------
# Connections, with the value of each constant bit
# ---------------------------------------------------------------------------
CONSTANT = {"0": "1'b0", "1": "1'b1"}


def constant_bits(text):
    size, value = text.split("'")
    base = value.lstrip("sS")[0].lower()
    digits = value.lstrip("sS")[1:].replace("_", "")
    if any(digit in "xXzZ?" for digit in digits):
        raise ParseError(f"constant {text} holds an unknown bit")
    number = int(digits, {"b": 2, "o": 8, "d": 10, "h": 16}[base])
    width = int(size or 32)
    return [CONSTANT[bit] for bit in format(number, f"0{width}b")[-width:]]


def parse_expression(tokens, widths):
    """The bits of a connection, most significant first."""
    if tokens.accept("{"):
        bits = []
        while True:
            bits += parse_expression(tokens, widths)
            if tokens.accept("}"):
                return bits
            tokens.take("symbol", ",")
    kind, value, line = tokens.peek()
    if kind == "constant":
        tokens.take()
        return constant_bits(value)
    name = tokens.take("name")
    if name not in widths:
        raise ParseError(f"line {line}: net {name!r} is not declared")
    if tokens.accept("["):
        first = int(tokens.take("number"))
        last = int(tokens.take("number")) if tokens.accept(":") else first
        tokens.take("symbol", "]")
        return bits_of(name, (first, last))
    return bits_of(name, widths[name])


# ---------------------------------------------------------------------------
# Netlist with its input ports
# ---------------------------------------------------------------------------
class Netlist:
    def __init__(self, path, cells):
        self.path = path
        self.cells = cells
        self.inputs = set()
        self.outputs = set()
        self.instances = {}
        self.drivers = {}
        self.sinks = defaultdict(list)
        self.parent = {}
        self.read(path)
        self.connect()

    def find(self, bit):
        self.parent.setdefault(bit, bit)
        while self.parent[bit] != bit:
            self.parent[bit] = self.parent[self.parent[bit]]
            bit = self.parent[bit]
        return bit

    def read(self, path):
        with open_text(path) as handle:
            tokens = Tokens(handle.read())
        tokens.take("name", "module")
        self.top = tokens.take("name")
        tokens.take("symbol", "(")
        while not tokens.accept(")"):
            tokens.take()
        tokens.take("symbol", ";")

        widths = {}
        self.aliases = []
        while not tokens.accept("endmodule"):
            kind, word, line = tokens.peek()
            if kind != "name":
                raise ParseError(f"{path} line {line}: unexpected {word!r}")
            tokens.take()
            if word in ("input", "output", "inout", "wire"):
                range_ = parse_range(tokens)
                while True:
                    name = tokens.take("name")
                    widths[name] = range_
                    if word == "input":
                        self.inputs.update(bits_of(name, range_))
                    elif word == "output":
                        self.outputs.update(bits_of(name, range_))
                    elif word == "inout":
                        raise ParseError(f"{path} line {line}: inout port {name}")
                    if tokens.accept(";"):
                        break
                    tokens.take("symbol", ",")
            elif word == "assign":
                left = parse_expression(tokens, widths)
                tokens.take("symbol", "=")
                right = parse_expression(tokens, widths)
                tokens.take("symbol", ";")
                if len(left) != len(right):
                    raise ParseError(f"{path} line {line}: {len(right)} bits assigned to {len(left)}")
                self.aliases += zip(left, right)
            elif word in self.cells:
                name = tokens.take("name")
                tokens.take("symbol", "(")
                pins = {}
                while not tokens.accept(")"):
                    tokens.take("symbol", ".")
                    pin = tokens.take("name")
                    if pin not in self.cells[word]["pins"]:
                        raise ParseError(f"{path} line {line}: cell {word} has no pin {pin}")
                    tokens.take("symbol", "(")
                    pins[pin] = [] if tokens.accept(")") else parse_expression(tokens, widths)
                    if pins[pin]:
                        tokens.take("symbol", ")")
                    tokens.accept(",")
                tokens.take("symbol", ";")
                if name in self.instances:
                    raise ParseError(f"{path} line {line}: instance {name} twice")

                # Bus pins of the macros are taken bit by bit, as [width-1:0].
                connections = {}
                for pin, bits in pins.items():
                    if len(bits) > 1 and not self.cells[word]["macro"]:
                        raise ParseError(f"{path} line {line}: {len(bits)} bits on pin {name}/{pin}")
                    if len(bits) > 1:
                        for index, bit in enumerate(bits):
                            connections[f"{pin}[{len(bits) - 1 - index}]"] = bit
                    else:
                        connections[pin] = bits[0] if bits else ""
                self.instances[name] = (word, connections)
            elif word == "module":
                raise ParseError(f"{path} line {line}: a second module, where the netlist must be flat")
            else:
                raise ParseError(f"{path} line {line}: {word!r} is neither a declaration nor a cell of the libraries")
        if not tokens.done():
            raise ParseError(f"{path}: text after endmodule")
        if not self.instances:
            raise ParseError(f"{path}: no cell in the netlist")

    # A constant bit stands as None in the aliases and connections.
    def connect(self):
        for left, right in self.aliases:
            if left in CONSTANT.values():
                raise ParseError(f"{self.path}: a constant on the left of an assignment")
            self.parent[self.find(left)] = self.find(right)
        for bit in self.inputs:
            self.drivers.setdefault(self.find(bit), ("port", bit))
        for name, (cell, pins) in self.instances.items():
            for pin, bit in pins.items():
                if bit == "":
                    continue
                net = self.find(bit)
                pins[pin] = net
                if self.direction(cell, pin) == "output":
                    if net in CONSTANT.values():
                        raise ParseError(f"{self.path}: output {name}/{pin} drives a constant")
                    if net in self.drivers:
                        raise ParseError(f"{self.path}: net {net} has two drivers")
                    self.drivers[net] = (name, pin)
                else:
                    self.sinks[net].append((name, pin))

    def direction(self, cell, pin):
        return self.cells[cell]["pins"][re.sub(r"\[\d+\]$", "", pin)]

    def kind(self, name):
        cell = self.cells[self.instances[name][0]]
        if cell["macro"]:
            return "macro"
        if cell["sequential"]:
            return "register"
        return "logic"


# ---------------------------------------------------------------------------
# Values of the nets under random register, macro and port values
# ---------------------------------------------------------------------------
# Synthesis restructures logic far from the patch, so cones are compared by
# their values rather than their cells. Every register output, macro output
# and input port takes the same random bits in both netlists, keyed by its
# name, and a register whose inputs differ in any of the bits has changed.
# A change that no random vector shows would be left out of the cones; the
# equivalence check of the final netlist against the patched synthesis then
# fails, so such a miss cannot pass unseen.
VECTORS = 4096
MASK = (1 << VECTORS) - 1


def liberty_function(text):
    expression = re.sub(r"[A-Za-z_][A-Za-z0-9_]*", lambda match: f"values[{match.group()!r}]", text)
    expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"(?<![\w'])([01])(?![\w'])", lambda match: "MASK" if match.group(1) == "1" else "0", expression)
    return compile(expression, text, "eval")


class Values:
    def __init__(self, netlist, leaves):
        self.netlist = netlist
        self.leaves = leaves
        self.known = {}
        self.compiled = {}

    def leaf(self, net):
        if net == "1'b0":
            return 0
        if net == "1'b1":
            return MASK
        driver = self.netlist.drivers.get(net)
        if driver is None:
            raise ParseError(f"{self.netlist.path}: net {net} has no driver")
        name, pin = driver
        if name == "port":
            return self.leaves.value(("port", pin))
        if self.netlist.kind(name) != "logic":
            return self.leaves.value(("output", name, pin))
        return None

    def function(self, cell, pin):
        key = (cell, pin)
        if key not in self.compiled:
            text = self.netlist.cells[cell]["functions"].get(pin)
            if text is None:
                raise ParseError(f"cell {cell} gives no function for {pin}")
            self.compiled[key] = liberty_function(text)
        return self.compiled[key]

    def value(self, start):
        stack = [start]
        while stack:
            net = stack[-1]
            if net in self.known:
                stack.pop()
                continue
            own = self.leaf(net)
            if own is not None:
                self.known[net] = own
                stack.pop()
                continue
            name, pin = self.netlist.drivers[net]
            cell, pins = self.netlist.instances[name]
            inputs = {p: n for p, n in pins.items() if self.netlist.direction(cell, p) != "output"}
            waiting = [n for n in inputs.values() if n not in self.known]
            if waiting:
                stack.extend(waiting)
                continue
            values = {p: self.known[n] for p, n in inputs.items()}
            self.known[net] = eval(self.function(cell, pin), {"MASK": MASK, "values": values}) & MASK
            stack.pop()
        return self.known[start]


class Leaves:
    def __init__(self, seed):
        self.random = random.Random(seed)
        self.values = {}

    def value(self, key):
        if key not in self.values:
            self.values[key] = self.random.getrandbits(VECTORS)
        return self.values[key]


def register_inputs(netlist, values):
    """For every register and macro, the values of each input pin but the clock's."""
    inputs = {}
    for name, (cell, pins) in netlist.instances.items():
        if netlist.kind(name) == "logic":
            continue
        inputs[name] = {pin: values.value(net) for pin, net in pins.items()
                        if netlist.direction(cell, pin) != "output" and pin not in ("CLK", "clk") and net != ""}
    return inputs


# ---------------------------------------------------------------------------
# Cones of the changed registers in the patched netlist
# ---------------------------------------------------------------------------
def cone(netlist, starts):
    cells = []
    seen = set()
    stack = list(starts)
    while stack:
        net = stack.pop()
        driver = netlist.drivers.get(net)
        if driver is None or driver[0] == "port" or netlist.kind(driver[0]) != "logic" or driver[0] in seen:
            continue
        seen.add(driver[0])
        cells.append(driver[0])
        cell, pins = netlist.instances[driver[0]]
        stack += [n for p, n in pins.items() if netlist.direction(cell, p) != "output" and n != ""]
    return sorted(cells)


def tcl_word(text):
    return "{" + text + "}"


def write_patch(netlist, changed, added, cone_cells, path):
    """Tcl lists of the cells to create and of every pin's connection."""
    cone_nets = {}
    for name in cone_cells:
        cell, pins = netlist.instances[name]
        for pin, net in pins.items():
            if netlist.direction(cell, pin) == "output" and net != "":
                cone_nets[net] = f"eco1_net_{len(cone_nets)}"
    new_names = {name: f"eco1_cell_{index}" for index, name in enumerate(cone_cells)}

    def source(net):
        if net in cone_nets:
            return ["new", cone_nets[net]]
        if net in CONSTANT.values():
            return ["constant", net[-1]]
        driver = netlist.drivers.get(net)
        if driver is None:
            raise ParseError(f"net {net} of the cone has no driver")
        name, pin = driver
        if name == "port":
            return ["port", pin]
        return ["pin", name, pin]

    lines = ["# Written by flow/eco_cones.py from " + netlist.path, ""]
    lines.append("set eco_registers_changed {")
    lines += [f"  {tcl_word(name)}" for name in changed]
    lines.append("}")
    lines.append("set eco_registers_added {")
    for name in added:
        lines.append(f"  {{{tcl_word(name)} {netlist.instances[name][0]}}}")
    lines.append("}")
    lines.append("set eco_cells {")
    for name in cone_cells:
        lines.append(f"  {{{new_names[name]} {netlist.instances[name][0]} {tcl_word(name)}}}")
    lines.append("}")

    # Pins: every pin of a cone cell, and the data pins of the changed and
    # added registers, each with the net that drives it or that it drives.
    lines.append("set eco_pins {")
    for name in cone_cells:
        cell, pins = netlist.instances[name]
        for pin, net in sorted(pins.items()):
            if net == "":
                continue
            if netlist.direction(cell, pin) == "output":
                lines.append(f"  {{{new_names[name]} {pin} new {cone_nets[net]}}}")
            else:
                lines.append(f"  {{{new_names[name]} {pin} {' '.join(tcl_word(w) for w in source(net))}}}")
    for name in changed + added:
        cell, pins = netlist.instances[name]
        for pin, net in sorted(pins.items()):
            if net == "" or pin in ("CLK", "clk"):
                continue
            if netlist.direction(cell, pin) == "output":
                continue
            lines.append(f"  {{{tcl_word(name)} {pin} {' '.join(tcl_word(w) for w in source(net))}}}")
    lines.append("}")

    # Loads of the added registers' outputs inside the cones
    lines.append("set eco_added_outputs {")
    for name in added:
        cell, pins = netlist.instances[name]
        for pin, net in sorted(pins.items()):
            if netlist.direction(cell, pin) == "output" and net != "":
                outside = [sink for sink, _ in netlist.sinks.get(net, [])
                           if sink not in new_names and sink not in changed and sink not in added]
                if outside:
                    raise ParseError(f"{name}/{pin} drives {outside[0]}, which is outside the cones")
                lines.append(f"  {{{tcl_word(name)} {pin}}}")
    lines.append("}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return cone_nets


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Cones of the registers whose logic differs between two netlists")
    parser.add_argument("--base", required=True, help="synthesized netlist of the start design")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--patch", required=True, help="Tcl lists of the cells and pins to create")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    try:
        cells = read_liberty(args.lib)
        base = Netlist(args.base, cells)
        patched = Netlist(args.patched, cells)
        if base.top != patched.top:
            raise ParseError(f"tops differ: {base.top} and {patched.top}")
        if base.inputs != patched.inputs or base.outputs != patched.outputs:
            raise ParseError("the ports differ")

        leaves = Leaves(1)
        base_values = Values(base, leaves)
        patched_values = Values(patched, leaves)
        base_inputs = register_inputs(base, base_values)
        patched_inputs = register_inputs(patched, patched_values)
        removed = sorted(set(base_inputs) - set(patched_inputs))
        if removed:
            raise ParseError(f"{len(removed)} registers of the start are not in the patched netlist, such as {removed[0]}")
        added = sorted(set(patched_inputs) - set(base_inputs))
        changed = sorted(name for name in base_inputs if base_inputs[name] != patched_inputs[name])
        macros = [name for name in changed + added if patched.kind(name) == "macro"]
        if macros:
            raise ParseError(f"the inputs of macro {macros[0]} changed")
        gates = [name for name in changed + added if patched.instances[name][0].startswith("ICG")]
        if gates:
            raise ParseError(f"the enable of clock gate {gates[0]} changed")

        # Outputs of the block whose logic changed are not handled.
        ports = sorted(bit for bit in patched.outputs
                       if base_values.value(base.find(bit)) != patched_values.value(patched.find(bit)))
        if ports:
            raise ParseError(f"the logic of output {ports[0]} changed")

        starts = []
        for name in changed + added:
            cell, pins = patched.instances[name]
            starts += [net for pin, net in pins.items()
                       if patched.direction(cell, pin) != "output" and pin not in ("CLK", "clk") and net != ""]
        cone_cells = cone(patched, starts)
        cone_nets = write_patch(patched, changed, added, cone_cells, args.patch)
    except (ParseError, OSError, ValueError, KeyError) as error:
        print(f"eco_cones: cannot read: {error}", file=sys.stderr)
        return 1

    masters = Counter(patched.instances[name][0] for name in cone_cells)
    area = 0.0
    with open(args.report, "w") as handle:
        handle.write(f"# Written by flow/eco_cones.py: {args.patched} against {args.base}\n")
        handle.write(f"registers changed   {len(changed)}\n")
        handle.write(f"registers added     {len(added)}\n")
        handle.write(f"cone cells          {len(cone_cells)}\n")
        handle.write(f"cone nets           {len(cone_nets)}\n")
        handle.write("\n# registers\n")
        for name in changed:
            handle.write(f"changed  {name}\n")
        for name in added:
            handle.write(f"added    {name} {patched.instances[name][0]}\n")
        handle.write("\n# cone cells by master\n")
        for master, count in sorted(masters.items()):
            handle.write(f"{master:<28} {count:>4}\n")
    print(open(args.report).read(), end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
