#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# net_loads.py  registers by the loads on their output nets
# ---------------------------------------------------------------------------
import argparse
import gzip
import json
import re
import sys
from collections import defaultdict


class ParseError(Exception):
    pass


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


# ---------------------------------------------------------------------------
# Liberty: pin directions, flip-flops, macros, buffers and inverters
# ---------------------------------------------------------------------------
LIBERTY_GROUP     = re.compile(r"^\s*(cell|pin|bus|ff|latch|ff_bank|latch_bank)\s*\(\s*\"?([^\")]*)\"?\s*\)")
LIBERTY_DIRECTION = re.compile(r"^\s*direction\s*:\s*(\w+)")
LIBERTY_FUNCTION  = re.compile(r"^\s*function\s*:\s*\"([^\"]*)\"")


def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = None
        pin = None
        with open_text(path) as handle:
            for line in handle:
                group = LIBERTY_GROUP.match(line)
                if group:
                    kind, name = group.groups()
                    if kind == "cell":
                        cell = cells.setdefault(name, {"pins": {}, "functions": {}, "sequential": False, "macro": False})
                        pin = None
                    elif cell is not None and kind in ("pin", "bus"):
                        pin = name
                        cell["macro"] |= kind == "bus"
                    elif cell is not None:
                        cell["sequential"] = True
                    continue
                if cell is None or pin is None:
                    continue
                direction = LIBERTY_DIRECTION.match(line)
                if direction:
                    cell["pins"][pin] = direction.group(1)
                function = LIBERTY_FUNCTION.match(line)
                if function:
                    cell["functions"][pin] = function.group(1).replace(" ", "")
    if not cells:
        raise ParseError("no cell in the Liberty files")

    # A buffer or inverter has one input and one output, which is the input
    # or its complement.
    for cell in cells.values():
        inputs = [pin for pin, direction in cell["pins"].items() if direction == "input"]
        outputs = [pin for pin, direction in cell["pins"].items() if direction == "output"]
        cell["repeater"] = (len(inputs) == 1 and len(outputs) == 1 and
                            cell["functions"].get(outputs[0]) in (inputs[0], f"!{inputs[0]}", f"(!{inputs[0]})"))
    return cells


# ---------------------------------------------------------------------------
# Netlist tokens
# ---------------------------------------------------------------------------
TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=])
""", re.VERBOSE | re.DOTALL)


class Tokens:
    def __init__(self, text):
        self.tokens = []
        self.index = 0
        position = 0
        line = 1
        while position < len(text):
            match = TOKEN.match(text, position)
            if not match:
                raise ParseError(f"line {line}: unexpected text {text[position:position + 20]!r}")
            kind = match.lastgroup
            value = match.group()
            if kind == "escaped":
                self.tokens.append(("name", value[1:], line))
            elif kind not in ("space", "comment"):
                self.tokens.append((kind, value, line))
            line += value.count("\n")
            position = match.end()

    def done(self):
        return self.index >= len(self.tokens)

    def peek(self):
        if self.done():
            raise ParseError("the netlist ends inside a statement")
        return self.tokens[self.index]

    def take(self, kind=None, value=None):
        token = self.peek()
        if (kind and token[0] != kind) or (value and token[1] != value):
            raise ParseError(f"line {token[2]}: expected {value or kind}, found {token[1]!r}")
        self.index += 1
        return token[1]

    def accept(self, value):
        if not self.done() and self.peek()[0] in ("name", "symbol") and self.peek()[1] == value:
            self.index += 1
            return True
        return False


# ---------------------------------------------------------------------------
# Netlist: one flat module of library cells
# ---------------------------------------------------------------------------
def parse_range(tokens):
    if not tokens.accept("["):
        return None
    high = int(tokens.take("number"))
    tokens.take("symbol", ":")
    low = int(tokens.take("number"))
    tokens.take("symbol", "]")
    return high, low


def bits_of(name, range_):
    if range_ is None:
        return [name]
    high, low = range_
    step = -1 if high >= low else 1
    return [f"{name}[{bit}]" for bit in range(high, low + step, step)]


def parse_expression(tokens, widths):
    """The bits of a connection, most significant first, with None for a constant bit."""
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
        return [None] * int(value.split("'")[0] or 1)
    name = tokens.take("name")
    if name not in widths:
        raise ParseError(f"line {line}: net {name!r} is not declared")
    if tokens.accept("["):
        first = int(tokens.take("number"))
        last = int(tokens.take("number")) if tokens.accept(":") else first
        tokens.take("symbol", "]")
        return bits_of(name, (first, last))
    return bits_of(name, widths[name])


def read_netlist(path, cells):
    with open_text(path) as handle:
        tokens = Tokens(handle.read())

    tokens.take("name", "module")
    top = tokens.take("name")
    tokens.take("symbol", "(")
    while not tokens.accept(")"):
        tokens.take()
    tokens.take("symbol", ";")

    widths = {}
    outputs = set()
    instances = []
    aliases = []
    while not tokens.accept("endmodule"):
        kind, word, line = tokens.peek()
        if kind != "name":
            raise ParseError(f"line {line}: unexpected {word!r}")
        tokens.take()

        if word in ("input", "output", "inout", "wire"):
            range_ = parse_range(tokens)
            while True:
                name = tokens.take("name")
                widths[name] = range_
                if word == "output":
                    outputs.update(bits_of(name, range_))
                if tokens.accept(";"):
                    break
                tokens.take("symbol", ",")

        elif word == "assign":
            left = parse_expression(tokens, widths)
            tokens.take("symbol", "=")
            right = parse_expression(tokens, widths)
            tokens.take("symbol", ";")
            if len(left) != len(right):
                raise ParseError(f"line {line}: {len(right)} bits assigned to {len(left)}")
            aliases += zip(left, right)

        elif word in cells:
            name = tokens.take("name")
            tokens.take("symbol", "(")
            pins = {}
            while not tokens.accept(")"):
                tokens.take("symbol", ".")
                pin = tokens.take("name")
                if pin not in cells[word]["pins"]:
                    raise ParseError(f"line {line}: cell {word} has no pin {pin}")
                tokens.take("symbol", "(")
                pins[pin] = [] if tokens.accept(")") else parse_expression(tokens, widths)
                if pins[pin]:
                    tokens.take("symbol", ")")
                tokens.accept(",")
            tokens.take("symbol", ";")
            instances.append((word, name, pins))

        elif word == "module":
            raise ParseError(f"line {line}: a second module, where the netlist must be flat")
        else:
            raise ParseError(f"line {line}: {word!r} is neither a declaration nor a cell of the libraries")

    if not tokens.done():
        raise ParseError("text after endmodule")
    if not instances:
        raise ParseError("no cell in the netlist")
    return top, instances, outputs, aliases


# ---------------------------------------------------------------------------
# Loads, followed through buffers and inverters
# ---------------------------------------------------------------------------
def net_graph(instances, cells, outputs, aliases):
    parent = {}

    def find(bit):
        parent.setdefault(bit, bit)
        while parent[bit] != bit:
            parent[bit] = parent[parent[bit]]
            bit = parent[bit]
        return bit

    for left, right in aliases:
        if left is not None and right is not None:
            parent[find(left)] = find(right)

    sinks = defaultdict(list)
    drivers = defaultdict(list)
    for cell, name, pins in instances:
        for pin, bits in pins.items():
            for bit in bits:
                if bit is None:
                    continue
                if cells[cell]["pins"][pin] == "output":
                    drivers[name].append(find(bit))
                else:
                    sinks[find(bit)].append(name)
    for bit in outputs:
        sinks[find(bit)].append(None)
    return sinks, drivers


class Loads:
    def __init__(self, sinks, drivers, kinds):
        self.sinks = sinks
        self.drivers = drivers
        self.kinds = kinds
        self.known = {}

    def ends(self, net, path=()):
        """The cells where a net ends past its buffers and inverters, None for a port."""
        if net in path:
            raise ParseError(f"a loop of buffers and inverters through {net}")
        found = []
        for sink in self.sinks.get(net, []):
            if sink is not None and self.kinds[sink]["repeater"]:
                for out in self.drivers[sink]:
                    found += self.ends(out, path + (net,))
            else:
                found.append(sink)
        return found

    def count(self, net):
        if net not in self.known:
            self.known[net] = len(self.ends(net))
        return self.known[net]

    def next_level(self, ends):
        """The loads of the logic gates among the ends, one gate further on."""
        gates = {end for end in ends
                 if end is not None and not self.kinds[end]["sequential"] and not self.kinds[end]["macro"]}
        return sum(self.count(out) for gate in gates for out in self.drivers[gate])


# ---------------------------------------------------------------------------
# RTL modules by instance path
# ---------------------------------------------------------------------------
RTL_MODULE   = re.compile(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", re.DOTALL)
RTL_INSTANCE = re.compile(r"\b(\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?\b(\w+)\s*\(")


def read_rtl_hierarchy(design_path):
    with open(design_path) as handle:
        design = json.load(handle)
    bodies = {}
    for path in design["files"]:
        with open(path) as handle:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", "", handle.read(), flags=re.DOTALL)
        bodies.update(RTL_MODULE.findall(text))
    children = {}
    for module, body in bodies.items():
        children[module] = {name: kind for kind, name in RTL_INSTANCE.findall(body) if kind in bodies}
    return design["top"], children


def module_of(register, top, children):
    """Generate blocks and the register's own name are passed over on the way down."""
    module = top
    for part in re.split(r"\.(?![^\[]*\])", register)[:-1]:
        instance = re.sub(r"\[\d+\]$", "", part)
        module = children[module].get(instance, module)
    return module


def register_name(instance):
    return re.sub(r"\$_[A-Za-z0-9_]*_$", "", instance)


# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------
def report(args, cells, top, instances, outputs, aliases, children):
    kinds = {name: cells[cell] for cell, name, _ in instances}
    sinks, drivers = net_graph(instances, cells, outputs, aliases)
    loads = Loads(sinks, drivers, kinds)

    rows = []
    for cell, name, _ in instances:
        if not cells[cell]["sequential"] or not drivers[name]:
            continue
        ends = [end for net in drivers[name] for end in loads.ends(net)]
        direct = sum(len(sinks.get(net, [])) for net in drivers[name])
        register = register_name(name)
        rows.append({"register": register, "module": module_of(register, top, children),
                     "loads": len(ends), "direct": direct, "next": loads.next_level(ends)})
    if not rows:
        raise ParseError("no register in the netlist")

    rows.sort(key=lambda row: (-row[args.sort], row["register"]))
    shown = rows[:args.count]
    width = max(len(row["register"]) for row in shown)
    module_width = max(len(row["module"]) for row in shown)
    print(f"# {args.netlist}: {len(rows)} registers, {len(instances)} cells, by {args.sort}")
    print(f"{'register':<{width}}  {'module':<{module_width}}  {'loads':>5}  {'direct':>6}  {'next':>5}")
    for row in shown:
        print(f"{row['register']:<{width}}  {row['module']:<{module_width}}  "
              f"{row['loads']:>5}  {row['direct']:>6}  {row['next']:>5}")


def main():
    parser = argparse.ArgumentParser(description="Registers with the most loads on their output nets")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--count", type=int, default=30)
    parser.add_argument("--sort", choices=("loads", "next"), default="loads")
    args = parser.parse_args()

    try:
        cells = read_liberty(args.lib)
        top, instances, outputs, aliases = read_netlist(args.netlist, cells)
        design_top, children = read_rtl_hierarchy(args.design)
        if top != design_top:
            raise ParseError(f"the netlist's top is {top}, the design's {design_top}")
        report(args, cells, top, instances, outputs, aliases, children)
    except (ParseError, OSError, ValueError, KeyError) as error:
        print(f"net_loads: cannot read: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
