#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# spares.py  spare cells of a layout against their planned list
# ---------------------------------------------------------------------------
import argparse
import re
import sys
from collections import Counter, defaultdict

COLUMNS = ["name", "master", "region", "x_um", "y_um", "orient", "tie", "inputs"]

# The database names orientations as the DEF's N, S, FN and so on.
ORIENTS = {"R0": "N", "R90": "W", "R180": "S", "R270": "E",
           "MY": "FN", "MYR90": "FW", "MX": "FS", "MXR90": "FE"}


class Unreadable(Exception):
    pass


# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------
def read_lef(paths):
    """{master: (input pins, output pins, size)}, the pins those of signals,
    the size (width, height) in um"""
    masters = {}
    for path in paths:
        master = pin = None
        pins = {}
        size = (0.0, 0.0)
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master, pin, pins = words[1], None, {}
                elif master is None:
                    continue
                elif pin is None and words[0] == "SIZE":
                    size = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    pins[pin] = {"direction": "", "use": "SIGNAL"}
                elif pin is not None and words[0] == "DIRECTION":
                    pins[pin]["direction"] = words[1]
                elif pin is not None and words[0] == "USE":
                    pins[pin]["use"] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == master:
                        signal = {name: pin for name, pin in pins.items() if pin["use"] in ("SIGNAL", "CLOCK")}
                        masters[master] = (sorted(n for n, p in signal.items() if p["direction"] == "INPUT"),
                                           sorted(n for n, p in signal.items() if p["direction"] == "OUTPUT"),
                                           size)
                        master = None
    return masters


def read_plan(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise Unreadable("cannot read the planned list: %s" % error)
    if not lines or lines[0].split("\t") != COLUMNS:
        raise Unreadable("%s:1: header is not %s" % (path, " ".join(COLUMNS)))
    plan = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            raise Unreadable("%s:%d: %d fields instead of %d" % (path, number, len(fields), len(COLUMNS)))
        row = dict(zip(COLUMNS, fields))
        try:
            row["x"], row["y"] = float(row["x_um"]), float(row["y_um"])
        except ValueError:
            raise Unreadable("%s:%d: place is not a number: %r" % (path, number, line)) from None
        row["inputs"] = [] if row["inputs"] == "-" else row["inputs"].split(",")
        if row["name"] in plan:
            raise Unreadable("%s:%d: %s is listed twice" % (path, number, row["name"]))
        plan[row["name"]] = row
    if not plan:
        raise Unreadable("%s lists no spare" % path)
    return plan


def statements(lines, end):
    words = []
    for line in lines:
        if line.startswith(end):
            if words:
                raise Unreadable("statement cut off before %s" % end)
            return
        words.extend(line.split())
        if words and words[-1] == ";":
            yield words
            words = []
    raise Unreadable("no %s" % end)


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    """Units, components {name: (master, status, x, y, orient)}, pins of
    each net {net: [(inst, pin)]} and regions {name: [boxes]}"""
    units = None
    components = {}
    nets = {}
    regions = defaultdict(list)
    sections = set()
    try:
        with open(path) as handle:
            for line in handle:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("REGIONS "):
                    for words in statements(handle, "END REGIONS"):
                        boxes = re.findall(r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", " ".join(words))
                        regions[words[1]] += [tuple(int(v) for v in box) for box in boxes]
                elif line.startswith("COMPONENTS "):
                    sections.add("COMPONENTS")
                    for words in statements(handle, "END COMPONENTS"):
                        placed = [index for index, word in enumerate(words) if word in ("PLACED", "FIXED", "COVER")]
                        if placed:
                            index = placed[0]
                            components[unescape(words[1])] = (words[2], words[index], int(words[index + 2]),
                                                              int(words[index + 3]), words[index + 5])
                        else:
                            components[unescape(words[1])] = (words[2], "UNPLACED", None, None, None)
                elif line.startswith("NETS "):
                    sections.add("NETS")
                    for words in statements(handle, "END NETS"):
                        end = words.index("+") if "+" in words else len(words)
                        pins = [(unescape(words[i + 1]), words[i + 2]) for i in range(2, end - 3)
                                if words[i] == "(" and words[i + 3] == ")"]
                        nets[unescape(words[1])] = pins
    except (OSError, ValueError, IndexError, Unreadable) as error:
        raise Unreadable("cannot read %s: %s" % (path, error))
    missing = {"COMPONENTS", "NETS"} - sections
    if units is None or missing:
        raise Unreadable("cannot read %s: no %s" % (path, ", ".join(sorted(missing)) or "UNITS"))
    return units, components, nets, regions


def read_congestion(path):
    """Boxes of the congested gcells, in um"""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise Unreadable("cannot read the congestion report: %s" % error)
    boxes = re.findall(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", text)
    if text.count("bbox =") != len(boxes):
        raise Unreadable("%s has bbox lines that cannot be read" % path)
    return [tuple(float(v) for v in box) for box in boxes]


MAP_COLUMNS = ["edit", "instance", "pin", "net", "was"]
EDITS = ("join", "drive", "keep", "move")


def read_map(path):
    """Rows of a change's spare mapping, each with its line number"""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise Unreadable("cannot read the mapping: %s" % error)
    header = None
    rows = []
    seen = set()
    for number, line in enumerate(lines, start=1):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split("\t")
        where = "%s:%d" % (path, number)
        if header is None:
            if fields != MAP_COLUMNS:
                raise Unreadable("%s: header is not %s" % (where, " ".join(MAP_COLUMNS)))
            header = number
            continue
        if len(fields) != len(MAP_COLUMNS) or any(not field or field != field.strip() or " " in field for field in fields):
            raise Unreadable("%s: not %d tab-separated fields: %r" % (where, len(MAP_COLUMNS), line))
        row = dict(zip(MAP_COLUMNS, fields), line=where)
        if row["edit"] not in EDITS:
            raise Unreadable("%s: edit %s is none of %s" % (where, row["edit"], ", ".join(EDITS)))
        if (row["edit"] == "drive") != (row["was"] == "-"):
            raise Unreadable("%s: a drive row, and only a drive row, has - as the old net" % where)
        if row["edit"] == "keep" and row["net"] != row["was"]:
            raise Unreadable("%s: a kept input stays on its tie, but the row moves it from %s to %s" % (
                where, row["was"], row["net"]))
        if row["edit"] in ("join", "move") and row["net"] == row["was"]:
            raise Unreadable("%s: the row joins %s to the net it is on" % (where, row["net"]))
        pin = (row["instance"], row["pin"])
        if pin in seen:
            raise Unreadable("%s: %s/%s has a row already" % (where, pin[0], pin[1]))
        seen.add(pin)
        rows.append(row)
    if header is None:
        raise Unreadable("%s has no header" % path)
    if not rows:
        raise Unreadable("%s maps no pin" % path)
    return rows


def used_spares(path, rows, plan, masters, components, net_of, prefix):
    """{spare: {pin: row}} of the mapping, after each row is held to the
    planned list, the LEF views and the ties of the DEF"""
    used = defaultdict(dict)
    for row in rows:
        name, pin, where = row["instance"], row["pin"], row["line"]
        if row["edit"] == "move":
            if name.startswith(prefix):
                raise Unreadable("%s: %s is a spare, whose pins take join, drive or keep rows" % (where, name))
            if name not in components:
                raise Unreadable("%s: %s is not in the DEF" % (where, name))
            if pin not in masters.get(components[name][0], ([], [], None))[0]:
                raise Unreadable("%s: %s has no input %s" % (where, components[name][0], pin))
            continue
        if name not in plan or plan[name]["tie"] == "-":
            raise Unreadable("%s: %s is no planned spare" % (where, name))
        master = plan[name]["master"]
        inputs, outputs, _ = masters.get(master, ([], [], None))
        if row["edit"] == "drive" and pin not in outputs:
            raise Unreadable("%s: %s has no output %s" % (where, master, pin))
        if row["edit"] != "drive":
            if pin not in inputs:
                raise Unreadable("%s: %s has no input %s" % (where, master, pin))
            tie = plan[name]["tie"]
            tie_outputs = masters.get(plan.get(tie, {}).get("master"), ([], [], None))[1]
            tie_nets = {net_of.get((tie, output)) for output in tie_outputs} - {None}
            if tie_nets and row["was"] not in tie_nets:
                raise Unreadable("%s: %s/%s was on %s, but its tie %s drives %s" % (
                    where, name, pin, row["was"], tie, ", ".join(sorted(tie_nets))))
        used[name][pin] = row
    for name, pins in sorted(used.items()):
        inputs = masters[plan[name]["master"]][0]
        missing = [pin for pin in inputs if pin not in pins]
        if missing:
            raise Unreadable("%s uses %s but gives no join or keep row for its input %s" % (
                path, name, ", ".join(missing)))
    return used


# ---------------------------------------------------------------------------
# Check
# ---------------------------------------------------------------------------
def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def check(args):
    masters = read_lef(args.lef)
    plan = read_plan(args.list)
    rows = read_map(args.map) if args.map else None
    units, components, nets, regions = read_def(args.def_file)
    congested = read_congestion(args.congestion) if args.congestion else None

    net_of = {}
    for net, pins in nets.items():
        for pin in pins:
            net_of[pin] = net

    used = used_spares(args.map, rows, plan, masters, components, net_of, args.prefix) if rows else {}
    mapped = {(row["instance"], row["pin"]): row for row in rows or []}
    unused = {name for name, row in plan.items() if row["tie"] != "-" and name not in used} if rows else set()

    misses = []

    def miss(text, name=None):
        if name in unused:
            text = "unused spare changed: " + text
        misses.append(text)
        print("MISS " + text)

    # Presence, master, place
    for name, row in plan.items():
        if name not in components:
            miss("%s is missing from the DEF" % name, name)
            continue
        master, status, x, y, orient = components[name]
        if master != row["master"]:
            miss("%s is a %s, planned as a %s" % (name, master, row["master"]), name)
        planned = (round(row["x"] * units), round(row["y"] * units), ORIENTS.get(row["orient"], row["orient"]))
        if (x, y, orient) != planned:
            miss("%s stands at (%s, %s) %s, planned at (%.3f, %.3f) %s" % (
                name, x if x is None else "%.3f" % (x / units), y if y is None else "%.3f" % (y / units), orient,
                row["x"], row["y"], planned[2]), name)
        elif status != "FIXED":
            miss("%s is %s, not fixed" % (name, status), name)
        if master not in masters:
            miss("%s: %s is in none of the LEF files" % (name, master), name)
    for name in sorted(components):
        if name.startswith(args.prefix) and name not in plan:
            miss("%s carries the spare prefix but is not planned" % name)

    # Tied inputs and open outputs
    for name, row in plan.items():
        if name not in components or components[name][0] not in masters:
            continue
        inputs, outputs, _ = masters[components[name][0]]
        if row["tie"] == "-":
            for pin in outputs:
                net = net_of.get((name, pin))
                strangers = [p for p in nets.get(net, []) if p != (name, pin) and
                             (p[0] not in plan or plan[p[0]]["tie"] != name) and
                             mapped.get(p, {}).get("net") != net]
                if strangers:
                    miss("tie %s drives %s, which is no planned input of it" % (name, ", ".join("%s/%s" % p for p in strangers[:3])))
            continue
        if sorted(row["inputs"]) != inputs:
            miss("%s lists inputs %s, but %s has %s" % (name, ",".join(row["inputs"]), components[name][0], ",".join(inputs)),
                 name)
        if name in used:
            for pin in outputs:
                loads = [p for p in nets.get(net_of.get((name, pin)), []) if p != (name, pin)]
                if pin not in used[name] and loads:
                    miss("%s output %s drives %s, but the mapping gives it no net" % (
                        name, pin, ", ".join("%s/%s" % p for p in loads[:3])))
            continue
        tie = row["tie"]
        tie_outputs = masters.get(plan.get(tie, {}).get("master"), ([], [], None))[1]
        tie_nets = {net_of.get((tie, pin)) for pin in tie_outputs} - {None}
        for pin in inputs:
            net = net_of.get((name, pin))
            if net is None or net not in tie_nets:
                miss("%s input %s is not tied to %s (%s)" % (name, pin, tie, "unconnected" if net is None else "net " + net),
                     name)
        for pin in outputs:
            loads = [p for p in nets.get(net_of.get((name, pin)), []) if p != (name, pin)]
            if loads:
                miss("%s output %s is not open: it drives %s" % (name, pin, ", ".join("%s/%s" % p for p in loads[:3])),
                     name)
        if row["master"].startswith("SDF"):
            si = net_of.get((name, "SI"))
            qn = [p for p in nets.get(net_of.get((name, "QN")), []) if p != (name, "QN")]
            if si not in tie_nets or qn:
                miss("spare flop %s is on a scan chain (SI on %s, QN to %d pins)" % (name, si, len(qn)), name)

    # Pins of the mapping
    for row in rows or []:
        name, pin = row["instance"], row["pin"]
        net = net_of.get((name, pin))
        if net == row["net"]:
            continue
        found = "unconnected" if net is None else "on net " + net
        if row["edit"] == "keep":
            miss("left-over input %s/%s of a used spare is off its tie net %s (%s)" % (name, pin, row["was"], found))
        elif row["edit"] == "join" and net == row["was"]:
            miss("used input %s/%s is still on its tie net %s, mapped to %s" % (name, pin, net, row["net"]))
        elif row["edit"] == "move" and net == row["was"]:
            miss("%s/%s is still on net %s, mapped to %s" % (name, pin, net, row["net"]))
        else:
            miss("%s/%s is %s, mapped to %s" % (name, pin, found, row["net"]))

    # Keep-out areas, against the cell's outline
    for name, row in plan.items():
        if name not in components or components[name][2] is None or components[name][0] not in masters:
            continue
        master, _, x, y, _ = components[name]
        width, height = (round(value * units) for value in masters[master][2])
        cell = (x, y, x + width, y + height)
        for region, boxes in sorted(regions.items()):
            if region.startswith("pt_stage") and any(overlap(cell, box) for box in boxes):
                miss("%s lies in the pass-through region %s" % (name, region), name)
        for box in congested or []:
            if overlap(cell, tuple(round(value * units) for value in box)):
                miss("%s lies in the congested gcell (%.2f, %.2f) - (%.2f, %.2f)" % ((name,) + box), name)

    # Figures
    spares = [row for row in plan.values() if row["tie"] != "-"]
    ties = [row for row in plan.values() if row["tie"] == "-"]
    by_master = Counter(row["master"] for row in spares)
    by_region = Counter(row["region"] for row in spares)
    print("%-24s %6s" % ("master", "spares"))
    for master, count in sorted(by_master.items()):
        print("%-24s %6d" % (master, count))
    print("%-24s %6s" % ("region", "spares"))
    for region, count in sorted(by_region.items()):
        print("%-24s %6d" % (region, count))
    print("congestion: %s" % ("%d gcells of %s" % (len(congested), args.congestion) if congested is not None else "not given"))
    print("FIGURE spare_cells %d" % len(spares))
    print("FIGURE spare_flops %d" % sum(count for master, count in by_master.items() if master.startswith("SDF")))
    print("FIGURE spare_ties %d" % len(ties))
    if rows is not None:
        print("%-28s %-22s %s" % ("used", "master", "pins mapped"))
        for name in sorted(used):
            print("%-28s %-22s %s" % (name, plan[name]["master"], " ".join(
                "%s:%s" % (pin, row["edit"]) for pin, row in sorted(used[name].items()))))
        print("moved pins: %d" % sum(row["edit"] == "move" for row in rows))
        print("FIGURE spare_cells_used %d" % len(used))
        print("FIGURE spare_flops_used %d" % sum(plan[name]["master"].startswith("SDF") for name in used))
    return misses, plan, components, units, used


def write_handoff(path, plan, components, units, used, args):
    with open(path, "w") as handle:
        handle.write("# Spare cells and their ties of %s, written by checks/spares.py --handoff\n" % args.design)
        handle.write("# from %s and %s%s; lower-left corners in um\n" % (
            args.def_file, args.list, ", mapped by %s" % args.map if args.map else ""))
        heading = "%-28s %-22s %-8s %9s %9s" % ("# name", "master", "region", "x", "y")
        handle.write(heading + (" use" if args.map else "") + "\n")
        for name in sorted(plan):
            master, _, x, y, _ = components[name]
            line = "%-28s %-22s %-8s %9.3f %9.3f" % (name, master, plan[name]["region"], x / units, y / units)
            if args.map:
                line += " used" if name in used else " -"
            handle.write(line + "\n")


def main():
    parser = argparse.ArgumentParser(description="Checks the spare cells of a DEF against their planned list.")
    parser.add_argument("--list", required=True, help="planned list of the placement stage")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--prefix", required=True, help="name prefix of the spare cells")
    parser.add_argument("--congestion", help="congestion report of the route stage")
    parser.add_argument("--design", default="dlrx")
    parser.add_argument("--handoff", help="list of spares to write when the check passes")
    parser.add_argument("--map", help="spare mapping of a change, whose DEF is then checked against it")
    args = parser.parse_args()

    try:
        misses, plan, components, units, used = check(args)
    except Unreadable as error:
        print("FAIL %s" % error)
        print("spares: FAIL")
        return 2
    if misses:
        print("spares: FAIL, %d misses" % len(misses))
        return 1
    if args.handoff:
        write_handoff(args.handoff, plan, components, units, used, args)
    print("spares: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
