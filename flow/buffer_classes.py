#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# buffer_classes.py  repair and slew buffers by inserter, net and unit
# ---------------------------------------------------------------------------
import argparse
import glob
import gzip
import math
import os
import re
import sys
from collections import Counter, defaultdict

from instance_classes import REPAIR, classify, clock_tree_drivers, read_lef, read_liberty
from power_split import read_table

# ---------------------------------------------------------------------------
# Inserters
# ---------------------------------------------------------------------------
# A snapshot is a step list of a repeated stage (step_NN_COMMAND.tsv) or the
# DEF that a stage wrote. A buffer belongs to the snapshot from which on it
# stays in every later one.
STEP_INSERTERS = {
    ("place", "global_placement", 1): "placer, first pass",
    ("place", "global_placement", 2): "placer, pass after scan stitching",
    ("place", "repair_design", 1): "electrical repair, placement",
    ("place", "repair_timing", 1): "setup repair, placement",
    ("place", "repair_design", 2): "electrical repair, placement, legalized",
    ("cts", "repair_design", 1): "electrical repair, clock-tree stage",
    ("cts", "repair_timing", 1): "setup repair, clock-tree stage",
    ("cts", "repair_timing", 2): "hold repair, clock-tree stage",
    ("cts", "repair_design", 2): "electrical repair, clock-tree stage",
    ("cts", "repair_timing", 3): "setup repair, clock-tree stage",
}
SRAM_RUN_NAME = re.compile(r"(strong_run_|sram_run_buf_)\d+$")

# ---------------------------------------------------------------------------
# Reasons, in the order of the rules
# ---------------------------------------------------------------------------
SRAM_RUN = "long wire over an SRAM"
SETUP = "setup repair"
UNMAPPED = "undecided, no original net"
FANOUT = "fanout"
CAPACITANCE = "capacitance"
LONG_WIRE = "long wire"
TRANSITION = "transition"
MET = "undecided, limits met as placed"
FEW_SINKS = 4
REASONS = [FANOUT, TRANSITION, LONG_WIRE, CAPACITANCE, SETUP, SRAM_RUN, MET, UNMAPPED]
REASON_COLUMNS = {FANOUT: "fanout", TRANSITION: "trans", LONG_WIRE: "wire", CAPACITANCE: "cap",
                  SETUP: "setup", SRAM_RUN: "sram", MET: "met", UNMAPPED: "none"}

# ---------------------------------------------------------------------------
# Net classes and units
# ---------------------------------------------------------------------------
PORT_CLASSES = [
    ("scan_en", "scan enable"),
    ("scan_mode", "scan mode"),
    ("scan_in", "scan chains"),
    ("phy_", "PHY inputs and FIFO write side"),
    ("pt_in", "pass-through"),
    ("ring_rst_n", "resets"),
    ("ring_", "ring"),
    ("rst_n", "resets"),
    ("sch_", "scheduler inputs"),
    ("frm_", "framer inputs"),
]
UNIT_CLASSES = {
    "u_flit_asm": "flit assembler",
    "u_crc": "CRC",
    "u_replay": "replay tracker",
    "u_stage": "staging buffer",
    "u_unpack": "unpacker",
    "u_rd_queue": "command queues",
    "u_wr_queue": "command queues",
    "u_passthru": "pass-through",
    "u_regs": "registers and counters",
    "u_ring": "ring",
    "u_rst_sync": "resets",
    "top": "top-level logic",
}
CLASS_ORDER = ["PHY inputs and FIFO write side", "FIFO entries and read select", "FIFO read data",
               "flit assembler", "CRC", "replay tracker", "staging buffer", "write-data buffer",
               "write-data beats", "unpacker", "command queues", "pass-through", "registers and counters",
               "ring", "resets", "scan enable", "scan mode", "scan chains", "scheduler inputs",
               "framer inputs", "top-level control", "top-level logic", "no original net"]
UNIT_ORDER = ["u_phy_fifo", "u_flit_asm", "u_crc", "u_replay", "u_stage", "u_wdata", "u_unpack",
              "u_rd_queue", "u_wr_queue", "u_passthru", "u_regs", "u_ring", "u_rst_sync", "top (ports)",
              "top (logic)", "no original net"]

# Routed wire on these layers inside a macro's box runs over the macro,
# which blocks M1 to M4.
OVER_MACRO_LAYERS = {"M5", "M6", "M7", "M8", "M9"}


# ---------------------------------------------------------------------------
# Snapshots
# ---------------------------------------------------------------------------
def component_names(path):
    names = set()
    with open(path) as def_file:
        for line in def_file:
            if line.startswith("COMPONENTS "):
                break
        for line in def_file:
            if line.startswith("END COMPONENTS"):
                return names
            words = line.split()
            if words and words[0] == "-":
                names.add(words[1])
    raise ValueError(f"{path} has no COMPONENTS section")


def list_names(path):
    names = set()
    with open(path) as table:
        if table.readline().split("\t")[0] != "instance":
            raise ValueError(f"{path}:1: not an instance list")
        for line in table:
            names.add(line.split("\t", 1)[0])
    return names


class Snapshot:
    def __init__(self, stage, step, ordinal, path, names):
        self.stage = stage
        self.step = step
        self.ordinal = ordinal
        self.path = path
        self.names = names

    def label(self):
        return f"{self.stage} {self.step} {self.ordinal}" if self.step else self.stage


def read_snapshots(stages):
    snapshots = []
    for stage, path in stages:
        if os.path.isdir(path):
            lists = sorted(glob.glob(os.path.join(path, "step_*.tsv")))
            if not lists:
                raise ValueError(f"{path} holds no step lists")
            seen = Counter()
            first = len(snapshots)
            for name in lists:
                match = re.match(r"step_\d+_(\w+)\.tsv$", os.path.basename(name))
                if match is None:
                    raise ValueError(f"{name}: not a step list name")
                seen[match.group(1)] += 1
                snapshots.append(Snapshot(stage, match.group(1), seen[match.group(1)], name, list_names(name)))
            # A repeated stage must start from what the stage before it left.
            if first and snapshots[first - 1].names != snapshots[first].names:
                raise ValueError(f"{snapshots[first].path} does not start from {snapshots[first - 1].path}")
        else:
            snapshots.append(Snapshot(stage, "", 1, path, component_names(path)))
    return snapshots


def provenance(names, snapshots):
    """index of the snapshot from which on each name stays"""
    found = {}
    last = len(snapshots) - 1
    for name in names:
        if name not in snapshots[last].names:
            raise ValueError(f"{name} is not in the last snapshot ({snapshots[last].path})")
        index = last
        while index > 0 and name in snapshots[index - 1].names:
            index -= 1
        if index == 0:
            raise ValueError(f"{name} is in the first snapshot ({snapshots[0].path}), before any repair")
        found[name] = index
    return found


def inserter_of(name, snapshot):
    if SRAM_RUN_NAME.match(name.rsplit(".", 1)[-1]):
        return f"SRAM-run driver rule, {snapshot.stage} stage"
    if snapshot.step:
        label = STEP_INSERTERS.get((snapshot.stage, snapshot.step, snapshot.ordinal))
        if label is None:
            raise ValueError(f"{name}: no inserter is known for {snapshot.path}")
        return label
    return f"electrical repair, {snapshot.stage} stage"


# ---------------------------------------------------------------------------
# Final layout
# ---------------------------------------------------------------------------
def statements(lines, end_section):
    words = []
    for line in lines:
        if line.startswith(end_section):
            return
        words.extend(line.split())
        if words and words[-1] == ";":
            yield words
            words = []


class Net:
    def __init__(self, name):
        self.name = name
        self.pins = []
        self.use = "SIGNAL"
        self.segments = []


def route_segments(words, start):
    """(layer, x0, y0, x1, y1) of a net's wires; vias and patches left out"""
    segments = []
    layer = None
    point = None
    index = start
    while index < len(words):
        word = words[index]
        if word in ("ROUTED", "NEW", "FIXED", "COVER"):
            layer = words[index + 1]
            point = None
            index += 2
        elif word == "RECT":
            index = words.index(")", index) + 1
        elif word == "(":
            close = words.index(")", index)
            x, y = words[index + 1], words[index + 2]
            x = point[0] if x == "*" else int(x)
            y = point[1] if y == "*" else int(y)
            if point is not None and layer is not None and (x, y) != point:
                segments.append((layer, point[0], point[1], x, y))
            point = (x, y)
            index = close + 1
        elif word == "+":
            layer = None
            index += 1
        else:
            index += 1
    return segments


def read_final_def(path):
    components = {}
    nets = {}
    ports = {}
    dbu = None
    with open(path) as def_file:
        for line in def_file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                dbu = int(line.split()[3])
            elif line.startswith("COMPONENTS "):
                for words in statements(def_file, "END COMPONENTS"):
                    status = {"PLACED", "FIXED", "COVER"} & set(words)
                    if not status:
                        raise ValueError(f"{path}: {words[1]} is not placed")
                    at = words.index(next(iter(status)))
                    components[words[1]] = (words[2], int(words[at + 2]), int(words[at + 3]), words[at + 5])
            elif line.startswith("PINS "):
                for words in statements(def_file, "END PINS"):
                    if "DIRECTION" in words:
                        ports[words[1]] = words[words.index("DIRECTION") + 1]
            elif line.startswith("NETS "):
                for words in statements(def_file, "END NETS"):
                    net = Net(words[1])
                    index = 2
                    while index < len(words) and words[index] == "(":
                        net.pins.append((words[index + 1], words[index + 2]))
                        index += 4
                    if "USE" in words:
                        net.use = words[words.index("USE") + 1]
                    for start in range(index, len(words) - 1):
                        if words[start] == "+" and words[start + 1] in ("ROUTED", "FIXED", "COVER"):
                            net.segments = route_segments(words, start + 1)
                            break
                    nets[net.name] = net
    if dbu is None:
        raise ValueError(f"{path} gives no DEF units")
    if not components or not nets:
        raise ValueError(f"{path} has no components or no nets")
    return components, nets, ports, dbu


def lef_sizes(paths, dbu):
    sizes = {}
    for path in paths:
        master = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                elif words[0] == "SIZE" and master is not None:
                    sizes[master] = (round(float(words[1]) * dbu), round(float(words[3]) * dbu))
                elif words[0] == "END" and len(words) > 1 and words[1] == master:
                    master = None
    return sizes


def macro_boxes(components, masters, sizes):
    boxes = []
    for name, (master, x, y, orient) in components.items():
        if masters[master].lef_class.startswith("BLOCK"):
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            boxes.append((name, x, y, x + width, y + height))
    if not boxes:
        raise ValueError("the final layout holds no macros")
    return sorted(boxes, key=lambda box: box[1])


def length_over(segments, boxes):
    total = 0
    for layer, x0, y0, x1, y1 in segments:
        if layer not in OVER_MACRO_LAYERS:
            continue
        for _, left, bottom, right, top in boxes:
            if x0 == x1 and left <= x0 <= right:
                total += max(0, min(max(y0, y1), top) - max(min(y0, y1), bottom))
            elif y0 == y1 and bottom <= y0 <= top:
                total += max(0, min(max(x0, x1), right) - max(min(x0, x1), left))
    return total


# ---------------------------------------------------------------------------
# Limits
# ---------------------------------------------------------------------------
LIB_CELL = re.compile(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)")
LIB_PIN = re.compile(r"\s*pin\s*\(\s*\"?([\w$\[\]]+)\"?\s*\)")
LIB_MAX_CAP = re.compile(r"\s*max_capacitance\s*:\s*([\d.eE+-]+)")


def read_cap_limits(paths):
    limits = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as liberty:
            for line in liberty:
                match = LIB_CELL.match(line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = LIB_PIN.match(line)
                if match:
                    pin = match.group(1)
                    continue
                match = LIB_MAX_CAP.match(line)
                if match and cell and pin:
                    limits[(cell, pin)] = float(match.group(1))
    return limits


def data_slew_limit(sdc_path):
    limits = []
    with open(sdc_path) as sdc:
        for line in sdc:
            words = line.split()
            if words[:1] == ["set_max_transition"] and "-clock_path" not in words:
                limits.append(float(words[1]))
    if not limits:
        raise ValueError(f"{sdc_path} sets no data transition limit")
    return min(limits)


# ---------------------------------------------------------------------------
# Original nets
# ---------------------------------------------------------------------------
ORIGINAL_COLUMNS = ["net", "driver", "driver_cell", "sinks", "pin_cap_ff", "wire_cap_ff", "x_min_um",
                    "y_min_um", "x_max_um", "y_max_um", "slew_ps", "pin_slew_ps", "source", "source_cell"]


class Original:
    def __init__(self, fields):
        self.net, self.driver, self.driver_cell = fields[:3]
        self.sinks = int(fields[3])
        (self.pin_cap, self.wire_cap, self.x_min, self.y_min, self.x_max, self.y_max,
         self.slew, self.pin_slew) = (float(value) for value in fields[4:12])
        self.source, self.source_cell = fields[12:]
        if not all(math.isfinite(value) for value in (self.pin_cap, self.wire_cap, self.slew, self.pin_slew)):
            raise ValueError("not finite")
        self.loads = []
        self.reason = None
        self.crosses = False

    def span(self):
        return (self.x_max - self.x_min) + (self.y_max - self.y_min)

    def driver_inst(self):
        return None if self.driver_cell == "PORT" else self.driver.rsplit("/", 1)[0]


def read_originals(nets_path, sinks_path):
    by_driver = {}
    by_net = {}
    with open(nets_path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ORIGINAL_COLUMNS:
            raise ValueError(f"{nets_path}:1: header is not {' '.join(ORIGINAL_COLUMNS)}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(ORIGINAL_COLUMNS):
                raise ValueError(f"{nets_path}:{number}: {len(fields)} fields instead of {len(ORIGINAL_COLUMNS)}")
            try:
                original = Original(fields)
            except ValueError:
                raise ValueError(f"{nets_path}:{number}: a figure that is not a number: {fields[0]}") from None
            by_driver[original.driver.replace("\\", "")] = original
            by_net[original.net] = original
    if not by_net:
        raise ValueError(f"{nets_path} lists no nets")

    net_of = {}
    with open(sinks_path) as table:
        if table.readline().rstrip("\n").split("\t") != ["sink", "net"]:
            raise ValueError(f"{sinks_path}:1: header is not sink net")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2:
                raise ValueError(f"{sinks_path}:{number}: {len(fields)} fields instead of 2")
            sink = fields[0].replace("\\", "")
            net_of[sink] = fields[1]
            if fields[1] in by_net:
                by_net[fields[1]].loads.append(sink.rsplit("/", 1)[0])
    return by_driver, by_net, net_of


def electrical_reason(original, slew_limit, cap_limits, cap_margin):
    """reason of an original net, by the first rule that holds

    Pins alone over the slew limit: fanout with more than FEW_SINKS sinks,
    else transition, since a driver that fails with so few loads is too weak
    for them (SRAM pins, output ports and full-adder inputs among them). Load
    over the driver's limit: capacitance. Worst slew within the limit:
    undecided. Otherwise long wire where the wire carries more of the load
    than the pins, and transition where it does not.
    """
    if original.pin_slew > slew_limit:
        return FANOUT if original.sinks > FEW_SINKS else TRANSITION
    limit = cap_limits.get((original.driver_cell, original.driver.rsplit("/", 1)[-1]))
    if limit is not None and original.pin_cap + original.wire_cap > limit * (1 - cap_margin / 100):
        return CAPACITANCE
    if original.slew <= slew_limit:
        return MET
    return LONG_WIRE if original.wire_cap > original.pin_cap else TRANSITION


# ---------------------------------------------------------------------------
# Units and net classes
# ---------------------------------------------------------------------------
def unit_of(instance):
    if "." not in instance:
        return "top"
    unit = instance.split(".", 1)[0]
    return "u_rst_sync" if unit.startswith("u_rst_sync") else unit


def register_of(instance):
    """register of a flop instance, without its index and cell suffix"""
    if "$_" not in instance or "." not in instance:
        return ""
    base = re.sub(r"\$_.*$", "", instance.split(".", 1)[1].replace("\\", ""))
    return re.sub(r"\[\d+\]", "", base)


def class_of_unit(unit, register):
    if unit == "u_phy_fifo":
        if register.startswith("word_"):
            return "FIFO read data"
        if register.startswith(("g_entry", "read_")) or not register:
            return "FIFO entries and read select"
        return "PHY inputs and FIFO write side"
    if unit == "u_wdata":
        return "write-data beats" if register.startswith("g_beat") else "write-data buffer"
    return UNIT_CLASSES.get(unit, "top-level logic")


def unit_and_class(original):
    """unit, whether the loads gave it, and class of an original net

    The net is taken from its source, the first driver above it that is not
    a buffer or inverter. Logic at the top level takes the unit with most
    loads, and the class that holds at least half of them.
    """
    if original is None:
        return "no original net", False, "no original net"
    source, cell = (original.source, original.source_cell) if original.source_cell else \
        (original.driver, original.driver_cell)
    if cell == "PORT":
        for prefix, name in PORT_CLASSES:
            if source.startswith(prefix):
                return "top (ports)", False, name
        return "top (ports)", False, "top-level logic"
    inst = source.rsplit("/", 1)[0]
    unit = unit_of(inst)
    if unit != "top":
        return unit, False, class_of_unit(unit, register_of(inst))
    units = Counter(unit_of(load) for load in original.loads)
    units.pop("top", None)
    if not units:
        return "top (logic)", False, "top-level logic"
    classes = Counter()
    for load in original.loads:
        if unit_of(load) != "top":
            classes[class_of_unit(unit_of(load), register_of(load))] += 1
    name, count = classes.most_common(1)[0]
    if 2 * count < len(original.loads):
        name = "top-level control"
    return units.most_common(1)[0][0], True, name


# ---------------------------------------------------------------------------
# Buffer trees
# ---------------------------------------------------------------------------
# A tree is the set of repair buffers below one driver that is not one of
# them. Its loads are the pins below it that are not repair buffers.
class Tree:
    def __init__(self, root_net):
        self.root_net = root_net
        self.driver = None
        self.buffers = []
        self.nets = []
        self.loads = []
        self.original = None
        self.found_by = ""
        self.over = 0


def build_trees(components, nets, masters, repair, ports):
    driver_of = {}
    inputs_of = defaultdict(list)
    output_of = {}
    for net in nets.values():
        for inst, pin in net.pins:
            if inst == "PIN":
                if ports.get(pin) == "INPUT":
                    driver_of[net.name] = ("PIN", pin)
            elif pin in masters[components[inst][0]].outputs:
                driver_of[net.name] = (inst, pin)
                if inst in repair:
                    output_of[inst] = net.name
            else:
                inputs_of[inst].append(net.name)
    for inst in repair:
        if len(inputs_of[inst]) != 1:
            raise ValueError(f"{inst}: repair buffer with {len(inputs_of[inst])} input nets")

    trees = {}
    for inst in sorted(repair):
        net = inputs_of[inst][0]
        for _ in range(len(repair) + 1):
            driver = driver_of.get(net)
            if driver is None or driver[0] not in repair:
                break
            net = inputs_of[driver[0]][0]
        else:
            raise ValueError(f"{inst}: the repair buffers above it form a loop")
        trees.setdefault(net, Tree(net)).buffers.append(inst)

    for tree in trees.values():
        tree.driver = driver_of.get(tree.root_net)
        tree.nets = [tree.root_net] + [output_of[inst] for inst in tree.buffers if inst in output_of]
        for name in tree.nets:
            for inst, pin in nets[name].pins:
                if inst == "PIN":
                    if ports.get(pin) != "INPUT":
                        tree.loads.append((inst, pin))
                elif inst not in repair and pin not in masters[components[inst][0]].outputs:
                    tree.loads.append((inst, pin))
    return trees, driver_of, inputs_of


def pin_key(pin):
    inst, name = pin
    return name if inst == "PIN" else f"{inst}/{name}".replace("\\", "")


def find_original(tree, components, masters, driver_of, inputs_of, by_driver, by_net, net_of):
    """original net of a tree and how it was found

    The loads decide, because the repairs move loads behind logic inverters
    and behind inverters of their own. A tree whose loads all joined after
    synthesis (scan inputs, port buffers) falls back on its driver, through
    buffers.
    """
    votes = Counter(net_of[pin_key(load)] for load in tree.loads if pin_key(load) in net_of)
    for net, _ in votes.most_common():
        if net in by_net:
            return by_net[net], "loads" if len(votes) == 1 else "most loads"
    driver = tree.driver
    while driver is not None:
        original = by_driver.get(pin_key(driver))
        if original is not None:
            return original, "driver"
        if driver[0] == "PIN":
            break
        if not masters[components[driver[0]][0]].is_buffer() or len(inputs_of[driver[0]]) != 1:
            break
        driver = driver_of.get(inputs_of[driver[0]][0])
    return None, "none"


# ---------------------------------------------------------------------------
# Tables
# ---------------------------------------------------------------------------
class Sum:
    def __init__(self):
        self.cells = 0
        self.area = 0.0
        self.power = 0.0
        self.nets = set()
        self.extra = 0

    def add(self, area, power, net):
        self.cells += 1
        self.area += area
        self.power += power
        self.nets.add(net)


def print_table(title, sums, order, total, width, extra=None):
    rule = "-" * (width + 48 + (9 if extra else 0))
    print()
    print(title)
    print(rule)
    extra_head = f" {extra:>8}" if extra else ""
    print(f"{'':<{width}} {'cells':>7} {'share':>6} {'area um2':>9} {'power mW':>9} {'nets':>6}{extra_head}")
    print(rule)
    for key in [key for key in order if key in sums] + sorted(key for key in sums if key not in order):
        item = sums[key]
        extra_cell = f" {item.extra:>8}" if extra else ""
        print(f"{key:<{width}} {item.cells:>7} {100.0 * item.cells / total.cells:>5.1f}% "
              f"{item.area:>9.1f} {item.power:>9.3f} {len(item.nets):>6}{extra_cell}")
    print(rule)
    print(f"{'all':<{width}} {total.cells:>7} {100.0:>5.1f}% {total.area:>9.1f} {total.power:>9.3f} {len(total.nets):>6}")


def print_cross(title, rows, row_order, counts, width):
    columns = [REASON_COLUMNS[reason] for reason in REASONS]
    rule = "-" * (width + 7 * len(columns) + 1)
    print()
    print(title)
    print(rule)
    print(f"{'':<{width}} " + " ".join(f"{column:>6}" for column in columns))
    print(rule)
    for row in [row for row in row_order if row in rows] + sorted(row for row in rows if row not in row_order):
        print(f"{row:<{width}} " + " ".join(f"{counts[row, reason]:>6}" for reason in REASONS))
    print(rule)


# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Splits the repair and slew buffers of a layout by inserter, "
                                                 "reason, class of the net driven and unit.")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--lib", nargs="+", required=True, help="one timing view of every standard cell")
    parser.add_argument("--hold-cells", nargs="*", default=[], help="delay cells of the hold repair")
    parser.add_argument("--stage", nargs="+", required=True, metavar="STAGE=PATH",
                        help="in flow order, a folder of step lists or a stage's DEF, the final DEF last")
    parser.add_argument("--original-nets", required=True, help="original_nets.tsv")
    parser.add_argument("--original-sinks", required=True, help="original_sinks.tsv of the same run")
    parser.add_argument("--sdc", required=True, help="functional constraints, for the data transition limit")
    parser.add_argument("--slew-margin", type=float, required=True, help="percent, as the repairs take it")
    parser.add_argument("--cap-margin", type=float, required=True, help="percent, as the repairs take it")
    parser.add_argument("--table", required=True, help="instances.tsv of the sign-off's power run")
    parser.add_argument("--largest", type=int, default=25, help="nets listed with most buffers")
    args = parser.parse_args()

    stages = []
    for item in args.stage:
        stage, _, path = item.partition("=")
        if not stage or not path:
            raise ValueError(f"--stage {item} is not STAGE=PATH")
        stages.append((stage, path))

    # -----------------------------------------------------------------------
    # Inputs
    # -----------------------------------------------------------------------
    masters = {}
    for path in args.lef:
        read_lef(path, masters)
    for path in args.lib:
        read_liberty(path, masters)
    cap_limits = read_cap_limits(args.lib)
    sdc_limit = data_slew_limit(args.sdc)
    slew_limit = sdc_limit * (1 - args.slew_margin / 100)

    components, nets, ports, dbu = read_final_def(args.def_file)
    for name, (master, *_) in components.items():
        if master not in masters:
            raise ValueError(f"{name}: {master} is in none of the LEF files")
    boxes = macro_boxes(components, masters, lef_sizes(args.lef, dbu))
    rows = read_table(args.table)
    by_driver, by_net, net_of = read_originals(args.original_nets, args.original_sinks)

    clock_pins = [pin for net in nets.values() if net.use == "CLOCK" for pin in net.pins if pin[0] != "PIN"]
    clock_drivers = clock_tree_drivers(masters, {name: value[0] for name, value in components.items()}, clock_pins)
    hold_cells = set(args.hold_cells)
    repair = {name for name, value in components.items()
              if classify(name, masters[value[0]], clock_drivers, hold_cells) == REPAIR}
    if not repair:
        raise ValueError(f"{args.def_file} holds no repair and slew buffers")

    power = {}
    for name in repair:
        plain = name.replace("\\", "")
        if plain not in rows:
            raise ValueError(f"{plain} is missing from {args.table}")
        if rows[plain][0] != components[name][0]:
            raise ValueError(f"{plain} is a {rows[plain][0]} in {args.table} and a {components[name][0]} "
                             f"in {args.def_file}")
        power[name] = 1e3 * rows[plain][1][3]

    snapshots = read_snapshots(stages)
    if snapshots[-1].names != set(components):
        raise ValueError(f"the last stage ({snapshots[-1].path}) does not hold the instances of {args.def_file}")
    origin = provenance(repair, snapshots)

    # -----------------------------------------------------------------------
    # Trees, original nets and reasons
    # -----------------------------------------------------------------------
    trees, driver_of, inputs_of = build_trees(components, nets, masters, repair, ports)
    tree_of = {}
    found = Counter()
    for tree in trees.values():
        tree.original, tree.found_by = find_original(tree, components, masters, driver_of, inputs_of,
                                                     by_driver, by_net, net_of)
        found[tree.found_by] += 1
        tree.over = sum(length_over(nets[name].segments, boxes) for name in tree.nets)
        for inst in tree.buffers:
            tree_of[inst] = tree

    for original in {tree.original for tree in trees.values() if tree.original is not None}:
        original.reason = electrical_reason(original, slew_limit, cap_limits, args.cap_margin)
        for _, left, bottom, right, top in boxes:
            if (original.x_min * dbu < left and original.x_max * dbu > right
                    and original.y_min * dbu < top and original.y_max * dbu > bottom):
                original.crosses = True

    inserter = {}
    reason = {}
    for inst in repair:
        snapshot = snapshots[origin[inst]]
        inserter[inst] = inserter_of(inst, snapshot)
        original = tree_of[inst].original
        if inserter[inst].startswith("SRAM-run"):
            reason[inst] = SRAM_RUN
        elif inserter[inst].startswith("setup"):
            reason[inst] = SETUP
        elif original is None:
            reason[inst] = UNMAPPED
        else:
            reason[inst] = original.reason

    # -----------------------------------------------------------------------
    # Sums
    # -----------------------------------------------------------------------
    by_inserter = defaultdict(Sum)
    by_reason = defaultdict(Sum)
    by_class = defaultdict(Sum)
    by_unit = defaultdict(Sum)
    for name in REASONS:
        by_reason[name]
    total = Sum()
    cross_inserter = Counter()
    cross_class = Counter()
    cross_unit = Counter()
    per_net = defaultdict(list)
    class_of_net = {}
    for inst in sorted(repair):
        tree = tree_of[inst]
        original = tree.original
        net = original.net if original is not None else f"({tree.root_net})"
        unit, by_loads, name = unit_and_class(original)
        class_of_net[net] = (unit, name)
        area = masters[components[inst][0]].area
        for sums, key in ((by_inserter, inserter[inst]), (by_reason, reason[inst]), (by_class, name),
                          (by_unit, unit)):
            sums[key].add(area, power[inst], net)
        by_unit[unit].extra += by_loads
        by_class[name].extra += original is not None and original.crosses
        total.add(area, power[inst], net)
        cross_inserter[inserter[inst], reason[inst]] += 1
        cross_class[name, reason[inst]] += 1
        cross_unit[unit, reason[inst]] += 1
        per_net[net].append(inst)

    # -----------------------------------------------------------------------
    # Header and provenance
    # -----------------------------------------------------------------------
    print(f"Repair and slew buffers of {args.def_file}")
    print(f"Power from {args.table}")
    print(f"Original nets from {args.original_nets}")
    print(f"Limits: data transition {sdc_limit:g} ps less {args.slew_margin:g}% = {slew_limit:g} ps, "
          f"driver load limit of the Liberty view less {args.cap_margin:g}%")
    print()
    print("Snapshots in flow order, with the buffers of the class that stay from each on")
    rule = "-" * 92
    print(rule)
    print(f"{'snapshot':<36} {'instances':>9} {'buffers':>8}  {'file'}")
    print(rule)
    kept = Counter(origin.values())
    for index, snapshot in enumerate(snapshots):
        print(f"{snapshot.label():<36} {len(snapshot.names):>9} {kept[index]:>8}  {os.path.basename(snapshot.path)}")
    print(rule)
    print(f"Original net found by the loads of the tree {found['loads']}, by most loads {found['most loads']}, "
          f"by the driver {found['driver']}, not found {found['none']} (of {len(trees)} trees)")

    # -----------------------------------------------------------------------
    # Tables a, b and c
    # -----------------------------------------------------------------------
    first_seen = {}
    for inst in repair:
        first_seen[inserter[inst]] = min(first_seen.get(inserter[inst], len(snapshots)), origin[inst])
    inserter_order = sorted(first_seen, key=lambda label: (first_seen[label], label))
    print_table("(a) By inserter", by_inserter, inserter_order, total, 44)
    print_table("(a) By reason", by_reason, REASONS, total, 44)
    print_cross("(a) Cells by inserter and reason", by_inserter, inserter_order, cross_inserter, 44)
    print_table("(b) By class of the net driven ('crossing': on original nets that span a macro at its height)",
                by_class, CLASS_ORDER, total, 44, extra="crossing")
    print_cross("(b) Cells by class of the net driven and reason", by_class, CLASS_ORDER, cross_class, 44)
    print_table("(c) By unit (of the driver; top-level logic by most loads, counted in 'by loads')",
                by_unit, UNIT_ORDER, total, 44, extra="by loads")
    print_cross("(c) Cells by unit and reason", by_unit, UNIT_ORDER, cross_unit, 44)

    # -----------------------------------------------------------------------
    # Macro column
    # -----------------------------------------------------------------------
    crossing = [inst for inst in repair if tree_of[inst].original is not None and tree_of[inst].original.crosses]
    over = [inst for inst in repair if tree_of[inst].over > 0]
    both = set(crossing) & set(over)
    print()
    print("Macro column (macros: " + ", ".join(f"{name} {left / dbu:.2f} to {right / dbu:.2f} um"
                                               for name, left, _, right, _ in boxes) + ")")
    print(rule)
    print(f"{'':<58} {'cells':>7} {'power mW':>9} {'nets':>6}")
    print(rule)
    for label, insts in (("on original nets that span a macro at its height", crossing),
                         ("on trees with routed wire over a macro (M5 and up)", over),
                         ("both", both),
                         ("crossing nets whose trees stay off the macros", set(crossing) - set(over))):
        nets_of = {per_key(tree_of[inst]) for inst in insts}
        print(f"{label:<58} {len(insts):>7} {sum(power[inst] for inst in insts):>9.3f} {len(nets_of):>6}")
    print(rule)
    over_um = sum(tree.over for tree in trees.values()) / dbu
    print(f"Routed wire of the trees over the macros: {over_um:.0f} um")

    # -----------------------------------------------------------------------
    # Cells
    # -----------------------------------------------------------------------
    cells = Counter(re.sub(r"_ASAP7_75t_\w+$", "", components[inst][0]) for inst in repair)
    print()
    print("Cells of the class (all threshold flavours together)")
    print(rule)
    for cell, count in cells.most_common(12):
        print(f"{cell:<20} {count:>7}")
    print(rule)
    weakest = [inst for inst in repair if components[inst][0].startswith("INVx1_")]
    output_of = {}
    for net in nets.values():
        for inst, pin in net.pins:
            if inst in repair and pin in masters[components[inst][0]].outputs:
                output_of[inst] = net
    paired = 0
    for inst in weakest:
        loads = [pin for pin in output_of[inst].pins if pin != (inst, "Y")] if inst in output_of else []
        if len(loads) == 1 and loads[0][0] in repair and components[loads[0][0]][0].startswith("INV"):
            paired += 1
    print(f"INVx1: {len(weakest)}, of which {paired} drive one repair inverter alone (the first of a pair)")
    for label, count in Counter(inserter[inst] for inst in weakest).most_common():
        print(f"  {label:<44} {count:>6}")
    single = [tree for tree in trees.values() if len(tree.buffers) == 1
              and components[tree.buffers[0]][0].startswith("INV")]
    print(f"Trees of one inverter alone, which carry an inversion of the logic: {len(single)}")

    # -----------------------------------------------------------------------
    # Largest nets
    # -----------------------------------------------------------------------
    ranked = sorted(per_net.items(), key=lambda item: (-len(item[1]), item[0]))
    print()
    print("Original nets with most buffers. Source: the first driver above the net that is not a buffer")
    print("or inverter. Span: half perimeter of the pins as placed. Slew: worst as placed, with the")
    print("estimated wires and with the pins alone. Reason: that of most of its buffers.")
    print_nets(ranked[:args.largest], tree_of, reason, power, class_of_net, dbu)
    print()
    print("The three original nets with most buffers in each class")
    by_name = defaultdict(list)
    for net, insts in ranked:
        by_name[class_of_net[net][1]].append((net, insts))
    print_nets([item for name in CLASS_ORDER for item in by_name.get(name, [])[:3]],
               tree_of, reason, power, class_of_net, dbu)

    # -----------------------------------------------------------------------
    # Undecided
    # -----------------------------------------------------------------------
    met = [inst for inst in repair if reason[inst] == MET]
    met_nets = {tree_of[inst].original for inst in met}
    print()
    print(f"Limits met as placed: {len(met)} buffers on {len(met_nets)} original nets")
    print(rule)
    for label, count in Counter(inserter[inst] for inst in met).most_common():
        print(f"  {label:<44} {count:>6}")
    drivers = Counter(re.sub(r"_ASAP7_75t_\w+$", "", original.driver_cell) for original in met_nets)
    print("  drivers: " + ", ".join(f"{cell} {count}" for cell, count in drivers.most_common(6)))
    sinks = sorted(original.sinks for original in met_nets)
    slews = sorted(original.slew for original in met_nets)
    spans = sorted(original.span() for original in met_nets)
    middle = len(met_nets) // 2
    print(f"  median sinks {sinks[middle]}, span {spans[middle]:.1f} um, slew as placed {slews[middle]:.1f} ps; "
          f"{sum(1 for slew in slews if slew > 0.75 * slew_limit)} nets above 75% of {slew_limit:g} ps")
    unmapped = [inst for inst in repair if reason[inst] == UNMAPPED]
    print(f"No original net: {len(unmapped)} buffers, " +
          ", ".join(sorted({tree_of[inst].root_net.replace(chr(92), '') for inst in unmapped})[:8]))


def print_nets(items, tree_of, reason, power, class_of_net, dbu):
    rule = "-" * 146
    print(rule)
    print(f"{'source':<44} {'class':<28} {'sinks':>6} {'span um':>7} {'slew ps':>13} "
          f"{'reason':<7} {'bufs':>5} {'mW':>6} {'over um':>7}")
    print(rule)
    for net, insts in items:
        original = tree_of[insts[0]].original
        if original is None:
            print(f"{net:<44} {'no original net':<28}")
            continue
        source, cell = (original.source, original.source_cell) if original.source_cell else \
            (original.driver, original.driver_cell)
        source = f"{source.replace(chr(92), '')} {re.sub(r'_ASAP7_75t_', ' ', cell)}"
        main_reason = Counter(reason[inst] for inst in insts).most_common(1)[0][0]
        over_net = sum(tree.over for tree in {tree_of[inst] for inst in insts}) / dbu
        print(f"{source[:44]:<44} {class_of_net[net][1][:28]:<28} {original.sinks:>6} {original.span():>7.0f} "
              f"{original.slew:>6.0f}/{original.pin_slew:<6.0f} {REASON_COLUMNS[main_reason]:<7} {len(insts):>5} "
              f"{sum(power[inst] for inst in insts):>6.3f} {over_net:>7.0f}")
    print(rule)


def per_key(tree):
    return tree.original.net if tree.original is not None else f"({tree.root_net})"


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError) as error:
        print(f"buffer_classes: {error}", file=sys.stderr)
        sys.exit(1)
