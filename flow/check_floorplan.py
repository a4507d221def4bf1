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
CORE_WIDTH = 219.24                # frozen outline, um
CORE_HEIGHT = 109.62
ASPECT_TOLERANCE = 0.01
CHANNEL_UM = 20.47                 # W0-W1 and W2-W3, facing pins and supply vias (plan 6.3)
CHANNEL_LAYER = "M3"
CHANNEL_BLOCKING_LAYERS = ("V2", "M3", "V3")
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

# Spare flops stay off the chains, with their clock and scan pins tied,
# until a change splices one in (implementation plan, section 12).
SPARE_PREFIX = os.environ.get("SPARE_PREFIX", "")


# ---------------------------------------------------------------------------
# LEF and DEF reading
# ---------------------------------------------------------------------------
def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        use = None
        obstruction = False
        layer = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": (0.0, 0.0), "pins": {}, "class": "", "signal_shapes": {},
                                     "obstruction_layers": set()}
                elif name and words[0] == "CLASS" and pin is None:
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "PIN":
                    pin, use = words[1], "SIGNAL"
                elif name and pin and words[0] == "DIRECTION":
                    masters[name]["pins"][pin] = words[1]
                elif name and pin and words[0] == "USE":
                    use = words[1]
                elif name and words[0] == "LAYER":
                    layer = words[1]
                    if obstruction:
                        masters[name]["obstruction_layers"].add(layer)
                elif name and pin and use == "SIGNAL" and words[0] == "RECT":
                    box = tuple(float(v) for v in (words[3:7] if words[1] == "MASK" else words[1:5]))
                    masters[name]["signal_shapes"].setdefault(pin, []).append((layer, box))
                elif name and pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif name and words[0] == "OBS":
                    obstruction = True
                elif obstruction and words[0] == "END":
                    obstruction = False
    return masters


def read_tech(path):
    """Routing layer widths and spacings, and the fixed vias, in microns."""
    layers, vias = {}, {}
    layer = via = None
    quoted = False
    with open(path) as lef:
        for line in lef:
            words = line.split("#")[0].split()
            # LEF58 property strings run over several lines and repeat keywords.
            if quoted or '"' in line:
                quoted = (quoted + line.count('"')) % 2 == 1
                continue
            if not words:
                continue
            if words[0] == "LAYER" and words[-1] != ";" and via is None:
                layer = words[1]
                layers[layer] = {}
            elif layer and words[0] in ("TYPE", "WIDTH", "SPACING") and words[0] not in layers[layer]:
                layers[layer][words[0]] = words[1]
            elif layer and words[:2] == ["END", layer]:
                layer = None
            elif words[0] == "VIA" and words[-1] != ";" and layer is None:
                via, via_layer = words[1], None
                vias[via] = []
            elif via and words[0] == "LAYER":
                via_layer = words[1]
            elif via and words[0] == "RECT":
                box = words[3:7] if words[1] == "MASK" else words[1:5]
                vias[via].append((via_layer, tuple(float(v) for v in box)))
            elif via and words[:2] == ["END", via]:
                via = None
    return {"layers": layers, "vias": vias}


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

    tracks = defaultdict(list)
    for match in re.finditer(r"^TRACKS\s+([XY])\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)\s+LAYER\s+([^;]+);", text, re.M):
        axis, start, count, step, names = match.groups()
        for layer in names.split():
            tracks[(axis, layer)].extend(range(int(start), int(start) + int(count) * int(step), int(step)))
    return {"die": die, "rows": rows, "components": components, "pins": pins, "nets": nets,
            "supply_layers": supply_layers, "units": units, "tracks": tracks,
            "vias": def_section(text, "VIAS"), "specialnets": def_section(text, "SPECIALNETS")}


# ---------------------------------------------------------------------------
# Supply shapes
# ---------------------------------------------------------------------------
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


def via_shapes(design, tech):
    """Shapes of every via that the DEF can name, in DEF units about the via origin."""
    units = design["units"]
    vias = {name: [(layer, tuple(round(v * units) for v in box)) for layer, box in shapes]
            for name, shapes in tech["vias"].items()}
    for entry in design["vias"].split(";"):
        words = entry.replace("(", " ").replace(")", " ").split()
        if len(words) < 2 or words[0] != "-":
            continue
        name, shapes, rule = words[1], [], {}
        index = 2
        while index < len(words):
            if words[index] == "+" and words[index + 1] == "RECT":
                layer = words[index + 2]
                index += 3
                if words[index:index + 2] == ["+", "MASK"]:
                    index += 3
                box = [int(v) for v in words[index:index + 4]]
                shapes.append((layer, (min(box[0], box[2]), min(box[1], box[3]), max(box[0], box[2]), max(box[1], box[3]))))
                index += 4
            elif words[index] == "+" and words[index + 1] == "POLYGON":
                end = next((i for i in range(index + 3, len(words)) if words[i] == "+"), len(words))
                values = [int(v) for v in words[index + 3:end]]
                shapes.append((words[index + 2], (min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2]))))
                index = end
            elif words[index] == "+":
                end = next((i for i in range(index + 2, len(words)) if words[i] == "+"), len(words))
                rule[words[index + 1]] = words[index + 2:end]
                index = end
            else:
                raise ValueError("via %s: unexpected %s" % (name, words[index]))
        if "VIARULE" in rule:
            shapes = generated_via(name, rule)
        vias[name] = shapes
    return vias


def generated_via(name, rule):
    try:
        bottom, cut, top = rule["LAYERS"]
        cut_x, cut_y = (int(v) for v in rule["CUTSIZE"])
        space_x, space_y = (int(v) for v in rule["CUTSPACING"])
        enclosure = [int(v) for v in rule["ENCLOSURE"]]
    except (KeyError, ValueError):
        raise ValueError("via %s: incomplete rule %s" % (name, sorted(rule)))
    rows, columns = (int(v) for v in rule.get("ROWCOL", ["1", "1"]))
    origin_x, origin_y = (int(v) for v in rule.get("ORIGIN", ["0", "0"]))
    offset = [int(v) for v in rule.get("OFFSET", ["0", "0", "0", "0"])]
    half_x = (columns * cut_x + (columns - 1) * space_x) / 2
    half_y = (rows * cut_y + (rows - 1) * space_y) / 2

    # A PATTERN only leaves cuts out, so the full array stands for it.
    shapes = []
    for row in range(rows):
        for column in range(columns):
            x = -half_x + column * (cut_x + space_x) + origin_x
            y = -half_y + row * (cut_y + space_y) + origin_y
            shapes.append((cut, (x, y, x + cut_x, y + cut_y)))
    for layer, (enclose_x, enclose_y), (shift_x, shift_y) in (
            (bottom, enclosure[0:2], offset[0:2]), (top, enclosure[2:4], offset[2:4])):
        x, y = origin_x + shift_x, origin_y + shift_y
        shapes.append((layer, (x - half_x - enclose_x, y - half_y - enclose_y, x + half_x + enclose_x, y + half_y + enclose_y)))
    return shapes


def turn(box, orient):
    x0, y0, x1, y1 = box
    if orient == "N":
        return box
    if orient == "S":
        return (-x1, -y1, -x0, -y0)
    if orient == "FN":
        return (-x1, y0, -x0, y1)
    if orient == "FS":
        return (x0, -y1, x1, -y0)
    raise ValueError("via turned %s" % orient)


def supply_shapes(design, tech, layers):
    """Wires and via shapes of the special nets on the given layers, in DEF units."""
    vias = via_shapes(design, tech)
    shapes = []

    def add_via(name, x, y, orient="N", columns=1, rows=1, step_x=0, step_y=0):
        if name not in vias:
            raise ValueError("special net via %s is not defined" % name)
        for layer, box in vias[name]:
            if layer not in layers:
                continue
            x0, y0, x1, y1 = turn(box, orient)
            for column in range(columns):
                for row in range(rows):
                    dx, dy = x + column * step_x, y + row * step_y
                    shapes.append((layer, (x0 + dx, y0 + dy, x1 + dx, y1 + dy)))

    def add_wire(layer, width, start, end):
        if layer not in layers or width == 0:
            return
        (x0, y0, start_ext), (x1, y1, end_ext) = start, end
        if x0 != x1 and y0 != y1:
            raise ValueError("diagonal %s wire at %d %d" % (layer, x0, y0))
        if (x0, y0) > (x1, y1):
            (x0, y0, start_ext), (x1, y1, end_ext) = end, start
        half = width / 2
        if x0 == x1:
            shapes.append((layer, (x0 - half, y0 - start_ext, x0 + half, y1 + end_ext)))
        else:
            shapes.append((layer, (x0 - start_ext, y0 - half, x1 + end_ext, y0 + half)))

    for entry in design["specialnets"].split(";"):
        words = entry.split()
        index, wiring, layer, width, last = 0, False, None, 0, None
        while index < len(words):
            word = words[index]
            if word == "+":
                key = words[index + 1]
                index += 2
                if key in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                    if key == "SHIELD":
                        index += 1
                    layer, width, last, wiring = words[index], int(words[index + 1]), None, True
                    index += 2
                elif key in ("SHAPE", "MASK") and wiring:
                    index += 1
                elif key == "STYLE" and wiring:
                    if layer in layers:
                        raise ValueError("%s wire with a style" % layer)
                    index += 1
                elif key in ("RECT", "POLYGON", "VIA"):
                    wiring = False
                    name, orient, points = words[index], "N", []
                    index += 1
                    while index < len(words) and (words[index] != "+" or words[index + 1] == "MASK"):
                        if words[index] == "(":
                            points.append((int(words[index + 1]), int(words[index + 2])))
                            index += 4
                        elif words[index] == "+":
                            index += 3
                        elif words[index] in ORIENTS:
                            orient = words[index]
                            index += 1
                        else:
                            raise ValueError("%s %s: unexpected %s" % (key, name, words[index]))
                    if key == "VIA":
                        for x, y in points:
                            add_via(name, x, y, orient)
                    elif name in layers:
                        xs, ys = [p[0] for p in points], [p[1] for p in points]
                        shapes.append((name, (min(xs), min(ys), max(xs), max(ys))))
                else:
                    wiring = False
                continue
            if not wiring:
                index += 1
                continue
            if word == "NEW":
                layer, width, last = words[index + 1], int(words[index + 2]), None
                index += 3
            elif word == "(":
                close = words.index(")", index)
                values = words[index + 1:close]
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                point = (x, y, int(values[2]) if len(values) > 2 else 0)
                if last is not None:
                    add_wire(layer, width, last, point)
                last = point
                index = close + 1
            elif word == "MASK":
                index += 2
            elif word == "VIRTUAL":
                last = None
                index += 1
            elif word == "RECT":
                close = words.index(")", index)
                dx0, dy0, dx1, dy1 = (int(v) for v in words[index + 2:close])
                if layer in layers:
                    shapes.append((layer, (last[0] + dx0, last[1] + dy0, last[0] + dx1, last[1] + dy1)))
                index = close + 1
            else:
                orient, columns, rows, step_x, step_y = "N", 1, 1, 0, 0
                index += 1
                if index < len(words) and words[index] in ORIENTS:
                    orient = words[index]
                    index += 1
                if index < len(words) and words[index] == "DO":
                    columns, rows, step_x, step_y = (int(words[index + i]) for i in (1, 3, 5, 6))
                    index += 7
                if last is None:
                    raise ValueError("via %s without a point" % word)
                add_via(word, last[0], last[1], orient, columns, rows, step_x, step_y)
    return shapes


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
    report.check(abs(x1 - x0 - CORE_WIDTH) < 0.005 and abs(y1 - y0 - CORE_HEIGHT) < 0.005,
                 "core %.2f x %.2f um" % (x1 - x0, y1 - y0), "frozen %.2f x %.2f um" % (CORE_WIDTH, CORE_HEIGHT))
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


def facing_pins(masters, master, location, edge):
    """Signal pins of a placed macro with a shape on its east or west edge."""
    orient = location[2]
    width = masters[master]["size"][0]
    if orient not in ("N", "FN", "S", "FS"):
        raise ValueError("macro turned %s" % orient)
    count = 0
    for shapes in masters[master]["signal_shapes"].values():
        for _, (x0, _, x1, _) in shapes:
            if orient in ("FN", "S"):
                x0, x1 = width - x1, width - x0
            if (edge == "east" and abs(x1 - width) < 0.001) or (edge == "west" and abs(x0) < 0.001):
                count += 1
                break
    return count


def channel_tracks(design, masters, tech, shapes):
    """Vertical track count of channels A and B against their facing pins."""
    wdata = macros_by_master(design, "fakeram_256x128")
    if len(wdata) != 4:
        raise ValueError("%d write-data macros in the floorplan" % len(wdata))
    units = design["units"]
    tracks = sorted(set(design["tracks"].get(("X", CHANNEL_LAYER), [])))
    layer = tech["layers"].get(CHANNEL_LAYER, {})
    if not tracks or "WIDTH" not in layer or "SPACING" not in layer:
        raise ValueError("no vertical %s tracks, width or spacing read" % CHANNEL_LAYER)
    half_width = float(layer["WIDTH"]) * units / 2
    spacing = float(layer["SPACING"]) * units

    channels = []
    for label, west, east in (("A", 0, 1), ("B", 2, 3)):
        west_master, west_place = design["components"][wdata[west]]
        east_master, east_place = design["components"][wdata[east]]
        west_box = box_of(design, masters, wdata[west])
        east_box = box_of(design, masters, wdata[east])
        x0, x1 = round(west_box[2] * units), round(east_box[0] * units)
        y0, y1 = round(max(west_box[1], east_box[1]) * units), round(min(west_box[3], east_box[3]) * units)
        pins = (facing_pins(masters, west_master, west_place, "east") +
                facing_pins(masters, east_master, east_place, "west"))

        # A wire on a track keeps the layer's spacing to the macros' own obstructions.
        west_clear = spacing if CHANNEL_LAYER in masters[west_master]["obstruction_layers"] else 0
        east_clear = spacing if CHANNEL_LAYER in masters[east_master]["obstruction_layers"] else 0
        inside = [t for t in tracks if x0 + west_clear <= t - half_width and t + half_width <= x1 - east_clear]

        # A track is lost where a wire on it would touch a cut or come closer
        # than the spacing to a supply shape on its own layer.
        blocked = set()
        for shape_layer, (sx0, sy0, sx1, sy1) in shapes:
            if sy1 <= y0 or sy0 >= y1 or sx1 <= x0 or sx0 >= x1:
                continue
            reach = half_width + (spacing if shape_layer == CHANNEL_LAYER else 0)
            blocked.update(t for t in inside if sx0 - reach < t < sx1 + reach)
        channels.append({"label": label, "width": (x1 - x0) / units, "tracks": len(inside),
                         "blocked": len(blocked), "free": len(inside) - len(blocked), "pins": pins})
    return channels


def check_channel_tracks(report, design, masters, tech, shapes):
    try:
        channels = channel_tracks(design, masters, tech, shapes)
    except ValueError as error:
        report.check(False, "channel tracks", str(error))
        return
    for channel in channels:
        short = channel["pins"] - channel["free"]
        report.check(short <= 0 and channel["pins"] > 0,
                     "channel %(label)s %(width).2f um: %(tracks)d %(layer)s tracks, %(blocked)d under supply vias, "
                     "%(free)d free for %(pins)d facing pins" % dict(channel, layer=CHANNEL_LAYER),
                     "%d short" % short if short > 0 else "")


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
    expected = {"CORE_WIDTH": str(CORE_WIDTH), "CORE_HEIGHT": str(CORE_HEIGHT),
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
    spares = {name for name in flops if SPARE_PREFIX and name.startswith(SPARE_PREFIX)}
    chained_spares = sorted(spares.intersection(on_chain))
    if chained_spares:
        problems.append("spare flops on a chain: %s" % chained_spares[:3])
    scan_flops = flops.difference(plain).difference(spares)
    missing = sorted(scan_flops.difference(on_chain))
    twice = sorted(f for f, chains in on_chain.items() if len(chains) > 1)
    report.check(not problems, "16 chains from scan_in to scan_out, one clock each", "; ".join(problems[:4]))
    report.check(not missing and not twice, "%d of %d scan flops on exactly one chain, %d spare flops off them" % (
                     len(scan_flops.intersection(on_chain)), len(scan_flops), len(spares) - len(chained_spares)),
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
        tech = read_tech(os.environ.get("TECH_LEF", ""))
        floorplan = read_def(args.floorplan)
        placed = read_def(args.placed)
        shapes = supply_shapes(floorplan, tech, CHANNEL_BLOCKING_LAYERS)
    except (OSError, AttributeError, ValueError, IndexError) as error:
        print("MISS cannot read the inputs: %s" % error)
        return 2
    if not masters or not placed["components"]:
        print("MISS no cells read; SC_LEFS and MACRO_LEFS must name the LEF files")
        return 2
    if not shapes:
        print("MISS no %s supply shapes read from the floorplan" % ", ".join(CHANNEL_BLOCKING_LAYERS))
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
    check_channel_tracks(report, floorplan, masters, tech, shapes)
    check_layers(report, placed)
    check_chains(report, placed, masters)
    print("%d misses" % report.misses)
    return 1 if report.misses else 0


if __name__ == "__main__":
    sys.exit(main())
