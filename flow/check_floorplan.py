#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_floorplan.py  placed design against floorplan and scan targets
# ---------------------------------------------------------------------------
"""Exits 0 when every target holds, 1 on a miss, 2 when an input is unreadable."""

import argparse
import os
import re
import sys
from collections import defaultdict, deque

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------
UTILIZATION_PCT = 53.0
UTILIZATION_TOLERANCE = 1.0
ASPECT = 2.0                       # width over height, long side west to east
ASPECT_TOLERANCE = 0.01
CHANNEL_UM = 20.0                  # W0-W1 and W2-W3, an M3 track for each facing pin
BACK_TO_BACK_UM = 2.0              # W1-W2
STAGE_GAP_UM = 2.0                 # W3-staging column, back to back
GAP_TOLERANCE_UM = 0.11
STACK_GAP_MIN_UM = 0.54            # S1-S0, two rows
MACRO_CLEARANCE_UM = 1.0
WDATA_ORIENTS = ["FN", "N", "FN", "N"]   # MY, R0, MY, R0
STAGE_ORIENT = "FN"
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SUPPLY_WIRE_LAYERS = {"M1", "M2", "M5", "M8", "M9"}
STRAP_MIN_UM = 2.0
PIN_SIDES = [
    ("phy_clk", "west"), ("ring_clk", "north"), ("clk", "south"),
    ("rst_n", "south"), ("phy_rst_n", "south"), ("ring_rst_n", "south"),
    ("phy_rx_", "west"), ("sch_", "east"),
    ("frm_", "north"), ("pt_out_", "north"), ("ring_", "north"),
    ("pt_in_", "south"), ("scan_", "south"),
]
PIN_LAYERS = {"west": "M4", "east": "M4", "north": "M5", "south": "M5"}
CHAIN_DOMAINS = {**{k: "clk" for k in range(12)}, 12: "phy_clk", 13: "phy_clk", 14: "phy_clk", 15: "ring_clk"}
UNCHAINED_FLOPS = ("u_rst_sync_",)


# ---------------------------------------------------------------------------
# LEF and DEF reading
# ---------------------------------------------------------------------------
def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": (0.0, 0.0), "pins": {}, "class": ""}
                elif name and words[0] == "CLASS" and pin is None:
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "PIN":
                    pin = words[1]
                elif name and pin and words[0] == "DIRECTION":
                    masters[name]["pins"][pin] = words[1]
                elif name and pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return masters


def def_section(text, name):
    match = re.search(r"^%s\b.*?;\s*$(.*?)^END %s" % (name, name), text, re.M | re.S)
    return match.group(1) if match else ""


def read_def(path):
    with open(path) as source:
        text = source.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(
        r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]

    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        x, y, count, _, step, _ = (int(v) for v in match.groups())
        rows.append((x / units, y / units, (x + count * step) / units))

    components = {}
    for entry in def_section(text, "COMPONENTS").split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        location = (int(place.group(2)) / units, int(place.group(3)) / units, place.group(4)) if place else None
        components[name] = (master, location)

    pins = {}
    for entry in def_section(text, "PINS").split(";"):
        match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, rest = match.groups()
        layer = re.search(r"LAYER\s+(\S+)", rest)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
        direction = re.search(r"DIRECTION\s+(\S+)", rest)
        if re.search(r"USE\s+(POWER|GROUND)", rest):
            continue
        pins[name] = {
            "layer": layer.group(1) if layer else None,
            "at": (int(place.group(1)) / units, int(place.group(2)) / units) if place else None,
            "direction": direction.group(1) if direction else None,
        }

    nets = {}
    for entry in def_section(text, "NETS").split(";"):
        match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, rest = match.groups()
        rest = rest.split("+")[0]
        nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", rest)

    # Straps are supply wires longer than a via stack's landing pad.
    supply_layers = set()
    for match in re.finditer(r"(?:ROUTED|NEW)\s+(M\d+)\s+(\d+)(?:\s+\+\s+SHAPE\s+\S+)?\s+"
                             r"\(\s*(\S+)\s+(\S+)[^)]*\)\s*(?:\(\s*(\S+)\s+(\S+)[^)]*\))?",
                             def_section(text, "SPECIALNETS")):
        layer, width, x1, y1, x2, y2 = match.groups()
        if int(width) == 0 or x2 is None:
            continue
        length = abs(float(x1 if x2 == "*" else x2) - float(x1)) + abs(float(y1 if y2 == "*" else y2) - float(y1))
        if length / units > STRAP_MIN_UM:
            supply_layers.add(layer)
    return {"die": die, "rows": rows, "components": components, "pins": pins, "nets": nets,
            "supply_layers": supply_layers}


# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------
class Report:
    def __init__(self):
        self.misses = 0

    def check(self, ok, label, detail=""):
        print("%-4s %s%s" % ("ok" if ok else "MISS", label, (": " + detail) if detail else ""))
        if not ok:
            self.misses += 1


def core_box(design):
    rows = design["rows"]
    return (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows),
            max(r[1] for r in rows) + ROW_HEIGHT)


def box_of(design, masters, name):
    master, (x, y, orient) = design["components"][name]
    width, height = masters[master]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def check_utilization(report, design, masters):
    x0, y0, x1, y1 = core_box(design)
    area = 0.0
    for master, _ in design["components"].values():
        width, height = masters[master]["size"]
        area += width * height
    utilization = 100.0 * area / ((x1 - x0) * (y1 - y0))
    report.check(abs(utilization - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE,
                 "starting utilization %.1f%%" % utilization, "target %.0f%% +- %.0f" % (UTILIZATION_PCT, UTILIZATION_TOLERANCE))


def check_outline(report, design):
    x0, y0, x1, y1 = core_box(design)
    aspect = (x1 - x0) / (y1 - y0)
    report.check(abs(aspect - ASPECT) <= ASPECT * ASPECT_TOLERANCE,
                 "core %.2f x %.2f um, aspect %.3f" % (x1 - x0, y1 - y0, aspect), "target %.1f, west to east" % ASPECT)
    die = design["die"]
    die_aspect = (die[2] - die[0]) / (die[3] - die[1])
    report.check(abs(die_aspect - ASPECT) <= ASPECT * 2 * ASPECT_TOLERANCE, "die aspect %.3f" % die_aspect)


def macros_by_master(design, master_name):
    return sorted((name for name, (master, _) in design["components"].items() if master == master_name),
                  key=lambda name: [int(t) if t.isdigit() else t for t in re.split(r"(\d+)", name)])


def check_macros(report, design, masters):
    wdata = macros_by_master(design, "fakeram_256x128")
    stage = macros_by_master(design, "fakeram_256x64")
    report.check(len(wdata) == 4 and len(stage) == 2, "six macros", "%d write-data, %d staging" % (len(wdata), len(stage)))
    if len(wdata) != 4 or len(stage) != 2:
        return None
    for index, (name, orient) in enumerate(zip(wdata, WDATA_ORIENTS)):
        actual = design["components"][name][1][2]
        report.check(actual == orient, "W%d orientation %s" % (index, actual), "target %s (%s)" % (orient, name))
    for index, name in enumerate(stage):
        actual = design["components"][name][1][2]
        report.check(actual == STAGE_ORIENT, "S%d orientation %s" % (index, actual), "target %s, pins east" % STAGE_ORIENT)

    w = [box_of(design, masters, name) for name in wdata]
    s = [box_of(design, masters, name) for name in stage]
    gaps = [("W0-W1 channel", w[1][0] - w[0][2], CHANNEL_UM), ("W1-W2 back to back", w[2][0] - w[1][2], BACK_TO_BACK_UM),
            ("W2-W3 channel", w[3][0] - w[2][2], CHANNEL_UM), ("W3-staging gap", s[1][0] - w[3][2], STAGE_GAP_UM)]
    for label, gap, target in gaps:
        report.check(abs(gap - target) <= GAP_TOLERANCE_UM, "%s %.2f um" % (label, gap), "target %.1f" % target)
    report.check(len({round(b[1], 3) for b in w}) == 1 and abs(s[1][1] - w[0][1]) < 0.01,
                 "write-data macros and S1 on one row")
    stack_gap = s[0][1] - s[1][3]
    report.check(stack_gap >= STACK_GAP_MIN_UM - 0.001 and abs(s[0][0] - s[1][0]) < 0.01,
                 "S0 stacked on S1 %.2f um apart" % stack_gap, "at least %.2f" % STACK_GAP_MIN_UM)
    core = core_box(design)
    inside = all(core[0] <= b[0] and core[1] <= b[1] and b[2] <= core[2] and b[3] <= core[3] for b in w + s)
    report.check(inside, "macros inside the core")
    return {"wdata": w, "stage": s}


def check_keepouts(report, design, masters, column):
    boxes = column["wdata"] + column["stage"]
    intruders = []
    for name, (master, location) in design["components"].items():
        if location is None or masters[master]["class"].startswith("BLOCK"):
            continue
        width, height = masters[master]["size"]
        x, y = location[0], location[1]
        for bx0, by0, bx1, by1 in boxes:
            if (x < bx1 + MACRO_CLEARANCE_UM and bx0 - MACRO_CLEARANCE_UM < x + width and
                    y < by1 + MACRO_CLEARANCE_UM and by0 - MACRO_CLEARANCE_UM < y + height):
                intruders.append(name)
                break
    report.check(not intruders, "no cell within %.1f um of a macro" % MACRO_CLEARANCE_UM,
                 "%d cells, such as %s" % (len(intruders), intruders[:3]) if intruders else "")


def pin_side(design, pin):
    x, y = pin["at"]
    die = design["die"]
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def check_pins(report, design, column):
    wrong = []
    bus_west, bus_east = column["wdata"][1][0], column["wdata"][2][2]
    for name, pin in design["pins"].items():
        base = re.sub(r"\\?\[.*", "", name)
        target = next((side for prefix, side in PIN_SIDES
                       if base == prefix or (prefix.endswith("_") and base.startswith(prefix))), None)
        if target is None:
            wrong.append("%s has no side" % name)
            continue
        if pin["at"] is None:
            wrong.append("%s is not placed" % name)
            continue
        side = pin_side(design, pin)
        if side != target:
            wrong.append("%s on %s, not %s" % (name, side, target))
        if pin["layer"] != PIN_LAYERS[target]:
            wrong.append("%s on %s, not %s" % (name, pin["layer"], PIN_LAYERS[target]))
        if base.startswith(("pt_in_", "pt_out_")) and not bus_west <= pin["at"][0] <= bus_east:
            wrong.append("%s at x %.1f, outside W1 and W2" % (name, pin["at"][0]))
    report.check(not wrong, "%d pins on their sides and layers" % len(design["pins"]),
                 "%d misses, such as %s" % (len(wrong), wrong[:4]) if wrong else "")


def check_layers(report, design):
    minimum = os.environ.get("MIN_ROUTING_LAYER", "")
    maximum = os.environ.get("MAX_ROUTING_LAYER", "")
    report.check(minimum in SIGNAL_LAYERS and maximum == SIGNAL_LAYERS[-1],
                 "signal layers %s to %s" % (minimum or "?", maximum or "?"), "target within M1 to M7, up to M7")
    pin_layers = {pin["layer"] for pin in design["pins"].values()}
    report.check(pin_layers <= set(SIGNAL_LAYERS), "pins on %s" % ", ".join(sorted(pin_layers)))
    supply = design["supply_layers"]
    report.check(supply <= SUPPLY_WIRE_LAYERS and {"M8", "M9"} <= supply,
                 "supply wires on %s" % ", ".join(sorted(supply)), "M6 and M7 hold vias only, M8 and M9 the mesh")


def check_settings(report):
    expected = {"CORE_UTILIZATION": str(int(UTILIZATION_PCT)), "CORE_ASPECT": str(1 / ASPECT),
                "PIN_LAYER_HOR": "M4", "PIN_LAYER_VER": "M5"}
    for name, value in expected.items():
        actual = os.environ.get(name)
        report.check(actual is not None and float(actual) == float(value) if name.startswith("CORE")
                     else actual == value, "setting %s = %s" % (name, actual), "target %s" % value)


# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------
class Netlist:
    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.net_of = {}
        for net, terms in design["nets"].items():
            for inst, pin in terms:
                self.net_of[(inst, pin)] = net

    def master(self, inst):
        return self.design["components"][inst][0]

    def direction(self, inst, pin):
        return self.masters[self.master(inst)]["pins"].get(pin, "INPUT")

    def driver(self, net):
        for inst, pin in self.design["nets"].get(net, []):
            if inst == "PIN":
                if self.design["pins"].get(pin, {}).get("direction") == "INPUT":
                    return ("PIN", pin)
            elif self.direction(inst, pin) == "OUTPUT":
                return (inst, pin)
        return None

    def clock_port(self, inst):
        net = self.net_of.get((inst, "CLK"))
        for _ in range(64):
            driver = self.driver(net) if net else None
            if driver is None:
                return None
            if driver[0] == "PIN":
                return driver[1]
            master = self.master(driver[0])
            follow = "CLK" if master.startswith("ICG") else "A"
            net = self.net_of.get((driver[0], follow))
        return None

    def source_flop(self, inst):
        net = self.net_of.get((inst, "D"))
        for _ in range(16):
            driver = self.driver(net) if net else None
            if driver is None or driver[0] == "PIN":
                return None
            master = self.master(driver[0])
            if master.startswith(("SDF", "DFF")):
                return driver[0]
            if not master.startswith(("BUF", "INV", "HB")):
                return None
            net = self.net_of.get((driver[0], "A"))
        return None

    def loads_through_buffers(self, net):
        found, seen, queue = [], set(), deque([net])
        while queue:
            current = queue.popleft()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in self.design["nets"].get(current, []):
                if inst == "PIN":
                    found.append(("PIN", pin))
                elif self.direction(inst, pin) == "INPUT":
                    master = self.master(inst)
                    if master.startswith(("BUF", "INV", "HB")):
                        output = self.net_of.get((inst, "Y"))
                        if output:
                            queue.append(output)
                    else:
                        found.append((inst, pin))
        return found


def check_chains(report, design, masters):
    netlist = Netlist(design, masters)
    flops = {name for name, (master, _) in design["components"].items() if master.startswith(("SDF", "DFF"))}
    plain = sorted(name for name in flops if not design["components"][name][0].startswith("SDF"))
    stray = [name for name in plain if not name.startswith(UNCHAINED_FLOPS)]
    report.check(not stray, "%d flops, %d off the chains (reset synchronizers)" % (len(flops), len(plain)),
                 "plain flops elsewhere: %s" % stray[:4] if stray else "")

    domain = {name: netlist.clock_port(name) for name in flops}
    on_chain = defaultdict(list)
    problems = []
    for index, expected in CHAIN_DOMAINS.items():
        port_in, port_out = "scan_in[%d]" % index, "scan_out[%d]" % index
        net = next((n for n, terms in design["nets"].items() if ("PIN", port_in) in terms), None)
        chain, ended = [], False
        for _ in range(len(flops) + 1):
            if net is None:
                break
            loads = netlist.loads_through_buffers(net)
            if ("PIN", port_out) in loads:
                ended = True
                break
            shift = [inst for inst, pin in loads if pin == "SI"]
            if len(shift) != 1:
                problems.append("chain %d: %d scan inputs after %s" % (index, len(shift), chain[-1] if chain else port_in))
                break
            chain.append(shift[0])
            net = netlist.net_of.get((shift[0], "QN"))
        if not ended:
            problems.append("chain %d does not reach %s" % (index, port_out))
        others = sorted({domain[f] for f in chain if domain[f] != expected})
        if others:
            problems.append("chain %d (%s) holds flops on %s" % (index, expected, others))
        if chain:
            source = netlist.source_flop(chain[-1])
            if source and domain.get(source) not in (None, domain[chain[-1]]):
                problems.append("chain %d ends on the synchronizer stage %s" % (index, chain[-1]))
        for flop in chain:
            on_chain[flop].append(index)
    scan_flops = flops.difference(plain)
    missing = sorted(scan_flops.difference(on_chain))
    twice = sorted(f for f, chains in on_chain.items() if len(chains) > 1)
    report.check(not problems, "16 chains from scan_in to scan_out, one clock each", "; ".join(problems[:4]))
    report.check(not missing and not twice, "%d of %d scan flops on exactly one chain" % (len(on_chain), len(scan_flops)),
                 "%d missing, %d twice, such as %s" % (len(missing), len(twice), (missing + twice)[:3]) if missing or twice else "")


def check_passthru(report, design, masters, column):
    bottom = min(b[1] for b in column["wdata"])
    top = max(b[3] for b in column["wdata"])
    misplaced = []
    for name, (master, location) in design["components"].items():
        if location is None:
            continue
        if name.startswith("u_passthru.stage_south") and location[1] + masters[master]["size"][1] > bottom:
            misplaced.append(name)
        if name.startswith("u_passthru.stage_north") and location[1] < top:
            misplaced.append(name)
    report.check(not misplaced, "pass-through stages below and above the column",
                 "%d out of their strips, such as %s" % (len(misplaced), misplaced[:2]) if misplaced else "")


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------
ROW_HEIGHT = 0.27


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--floorplan", required=True, help="DEF of the floorplan stage")
    parser.add_argument("--placed", required=True, help="DEF of the placed design")
    args = parser.parse_args()

    lefs = os.environ.get("SC_LEFS", "").split() + os.environ.get("MACRO_LEFS", "").split()
    try:
        masters = read_lef(lefs)
        floorplan = read_def(args.floorplan)
        placed = read_def(args.placed)
    except (OSError, AttributeError, ValueError) as error:
        print("MISS cannot read the inputs: %s" % error)
        return 2
    if not masters or not placed["components"]:
        print("MISS no cells read; SC_LEFS and MACRO_LEFS must name the LEF files")
        return 2

    report = Report()
    check_settings(report)
    check_utilization(report, floorplan, masters)
    check_outline(report, placed)
    column = check_macros(report, placed, masters)
    if column:
        check_keepouts(report, placed, masters, column)
        check_pins(report, placed, column)
        check_passthru(report, placed, masters, column)
    check_layers(report, placed)
    check_chains(report, placed, masters)
    print("%d misses" % report.misses)
    return 1 if report.misses else 0


if __name__ == "__main__":
    sys.exit(main())
