#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# handoff_views.py  hand-off views against specification and sign-off
# ---------------------------------------------------------------------------
import argparse
import fnmatch
import gzip
import os
import re
import shutil
import subprocess
import sys
from collections import defaultdict

# The scan tracer is shared with the scan simulation, and no byte code is
# left beside it in the source tree.
HERE = os.path.dirname(os.path.abspath(__file__))
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(HERE, "..", "tests", "scan"))
import scan_chains

CORNERS = ("SS", "FF")
SRAM_INSTANCES = 6

# Pin edges of the floorplan, first match wins
PIN_EDGES = [
    ("phy_rx_*", "west"), ("phy_clk", "west"),
    ("sch_*", "east"),
    ("frm_*", "north"), ("pt_out_*", "north"), ("ring_in_*", "north"), ("ring_out_*", "north"),
    ("ring_clk", "north"),
    ("pt_in_*", "south"), ("scan_*", "south"), ("clk", "south"),
    ("rst_n", "south"), ("phy_rst_n", "south"), ("ring_rst_n", "south"),
]


# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------
class Result:
    def __init__(self, name, passed, summary, details=()):
        self.name, self.passed, self.summary, self.details = name, passed, summary, list(details)

    def line(self):
        return "%s %s: %s" % ("PASS" if self.passed else "FAIL", self.name, self.summary)


def run_check(name, function, *args):
    """A check that raises, or finds a file missing, fails."""
    try:
        passed, summary, details = function(*args)
    except Exception as error:
        return Result(name, False, "cannot run (%s: %s)" % (type(error).__name__, error))
    return Result(name, passed, summary, details)


def listed(names, limit=4):
    names = sorted(names)
    return ", ".join(names[:limit]) + (", ..." if len(names) > limit else "")


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


# ---------------------------------------------------------------------------
# Specification ports
# ---------------------------------------------------------------------------
def spec_ports(path):
    """{bit name: direction} from the port tables of section 1."""
    with open(path) as source:
        text = source.read()
    section = re.search(r"^1 Ports\n=+\n(.*?)^2 [^\n]*\n=+\n", text, re.M | re.S)
    if not section:
        raise ValueError("%s has no section 1 Ports" % path)
    ports = {}
    for line in section.group(1).splitlines():
        fields = line.split()
        if len(fields) < 2 or fields[1] not in ("in", "out") or not re.match(r"^[a-z]\w*$", fields[0]):
            continue
        direction = {"in": "input", "out": "output"}[fields[1]]
        width = int(fields[2]) if len(fields) > 2 and fields[2].isdigit() else 1
        for bit in bit_names(fields[0], width):
            ports[bit] = direction
    if not ports:
        raise ValueError("no port rows in section 1 of %s" % path)
    return ports


def bit_names(name, width):
    return [name] if width == 1 else ["%s[%d]" % (name, bit) for bit in range(width)]


def compare_ports(found, expected, what):
    missing = set(expected) - set(found)
    extra = set(found) - set(expected)
    turned = {name for name in set(found) & set(expected) if found[name] != expected[name]}
    details = []
    if missing:
        details.append("%d ports of the specification missing: %s" % (len(missing), listed(missing)))
    if extra:
        details.append("%d ports not in the specification: %s" % (len(extra), listed(extra)))
    if turned:
        details.append("%d ports with another direction: %s" % (len(turned), listed(turned)))
    passed = not (missing or extra or turned)
    summary = "%d port bits of %s match the specification" % (len(found), what) if passed else \
        "%s: %d missing, %d extra, %d with another direction" % (what, len(missing), len(extra), len(turned))
    return passed, summary, details


# ---------------------------------------------------------------------------
# LEF
# ---------------------------------------------------------------------------
def read_lef_macros(paths):
    """{macro: {"size": (w, h), "pins": {pin: {"direction", "use", "shapes": [(layer, rect)]}}}}"""
    macros = {}
    for path in paths:
        with open(path) as source:
            lines = source.read().splitlines()
        macro = pin = layer = None
        in_obstruction = in_properties = False
        for line in lines:
            fields = line.replace(";", " ").split()
            if not fields:
                continue
            key = fields[0]
            if key == "PROPERTYDEFINITIONS" or in_properties:
                in_properties = fields != ["END", "PROPERTYDEFINITIONS"]
            elif key == "MACRO" and macro is None:
                macro = macros.setdefault(fields[1], {"size": None, "pins": {}})
            elif macro is None:
                continue
            elif key == "SIZE" and pin is None:
                macro["size"] = (float(fields[1]), float(fields[3]))
            elif key == "PIN" and pin is None and not in_obstruction:
                pin = macro["pins"].setdefault(fields[1], {"direction": None, "use": "SIGNAL", "shapes": []})
                pin_name = fields[1]
            elif key == "OBS":
                in_obstruction = True
            elif key == "DIRECTION" and pin is not None:
                pin["direction"] = fields[1].lower()
            elif key == "USE" and pin is not None:
                pin["use"] = fields[1]
            elif key == "LAYER" and pin is not None:
                layer = fields[1]
            elif key == "RECT" and pin is not None:
                pin["shapes"].append((layer, tuple(float(value) for value in fields[1:5])))
            elif key == "END":
                if pin is not None and len(fields) > 1 and fields[1] == pin_name:
                    pin = None
                elif in_obstruction and len(fields) == 1:
                    in_obstruction = False
                elif len(fields) > 1 and fields[1] in macros and macros[fields[1]] is macro:
                    macro = None
    return macros


def lef_block(path, design):
    macros = read_lef_macros([path])
    if design not in macros:
        raise ValueError("%s has no macro %s" % (path, design))
    return macros[design]


def check_lef_ports(lef, design, expected):
    block = lef_block(lef, design)
    found = {name: pin["direction"] for name, pin in block["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    supplies = len(block["pins"]) - len(found)
    passed, summary, details = compare_ports(found, expected, "the LEF")
    return passed, summary + " (and %d supply pins)" % supplies, details


def check_pin_edges(lef, design, expected, layers):
    block = lef_block(lef, design)
    width, height = block["size"]
    edge_layer = {"west": layers[0], "east": layers[0], "north": layers[1], "south": layers[1]}
    counts = defaultdict(int)
    wrong = []
    unplanned = []
    for name in expected:
        edge = next((edge for pattern, edge in PIN_EDGES if fnmatch.fnmatchcase(name, pattern)), None)
        if edge is None:
            unplanned.append(name)
            continue
        pin = block["pins"].get(name)
        if pin is None or not pin["shapes"]:
            wrong.append("%s has no shape" % name)
            continue
        on_edge = False
        for layer, (x0, y0, x1, y1) in pin["shapes"]:
            touches = {"west": abs(x0) < 1e-3, "east": abs(x1 - width) < 1e-3,
                       "south": abs(y0) < 1e-3, "north": abs(y1 - height) < 1e-3}[edge]
            on_edge = on_edge or (touches and layer == edge_layer[edge])
        if on_edge:
            counts[edge] += 1
        else:
            layer, rect = pin["shapes"][0]
            wrong.append("%s on %s at (%.3f %.3f), not on the %s edge on %s" % (
                name, layer, rect[0], rect[1], edge, edge_layer[edge]))
    details = ["%-5s edge %4d pins on %s" % (edge, counts[edge], edge_layer[edge]) for edge in ("west", "east", "north", "south")]
    details += wrong[:6] + (["... %d more" % (len(wrong) - 6)] if len(wrong) > 6 else [])
    if unplanned:
        details.append("no edge planned for %s" % listed(unplanned))
    passed = not wrong and not unplanned
    summary = "every pin on its planned edge and layer (%s)" % ", ".join(
        "%s %d" % (edge, counts[edge]) for edge in ("west", "east", "north", "south")) if passed else \
        "%d pins off their planned edge or layer, %d without a planned edge" % (len(wrong), len(unplanned))
    return passed, summary, details


# ---------------------------------------------------------------------------
# Verilog netlist
# ---------------------------------------------------------------------------
def verilog_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


STATEMENT = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\);\s*$", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(((?:[^()]|\{[^{}]*\})*)\)")


def netlist_ports(path, design):
    with open(path) as source:
        text = source.read()
    module = re.search(r"^\s*module\s+%s\b(.*?)^\s*endmodule" % re.escape(design), text, re.M | re.S)
    if not module:
        raise ValueError("%s has no module %s" % (path, design))
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*([^;]+);",
                                              module.group(1), re.M):
        for name in (verilog_name(part) for part in names.split(",")):
            if width:
                high, low = (int(value) for value in width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports["%s[%d]" % (name, bit)] = direction
            else:
                ports[name] = direction
    return ports, module.group(1)


def check_netlist_ports(netlist, design, expected):
    found, _ = netlist_ports(netlist, design)
    return compare_ports(found, expected, "the netlist")


def netlist_nets(netlist, design, cell_lefs):
    """Nets of the netlist that have both a driver and a load."""
    ports, body = netlist_ports(netlist, design)
    directions = {}
    for macro, view in read_lef_macros(cell_lefs).items():
        for pin, data in view["pins"].items():
            directions[(macro, re.sub(r"\[\d+\]$", "", pin))] = data["direction"]

    drivers, loads = set(), set()
    for name, direction in ports.items():
        (drivers if direction == "input" else loads).add(name)

    unknown = set()
    for master, _, pins in STATEMENT.findall(body):
        if master in ("input", "output", "inout", "wire", "assign", "module"):
            continue
        for pin, expression in CONNECTION.findall(pins):
            direction = directions.get((master, pin))
            if direction is None:
                unknown.add("%s/%s" % (master, pin))
                continue
            for part in expression.strip().strip("{}").split(","):
                net = verilog_name(part)
                if not net or re.match(r"^\d*'[bhd]", net):
                    continue
                (drivers if direction == "output" else loads).add(net)
    if unknown:
        raise ValueError("no LEF direction for %s" % listed(unknown))
    return drivers & loads


# ---------------------------------------------------------------------------
# SPEF
# ---------------------------------------------------------------------------
def spef_nets(path):
    names = {}
    nets = set()
    in_map = False
    with open(path) as source:
        for line in source:
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and line[1:2].isdigit():
                key, name = line.split(None, 1)
                names[key] = name.strip()
            elif line.startswith("*D_NET"):
                in_map = False
                key = line.split()[1]
                nets.add(re.sub(r"\\(.)", r"\1", names.get(key, key)))
            elif in_map and line.strip() and not line.startswith("*"):
                in_map = False
    if not nets:
        raise ValueError("%s holds no *D_NET" % path)
    return nets


def check_spef(spef, wanted):
    nets = spef_nets(spef)
    missing = wanted - nets
    details = ["%d nets of the netlist with a driver and a load, %d nets in the SPEF" % (len(wanted), len(nets))]
    if missing:
        details.append("missing: %s" % listed(missing))
    passed = not missing
    summary = "all %d driven and loaded nets of the netlist present" % len(wanted) if passed else \
        "%d of the %d driven and loaded nets of the netlist missing" % (len(missing), len(wanted))
    return passed, summary, details


# ---------------------------------------------------------------------------
# Scan in the netlist
# ---------------------------------------------------------------------------
def check_scan(netlist, chains, spare_prefix, spare_map=None):
    """With a spare mapping, the spare flops that it uses are scan flops."""
    used = scan_chains.read_used_spares(spare_map) if spare_map else set()
    design = scan_chains.Netlist(netlist, spare_prefix, used)
    absent = used - set(design.master)
    if absent:
        raise ValueError("the spare mapping uses %s, not in the netlist" % listed(absent))
    flops = [inst for inst in design.master if design.is_flop(inst)]
    spares = [inst for inst in design.master if design.is_unused_flop(inst) and design.is_spare(inst)]
    traced = [scan_chains.trace_chain(design, index) for index in range(chains)]
    on_chains = sum(len(chain) for chain, _, _ in traced)
    broken = ["chain %d %s" % (index, note or "is empty") for index, (chain, _, note) in enumerate(traced)
              if note or not chain]
    clocks = defaultdict(list)
    for index, (chain, _, _) in enumerate(traced):
        if chain:
            clocks[design.clock_port(chain[0]) or "none"].append(index)
    details = ["chains of %s: %s" % (clock, spans(indices)) for clock, indices in sorted(clocks.items())]
    details += broken
    lengths = [len(chain) for chain, _, _ in traced]
    passed = bool(flops) and not broken and on_chains == len(flops)
    summary = "%d SDF cells, %d chains of %d to %d flops from scan_in to scan_out, %d of them on the chains" % (
        len(flops), chains, min(lengths), max(lengths), on_chains)
    in_use = [inst for inst in flops if design.is_spare(inst)]
    if in_use:
        summary += ", %d of them spares of the mapping" % len(in_use)
    if spares:
        summary += ", and %d spare flops off them" % len(spares)
    if not passed:
        summary = "%d SDF cells, %d of them on the chains, %d of %d chains broken" % (
            len(flops), on_chains, len(broken), chains)
        stray = [flop for chain, _, _ in traced for flop in chain if design.is_unused_flop(flop)]
        if stray:
            summary += ", with %s on a chain but not in a mapping" % listed(stray)
    return passed, summary, details


def spans(indices):
    return "%d to %d" % (indices[0], indices[-1]) if len(indices) > 1 else str(indices[0])


# ---------------------------------------------------------------------------
# Liberty
# ---------------------------------------------------------------------------
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[^\s(){}:;,"]+|[(){}:;,]')


class Group:
    __slots__ = ("kind", "args", "attrs", "groups")

    def __init__(self, kind, args):
        self.kind, self.args, self.attrs, self.groups = kind, args, {}, []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(text):
    return text[1:-1] if text.startswith('"') and text.endswith('"') else text


def read_liberty(path):
    with open_text(path) as source:
        text = source.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    root = Group("root", [])
    stack = [root]
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in (";", ","):
            index += 1
        elif token == "}":
            stack.pop()
            index += 1
        elif tokens[index + 1] == ":":
            end = index + 2
            while tokens[end] not in (";", "}") and tokens[end + 1] != ":":
                end += 1
            stack[-1].attrs[token] = unquote(" ".join(tokens[index + 2:end]))
            index = end
        elif tokens[index + 1] == "(":
            end = tokens.index(")", index)
            args = [unquote(part) for part in tokens[index + 2:end] if part != ","]
            if tokens[end + 1] == "{":
                group = Group(token, args)
                stack[-1].groups.append(group)
                stack.append(group)
                index = end + 2
            else:
                stack[-1].attrs.setdefault(token, args)
                index = end + 1
        else:
            raise ValueError("%s: cannot read at '%s'" % (path, " ".join(tokens[index:index + 6])))
    libraries = root.find("library")
    if not libraries:
        raise ValueError("%s has no library group" % path)
    return libraries[0]


def liberty_cell(library, design):
    cells = [cell for cell in library.find("cell") if cell.args == [design]]
    if not cells:
        raise ValueError("library %s has no cell %s" % (library.args, design))
    return cells[0]


def liberty_pins(library, design):
    """{bit name: pin group or None} and {bit name: direction}."""
    cell = liberty_cell(library, design)
    types = {group.args[0]: group for group in library.find("type")}
    pins, directions = {}, {}
    for pin in cell.find("pin"):
        pins[pin.args[0]] = pin
        directions[pin.args[0]] = pin.attrs.get("direction")
    for bus in cell.find("bus"):
        kind = types.get(bus.attrs.get("bus_type"))
        if kind is None:
            raise ValueError("bus %s has no type %s" % (bus.args[0], bus.attrs.get("bus_type")))
        low, high = sorted((int(kind.attrs["bit_from"]), int(kind.attrs["bit_to"])))
        for bit in range(low, high + 1):
            name = "%s[%d]" % (bus.args[0], bit)
            pins.setdefault(name, None)
            directions[name] = bus.attrs.get("direction")
        for pin in bus.find("pin"):
            pins[pin.args[0]] = pin
            directions[pin.args[0]] = pin.attrs.get("direction", bus.attrs.get("direction"))
    return pins, directions


def check_liberty_ports(path, design, expected):
    _, directions = liberty_pins(read_liberty(path), design)
    return compare_ports(directions, expected, os.path.basename(path))


def timing_groups(pin):
    return pin.find("timing") if pin is not None else []


def nominal(library):
    conditions = library.find("operating_conditions")
    if conditions:
        return float(conditions[0].attrs["voltage"]), float(conditions[0].attrs["temperature"])
    return float(library.attrs["nom_voltage"]), float(library.attrs["nom_temperature"])


def kit_nominal(path):
    with open_text(path) as source:
        head = source.read(20000)
    voltage = re.search(r"nom_voltage\s*:\s*([-\d.eE+]+)", head)
    temperature = re.search(r"nom_temperature\s*:\s*([-\d.eE+]+)", head)
    if not (voltage and temperature):
        raise ValueError("%s gives no nominal voltage and temperature" % path)
    return float(voltage.group(1)), float(temperature.group(1))


def clock_to_output_tables(library, design):
    """{(pin, clock): values} of the late clock-to-output arcs."""
    pins, _ = liberty_pins(library, design)
    tables = {}
    for name, pin in pins.items():
        for timing in timing_groups(pin):
            if timing.attrs.get("timing_type") != "rising_edge" or "sdf_cond" in timing.attrs:
                continue
            for kind in ("cell_rise", "cell_fall"):
                for table in timing.find(kind):
                    tables[(name, timing.attrs.get("related_pin"), kind)] = table_values(table)
    return tables


def check_liberty_corners(paths, kit_libraries, design):
    libraries = {corner: read_liberty(paths[corner]) for corner in CORNERS}
    details = []
    own = True
    for corner in CORNERS:
        view = nominal(libraries[corner])
        kit = kit_nominal(kit_libraries[corner])
        matches = all(abs(a - b) < 1e-6 for a, b in zip(view, kit))
        own = own and matches
        details.append("%s view %.2f V %.0f C, kit %s library %.2f V %.0f C%s" % (
            corner, view[0], view[1], corner, kit[0], kit[1], "" if matches else "  <- differs"))
    apart = nominal(libraries["SS"]) != nominal(libraries["FF"])

    tables = {corner: clock_to_output_tables(libraries[corner], design) for corner in CORNERS}
    shared = set(tables["SS"]) & set(tables["FF"])
    same = [key for key in shared if tables["SS"][key] == tables["FF"][key]]
    ratios = [flat_mean(tables["SS"][key]) / flat_mean(tables["FF"][key]) for key in shared
              if flat_mean(tables["FF"][key]) > 0]
    ratio = sum(ratios) / len(ratios) if ratios else 0.0
    details.append("%d clock-to-output tables in both views, %d of them equal, SS over FF %.2f on average" % (
        len(shared), len(same), ratio))
    passed = own and apart and shared and not same and ratio > 1.0
    summary = "SS and FF views carry their own corner (%s), no clock-to-output table equal, SS %.2f times FF" % (
        ", ".join("%s %.2f V %.0f C" % ((corner,) + nominal(libraries[corner])) for corner in CORNERS), ratio)
    if not passed:
        summary = "views not of their own corners: nominal %s, %d of %d clock-to-output tables equal, SS over FF %.2f" % (
            "from the kit" if own and apart else "wrong or alike", len(same), len(shared), ratio)
    return passed, summary, details


def sdc_clock_ports(paths):
    ports = set()
    for path in paths:
        with open(path) as source:
            for line in source:
                match = re.match(r"^\s*create_clock\b.*\[get_ports\s+\{?([\w\s\[\]]+?)\}?\]", line)
                if match:
                    ports.update(match.group(1).split())
    if not ports:
        raise ValueError("no create_clock on a port in %s" % ", ".join(paths))
    return sorted(ports)


def check_liberty_clocks(path, design, clock_ports):
    pins, _ = liberty_pins(read_liberty(path), design)
    counts = {clock: defaultdict(int) for clock in clock_ports}
    for name, pin in pins.items():
        for timing in timing_groups(pin):
            related = timing.attrs.get("related_pin")
            if related in counts:
                counts[related][timing.attrs.get("timing_type", "combinational")] += 1
    details = ["%-9s %s" % (clock, ", ".join("%s %d" % item for item in sorted(counts[clock].items())) or "no arcs")
               for clock in clock_ports]
    bare = [clock for clock in clock_ports if not counts[clock]]
    passed = not bare
    summary = "timing arcs related to every clock port (%s)" % ", ".join(
        "%s %d" % (clock, sum(counts[clock].values())) for clock in clock_ports) if passed else \
        "no timing arcs related to %s" % ", ".join(bare)
    return passed, summary, details


# ---------------------------------------------------------------------------
# Liberty tables
# ---------------------------------------------------------------------------
def numbers(text):
    return [float(value) for value in re.split(r"[,\s]+", text.strip()) if value]


def table_values(table):
    return tuple(tuple(numbers(row)) for row in table.attrs.get("values", []))


def flat_mean(values):
    flat = [value for row in values for value in row]
    return sum(flat) / len(flat) if flat else 0.0


def interpolate(axis, point):
    """Index and weight of point on axis, extrapolated at the ends."""
    if len(axis) == 1:
        return 0, 0.0
    index = 0
    while index < len(axis) - 2 and point > axis[index + 1]:
        index += 1
    return index, (point - axis[index]) / (axis[index + 1] - axis[index])


def lookup(library, table, variables):
    template = next((group for group in library.find("lu_table_template") if group.args == table.args), None)
    names, axes = [], []
    for number in (1, 2):
        variable = template.attrs.get("variable_%d" % number) if template is not None else None
        if variable is None:
            break
        axis = table.attrs.get("index_%d" % number) or template.attrs.get("index_%d" % number)
        names.append(variable)
        axes.append(numbers(axis[0]))
    values = table_values(table)
    if not names:
        return values[0][0]
    row, row_weight = interpolate(axes[0], variables.get(names[0], 0.0))
    if len(names) == 1:
        line = values[0] if len(values) == 1 else [entry[0] for entry in values]
        return line[row] + row_weight * (line[min(row + 1, len(line) - 1)] - line[row])
    column, column_weight = interpolate(axes[1], variables.get(names[1], 0.0))

    def at(i, j):
        return values[min(i, len(values) - 1)][min(j, len(values[0]) - 1)]

    low = at(row, column) + column_weight * (at(row, column + 1) - at(row, column))
    high = at(row + 1, column) + column_weight * (at(row + 1, column + 1) - at(row + 1, column))
    return low + row_weight * (high - low)


def arc_value(library, pin, clock, kinds, types, variables):
    """Largest late value of an arc of pin related to clock."""
    found = []
    for timing in timing_groups(pin):
        if timing.attrs.get("related_pin") != clock or timing.attrs.get("timing_type") not in types \
                or "sdf_cond" in timing.attrs:
            continue
        for kind in kinds:
            found += [lookup(library, table, variables) for table in timing.find(kind)]
    return max(found) if found else None


# ---------------------------------------------------------------------------
# Sign-off port timing
# ---------------------------------------------------------------------------
def signoff_ports(path):
    """Clock periods, setup uncertainties, reference latencies, port delays
    and loads, and the worst setup slack of each port, in ps."""
    facts = {"period": {}, "uncertainty": {}, "reference": {}, "delay": {}, "load": {}, "slack": {}}
    slacks = {}
    with open(path) as source:
        for line in source:
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind == "clock":
                facts["period"][fields[1]] = 1000 * float(fields[2])
            elif kind == "reference":
                facts["reference"][fields[1]] = 1000 * float(fields[3])
            elif kind == "sdc" and fields[1] == "set_clock_uncertainty" and fields[2] == "-setup":
                facts["uncertainty"][fields[4]] = 1000 * float(fields[3])
            elif kind == "sdc" and fields[1] in ("set_input_delay", "set_output_delay") and "-max" in fields:
                clock = fields[fields.index("-clock") + 1].split(":", 1)[1]
                facts["delay"][fields[-1].split(":", 1)[1]] = (clock, 1000 * float(fields[2]))
            elif kind == "sdc" and fields[1] == "set_load":
                facts["load"][fields[-1].split(":", 1)[1]] = float(fields[-2])
            elif kind == "slack" and fields[1] == "max" and "setup" in fields[2]:
                port = fields[5] if fields[2] == "output setup" else fields[6]
                slacks[port] = min(slacks.get(port, float("inf")), 1000 * float(fields[4]))
    facts["slack"] = {port: slack for port, slack in slacks.items() if port in facts["delay"]}
    if not facts["slack"]:
        raise ValueError("%s holds no setup slack of a port" % path)
    return facts


def check_signoff_arcs(path, design, timing_dir, corner, directions, tolerance):
    library = read_liberty(path)
    pins, _ = liberty_pins(library, design)
    source = os.path.join(timing_dir, "func", corner, "sta.tsv")
    facts = signoff_ports(source)

    rows, failures, differences, ratios = [], [], [], []
    for clock in sorted(facts["period"]):
        period = facts["period"][clock]
        latency = facts["reference"].get(clock, 0.0)
        margin = facts["uncertainty"].get(clock, 0.0)
        for direction in ("input", "output"):
            ports = [port for port, (owner, _) in facts["delay"].items()
                     if owner == clock and directions.get(port) == direction and port in facts["slack"]]
            if not ports:
                failures.append("%s %s: no port timed in sign-off" % (clock, direction))
                continue
            port = min(ports, key=lambda name: (facts["slack"][name], name))
            delay, slack = facts["delay"][port][1], facts["slack"][port]
            if direction == "input":
                expected = period - latency - delay - slack - margin
                measured = arc_value(library, pins.get(port), clock, ("rise_constraint", "fall_constraint"),
                                     ("setup_rising",), {})
                arc = "setup"
            else:
                expected = period + latency - delay - slack - margin
                measured = arc_value(library, pins.get(port), clock, ("cell_rise", "cell_fall"), ("rising_edge",),
                                     {"total_output_net_capacitance": facts["load"].get(port, 0.0)})
                arc = "clock to output"
            if measured is None:
                failures.append("%s has no %s arc to %s" % (port, arc, clock))
                rows.append("%-9s %-16s %-16s %9s %9.1f %9s" % (clock, arc, port, "-", expected, "-"))
                continue
            difference = measured - expected
            share = 100.0 * difference / expected if expected else 0.0
            rows.append("%-9s %-16s %-16s %9.1f %9.1f %+9.1f %+6.1f%%" % (
                clock, arc, port, measured, expected, difference, share))
            differences.append(difference)
            if expected > 0:
                ratios.append(measured / expected)
            # The view is written without the derates, which only lengthen
            # sign-off's arcs, so a view arc may not exceed sign-off's.
            if difference > tolerance[0]:
                failures.append("%s %s of %s exceeds sign-off's by %.1f ps (%.1f%%)" % (
                    port, arc, clock, difference, share))
    ratios.sort()
    median = ratios[len(ratios) // 2] if ratios else 0.0
    if ratios and median < tolerance[1] / 100.0:
        failures.append("the median arc is %.0f%% of sign-off's, under %.0f%%" % (100.0 * median, tolerance[1]))
    details = ["against %s; view at 0 ps transition and the port's load" % source,
               "sign-off setup = period - reference latency - input delay - slack - setup uncertainty",
               "sign-off clock to output = period + reference latency - output delay - slack - setup uncertainty",
               "the view carries no derates, so its arcs lie below sign-off's derated ones",
               "%-9s %-16s %-16s %9s %9s %9s %7s" % ("clock", "arc", "port", "view ps", "sign-off", "view-s/o", "share")]
    details += rows + failures
    passed = not failures
    bound = "at most %.0f ps above sign-off's, median at least %.0f%% of it" % tolerance
    summary = "%d port arcs %s at %s (%+.1f to %+.1f ps, median %.0f%%)" % (
        len(rows), bound, corner, min(differences, default=0.0), max(differences, default=0.0), 100.0 * median) \
        if passed else "%d failures against sign-off's port timing at %s: %s" % (len(failures), corner, bound)
    return passed, summary, details


# ---------------------------------------------------------------------------
# GDS and macro places
# ---------------------------------------------------------------------------
def def_macros(path, masters):
    placed = []
    with open(path) as source:
        for line in source:
            match = re.match(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", line)
            if match and match.group(2) in masters:
                placed.append((match.group(1), match.group(2), int(match.group(3)), int(match.group(4)), match.group(5)))
            elif line.startswith("END COMPONENTS"):
                break
    return placed


def def_units(path):
    with open(path) as source:
        for line in source:
            match = re.match(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
            if match:
                return int(match.group(1))
    raise ValueError("%s gives no DEF units" % path)


# ---------------------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------------------
def read_spare_list(path):
    """{name: (master, region, x, y)} of the hand-off list, places in um, and
    the spares that the list of a change marks as used"""
    rows = {}
    used = set()
    widths = set()
    with open(path) as source:
        for number, line in enumerate(source, start=1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) not in (5, 6) or (len(fields) == 6 and fields[5] not in ("used", "-")):
                raise ValueError("%s:%d: not 5 fields, or 6 with used or - last: %r" % (path, number, line.strip()))
            widths.add(len(fields))
            rows[fields[0]] = (fields[1], fields[2], float(fields[3]), float(fields[4]))
            if fields[5:] == ["used"]:
                used.add(fields[0])
    if not rows:
        raise ValueError("%s lists no spare" % path)
    if len(widths) > 1:
        raise ValueError("%s has rows of 5 and of 6 fields" % path)
    return rows, used


def check_spares(path, def_file, netlist, design, prefix, spare_map=None):
    """Every spare of the list stands in the DEF with its master and place,
    and the list holds every instance of the netlist with the spare prefix.
    The spares marked as used are those of the mapping, or none without one."""
    rows, used = read_spare_list(path)
    mapped = scan_chains.read_used_spares(spare_map) if spare_map else set()
    units = def_units(def_file)
    placed = {name: (master, x, y) for name, master, x, y, _ in def_macros(def_file, {row[0] for row in rows.values()})}
    faults = []
    for name, (master, _, x, y) in sorted(rows.items()):
        if name not in placed:
            faults.append("%s is not a %s of the DEF" % (name, master))
        elif placed[name] != (master, round(x * units), round(y * units)):
            faults.append("%s is listed as a %s at (%.3f, %.3f), the DEF has a %s at (%.3f, %.3f)" % (
                name, master, x, y, placed[name][0], placed[name][1] / units, placed[name][2] / units))
    in_netlist = {name for name in netlist_instances(netlist, design) if name.startswith(prefix)}
    for name in sorted(in_netlist - rows.keys()):
        faults.append("%s of the netlist is not listed" % name)
    for name in sorted(rows.keys() - in_netlist):
        faults.append("%s is listed but not in the netlist" % name)
    for name in sorted(used - mapped):
        faults.append("%s is marked as used, but %s" % (name, "the mapping does not use it" if spare_map else
                                                        "no mapping is given"))
    for name in sorted(mapped - used):
        faults.append("%s of the mapping is not marked as used" % name)
    regions = sorted({row[1] for row in rows.values()})
    summary = "%d spares and ties in %d regions (%s) stand where the list puts them" % (
        len(rows), len(regions), ", ".join(regions))
    if used:
        summary += ", %d of them used by the mapping" % len(used)
    if faults:
        summary = "%d of %d listed spares and ties differ from the DEF or netlist: %s" % (
            len(faults), len(rows), faults[0])
    return not faults, summary, faults


def black_box_layers(tech):
    with open(tech) as source:
        text = source.read()
    allowed = set()
    for name, layer, datatype in re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", text):
        if name in ("BOUNDARY", "DIEAREA") or name.endswith((".PIN", ".LABEL")):
            allowed.add((int(layer), int(datatype)))
    if not allowed:
        raise ValueError("%s maps no pin or boundary layers" % tech)
    return allowed


def check_gds(gds, def_file, design, macro_lefs, tech):
    import klayout.db as db

    sizes = {name: view["size"] for name, view in read_lef_macros(macro_lefs).items()}
    placed = def_macros(def_file, sizes)
    units = def_units(def_file)
    allowed = black_box_layers(tech)

    layout = db.Layout()
    layout.read(gds)
    top = layout.cell(design)
    if top is None:
        raise ValueError("%s has no cell %s" % (gds, design))

    faults = []
    for master in sorted(sizes):
        cell = layout.cell(master)
        if cell is None:
            faults.append("no cell %s" % master)
            continue
        shapes = defaultdict(int)
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            count = cell.shapes(index).size()
            if count and (info.layer, info.datatype) not in allowed:
                shapes["%d/%d" % (info.layer, info.datatype)] += count
        if shapes or cell.child_cells():
            faults.append("cell %s is no black box (%s%s)" % (
                master, ", ".join("%d shapes on %s" % (count, layer) for layer, count in sorted(shapes.items())),
                ", %d child cells" % cell.child_cells() if cell.child_cells() else ""))

    found = defaultdict(list)
    for instance in top.each_inst():
        if instance.cell.name in sizes:
            width, height = sizes[instance.cell.name]
            box = instance.dcplx_trans * db.DBox(0, 0, width, height)
            found[instance.cell.name].append((box.left, box.bottom))

    details = ["%-28s %-16s %-6s %9s %9s  %s" % ("instance", "macro", "orient", "x um", "y um", "in the GDS")]
    for name, master, x, y, orient in placed:
        x_um, y_um = x / units, y / units
        match = [spot for spot in found[master] if abs(spot[0] - x_um) < 2e-3 and abs(spot[1] - y_um) < 2e-3]
        if match:
            found[master].remove(match[0])
        else:
            faults.append("%s has no instance at (%.3f %.3f) in the GDS" % (name, x_um, y_um))
        details.append("%-28s %-16s %-6s %9.3f %9.3f  %s" % (name, master, orient, x_um, y_um, "yes" if match else "no"))
    stray = sum(len(spots) for spots in found.values())
    if stray:
        faults.append("%d SRAM instances in the GDS that the DEF does not place" % stray)
    if len(placed) != SRAM_INSTANCES:
        faults.append("the DEF places %d SRAM instances, not %d" % (len(placed), SRAM_INSTANCES))
    details += faults
    passed = not faults
    summary = "%d SRAM instances placed as in the DEF, cells %s empty black boxes" % (
        len(placed), " and ".join(sorted(sizes))) if passed else "; ".join(faults[:2])
    return passed, summary, details


# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------
PORT_DELAYS = ("set_input_delay", "set_output_delay")
FILE_READERS = re.compile(r"(?:^|[;\[])\s*(source|read_\w+|include|open|file|exec|package|load|glob)\b")
ABSOLUTE_PATH = re.compile(r"(?:^|[\s{\"'])(/[\w.+-][^\s}\"'\]]*)")
REFERENCE = re.compile(r"-reference_pin\s+\[get_pins\s+(?:\{([^{}]*)\}|([^\s\]]+))\s*\]")
HELPER_ANSWER = re.compile(r"^set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]$")
CLOCK_OPTION = re.compile(r"(?:^|\s)-clock\s+(?:\[get_clocks\s+\{?\s*(\w+)\s*\}?\]|(\w+))")


def by_corner(paths):
    """The views of a {label: path} in corner order."""
    order = ("SS", "TT", "FF")
    return sorted(paths.items(), key=lambda item: (order.index(item[0][-2:]) if item[0][-2:] in order else 3, item[0]))


def sdc_commands(path):
    """(line, command) of each command, continuation lines joined and spaces
    collapsed; comments and blank lines are left out."""
    commands = []
    pending, start = "", 0
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not pending:
                start = number
                if not line.strip() or line.lstrip().startswith("#"):
                    continue
            if line.endswith("\\"):
                pending += line[:-1] + " "
                continue
            commands.append((start, " ".join((pending + line).split())))
            pending = ""
    if pending:
        commands.append((start, " ".join(pending.split())))
    if not commands:
        raise ValueError("%s holds no command" % path)
    return commands


def helper_clocks(source):
    """{variable: clock} of the at_mean_arrival answers of a source SDC."""
    return {match.group(1): match.group(2) for match in
            (HELPER_ANSWER.match(command) for _, command in sdc_commands(source)) if match}


def uses_helper(command, helper):
    return any(re.search(r"\{\*\}\$(?:::)?%s\b" % re.escape(variable), command) for variable in helper)


def resolved_commands(path, helper=None):
    """The commands with every reference to the mean arrival in one form,
    '-clock CLOCK -reference_pin PIN'. With helper, path is the source SDC,
    whose helper lines are left out."""
    commands = []
    for _, command in sdc_commands(path):
        if helper is None:
            commands.append(REFERENCE.sub("-reference_pin PIN", command))
            continue
        if HELPER_ANSWER.match(command) or command.split()[0] == "source":
            continue
        for variable, clock in helper.items():
            command = re.sub(r"\{\*\}\$(?:::)?%s\b" % re.escape(variable),
                             "-clock %s -reference_pin PIN" % clock, command)
        commands.append(command)
    return commands


def check_sdc(paths, source, mode, macros):
    """Each corner's view of a mode: the mode, derates and uncertainties, and
    the source's commands with the helper resolved."""
    if not paths:
        raise ValueError("no %s view" % mode)
    expected = resolved_commands(source, helper_clocks(source))
    details, faults = [], []
    counts = set()
    for label, path in by_corner(paths):
        with open(path) as handle:
            text = handle.read()
        derates = [line.split() for line in text.splitlines() if re.match(r"^\s*set_timing_derate\b", line)]
        found = set()
        for words in derates:
            side = "late" if "-late" in words else "early" if "-early" in words else "both"
            kind = "cell" if "-cell_delay" in words else "net" if "-net_delay" in words else "any"
            patterns = re.findall(r"get_lib_cells\s+\{?([^\s\]}]+)", " ".join(words))
            on_srams = any(all(fnmatch.fnmatchcase(macro, pattern.split("/")[-1]) for macro in macros)
                           for pattern in patterns)
            found.add((kind, side, "sram" if on_srams else "all" if not patterns else "other"))
        needed = [("cell", "late", "all"), ("cell", "early", "all"), ("net", "late", "all"), ("net", "early", "all"),
                  ("cell", "late", "sram"), ("cell", "early", "sram")]
        lacking = ["%s %s%s" % (kind, side, " on the SRAMs" if scope == "sram" else "") for kind, side, scope in needed
                   if (kind, side, scope) not in found]
        if not re.search(r"^\s*set_clock_uncertainty\b", text, re.M):
            lacking.append("clock uncertainty")

        case = re.search(r"^\s*set_case_analysis\s+([01])\s+\[get_ports\s+scan_en\]", text, re.M)
        found_mode = {"0": "func", "1": "shift"}.get(case.group(1)) if case else None
        commands = resolved_commands(path)
        differing = next((index for index, (view, wanted) in enumerate(zip(commands, expected)) if view != wanted),
                         None if len(commands) == len(expected) else min(len(commands), len(expected)))
        details.append("%s: %d set_timing_derate lines, scan_en held at %s, %d commands, %s %s" % (
            os.path.basename(path), len(derates), case.group(1) if case else "nothing", len(commands),
            "the same as" if differing is None else "not those of", os.path.basename(source)))
        if differing is not None:
            view = commands[differing] if differing < len(commands) else "nothing"
            wanted = expected[differing] if differing < len(expected) else "nothing"
            details.append("  command %d is '%s', where the source gives '%s'" % (differing + 1, view[:90], wanted[:90]))
            faults.append("%s differs from its source" % os.path.basename(path))
        if found_mode != mode:
            faults.append("%s is of mode %s" % (os.path.basename(path), found_mode))
        if lacking:
            faults.append("%s lacks %s" % (os.path.basename(path), ", ".join(lacking)))
        counts.add(len(derates))
    passed = not faults
    corners = ", ".join(label.rsplit("_", 1)[-1] for label, _ in by_corner(paths))
    summary = "%s mode at %s with %s derates (cell and net, early and late, SRAM cells apart), uncertainties " \
              "and the commands of %s with the mean arrival resolved" % (
                  mode, corners, "/".join(str(count) for count in sorted(counts)), os.path.basename(source)) \
        if passed else "%s views: %s" % (mode, "; ".join(faults[:3]))
    return passed, summary, details


def check_sdc_standalone(paths):
    """A view reads no file: no command that reads one, and no absolute path."""
    details, faults = [], []
    for label, path in by_corner(paths):
        found = []
        for number, command in sdc_commands(path):
            reader = FILE_READERS.search(command)
            absolute = ABSOLUTE_PATH.search(command)
            if reader or absolute:
                found.append("%s line %d: %s" % (os.path.basename(path), number, command[:80]))
        details.append("%-20s %s" % (os.path.basename(path), "reads a file in %d commands" % len(found) if found
                                     else "reads no file"))
        faults += found
    details += faults[:6]
    passed = not faults
    summary = "none of the %d SDC views reads a file or names an absolute path" % len(paths) if passed else \
        "commands that read a file (%d): %s" % (len(faults), faults[0])
    return passed, summary, details


def register_clock_pins(libraries):
    """{cell: clock pin} of the flip-flops of the kit's sequential libraries."""
    pins = {}
    for path in libraries:
        with open_text(path) as handle:
            text = handle.read()
        starts = [(match.start(), match.group(1)) for match in
                  re.finditer(r'^\s*cell\s*\(\s*"?([\w.]+)"?\s*\)', text, re.M)]
        for index, (start, name) in enumerate(starts):
            body = text[start:starts[index + 1][0] if index + 1 < len(starts) else len(text)]
            clock = re.search(r'\bff\s*\([^)]*\)\s*\{[^}]*?clocked_on\s*:\s*"!?\s*(\w+)\s*"', body)
            if clock:
                pins[name] = clock.group(1)
    if not pins:
        raise ValueError("no flip-flop in %s" % ", ".join(libraries))
    return pins


def netlist_instances(netlist, design):
    """{instance: (master, connected pins)} of the netlist."""
    _, body = netlist_ports(netlist, design)
    instances = {}
    for master, name, connections in STATEMENT.findall(body):
        if master not in ("input", "output", "inout", "wire", "assign", "module"):
            instances[verilog_name(name)] = (master, {pin for pin, _ in CONNECTION.findall(connections)})
    if not instances:
        raise ValueError("%s has no instances" % netlist)
    return instances


def check_sdc_references(paths, sources, netlist, design, libraries):
    """Every port delay names a clock of the view, and every delay that the
    source counted from the mean arrival has a reference pin, the clock pin
    of a flip-flop of the netlist."""
    registers = register_clock_pins(libraries)
    instances = netlist_instances(netlist, design)
    details, faults = [], []
    for label, path in by_corner(paths):
        name = os.path.basename(path)
        source = sources[label.split("_")[1]]
        helper = helper_clocks(source)
        wanted = sum(1 for _, command in sdc_commands(source)
                     if command.split()[0] in PORT_DELAYS and uses_helper(command, helper))
        commands = sdc_commands(path)
        clocks = set()
        for _, command in commands:
            if command.split()[0] == "create_clock":
                clock = re.search(r"-name\s+(\w+)", command)
                if clock:
                    clocks.add(clock.group(1))
        delays = referenced = 0
        pins = {}
        for number, command in commands:
            if command.split()[0] not in PORT_DELAYS:
                continue
            delays += 1
            clock = CLOCK_OPTION.search(command)
            clock = clock and (clock.group(1) or clock.group(2))
            if clock not in clocks:
                faults.append("%s line %d: %s" % (name, number, "no clock named" if not clock else
                                                  "clock %s is not created" % clock))
            if "-reference_pin" not in command.split():
                continue
            match = REFERENCE.search(command)
            if not match:
                faults.append("%s line %d: reference pin not read" % (name, number))
                continue
            referenced += 1
            pin = re.sub(r"\\(.)", r"\1", match.group(1) or match.group(2)).strip()
            instance, _, pin_name = pin.rpartition("/")
            master, connected = instances.get(instance, (None, set()))
            if master is None:
                faults.append("%s line %d: no instance %s in the netlist" % (name, number, instance))
            elif registers.get(master) != pin_name or pin_name not in connected:
                faults.append("%s line %d: %s is no connected clock pin of a flip-flop (%s)" % (
                    name, number, pin, master))
            else:
                pins[pin] = clock
        if referenced != wanted:
            faults.append("%s: %d port delays with a reference pin, where %s counts %d from the mean arrival" % (
                name, referenced, os.path.basename(source), wanted))
        details.append("%-20s %3d port delays, %3d with a reference pin on %d flip-flops of the netlist" % (
            name, delays, referenced, len(pins)))
        details += ["  %-9s %s" % (clock, pin) for pin, clock in sorted(pins.items(), key=lambda item: item[1])]
    details += faults[:6] + (["... %d more" % (len(faults) - 6)] if len(faults) > 6 else [])
    passed = not faults
    summary = "every port delay of the %d SDC views names its clock, and each that counts from the mean arrival " \
              "a flip-flop clock pin of %s" % (len(paths), os.path.basename(netlist)) if passed else \
        "port delays at fault (%d): %s" % (len(faults), faults[0])
    return passed, summary, details


# ---------------------------------------------------------------------------
# All checks
# ---------------------------------------------------------------------------
def plan(args, views):
    """(name, function, arguments) of every check on the given views."""
    expected = spec_ports(args.interface)
    sdc = {mode: {key: path for key, path in views.items() if key.startswith("sdc_%s_" % mode)}
           for mode in ("func", "shift")}
    every_sdc = dict(sdc["func"], **sdc["shift"])
    clock_ports = sdc_clock_ports([every_sdc[key] for key in sorted(every_sdc)])
    kit = {"SS": args.kit_ss, "FF": args.kit_ff}
    checks = [
        ("lef_ports", check_lef_ports, views["lef"], args.design, expected),
        ("netlist_ports", check_netlist_ports, views["netlist"], args.design, expected),
    ]
    checks += [("liberty_ports_%s" % corner, check_liberty_ports, views["lib_%s" % corner], args.design, expected)
               for corner in CORNERS]
    checks += [
        ("pin_edges", check_pin_edges, views["lef"], args.design, expected, (args.pin_layer_hor, args.pin_layer_ver)),
        ("liberty_corners", check_liberty_corners, {corner: views["lib_%s" % corner] for corner in CORNERS}, kit,
         args.design),
    ]
    checks += [("liberty_clocks_%s" % corner, check_liberty_clocks, views["lib_%s" % corner], args.design, clock_ports)
               for corner in CORNERS]
    checks += [("signoff_arcs_%s" % corner, check_signoff_arcs, views["lib_%s" % corner], args.design,
                views["signoff"], corner, expected, args.tolerance) for corner in CORNERS]
    checks += [("spef_%s" % corner, spef_check, views, corner, args) for corner in CORNERS]
    checks += [
        ("netlist_scan", check_scan, views["netlist"], len([port for port in expected if port.startswith("scan_in[")]),
         args.spare_prefix, args.spare_map),
        ("gds_macros", check_gds, views["gds"], views["def"], args.design, args.macro_lefs, args.layer_tech),
        ("sdc_func", check_sdc, sdc["func"], args.source_func, "func", args.macros),
        ("sdc_shift", check_sdc, sdc["shift"], args.source_shift, "shift", args.macros),
        ("sdc_standalone", check_sdc_standalone, every_sdc),
        ("sdc_references", check_sdc_references, every_sdc, {"func": args.source_func, "shift": args.source_shift},
         views["netlist"], args.design, args.kit_registers),
        ("spares", check_spares, views["spares"], views["def"], views["netlist"], args.design, args.spare_prefix,
         args.spare_map),
    ]
    return checks


NETS = {}


def spef_check(views, corner, args):
    """The netlist's nets are found once and kept for both corners."""
    key = views["netlist"]
    if key not in NETS:
        NETS[key] = netlist_nets(key, args.design, args.cell_lefs)
    return check_spef(views["spef_%s" % corner], NETS[key])


def run_all(args, views, only=None):
    try:
        checks = plan(args, views)
    except Exception as error:
        return [Result("handoff_views", False, "cannot run (%s: %s)" % (type(error).__name__, error))]
    results = []
    for name, function, *arguments in checks:
        if only and not any(fnmatch.fnmatchcase(name, pattern) for pattern in only):
            continue
        results.append(run_check(name, function, *arguments))
    return results


# ---------------------------------------------------------------------------
# Self-test on planted faults
# ---------------------------------------------------------------------------
def copy_with(source, target, edit):
    with open_text(source) as handle:
        text = handle.read()
    changed = edit(text)
    if changed == text:
        raise ValueError("the fault could not be planted in %s" % source)
    with open(target, "w") as handle:
        handle.write(changed)
    return target


def drop_block(text, start, end_pattern):
    begin = text.index(start)
    end = re.compile(end_pattern, re.M).search(text, begin).end()
    return text[:begin] + text[end:]


def drop_group(text, opening, inside=None):
    """Removes the first Liberty group that starts with opening (and
    contains inside), braces matched."""
    position = 0
    while True:
        begin = text.index(opening, position)
        depth, index = 0, text.index("{", begin)
        while True:
            depth += {"{": 1, "}": -1}.get(text[index], 0)
            index += 1
            if depth == 0:
                break
        if inside is None or inside in text[begin:index]:
            return text[:begin] + text[index:], text[index:]
        position = index


def drop_groups(text, opening, inside):
    kept = []
    while True:
        try:
            changed, rest = drop_group(text, opening, inside)
        except ValueError:
            break
        kept.append(changed[:len(changed) - len(rest)])
        text = rest
    return "".join(kept) + text


def plant_gds(source, target, master):
    import klayout.db as db

    layout = db.Layout()
    layout.read(source)
    cell = layout.cell(master)
    cell.shapes(layout.layer(40, 0)).insert(db.DBox(1, 1, 2, 2))
    layout.write(target)
    return target


def drop_spef_net(source, target):
    with open(source) as handle:
        text = handle.read()
    begin = text.index("\n*D_NET") + 1
    end = text.index("*END\n", begin) + len("*END\n")
    with open(target, "w") as handle:
        handle.write(text[:begin] + text[end:])
    return target


def copy_file(source, target):
    if not os.path.exists(target):
        shutil.copyfile(source, target)
    return target


def break_chain(netlist, target):
    script = os.path.join(HERE, "..", "tests", "cases", "broken_chain.py")
    subprocess.run([sys.executable, script, netlist, target], check=True, stdout=subprocess.DEVNULL)
    return target


def splice_spare(netlist, folder, args):
    """A copy of the netlist with one unused spare flop spliced into a chain,
    its mapping (the change's rows and the splice), and the chain with its
    length as the splice's builder expects it"""
    script = os.path.join(HERE, "..", "tests", "cases", "spliced_spare.py")
    command = [sys.executable, script, netlist, folder, "--prefix", args.spare_prefix]
    if args.spare_map:
        command += ["--map", args.spare_map]
    output = subprocess.run(command, check=True, capture_output=True, text=True).stdout
    expected = re.search(r"^expect chain (\d+) of (\d+) flops$", output, re.M)
    if expected is None:
        raise ValueError("the splice's builder gave no chain length")
    target = os.path.join(folder, "spliced_spare")
    return target + ".v", target + ".tsv", int(expected.group(1)), int(expected.group(2))


def mark_first_unused(text, prefix):
    """Marks the first spare of the list that is not marked as used, and
    gives a list without marks its last column."""
    lines = text.splitlines()
    rows = [index for index, line in enumerate(lines) if line.startswith(prefix)]
    if all(len(lines[index].split()) == 5 for index in rows):
        for index in rows:
            lines[index] += " -"
    first = next(index for index in rows if lines[index].endswith(" -"))
    lines[first] = lines[first][:-2] + " used"
    return "\n".join(lines) + "\n"


def move_first_spare(text):
    """Moves the first listed spare one site (0.054 um) east."""
    def moved(match):
        return "%s%9.3f" % (match.group(1), float(match.group(2)) + 0.054)
    return re.sub(r"^([^#\s]\S*\s+\S+\s+\S+\s+)\s*(\d+\.\d+)", moved, text, count=1, flags=re.M)


def selftest(args, views, folder):
    os.makedirs(folder, exist_ok=True)

    def at(name):
        return os.path.join(folder, name)

    def first_sdc(mode):
        return by_corner({key: path for key, path in views.items() if key.startswith("sdc_%s_" % mode)})[0][0]

    spliced = []

    def splice():
        if not spliced:
            spliced.extend(splice_spare(views["netlist"], folder, args))
        return spliced[0]

    cases = [
        ("LEF without the pin sch_wd_last", "lef_ports", "lef",
         lambda: copy_with(views["lef"], at("missing_pin.lef"),
                           lambda text: drop_block(text, "  PIN sch_wd_last\n", r"^\s*END sch_wd_last\n"))),
        ("LEF with frm_ack_valid on M3", "pin_edges", "lef",
         lambda: copy_with(views["lef"], at("pin_on_m3.lef"),
                           lambda text: re.sub(r"(PIN frm_ack_valid\n(?:.*\n)*?\s*LAYER )M5", r"\1M3", text, count=1))),
        ("netlist without the port sch_wd_last", "netlist_ports", "netlist",
         lambda: copy_with(views["netlist"], at("missing_port.v"),
                           lambda text: re.sub(r"^\s*output sch_wd_last;\n", "",
                                               text.replace("    sch_wd_last,\n", "", 1), count=1, flags=re.M))),
        ("SS Liberty without the pin ring_out_valid", "liberty_ports_SS", "lib_SS",
         lambda: copy_with(views["lib_SS"], at("missing_pin_SS.lib"),
                           lambda text: drop_group(text, 'pin("ring_out_valid")')[0])),
        ("FF Liberty that is a copy of SS", "liberty_corners", "lib_FF",
         lambda: copy_file(views["lib_SS"], at("ss_as_FF.lib"))),
        ("FF Liberty that is a copy of SS, against sign-off", "signoff_arcs_FF", "lib_FF",
         lambda: copy_file(views["lib_SS"], at("ss_as_FF.lib"))),
        ("SS Liberty without the arcs of ring_clk", "liberty_clocks_SS", "lib_SS",
         lambda: copy_with(views["lib_SS"], at("no_ring_arcs_SS.lib"),
                           lambda text: drop_groups(text, "timing()", 'related_pin : "ring_clk"'))),
        ("sign-off timing folder missing", "signoff_arcs_SS", "signoff",
         lambda: at("no_signoff")),
        ("SS SPEF without its first net", "spef_SS", "spef_SS",
         lambda: drop_spef_net(views["spef_SS"], at("missing_net_SS.spef"))),
        ("netlist with one chain link tied low", "netlist_scan", "netlist",
         lambda: break_chain(views["netlist"], at("broken_chain.v"))),
        ("netlist with a spare flop spliced into a chain, not in the mapping", "netlist_scan", "netlist", splice),
        ("GDS with a shape in fakeram_256x128", "gds_macros", "gds",
         lambda: plant_gds(views["gds"], at("filled_macro.gds"), "fakeram_256x128")),
        ("func SDC without the SRAM derates", "sdc_func", first_sdc("func"),
         lambda: copy_with(views[first_sdc("func")], at("no_sram_derates.sdc"),
                           lambda text: re.sub(r"^set_timing_derate .*fakeram.*\n", "", text, flags=re.M))),
        ("shift SDC that is the func one", "sdc_shift", first_sdc("shift"),
         lambda: copy_file(views[first_sdc("func")], at("func_as_shift.sdc"))),
        ("func SDC that sources the sign-off helper again", "sdc_standalone", first_sdc("func"),
         lambda: copy_with(views[first_sdc("func")], at("helper_sourced.sdc"),
                           lambda text: re.sub(r"^(set_input_delay )", "source /opt/signoff/sdc.tcl\n\\1", text,
                                               count=1, flags=re.M))),
        ("func SDC with a reference pin on a flip-flop's output", "sdc_references", first_sdc("func"),
         lambda: copy_with(views[first_sdc("func")], at("reference_on_output.sdc"),
                           lambda text: re.sub(r"(-reference_pin \[get_pins \{[^}]*/)CLK\}", r"\1QN}", text, count=1))),
        ("spare list with one spare a site off its place", "spares", "spares",
         lambda: copy_with(views["spares"], at("spare_moved.txt"), move_first_spare)),
        ("spare list with an unused spare marked as used", "spares", "spares",
         lambda: copy_with(views["spares"], at("spare_marked.txt"),
                           lambda text: mark_first_unused(text, args.spare_prefix))),
        ("shift SDC with a port delay that names no clock", "sdc_references", first_sdc("shift"),
         lambda: copy_with(views[first_sdc("shift")], at("delay_without_clock.sdc"),
                           lambda text: re.sub(r"^(set_output_delay )-clock \S+ -reference_pin \[get_pins \{[^}]*\}\] ",
                                               r"\1", text, count=1, flags=re.M))),
    ]

    # Only the missing folder may fail by stopping; every other fault must be
    # found by the check itself.
    missed = 0
    for text, check, view, plant in cases:
        try:
            planted = plant()
        except Exception as error:
            print("selftest: %s could not be planted (%s)" % (text, error))
            missed += 1
            continue
        bad = dict(views, **{view: planted})
        results = [result for result in run_all(args, bad, [check]) if result.name == check]
        stopped = results and results[0].summary.startswith("cannot run") and view != "signoff"
        if results and not results[0].passed and not stopped:
            print("selftest: %s was caught: %s" % (text, results[0].line()))
        else:
            print("selftest: %s was not caught: %s" % (text, results[0].line() if results else "no result"))
            missed += 1
    print("selftest: %d of %d planted faults caught" % (len(cases) - missed, len(cases)))

    # The same splice, listed in its mapping, must pass with one flop more
    try:
        splice()
        netlist, mapping, chain, length = spliced
        checks = {name: arguments for name, _, *arguments in plan(args, views)}
        _, chains, prefix, _ = checks["netlist_scan"]
        result = run_check("netlist_scan", check_scan, netlist, chains, prefix, mapping)
        design = scan_chains.Netlist(netlist, prefix, scan_chains.read_used_spares(mapping))
        traced = len(scan_chains.trace_chain(design, chain)[0])
    except Exception as error:
        print("selftest: the listed splice could not be checked (%s: %s)" % (type(error).__name__, error))
        return 1
    if result.passed and traced == length:
        print("selftest: netlist with the spliced spare in its mapping passed, chain %d with %d flops: %s" % (
            chain, traced, result.line()))
    else:
        print("selftest: netlist with the spliced spare in its mapping did not pass with chain %d at %d flops "
              "(%d traced): %s" % (chain, length, traced, result.line()))
        missed += 1
    return 1 if missed else 0


# ---------------------------------------------------------------------------
# Command line
# ---------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Checks the hand-off views of a block.")
    parser.add_argument("--design", required=True)
    parser.add_argument("--interface", required=True, help="interface specification with the port tables")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lib-ss", required=True)
    parser.add_argument("--lib-ff", required=True)
    parser.add_argument("--spef-ss", required=True)
    parser.add_argument("--spef-ff", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF, for the SRAM places")
    parser.add_argument("--sdc-func", nargs="+", required=True, help="func views, one a corner (NAME_CORNER.sdc) or one")
    parser.add_argument("--sdc-shift", nargs="+", required=True, help="shift views, likewise")
    parser.add_argument("--source-func", required=True, help="the repository's func constraints")
    parser.add_argument("--source-shift", required=True, help="the repository's shift constraints")
    parser.add_argument("--signoff", required=True, help="timing folder of the last sign-off run")
    parser.add_argument("--kit-ss", required=True, help="a kit library of the SS corner")
    parser.add_argument("--kit-ff", required=True, help="a kit library of the FF corner")
    parser.add_argument("--kit-registers", nargs="+", required=True, help="the kit's sequential libraries")
    parser.add_argument("--cell-lefs", nargs="+", required=True)
    parser.add_argument("--macro-lefs", nargs="+", required=True)
    parser.add_argument("--macros", nargs="+", required=True)
    parser.add_argument("--layer-tech", required=True)
    parser.add_argument("--pin-layer-hor", required=True)
    parser.add_argument("--pin-layer-ver", required=True)
    parser.add_argument("--spares", required=True, help="hand-off list of the spare cells")
    parser.add_argument("--spare-prefix", required=True, help="name prefix of the spare cells")
    parser.add_argument("--spare-map", help="spare mapping of a change, whose spare flops are scan flops")
    parser.add_argument("--tolerance", type=float, nargs=2, default=(5.0, 80.0), metavar=("PS", "PERCENT"),
                        help="how far a port arc may exceed sign-off's, and the least median share of sign-off's")
    parser.add_argument("--only", nargs="+", help="names of the checks to run (patterns)")
    parser.add_argument("--selftest", metavar="FOLDER", help="plant faults in FOLDER and see each check fail")
    args = parser.parse_args()

    views = {"lef": args.lef, "netlist": args.netlist, "lib_SS": args.lib_ss, "lib_FF": args.lib_ff,
             "spef_SS": args.spef_ss, "spef_FF": args.spef_ff, "gds": args.gds, "def": args.def_file,
             "signoff": args.signoff, "spares": args.spares}
    for mode, paths in (("func", args.sdc_func), ("shift", args.sdc_shift)):
        for path in paths:
            corner = re.search(r"_(SS|TT|FF)\.sdc$", path)
            key = "sdc_%s_%s" % (mode, corner.group(1) if corner else "all")
            if key in views:
                parser.error("two %s views of corner %s" % (mode, key.rsplit("_", 1)[-1]))
            views[key] = path
    if args.selftest:
        return selftest(args, views, args.selftest)

    results = run_all(args, views, args.only)
    for result in results:
        for line in result.details:
            print("  " + line)
        print(result.line())
    failed = [result.name for result in results if not result.passed]
    print("handoff views: %d passed, %d failed%s" % (len(results) - len(failed), len(failed),
                                                     (" (%s)" % ", ".join(failed)) if failed else ""))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
