#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# instance_classes.py  placed instances of a layout by class
# ---------------------------------------------------------------------------
import argparse
import gzip
import re
import sys
from collections import Counter

# ---------------------------------------------------------------------------
# Classes, in the order of the table
# ---------------------------------------------------------------------------
LOGIC = "logic"
FLOPS = "flops (incl. scan flops)"
CLOCK = "clock tree (buffers, gates)"
HOLD = "hold buffers"
REPAIR = "repair and slew buffers"
PORTS = "port buffers"
SCAN_ENABLE = "scan-enable tree"
SCAN_LINK = "scan-link buffers"
SPARES = "spare cells and their ties"
TAPS = "taps and edge cells"
ANTENNA = "antenna diodes"
MACROS = "macros"
FILL = "fill and decap"
CLASSES = [LOGIC, FLOPS, CLOCK, HOLD, REPAIR, PORTS, SCAN_ENABLE, SCAN_LINK, SPARES, TAPS, ANTENNA, MACROS]

# Name prefixes that the repair steps and the flow's own scripts give the
# cells they insert. The repair also remaps logic gates (remap<N>), and
# those count as logic.
HOLD_NAME = re.compile(r"hold\d+$")
REPAIR_NAME = re.compile(r"(rebuffer|load_slew|split|wire|max_cap|max_length|fanout|repeater)\d+$"
                         r"|strong_run_\d+$|sram_run_buf_\d+$")
PORT_NAME = re.compile(r"(input|output)\d+$")
SCAN_ENABLE_NAME = re.compile(r"scan_en_tree_")
SCAN_LINK_NAME = re.compile(r"scan_link_buf_\d+$")


class Master:
    def __init__(self, name):
        self.name = name
        self.lef_class = ""
        self.area = 0.0
        self.outputs = set()
        self.inputs = set()
        self.functions = {}
        self.sequential = False
        self.clock_gate = False
        self.in_liberty = False

    def is_buffer(self):
        if len(self.inputs) != 1 or len(self.functions) != 1:
            return False
        function = re.sub(r"[\s()\"]", "", next(iter(self.functions.values())))
        source = next(iter(self.inputs))
        return function in (source, "!" + source, source + "'")


# ---------------------------------------------------------------------------
# LEF: class, size and pin directions of each macro
# ---------------------------------------------------------------------------
def read_lef(path, masters):
    master = None
    pin = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = masters.setdefault(words[1], Master(words[1]))
                pin = None
            elif master is None:
                continue
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "END" and len(words) > 1:
                if pin is not None and words[1] == pin:
                    pin = None
                elif words[1] == master.name:
                    master = None
            elif pin is None and words[0] == "CLASS":
                master.lef_class = " ".join(words[1:]).rstrip(" ;")
            elif pin is None and words[0] == "SIZE":
                master.area = float(words[1]) * float(words[3])
            elif pin is not None and words[0] == "DIRECTION":
                if words[1] == "OUTPUT":
                    master.outputs.add(pin)


# ---------------------------------------------------------------------------
# Liberty: storage elements, clock gates and the functions of buffers
# ---------------------------------------------------------------------------
CELL = re.compile(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)")
PIN = re.compile(r"\s*pin\s*\(\s*\"?([\w$\[\]]+)\"?\s*\)")
DIRECTION = re.compile(r"\s*direction\s*:\s*\"?(\w+)")
FUNCTION = re.compile(r"\s*function\s*:\s*\"([^\"]*)\"")
STORAGE = re.compile(r"\s*(ff|latch|ff_bank|latch_bank)\s*\(")


def read_liberty(path, masters):
    opener = gzip.open if path.endswith(".gz") else open
    master = None
    pin = None
    with opener(path, "rt") as liberty:
        for line in liberty:
            match = CELL.match(line)
            if match:
                master = masters.get(match.group(1))
                pin = None
                if master is not None:
                    master.in_liberty = True
                continue
            if master is None:
                continue
            match = PIN.match(line)
            if match:
                pin = match.group(1)
                continue
            if STORAGE.match(line):
                master.sequential = True
            elif "clock_gating_integrated_cell" in line:
                master.clock_gate = True
            elif pin is not None:
                match = DIRECTION.match(line)
                if match and match.group(1) == "input":
                    master.inputs.add(pin)
                match = FUNCTION.match(line)
                if match:
                    master.functions[pin] = match.group(1)


# ---------------------------------------------------------------------------
# DEF: placed components and the drivers of clock nets
# ---------------------------------------------------------------------------
def statements(lines, end_section):
    """Yields the statements of a DEF section, each as one list of words."""
    words = []
    for line in lines:
        if line.startswith(end_section):
            return
        words.extend(line.split())
        if words and words[-1] == ";":
            yield words
            words = []


def read_def(path):
    components = {}
    unplaced = 0
    clock_pins = []
    with open(path) as def_file:
        for line in def_file:
            if line.startswith("COMPONENTS "):
                for words in statements(def_file, "END COMPONENTS"):
                    status = {"PLACED", "FIXED", "COVER"} & set(words)
                    if status:
                        components[words[1]] = words[2]
                    else:
                        unplaced += 1
            elif line.startswith("NETS "):
                for words in statements(def_file, "END NETS"):
                    if "USE" not in words or words[words.index("USE") + 1] != "CLOCK":
                        continue
                    end = words.index("+") if "+" in words else len(words)
                    for index in range(2, end - 3):
                        if words[index] == "(" and words[index + 3] == ")" and words[index + 1] != "PIN":
                            clock_pins.append((words[index + 1], words[index + 2]))
    return components, unplaced, clock_pins


# ---------------------------------------------------------------------------
# Classification
# ---------------------------------------------------------------------------
# A clock-tree buffer or inverter is one that drives a clock net.
def clock_tree_drivers(masters, components, clock_pins):
    drivers = set()
    for inst, pin in clock_pins:
        master = masters.get(components.get(inst, ""))
        if master is not None and pin in master.outputs and master.is_buffer():
            drivers.add(inst)
    return drivers


# Spare cells and their ties carry the prefix that the placement gives
# them. They are counted apart before any class of their master, because a
# spare flop or buffer is neither logic nor repair until a change uses it.
def classify(name, master, clock_drivers, hold_cells, spare_prefix=""):
    lef_class = master.lef_class
    base = name.rsplit(".", 1)[-1]
    if lef_class.startswith("BLOCK"):
        return MACROS
    if lef_class == "CORE SPACER" or master.name.startswith("DECAP"):
        return FILL
    if lef_class == "CORE WELLTAP" or lef_class.startswith("ENDCAP"):
        return TAPS
    if lef_class == "CORE ANTENNACELL":
        return ANTENNA
    if not master.in_liberty:
        raise ValueError(f"{name}: {master.name} has no timing view, so its class is unknown")
    if spare_prefix and name.startswith(spare_prefix):
        return SPARES
    if master.clock_gate or name in clock_drivers:
        return CLOCK
    if master.sequential:
        return FLOPS
    if HOLD_NAME.match(base) or master.name in hold_cells:
        return HOLD
    if REPAIR_NAME.match(base):
        return REPAIR
    if PORT_NAME.match(base):
        return PORTS
    if SCAN_ENABLE_NAME.match(base):
        return SCAN_ENABLE
    if SCAN_LINK_NAME.match(base):
        return SCAN_LINK
    return LOGIC


def main():
    parser = argparse.ArgumentParser(description="Counts the placed instances of a DEF by class.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--lib", nargs="+", required=True, help="one timing view of every standard cell")
    parser.add_argument("--hold-cells", nargs="*", default=[], help="delay cells of the hold repair")
    parser.add_argument("--spare-prefix", default="", help="name prefix of the spare cells and their ties")
    args = parser.parse_args()

    masters = {}
    for path in args.lef:
        read_lef(path, masters)
    for path in args.lib:
        read_liberty(path, masters)
    components, unplaced, clock_pins = read_def(args.def_file)
    if not components:
        raise ValueError(f"{args.def_file} has no placed components")

    clock_drivers = clock_tree_drivers(masters, components, clock_pins)

    hold_cells = set(args.hold_cells)
    counts = Counter()
    areas = Counter()
    for name, master_name in components.items():
        if master_name not in masters:
            raise ValueError(f"{name}: {master_name} is in none of the LEF files")
        master = masters[master_name]
        found = classify(name, master, clock_drivers, hold_cells, args.spare_prefix)
        counts[found] += 1
        areas[found] += master.area

    total = sum(counts[name] for name in CLASSES)
    total_area = sum(areas[name] for name in CLASSES)
    rule = "-" * 58
    print(f"Placed instances of {args.def_file}")
    print(rule)
    print(f"{'class':<30} {'instances':>9} {'share':>7} {'area um2':>9}")
    print(rule)
    for name in CLASSES:
        print(f"{name:<30} {counts[name]:>9} {100.0 * counts[name] / total:>6.1f}% {areas[name]:>9.1f}")
    print(rule)
    print(f"{'total without fill':<30} {total:>9} {100.0:>6.1f}% {total_area:>9.1f}")
    print(f"{FILL:<30} {counts[FILL]:>9} {'':>7} {areas[FILL]:>9.1f}")
    print(f"{'all placed':<30} {total + counts[FILL]:>9} {'':>7} {total_area + areas[FILL]:>9.1f}")
    if unplaced:
        print(f"{'not placed (left out)':<30} {unplaced:>9}")


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError) as error:
        print(f"instance_classes: {error}", file=sys.stderr)
        sys.exit(1)
